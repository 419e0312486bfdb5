// Command port, decode, payload entry allocation, header store and dispatch to the banks.
module aqe_ingress
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic                    walk_done,

  input  logic                    cmd_valid,
  input  logic [63:0]             cmd_hdr,
  input  logic [PAYLOAD_BITS-1:0] cmd_payload,
  output logic                    cmd_credit,

  output logic                    pb_wr_en,
  output logic [INDEX_BITS-1:0]   pb_wr_idx,
  output logic [PAYLOAD_BITS-1:0] pb_wr_data,

  output logic [NUM_BANKS-1:0]    bk_cmd_valid,
  output bank_cmd_t               bk_cmd [NUM_BANKS],

  input  logic [INDEX_BITS-1:0]   hs_rd_idx,
  output logic [15:0]             hs_rd_req_id,
  output logic [QUEUE_BITS-1:0]   hs_rd_queue,
  output logic [PAYLOAD_ENTRIES-1:0] hs_stat_rd,   // entry holds a STAT_RD

  input  logic                    free_valid,
  input  logic [INDEX_BITS-1:0]   free_idx
);

  localparam int HEADER_BITS = HDR_TABLE_LSB + 2;
  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;
  localparam int CREDIT_BITS = 5;

  logic                         in_valid;
  logic [HEADER_BITS-1:0]       in_header;
  logic [PAYLOAD_BITS-1:0]      in_payload;
  logic                         port_clock;

  logic [3:0]                   opcode;
  logic [QUEUE_BITS-1:0]        queue;
  logic [15:0]                  request_id;
  logic [1:0]                   table_sel;
  bank_op_t                     op;
  logic [BANK_BITS-1:0]         bank;
  bank_cmd_t                    command;
  bank_cmd_t                    dispatch;

  logic [PAYLOAD_ENTRIES-1:0]   free_entries;
  logic [INDEX_BITS-1:0]        allocate_idx;
  logic [PAYLOAD_ENTRIES-1:0]   allocate_mask;
  logic [PAYLOAD_ENTRIES-1:0]   release_mask;

  logic [15:0]                  store_request_id [PAYLOAD_ENTRIES];
  logic [QUEUE_BITS-1:0]        store_queue [PAYLOAD_ENTRIES];
  logic [PAYLOAD_ENTRIES-1:0]   store_stat_rd;

  logic [CREDIT_BITS-1:0]       credits_owed;
  logic                         credit_pulse;

  // IN PORT REGISTERS
  always_ff @(posedge clk) begin
    in_valid <= cmd_valid && walk_done && !core_rst;
  end

  aqe_clock_gate port_gate (
    .clk(clk),
    .enable(cmd_valid),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    in_header <= cmd_hdr[HEADER_BITS-1:0];
    in_payload <= cmd_payload;
  end

  // DECODE
  assign opcode = in_header[HDR_OPCODE_LSB +: 4];
  assign queue = in_header[HDR_QUEUE_LSB +: QUEUE_BITS];
  assign request_id = in_header[HDR_REQ_ID_LSB +: 16];
  assign table_sel = in_header[HDR_TABLE_LSB +: 2];

  always_comb begin
    case (opcode)
      OPCODE_ENQ: op = OP_ENQ;
      OPCODE_DEQ: op = OP_DEQ;
      OPCODE_CFG_WR: op = OP_CFG_WR;
      OPCODE_CFG_RD: op = OP_CFG_RD;
      OPCODE_ECC_INJ: op = (table_sel == 2'd3) ? OP_BAD : OP_ECC_INJ;
      OPCODE_STAT_RD: op = OP_STAT_RD;
      default: op = OP_BAD;
    endcase
  end

  // FREE LIST
  always_comb begin
    allocate_idx = '0;
    for (int i = PAYLOAD_ENTRIES - 1; i >= 0; i--) begin
      if (free_entries[i]) begin
        allocate_idx = INDEX_BITS'(i);
      end
    end
  end

  assign allocate_mask = in_valid ? PAYLOAD_ENTRIES'(1) << allocate_idx : '0;
  assign release_mask = free_valid ? PAYLOAD_ENTRIES'(1) << free_idx : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_entries <= '1;
    end else begin
      free_entries <= (free_entries & ~allocate_mask) | release_mask;
    end
  end

  // PAYLOAD WRITE
  assign pb_wr_en = in_valid;
  assign pb_wr_idx = allocate_idx;
  assign pb_wr_data = in_payload;

  // HEADER STORE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      store_request_id[allocate_idx] <= request_id;
      store_queue[allocate_idx] <= queue;
      store_stat_rd[allocate_idx] <= (op == OP_STAT_RD);
    end
  end

  assign hs_rd_req_id = store_request_id[hs_rd_idx];
  assign hs_rd_queue = store_queue[hs_rd_idx];
  assign hs_stat_rd = store_stat_rd;

  // DISPATCH
  // The bank looks up its queue state in the cycle it sees the command, so dispatch leaves from a
  // register. The payload entry is written by then, which the bank's aux read relies on.
  assign bank = queue[BANK_BITS-1:0];
  assign command.op = op;
  assign command.sub = (NUM_BANKS == 8) ? 1'b0 : queue[2];
  assign command.word = queue[QUEUE_BITS-1 -: WORD_BITS];
  assign command.owner = in_header[HDR_OWNER_LSB +: 8];
  assign command.table_sel = table_sel;
  assign command.idx = allocate_idx;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bk_cmd_valid[b] <= in_valid && !core_rst && (bank == BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      dispatch <= command;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bk_cmd[b] = dispatch;
    end
  end

  // CREDIT RETURN
  // An entry freed by retire returns its credit in the next cycle, which keeps the command loop
  // at eight cycles.
  assign credit_pulse = walk_done && (credits_owed != '0 || free_valid);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credits_owed <= CREDIT_BITS'(CMD_CREDITS);
      cmd_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + CREDIT_BITS'(free_valid) - CREDIT_BITS'(credit_pulse);
      cmd_credit <= credit_pulse;
    end
  end

  // CHECKS
  logic unused_header;
  assign unused_header = ^cmd_hdr[63:HEADER_BITS];

  // The checks wait for the first reset, because registers that power up at one can
  // trip them before the reset synchronizer has acted. The flag's start value holds
  // in simulation only, and synthesis drops the flag because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && in_valid) begin
      assert (free_entries != '0) else $error("aqe_ingress: command accepted with no free payload entry");
    end
    if (reset_seen && !core_rst && free_valid) begin
      assert (!free_entries[free_idx]) else $error("aqe_ingress: payload entry freed while free");
    end
  end

endmodule
