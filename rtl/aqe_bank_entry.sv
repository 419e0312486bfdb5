// One queue state cache entry of a bank.
module aqe_bank_entry
  import aqe_pkg::*;
#(
  parameter int QUEUE_KEY_BITS = 9
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic                      touch,          // superset of every strobe below

  // LOOKUP
  input  logic                      allocate,
  input  logic [QUEUE_KEY_BITS-1:0] allocate_key,
  input  logic                      enter,

  // FETCH-ADD
  input  logic                      finish,
  input  logic                      refill,
  input  logic                      refill_error,
  input  logic                      modified,       // pointers or bitmap change, so the entry becomes dirty
  input  logic                      head_load,
  input  logic [PTR_BITS-1:0]       head_value,
  input  logic                      doorbell,
  input  logic [PTR_BITS-1:0]       doorbell_head,
  input  logic                      rtail_load,
  input  logic [PTR_BITS-1:0]       rtail_value,
  input  logic                      acknowledge,
  input  logic [PTR_BITS-1:0]       acknowledge_ctail,
  input  logic [WINDOW_SLOTS-1:0]   acknowledge_bitmap,
  input  logic                      commit,         // commit sub-slot, or the bitmap of a refill
  input  logic [PTR_BITS-1:0]       commit_ctail,
  input  logic [WINDOW_SLOTS-1:0]   commit_bitmap,
  input  logic                      invalidate,

  // WRITE-BACK
  input  logic                      written_back,

  // STATE
  output logic                      valid,
  output logic                      filling,
  output logic                      dirty,
  output logic                      error,
  output logic                      busy,
  output logic [QUEUE_KEY_BITS-1:0] key,
  output logic [PTR_BITS-1:0]       head,
  output logic [PTR_BITS-1:0]       rtail,
  output logic [PTR_BITS-1:0]       ctail,
  output logic [WINDOW_SLOTS-1:0]   bitmap
);

  // CLOCK GATE
  logic gated_clk;

  aqe_clock_gate gate (
    .clk(clk),
    .enable(touch || core_rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // CONTROL
  logic [2:0] in_flight;
  logic [2:0] in_flight_base;

  assign in_flight_base = allocate ? 3'd0 : in_flight;
  assign busy = in_flight != '0;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      valid <= 1'b0;
      filling <= 1'b0;
      dirty <= 1'b0;
      error <= 1'b0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_base + 3'(enter) - 3'(finish);

      if (allocate) begin
        valid <= 1'b1;
      end else if (invalidate) begin
        valid <= 1'b0;
      end

      if (allocate) begin
        filling <= 1'b1;
      end else if (refill) begin
        filling <= 1'b0;
      end

      if (allocate || invalidate) begin
        error <= 1'b0;
      end else if (refill) begin
        error <= refill_error;
      end

      if (allocate || invalidate) begin
        dirty <= 1'b0;
      end else if (modified) begin
        dirty <= 1'b1;
      end else if (written_back) begin
        dirty <= 1'b0;
      end
    end
  end

  // POINTERS AND BITMAP
  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      key <= allocate_key;
    end

    if (head_load) begin
      head <= head_value;
    end else if (doorbell) begin
      head <= doorbell_head;
    end

    if (rtail_load) begin
      rtail <= rtail_value;
    end

    if (acknowledge) begin
      ctail <= acknowledge_ctail;
      bitmap <= acknowledge_bitmap;
    end else if (commit) begin
      ctail <= commit_ctail;
      bitmap <= commit_bitmap;
    end
  end

endmodule
