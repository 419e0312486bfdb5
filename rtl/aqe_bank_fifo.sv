// First-in first-out buffer of a bank with one clock gate per entry.
module aqe_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [4:0]       count,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  assign empty = count == '0;

  // ENTRIES
  wire [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : entries
    logic write;
    logic gated_clk;
    logic [WIDTH-1:0] stored;

    assign write = push && (write_pointer == POINTER_BITS'(index));

    aqe_clock_gate gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];

endmodule
