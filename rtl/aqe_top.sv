// Atomic queue and mailbox engine: remote enqueue and dequeue on 2,048 host rings.
module aqe_top #(
  parameter int NUM_BANKS = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  // COMMAND
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_hdr,
  input  logic [511:0] cmd_payload,
  output logic         cmd_credit,

  // RESPONSE
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  input  logic         rsp_ready,

  // HOST WRITE
  output logic         hw_valid,
  output logic [63:0]  hw_addr,
  output logic [511:0] hw_data,
  output logic [5:0]   hw_tag,
  input  logic         hw_credit,

  // ACKNOWLEDGMENT
  input  logic         ack_valid,
  input  logic [5:0]   ack_tag,

  // DOORBELL
  input  logic         db_valid,
  input  logic [63:0]  db_data,
  output logic         db_ready,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
