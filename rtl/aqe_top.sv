// Atomic queue and mailbox engine: remote enqueue and dequeue on 2,048 host rings.
module aqe_top #(
  parameter int NUM_BANKS = 4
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


  import aqe_pkg::*;

  // RESETS
  logic core_reset_n;
  logic host_reset_n;
  logic core_reset_host_n;
  logic core_rst;
  logic host_rst;
  logic core_rst_host;

  // INGRESS TO PAYLOAD BUFFER AND BANKS
  logic                    pb_wr_en;
  logic [INDEX_BITS-1:0]   pb_wr_idx;
  logic [PAYLOAD_BITS-1:0] pb_wr_data;
  logic [NUM_BANKS-1:0]    bk_cmd_valid;
  bank_cmd_t               bk_cmd [NUM_BANKS];

  // HEADER STORE AND PAYLOAD READ
  logic [INDEX_BITS-1:0]   hs_rd_idx;
  logic [15:0]             hs_rd_req_id;
  logic [QUEUE_BITS-1:0]   hs_rd_queue;
  logic [PAYLOAD_ENTRIES-1:0] hs_stat_rd;
  logic [INDEX_BITS-1:0]   pb_rd_idx;
  logic [PAYLOAD_BITS-1:0] pb_rd_data;
  logic                    free_valid;
  logic [INDEX_BITS-1:0]   free_idx;

  // AUX PORT
  logic [NUM_BANKS-1:0]    aux_req;
  logic [INDEX_BITS-1:0]   aux_idx [NUM_BANKS];
  logic [NUM_BANKS-1:0]    aux_valid;
  logic [AUX_BITS-1:0]     aux_data;

  // BANK RESULTS
  logic [NUM_BANKS-1:0]    res_valid;
  bank_res_t               res [NUM_BANKS];
  logic [NUM_BANKS-1:0]    res_pop;

  // ACKNOWLEDGMENTS
  logic                    at_alloc;
  logic [QUEUE_BITS-1:0]   at_alloc_queue;
  logic [PTR_BITS-1:0]     at_alloc_slot;
  logic                    at_free_valid;
  logic [TAG_BITS-1:0]     at_free_tag;
  logic [15:0]             ack_dropped;
  logic [NUM_BANKS-1:0]    bk_ack_valid;
  bank_ack_t               bk_ack [NUM_BANKS];
  logic [NUM_BANKS-1:0]    bk_ack_ready;
  logic [NUM_BANKS-1:0]    bk_ack_done;
  logic [TAG_BITS-1:0]     bk_ack_done_tag [NUM_BANKS];

  // DOORBELLS
  logic [NUM_BANKS-1:0]    bk_db_valid;
  bank_db_t                bk_db [NUM_BANKS];
  logic [NUM_BANKS-1:0]    bk_db_ready;

  logic [NUM_BANKS-1:0]    bank_walk_done;
  logic                    walk_done;

  // RESET SYNCHRONIZERS
  // Each takes a raw pin as data and acts synchronously, since the scan flops have no asynchronous reset.
  aqe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) core_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_reset_n)
  );

  aqe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) host_reset_sync (
    .clk(host_clk),
    .rst(1'b0),
    .d(host_rst_n),
    .q(host_reset_n)
  );

  // The core reset pin has a second synchronizer in host_clk, which clears the doorbell port's
  // ready on the third host_clk edge after the pin falls.
  aqe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) core_reset_host_sync (
    .clk(host_clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_reset_host_n)
  );

  assign core_rst = !core_reset_n;
  assign host_rst = !host_reset_n;
  assign core_rst_host = !core_reset_host_n;

  // INGRESS
  aqe_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) ingress (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .cmd_valid(cmd_valid),
    .cmd_hdr(cmd_hdr),
    .cmd_payload(cmd_payload),
    .cmd_credit(cmd_credit),
    .pb_wr_en(pb_wr_en),
    .pb_wr_idx(pb_wr_idx),
    .pb_wr_data(pb_wr_data),
    .bk_cmd_valid(bk_cmd_valid),
    .bk_cmd(bk_cmd),
    .hs_rd_idx(hs_rd_idx),
    .hs_rd_req_id(hs_rd_req_id),
    .hs_rd_queue(hs_rd_queue),
    .hs_stat_rd(hs_stat_rd),
    .free_valid(free_valid),
    .free_idx(free_idx)
  );

  // PAYLOAD BUFFER
  aqe_payload_buffer #(
    .NUM_BANKS(NUM_BANKS)
  ) payload_buffer (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .wr_en(pb_wr_en),
    .wr_idx(pb_wr_idx),
    .wr_data(pb_wr_data),
    .rd_idx(pb_rd_idx),
    .rd_data(pb_rd_data),
    .aux_req(aux_req),
    .aux_idx(aux_idx),
    .aux_valid(aux_valid),
    .aux_data(aux_data)
  );

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    aqe_bank #(
      .NUM_BANKS(NUM_BANKS)
    ) bank (
      .clk(clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .cmd_valid(bk_cmd_valid[b]),
      .cmd(bk_cmd[b]),
      .aux_req(aux_req[b]),
      .aux_idx(aux_idx[b]),
      .aux_valid(aux_valid[b]),
      .aux_data(aux_data),
      .res_valid(res_valid[b]),
      .res(res[b]),
      .res_pop(res_pop[b]),
      .ack_valid(bk_ack_valid[b]),
      .ack(bk_ack[b]),
      .ack_ready(bk_ack_ready[b]),
      .ack_done(bk_ack_done[b]),
      .ack_done_tag(bk_ack_done_tag[b]),
      .db_valid(bk_db_valid[b]),
      .db(bk_db[b]),
      .db_ready(bk_db_ready[b]),
      .walk_done(bank_walk_done[b])
    );
  end

  assign walk_done = &bank_walk_done;

  // RETIRE
  aqe_retire #(
    .NUM_BANKS(NUM_BANKS)
  ) retire (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res(res),
    .res_pop(res_pop),
    .hs_rd_idx(hs_rd_idx),
    .hs_rd_req_id(hs_rd_req_id),
    .hs_rd_queue(hs_rd_queue),
    .hs_stat_rd(hs_stat_rd),
    .pb_rd_idx(pb_rd_idx),
    .pb_rd_data(pb_rd_data),
    .free_valid(free_valid),
    .free_idx(free_idx),
    .at_alloc(at_alloc),
    .at_alloc_queue(at_alloc_queue),
    .at_alloc_slot(at_alloc_slot),
    .at_free_valid(at_free_valid),
    .at_free_tag(at_free_tag),
    .ack_dropped(ack_dropped),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .hw_valid(hw_valid),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .hw_tag(hw_tag),
    .hw_credit(hw_credit)
  );

  // ACK TABLE
  aqe_ack_table #(
    .NUM_BANKS(NUM_BANKS)
  ) ack_table (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .at_alloc(at_alloc),
    .at_alloc_queue(at_alloc_queue),
    .at_alloc_slot(at_alloc_slot),
    .at_free_valid(at_free_valid),
    .at_free_tag(at_free_tag),
    .bk_ack_valid(bk_ack_valid),
    .bk_ack(bk_ack),
    .bk_ack_ready(bk_ack_ready),
    .bk_ack_done(bk_ack_done),
    .bk_ack_done_tag(bk_ack_done_tag),
    .ack_dropped(ack_dropped)
  );

  // DOORBELL
  aqe_doorbell #(
    .NUM_BANKS(NUM_BANKS)
  ) doorbell (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .host_clk(host_clk),
    .host_rst(host_rst),
    .core_rst_host(core_rst_host),
    .db_valid(db_valid),
    .db_data(db_data),
    .db_ready(db_ready),
    .bk_db_valid(bk_db_valid),
    .bk_db(bk_db),
    .bk_db_ready(bk_db_ready)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied off here.
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
