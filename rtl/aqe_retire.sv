// Retire stage: bank result arbitration, response buffer, host write issue and credits.
module aqe_retire
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic [NUM_BANKS-1:0]    res_valid,
  input  bank_res_t               res [NUM_BANKS],
  output logic [NUM_BANKS-1:0]    res_pop,

  output logic [INDEX_BITS-1:0]   hs_rd_idx,
  input  logic [15:0]             hs_rd_req_id,
  input  logic [QUEUE_BITS-1:0]   hs_rd_queue,
  input  logic [PAYLOAD_ENTRIES-1:0] hs_stat_rd,

  output logic [INDEX_BITS-1:0]   pb_rd_idx,
  input  logic [PAYLOAD_BITS-1:0] pb_rd_data,

  output logic                    free_valid,
  output logic [INDEX_BITS-1:0]   free_idx,

  output logic                    at_alloc,
  output logic [QUEUE_BITS-1:0]   at_alloc_queue,
  output logic [PTR_BITS-1:0]     at_alloc_slot,
  input  logic                    at_free_valid,
  input  logic [TAG_BITS-1:0]     at_free_tag,

  input  logic [15:0]             ack_dropped,

  output logic                    rsp_valid,
  output logic [127:0]            rsp_data,
  input  logic                    rsp_ready,

  output logic                    hw_valid,
  output logic [63:0]             hw_addr,
  output logic [PAYLOAD_BITS-1:0] hw_data,
  output logic [TAG_BITS-1:0]     hw_tag,
  input  logic                    hw_credit
);

  localparam int CREDIT_BITS = 7;
  localparam int ADDRESS_BITS = 52;
  localparam int STAT_ACK_LSB = 48;
  localparam int RESPONSE_BITS = RESULT_BITS + RSP_CORRECTED_BIT + 1;   // stored without the zero bits

  logic                    credit_port;
  logic [CREDIT_BITS-1:0]  hw_credits;

  logic [NUM_BANKS-1:0]    eligible;
  logic [NUM_BANKS-1:0]    bank_stat_rd;
  logic [NUM_BANKS-1:0]    above_last;    // banks after the one served last, in round robin order
  logic [NUM_BANKS-1:0]    eligible_above;
  logic [NUM_BANKS-1:0]    grant;
  logic                    room;
  logic                    take;
  logic                    stat_rd;
  bank_res_t               chosen;
  logic [RESULT_BITS-1:0]  result;
  logic [RESPONSE_BITS-1:0] response;
  logic                    take_hw;

  logic                    head_valid;
  logic [RESPONSE_BITS-1:0] head_data;
  logic                    tail_valid;
  logic [RESPONSE_BITS-1:0] tail_data;
  logic                    tail_hw;       // tail entry is an ENQ whose host write has not left yet
  logic                    fire;

  logic                    write_clock;

  // PORT REGISTERS
  // Credits are counted from the first cycle the core reset synchronizer has released.
  always_ff @(posedge clk) begin
    credit_port <= hw_credit && !core_rst;
  end

  // ARBITRATION
  // Room is judged from the registered tail only, so rsp_ready never reaches this logic.
  assign room = !tail_valid;

  // Every bank's head result looks up its own STAT_RD flag, so the grant only selects.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eligible[b] = res_valid[b] && (!res[b].hw || (at_free_valid && hw_credits != '0));
      bank_stat_rd[b] = hs_stat_rd[res[b].idx];
    end
  end

  assign eligible_above = eligible & above_last;
  assign grant = (eligible_above != '0) ? eligible_above & (~eligible_above + 1'b1) : eligible & (~eligible + 1'b1);
  assign take = room && (eligible != '0);
  assign res_pop = take ? grant : '0;

  always_comb begin
    chosen = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen = chosen | (grant[b] ? res[b] : '0);
    end
  end

  assign stat_rd = |(grant & bank_stat_rd);
  assign take_hw = take && chosen.hw;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      above_last <= '1;
    end else if (take) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

  // RESPONSE WORD
  assign hs_rd_idx = chosen.idx;
  assign pb_rd_idx = chosen.idx;

  always_comb begin
    result = chosen.data;
    if (stat_rd) begin
      result[STAT_ACK_LSB +: 16] = ack_dropped;
    end
  end

  assign response = {result, chosen.corrected, chosen.status, hs_rd_req_id};

  // TAG AND PAYLOAD ENTRY
  assign at_alloc = take_hw;
  assign at_alloc_queue = hs_rd_queue;
  assign at_alloc_slot = chosen.data[PTR_BITS-1:0];

  assign free_valid = take;
  assign free_idx = chosen.idx;

  // HOST WRITE CREDITS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hw_credits <= '0;
    end else begin
      hw_credits <= hw_credits + CREDIT_BITS'(credit_port) - CREDIT_BITS'(take_hw);
    end
  end

  // RESPONSE BUFFER
  // An ENQ host write pulses in the cycle its response first shows at the port, so a write
  // taken behind a stalled response waits in the host write registers until the response moves up.
  // The port's rsp_ready is read only inside this block, next to the registers it steers.
  always_ff @(posedge clk) begin
    logic pop;
    pop = head_valid && rsp_ready;

    if (core_rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      tail_hw <= 1'b0;
      fire <= 1'b0;
    end else if (tail_valid) begin
      fire <= pop && tail_hw;
      if (pop) begin
        tail_valid <= 1'b0;
        tail_hw <= 1'b0;
      end
    end else if (take && head_valid && !pop) begin
      tail_valid <= 1'b1;
      tail_hw <= take_hw;
      fire <= 1'b0;
    end else begin
      head_valid <= take || (head_valid && !pop);
      fire <= take_hw;
    end

    if (tail_valid) begin
      if (pop) begin
        head_data <= tail_data;
      end
    end else if (take && (!head_valid || pop)) begin
      head_data <= response;
    end

    if (take && !tail_valid && head_valid && !pop) begin
      tail_data <= response;
    end
  end

  assign rsp_valid = head_valid;
  assign rsp_data = {head_data[RESPONSE_BITS-1 -: RESULT_BITS], 3'b000, head_data[RSP_CORRECTED_BIT:0]};

  // HOST WRITE REGISTERS
  aqe_clock_gate write_gate (
    .clk(clk),
    .enable(take_hw),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    hw_addr[ADDRESS_BITS-1:0] <= chosen.data[PTR_BITS +: ADDRESS_BITS];
    hw_data <= pb_rd_data;
    hw_tag <= at_free_tag;
  end

  assign hw_addr[63:ADDRESS_BITS] = '0;
  assign hw_valid = fire;

  // CHECKS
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
    if (reset_seen && !core_rst) begin
      assert (!(credit_port && hw_credits == '1)) else $error("aqe_retire: host write credit count overflows");
    end
  end

endmodule
