// Sixteen clock-gated payload entries with a retire read port and a shared bank read port.
module aqe_payload_buffer
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic                    wr_en,
  input  logic [INDEX_BITS-1:0]   wr_idx,
  input  logic [PAYLOAD_BITS-1:0] wr_data,

  input  logic [INDEX_BITS-1:0]   rd_idx,
  output logic [PAYLOAD_BITS-1:0] rd_data,

  input  logic [NUM_BANKS-1:0]    aux_req,
  input  logic [INDEX_BITS-1:0]   aux_idx [NUM_BANKS],
  output logic [NUM_BANKS-1:0]    aux_valid,
  output logic [AUX_BITS-1:0]     aux_data
);

  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;

  logic [PAYLOAD_BITS-1:0] entry [PAYLOAD_ENTRIES];
  logic [NUM_BANKS-1:0]    aux_eligible;
  logic [NUM_BANKS-1:0]    aux_grant;
  logic [BANK_BITS-1:0]    aux_grant_bank;
  logic [BANK_BITS-1:0]    aux_last_bank;
  logic                    aux_found;
  logic [BANK_BITS-1:0]    candidate;

  // ENTRIES
  for (genvar i = 0; i < PAYLOAD_ENTRIES; i++) begin : gen_entry
    logic                    entry_clock;
    logic [PAYLOAD_BITS-1:0] data;

    aqe_clock_gate gate (
      .clk(clk),
      .enable(wr_en && (wr_idx == INDEX_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= wr_data;
    end

    assign entry[i] = data;
  end

  // RETIRE READ
  assign rd_data = entry[rd_idx];

  // AUX ARBITER
  // The bank granted last cycle still holds its request until it sees aux_valid, so it is masked.
  assign aux_eligible = aux_req & ~aux_valid;

  always_comb begin
    aux_found = 1'b0;
    aux_grant_bank = '0;
    candidate = '0;
    for (int step = 1; step <= NUM_BANKS; step++) begin
      candidate = aux_last_bank + BANK_BITS'(step);
      if (!aux_found && aux_eligible[candidate]) begin
        aux_found = 1'b1;
        aux_grant_bank = candidate;
      end
    end
  end

  assign aux_grant = aux_found ? NUM_BANKS'(1) << aux_grant_bank : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      aux_valid <= '0;
      aux_last_bank <= '0;
    end else begin
      aux_valid <= aux_grant;
      if (aux_found) begin
        aux_last_bank <= aux_grant_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aux_found) begin
      aux_data <= entry[aux_idx[aux_grant_bank]][AUX_BITS-1:0];
    end
  end

endmodule
