module aqe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aqe_pkg::*;
  import aqe_model::*;

  // SETTINGS
  localparam int ACK_LIMIT = 48;
  localparam int LATE_ACK_LIMIT = 200;
  localparam int FAILURE_LIMIT = 20;
  localparam int LATENCY_LIMIT = 9;
  localparam int UNCONTENDED_LATENCY = 7;
  localparam int WALK_CYCLES_MIN = 200;
  localparam int STEADY_WINDOW = 2000;
  localparam int SUSTAINED_WINDOW = 50000;
  localparam int SUSTAINED_WINDOW_MIN = 8000;
  localparam int ACK_REFILL_CYCLES = 64;
  localparam int PAUSE_LIMIT = 200;
  localparam int DOORBELL_PROBES = 16;
  localparam int REFETCH_STAGES = 3;
  localparam int CROSSING_JITTER = 1;
  localparam int DOORBELL_YIELDS = 8;

  localparam int ACK_RUN = 0;
  localparam int ACK_EXACT = 1;
  localparam int ACK_RANDOM = 2;
  localparam int ACK_BLOCK = 3;
  localparam int ACK_HOLD = 4;

  localparam int DOORBELL_NONE = 0;
  localparam int DOORBELL_DRAIN = 1;
  localparam int DOORBELL_RANDOM = 2;

  // CLOCKS AND RESETS
  real period_ns;
  real host_period_ns = 1.0;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  initial begin
    real first_half;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    first_half = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(first_half) clk = 1'b1;
      #(period_ns - first_half) clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(host_period_ns / 2.0) host_clk = ~host_clk;
    end
  end

  // PORTS
  logic cmd_valid = 1'b0;
  logic [63:0] cmd_hdr = '0;
  logic [511:0] cmd_payload = '0;
  logic cmd_credit;
  logic rsp_valid;
  logic [127:0] rsp_data;
  logic rsp_ready = 1'b1;
  logic hw_valid;
  logic [63:0] hw_addr;
  logic [511:0] hw_data;
  logic [5:0] hw_tag;
  logic hw_credit = 1'b0;
  logic ack_valid = 1'b0;
  logic [5:0] ack_tag = '0;
  logic db_valid = 1'b0;
  logic [63:0] db_data = '0;
  logic db_ready;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aqe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_hdr(cmd_hdr),
    .cmd_payload(cmd_payload),
    .cmd_credit(cmd_credit),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .hw_valid(hw_valid),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .hw_tag(hw_tag),
    .hw_credit(hw_credit),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .db_valid(db_valid),
    .db_data(db_data),
    .db_ready(db_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // DRIVES
  // Values are chosen at the rising edge and applied at the falling edge, so no input changes at the
  // edge where the design samples it, whatever the simulator makes of the gated clocks.
  logic next_cmd_valid = 1'b0;
  logic [63:0] next_cmd_hdr = '0;
  logic [511:0] next_cmd_payload = '0;
  logic next_rsp_ready = 1'b1;
  logic next_hw_credit = 1'b0;
  logic next_ack_valid = 1'b0;
  logic [5:0] next_ack_tag = '0;
  logic next_db_valid = 1'b0;
  logic [63:0] next_db_data = '0;
  logic next_rst_n = 1'b0;
  logic next_host_rst_n = 1'b0;

  always @(negedge clk) begin
    cmd_valid = next_cmd_valid;
    cmd_hdr = next_cmd_hdr;
    cmd_payload = next_cmd_payload;
    rsp_ready = next_rsp_ready;
    hw_credit = next_hw_credit;
    ack_valid = next_ack_valid;
    ack_tag = next_ack_tag;
    rst_n = next_rst_n;
  end

  always @(negedge host_clk) begin
    db_valid = next_db_valid;
    db_data = next_db_data;
    host_rst_n = next_host_rst_n;
  end

  // BENCH TYPES
  typedef struct {
    command_t command;
    int ticket;
    int expected_status;
    int expected_corrected;
    bit unchecked;
    int ack_mode;
    int ack_delay;
    int gap;
  } request_t;

  typedef struct {
    int queue;
    logic [15:0] slot;
    logic [51:0] address;
    int epoch;
    int ack_mode;
    int ack_delay;
    bit response_seen;
    bit write_seen;
    bit acked;
    logic [5:0] tag;
    longint write_cycle;
    longint ack_cycle;
    longint valid_cycle;
    logic [63:0] write_address;
  } write_t;

  typedef struct {
    longint due;
    int queue;
    logic [15:0] slot;
    int epoch;
  } settle_t;

  typedef struct {
    int queue;
    logic [15:0] value;
    bit probe;
  } doorbell_request_t;

  // BENCH STATE
  engine model;
  string test_name;
  int failures = 0;
  bit finished = 0;
  longint cycle = 0;
  longint host_cycle = 0;
  longint cycle_limit = 60000;
  event cycle_done;

  request_t pending_send[$];
  request_t outstanding[logic [15:0]];
  logic [15:0] bank_order[BANK_LIMIT][$];
  logic [15:0] next_request = 16'd1;
  longint last_issue_cycle = -100;
  int command_credits = 0;
  int credit_pulses = 0;
  longint last_credit_cycle = 0;
  int next_ticket = 1;
  logic [15:0] ticket_request[int];
  bit ticket_finished[int];
  response_t ticket_response[int];
  longint ticket_latency[int];

  logic [511:0] enqueue_payload[logic [15:0]];
  write_t writes[logic [15:0]];
  logic [15:0] tag_request[TAG_COUNT];
  bit tag_busy[TAG_COUNT];
  longint tag_write_cycle[TAG_COUNT];
  logic [5:0] ack_plan[longint];
  bit ack_plan_bogus[longint];
  bit held[logic [15:0]];
  logic [15:0] response_write_order[$];
  logic [15:0] write_order[$];
  bit late_tags[int];
  settle_t settle_line[$];
  int ack_default_mode = ACK_RANDOM;
  int ack_default_delay = ACK_LIMIT;
  int ack_random_low = 1;
  int ack_random_high = ACK_LIMIT;
  int block_multiplier[longint];
  int block_offset[longint];

  longint credit_due[$];
  int credit_delay_low = 1;
  int credit_delay_high = 1;
  int bridge_credits_given = 0;
  int bridge_writes_seen = 0;

  int ready_percent = 100;
  bit ready_always = 1;
  int ready_stall = 0;
  bit response_waiting = 0;
  logic [127:0] response_previous;
  longint response_first_cycle = 0;
  int responses_total = 0;
  int acks_total = 0;
  int writes_total = 0;

  bit measuring = 0;
  longint measure_start = 0;
  longint measure_end = 0;
  int measured_responses = 0;
  int measured_acks = 0;
  realtime steady_from_time = 0.0;
  realtime steady_to_time = 0.0;

  int commands_accepted = 0;
  int held_commands = 0;
  bit stream_watch = 0;
  int stream_waits = 0;
  int window_waits = 0;
  bit ready_hold = 0;
  bit pausing = 0;
  int sustained_window = SUSTAINED_WINDOW;
  bit sustained = 0;
  longint sustained_start = 0;
  longint sustained_end = 0;
  int sustained_commands = 0;
  int sustained_responses = 0;
  int sustained_acks = 0;
  int held_at_start = 0;
  int held_at_end = 0;
  int held_off_bound = 0;
  longint held_off_cycle = -1;
  int spare_probe_queue = -1;
  longint probe_taken_cycle = -1;

  bit core_in_reset = 1;
  longint core_fall_cycle = 1;
  longint core_rise_cycle = 1000000000;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 1.0e9;
  // host_clk edges since rst_n last fell, counted until the first command credit after the walk
  // that follows it, and -1 outside that window
  int core_fall_host_edges = -1;
  bit core_pin_high_at_host_edge = 0;

  bit host_in_reset = 1;
  realtime host_fall_time = 0.0;
  realtime host_rise_time = 1.0e9;
  bit checks_armed = 0;

  doorbell_request_t doorbell_plan[$];
  int doorbell_planned[int];
  bit doorbell_offered = 0;
  doorbell_request_t doorbell_offer;
  bit doorbell_flush = 0;
  bit doorbell_lossy = 0;
  longint last_doorbell_cycle = -1000;
  int doorbell_handshakes = 0;
  bit doorbell_ready_previous = 0;
  longint doorbell_rise_host_cycle = -1;
  longint doorbell_first_host_cycle = -1;
  int doorbell_mode = DOORBELL_NONE;
  int doorbell_queues[$];
  int doorbell_percent = 10;
  int doorbell_limit = 2;
  int doorbell_batch = 1;
  bit drain_candidates[int];
  logic [7:0] bench_owner[int];
  logic [15:0] doorbell_last_planned[int];
  int trace_queue = -1;
  longint trace_from = -1;
  longint trace_to = -1;

  // BENCH PROCEDURES
  // Kept in a class so that the simulator builds each of them once instead of at every call.
  class bench_suite;

    // REPORTING
    function void finish_run();
      if (finished) begin
        return;
      end
      finished = 1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", failures, test_name);
      end
      $finish;
    endfunction

    function void fail(string text);
      if (finished) begin
        return;
      end
      failures++;
      $display("BENCH FAIL cycle %0d (%0.3f ns) test %s: %s", cycle, $realtime, test_name, text);
      if (failures >= FAILURE_LIMIT) begin
        finish_run();
      end
    endfunction

    function void note(string text);
      $display("NOTE cycle %0d: %s", cycle, text);
    endfunction

    // QUEUE CHOICE
    // Queue number index of the given bank, so that cases keep their banks apart at four and at eight banks.
    function int queue_at(int bank, int index);
      return (bank % bank_count) + bank_count * index;
    endfunction

    // RANDOM DATA
    function logic [511:0] junk512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[i*32 +: 32] = $urandom();
      end
      return value;
    endfunction

    function int pick(int low, int high);
      return low + int'($urandom() % (high - low + 1));
    endfunction

    // REQUEST BUILDERS
    function int push(request_t request);
      request.ticket = next_ticket;
      next_ticket++;
      pending_send.push_back(request);
      return request.ticket;
    endfunction

    function request_t make(logic [3:0] opcode, int queue, logic [7:0] owner);
      request_t request;
      request.command = '{default: '0};
      request.command.opcode = opcode;
      request.command.queue = 11'(queue);
      request.command.owner = owner;
      request.command.table_select = 2'(pick(0, 3));
      request.command.payload = junk512();
      request.ticket = 0;
      request.expected_status = -1;
      request.expected_corrected = -1;
      request.unchecked = 0;
      request.ack_mode = ACK_RUN;
      request.ack_delay = 0;
      request.gap = 0;
      return request;
    endfunction

    function logic [511:0] config_payload(logic [63:0] base, int log2_size, logic [7:0] owner, bit enable);
      logic [511:0] value;
      value = junk512();
      value[95:0] = '0;
      value[CFG_BASE_LSB +: 64] = base;
      value[CFG_LOG2_SIZE_LSB +: 4] = 4'(log2_size);
      value[CFG_OWNER_LSB +: 8] = owner;
      value[CFG_ENABLE_BIT] = enable;
      return value;
    endfunction

    function int configure(int queue, logic [63:0] base, int log2_size, logic [7:0] owner, bit enable,
                                     int expected = STATUS_OK, int gap = 0);
      request_t request;
      request = make(OPCODE_CFG_WR, queue, 8'($urandom()));
      request.command.payload = config_payload(base, log2_size, owner, enable);
      request.expected_status = expected;
      request.gap = gap;
      if (expected != STATUS_BAD_CFG && expected != STATUS_BUSY) begin
        bench_owner[queue] = owner;
      end
      return push(request);
    endfunction

    function int access(logic [3:0] opcode, int queue, int expected = -1, int gap = 0,
                                  int ack_mode = ACK_RUN, int ack_delay = 0, int owner = -1);
      request_t request;
      logic [7:0] value;
      if (owner >= 0) begin
        value = 8'(owner);
      end else if (bench_owner.exists(queue)) begin
        value = bench_owner[queue];
      end else begin
        value = model.descriptor_of(queue).owner;
      end
      request = make(opcode, queue, value);
      request.expected_status = expected;
      request.gap = gap;
      request.ack_mode = ack_mode;
      request.ack_delay = ack_delay;
      return push(request);
    endfunction

    function int enqueue(int queue, int expected = -1, int gap = 0, int ack_mode = ACK_RUN,
                                   int ack_delay = 0);
      return access(OPCODE_ENQ, queue, expected, gap, ack_mode, ack_delay);
    endfunction

    function int dequeue(int queue, int expected = -1, int gap = 0);
      return access(OPCODE_DEQ, queue, expected, gap);
    endfunction

    function int read_config(int queue, int expected = -1, int gap = 0);
      return access(OPCODE_CFG_RD, queue, expected, gap);
    endfunction

    function int read_statistics(int queue, int gap = 0);
      return access(OPCODE_STAT_RD, queue, STATUS_OK, gap);
    endfunction

    function int inject(int queue, int table_select, logic [63:0] mask, int gap = 0);
      request_t request;
      request = make(OPCODE_ECC_INJ, queue, 8'($urandom()));
      request.command.table_select = 2'(table_select);
      request.command.payload[63:0] = mask;
      request.expected_status = (table_select == 3) ? STATUS_BAD_OP : STATUS_OK;
      request.gap = gap;
      return push(request);
    endfunction

    function void expect_corrected(int ticket_number, int value);
      foreach (pending_send[i]) begin
        if (pending_send[i].ticket == ticket_number) begin
          pending_send[i].expected_corrected = value;
        end
      end
    endfunction

    // ACKNOWLEDGMENT PLAN
    function bit place_ack(logic [5:0] tag, longint earliest, longint target, longint latest, bit bogus);
      if (target < earliest) begin
        target = earliest;
      end
      if (target > latest) begin
        target = latest;
      end
      for (longint c = target; c <= latest; c++) begin
        if (!ack_plan.exists(c)) begin
          ack_plan[c] = tag;
          ack_plan_bogus[c] = bogus;
          return 1;
        end
      end
      for (longint c = target - 1; c >= earliest; c--) begin
        if (!ack_plan.exists(c)) begin
          ack_plan[c] = tag;
          ack_plan_bogus[c] = bogus;
          return 1;
        end
      end
      return 0;
    endfunction

    function longint block_target(longint write_cycle);
      longint block = write_cycle / 16;
      int position = int'(write_cycle % 16);
      if (!block_multiplier.exists(block)) begin
        block_multiplier[block] = 2 * pick(0, 7) + 1;
        block_offset[block] = pick(0, 15);
      end
      return (block + 2) * 16 + longint'((position * block_multiplier[block] + block_offset[block]) % 16);
    endfunction

    function void plan_ack(logic [15:0] request, longint write_cycle);
      int mode = writes[request].ack_mode;
      int delay = writes[request].ack_delay;
      longint target;
      if (mode == ACK_RUN) begin
        mode = ack_default_mode;
        delay = ack_default_delay;
      end
      case (mode)
        ACK_EXACT: target = write_cycle + delay;
        ACK_BLOCK: target = block_target(write_cycle);
        ACK_HOLD: begin
          held[request] = 1;
          return;
        end
        default: target = write_cycle + pick(ack_random_low, ack_random_high);
      endcase
      if (!place_ack(writes[request].tag, write_cycle + 1, target, write_cycle + ACK_LIMIT, 0)) begin
        fail($sformatf("bench rule: no free acknowledgment cycle for tag %0d", writes[request].tag));
      end
    endfunction

    function void release_ack(int ticket_number, int limit = ACK_LIMIT);
      logic [15:0] request;
      if (!ticket_request.exists(ticket_number)) begin
        fail($sformatf("bench rule: release of ticket %0d that was never sent", ticket_number));
        return;
      end
      request = ticket_request[ticket_number];
      if (!held.exists(request) || !writes.exists(request) || !writes[request].write_seen) begin
        fail($sformatf("bench rule: release of ticket %0d without a held host write", ticket_number));
        return;
      end
      held.delete(request);
      if (limit > ACK_LIMIT) begin
        late_tags[writes[request].tag] = 1;
      end
      if (!place_ack(writes[request].tag, cycle + 2, cycle + 2, writes[request].write_cycle + limit, 0)) begin
        fail($sformatf("bench rule: ticket %0d released later than %0d cycles after its host write", ticket_number,
                       ACK_LIMIT));
      end
    endfunction

    function void bogus_ack(int tag);
      if (tag_busy[tag]) begin
        fail($sformatf("bench rule: bogus acknowledgment of busy tag %0d", tag));
        return;
      end
      void'(place_ack(6'(tag), cycle + 2, cycle + 2, cycle + 1000, 1));
    endfunction

    function void settle_push(int queue, logic [15:0] slot, int epoch, longint due);
      settle_t entry = '{due: due, queue: queue, slot: slot, epoch: epoch};
      int position = settle_line.size();
      while (position > 0 && settle_line[position-1].due > due) begin
        position--;
      end
      settle_line.insert(position, entry);
    endfunction

    function void credit_push(longint due);
      int position = credit_due.size();
      while (position > 0 && credit_due[position-1] > due) begin
        position--;
      end
      credit_due.insert(position, due);
    endfunction

    // Hands one acknowledged write to the model, once both its response and its acknowledgment are known.
    function void ack_to_model(logic [15:0] request);
      string message;
      write_t entry = writes[request];
      trace(entry.queue, $sformatf("acknowledgment of slot %0d sent in cycle %0d", entry.slot, entry.ack_cycle));
      if (!model.ack_sent(entry.queue, entry.slot, entry.ack_cycle, cycle, message)) begin
        fail(message);
      end
      settle_push(entry.queue, entry.slot, entry.epoch,
                  (entry.ack_cycle + ACK_SETTLE_CYCLES > cycle) ? entry.ack_cycle + ACK_SETTLE_CYCLES : cycle);
      writes.delete(request);
    endfunction

    // RESPONSE HANDLING
    function void take_response(logic [127:0] data);
      logic [15:0] request = data[RSP_REQ_ID_LSB +: 16];
      response_t response;
      request_t entry;
      string message;
      int bank;

      response.status = data[RSP_STATUS_LSB +: 4];
      response.corrected = data[RSP_CORRECTED_BIT];
      response.result = data[RSP_RESULT_LSB +: RESULT_BITS];
      responses_total++;
      if (measuring && cycle >= measure_start && cycle < measure_end) begin
        measured_responses++;
      end
      if (sustained && cycle >= sustained_start && cycle < sustained_end) begin
        sustained_responses++;
      end
      if (!outstanding.exists(request)) begin
        fail($sformatf("response with request id %0d that is not outstanding", request));
        return;
      end
      entry = outstanding[request];
      outstanding.delete(request);
      bank = bank_of(entry.command.queue);
      if (bank_order[bank].size() == 0 || bank_order[bank][0] != request) begin
        fail($sformatf("response %0d (%s queue %0d) overtakes request %0d of bank %0d", request,
                       opcode_name(entry.command.opcode), entry.command.queue,
                       bank_order[bank].size() ? bank_order[bank][0] : 16'd0, bank));
        for (int i = 0; i < bank_order[bank].size(); i++) begin
          if (bank_order[bank][i] == request) begin
            bank_order[bank].delete(i);
            break;
          end
        end
      end else begin
        void'(bank_order[bank].pop_front());
      end
      if (data[23:21] != 3'd0) begin
        fail($sformatf("response %0d has reserved bits %0d", request, data[23:21]));
      end
      trace(entry.command.queue, $sformatf("response %0d %s %s corrected %0d result %h", request,
                                           opcode_name(entry.command.opcode), status_name(response.status),
                                           response.corrected, response.result[67:0]));
      if (!entry.unchecked && !model.check(entry.command, response, cycle, message)) begin
        fail($sformatf("request %0d issued at cycle %0d: %s", request, entry.command.issue_cycle, message));
      end
      if (entry.expected_status >= 0 && response.status != 4'(entry.expected_status)) begin
        fail($sformatf("request %0d %s queue %0d: status %s, the test expects %s", request,
                       opcode_name(entry.command.opcode), entry.command.queue, status_name(response.status),
                       status_name(4'(entry.expected_status))));
      end
      if (entry.expected_corrected >= 0 && response.corrected != 1'(entry.expected_corrected)) begin
        fail($sformatf("request %0d %s queue %0d: corrected flag %0d, the test expects %0d", request,
                       opcode_name(entry.command.opcode), entry.command.queue, response.corrected,
                       entry.expected_corrected));
      end
      ticket_finished[entry.ticket] = 1;
      ticket_response[entry.ticket] = response;
      ticket_latency[entry.ticket] = response_first_cycle - entry.command.issue_cycle;

      if (entry.command.opcode != OPCODE_ENQ) begin
        return;
      end
      if (response.status != STATUS_OK) begin
        if (writes.exists(request)) begin
          fail($sformatf("host write for request %0d that answered %s", request, status_name(response.status)));
          writes.delete(request);
        end
        enqueue_payload.delete(request);
        return;
      end
      if (!writes.exists(request)) begin
        writes[request] = '{default: '0};
      end
      response_write_order.push_back(request);
      match_write_order();
      writes[request].response_seen = 1;
      writes[request].queue = entry.command.queue;
      writes[request].slot = response.result[15:0];
      writes[request].address = response.result[67:16];
      writes[request].epoch = model.epoch[entry.command.queue];
      writes[request].ack_mode = entry.ack_mode;
      writes[request].ack_delay = entry.ack_delay;
      writes[request].valid_cycle = response_first_cycle;
      if (writes[request].write_seen) begin
        check_pair(request);
        if (writes[request].acked) begin
          ack_to_model(request);
        end
      end
    endfunction

    // Host writes leave in the order of the ENQ responses they belong to.
    function void match_write_order();
      while (response_write_order.size() > 0 && write_order.size() > 0) begin
        if (response_write_order[0] != write_order[0]) begin
          fail($sformatf("host write of request %0d leaves where the next ENQ response is request %0d", write_order[0],
                         response_write_order[0]));
        end
        void'(response_write_order.pop_front());
        void'(write_order.pop_front());
      end
    endfunction

    function void check_pair(logic [15:0] request);
      write_t entry = writes[request];
      if (entry.write_address != {12'd0, entry.address}) begin
        fail($sformatf("request %0d: host write to %h, response gives %h", request, entry.write_address, entry.address));
      end
      if (entry.write_cycle > entry.valid_cycle || (ready_always && entry.write_cycle != entry.valid_cycle)) begin
        fail($sformatf("request %0d: host write in cycle %0d, response valid from cycle %0d", request,
                       entry.write_cycle, entry.valid_cycle));
      end
    endfunction

    // HOST WRITE HANDLING
    function void take_write();
      logic [15:0] request = hw_data[15:0];
      int given_before;
      writes_total++;
      bridge_writes_seen++;
      given_before = bridge_credits_given - (hw_credit ? 1 : 0);
      if (bridge_writes_seen > given_before) begin
        fail($sformatf("host write %0d without a credit (%0d credits returned)", bridge_writes_seen, given_before));
      end
      if (hw_addr[63:52] != 12'd0) begin
        fail($sformatf("host write address %h above 2^52", hw_addr));
      end
      if (tag_busy[hw_tag]) begin
        fail($sformatf("host write reuses tag %0d still outstanding for request %0d", hw_tag, tag_request[hw_tag]));
      end
      if (!enqueue_payload.exists(request) || enqueue_payload[request] != hw_data) begin
        fail($sformatf("host write data %h matches no outstanding ENQ", hw_data[63:0]));
        return;
      end
      enqueue_payload.delete(request);
      if (!writes.exists(request)) begin
        writes[request] = '{default: '0};
        writes[request].ack_mode = outstanding.exists(request) ? outstanding[request].ack_mode : ACK_RUN;
        writes[request].ack_delay = outstanding.exists(request) ? outstanding[request].ack_delay : 0;
      end
      write_order.push_back(request);
      match_write_order();
      writes[request].write_seen = 1;
      writes[request].tag = hw_tag;
      writes[request].write_cycle = cycle;
      writes[request].write_address = hw_addr;
      tag_busy[hw_tag] = 1;
      tag_request[hw_tag] = request;
      tag_write_cycle[hw_tag] = cycle;
      if (writes[request].response_seen) begin
        check_pair(request);
      end
      plan_ack(request, cycle);
      credit_push(cycle + longint'(pick(credit_delay_low, credit_delay_high)));
    endfunction

    function void send_ack(longint ack_cycle);
      logic [5:0] tag = ack_plan[ack_cycle];
      bit bogus = ack_plan_bogus[ack_cycle];
      logic [15:0] request;
      ack_plan.delete(ack_cycle);
      ack_plan_bogus.delete(ack_cycle);
      acks_total++;
      if (measuring && ack_cycle >= measure_start && ack_cycle < measure_end) begin
        measured_acks++;
      end
      if (sustained && ack_cycle >= sustained_start && ack_cycle < sustained_end) begin
        sustained_acks++;
      end
      if (bogus) begin
        model.bogus_ack(ack_cycle);
        return;
      end
      request = tag_request[tag];
      tag_busy[tag] = 0;
      if (ack_cycle - tag_write_cycle[tag] > ACK_LIMIT && !late_tags.exists(tag)) begin
        fail($sformatf("bench rule: tag %0d acknowledged %0d cycles after its host write", tag,
                       ack_cycle - tag_write_cycle[tag]));
      end
      late_tags.delete(tag);
      writes[request].acked = 1;
      writes[request].ack_cycle = ack_cycle;
      if (writes[request].response_seen) begin
        ack_to_model(request);
      end
    endfunction

    // COMMAND SENDER
    function void send_next();
      request_t request;
      logic [63:0] header;
      int bank;
      if (stream_watch && !core_in_reset && pending_send.size() > 0 && command_credits == 0) begin
        if (sustained) begin
          window_waits++;
        end else if (!pausing) begin
          stream_waits++;
        end
        if (commands_accepted - responses_total < CMD_CREDITS) begin
          fail($sformatf("the sender waits for a credit in cycle %0d while the block holds %0d commands, fewer than its bound of %0d",
                         cycle + 1, commands_accepted - responses_total, CMD_CREDITS));
        end
      end
      if (core_in_reset || pending_send.size() == 0 || command_credits == 0
          || cycle + 1 - last_issue_cycle < longint'(pending_send[0].gap)) begin
        next_cmd_valid = 1'b0;
        next_cmd_hdr = {$urandom(), $urandom()};
        return;
      end
      request = pending_send.pop_front();
      while (outstanding.exists(next_request) || writes.exists(next_request) || enqueue_payload.exists(next_request)) begin
        next_request++;
      end
      request.command.request = next_request;
      next_request++;
      model.issue(request.command, cycle + 1);
      if (request.command.opcode == OPCODE_ENQ) begin
        request.command.payload[15:0] = request.command.request;
        request.command.payload[31:16] = 16'hE0E0;
        request.command.payload[63:32] = 32'(cycle + 1);
        enqueue_payload[request.command.request] = request.command.payload;
      end
      header = {$urandom(), $urandom()};
      header[HDR_OPCODE_LSB +: 4] = request.command.opcode;
      header[HDR_QUEUE_LSB +: QUEUE_BITS] = request.command.queue;
      header[HDR_REQ_ID_LSB +: 16] = request.command.request;
      header[HDR_OWNER_LSB +: 8] = request.command.owner;
      header[HDR_TABLE_LSB +: 2] = request.command.table_select;
      next_cmd_valid = 1'b1;
      next_cmd_hdr = header;
      next_cmd_payload = request.command.payload;
      command_credits--;
      last_issue_cycle = cycle + 1;
      bank = bank_of(request.command.queue);
      outstanding[request.command.request] = request;
      bank_order[bank].push_back(request.command.request);
      ticket_request[request.ticket] = request.command.request;
      trace(request.command.queue, $sformatf("request %0d %s issued for cycle %0d", request.command.request,
                                             opcode_name(request.command.opcode), cycle + 1));
    endfunction

    // DOORBELL GENERATOR
    function void plan_doorbell(int queue, logic [15:0] value, bit probe = 0);
      doorbell_plan.push_back('{queue: queue, value: value, probe: probe});
      doorbell_last_planned[queue] = value;
      trace(queue, $sformatf("doorbell %0d planned (settled ctail %0d, latest head %0d, %0d waiting)", value,
                             model.settled_ctail(queue), model.latest_head(queue), model.waiting_doorbells(queue)));
      if (!doorbell_planned.exists(queue)) begin
        doorbell_planned[queue] = 0;
      end
      doorbell_planned[queue]++;
    endfunction

    function int planned_for(int queue);
      return doorbell_planned.exists(queue) ? doorbell_planned[queue] : 0;
    endfunction

    // The head the queue heads for once every planned and waiting doorbell has landed.
    function logic [15:0] planned_head(int queue);
      return (planned_for(queue) > 0) ? doorbell_last_planned[queue] : model.latest_head(queue);
    endfunction

    function void trace(int queue, string text);
      if (queue == trace_queue) begin
        $display("TRACE cycle %0d queue %0d: %s", cycle, queue, text);
      end
    endfunction

    function void generate_doorbells();
      int queue;
      logic [15:0] head;
      logic [15:0] settled;
      logic [15:0] span;
      int found;
      if (doorbell_mode == DOORBELL_DRAIN && doorbell_plan.size() < 4) begin
        found = 0;
        foreach (drain_candidates[q]) begin
          queue = q;
          found = 1;
          break;
        end
        if (found) begin
          head = planned_head(queue);
          settled = model.settled_ctail(queue);
          span = settled - head;
          drain_candidates.delete(queue);
          if (model.waiting_doorbells(queue) + planned_for(queue) < doorbell_limit && span != 16'd0
              && span < 16'h8000 && int'(span) >= doorbell_batch) begin
            plan_doorbell(queue, settled);
          end
        end
      end
      if (doorbell_mode == DOORBELL_RANDOM && doorbell_queues.size() > 0 && pick(0, 99) < doorbell_percent
          && doorbell_plan.size() < 2) begin
        queue = doorbell_queues[pick(0, doorbell_queues.size() - 1)];
        if (model.waiting_doorbells(queue) + planned_for(queue) >= doorbell_limit) begin
          return;
        end
        head = planned_head(queue);
        span = model.settled_ctail(queue) - head;
        if (span >= 16'h8000 || span > 16'd60) begin
          span = 16'd0;
        end
        plan_doorbell(queue, head + 16'(pick(0, int'(span) + 2)) - 16'd1);
      end
    endfunction

    // CORE CLOCK MONITOR
    task core_edge();
      logic [127:0] data;
      bit handshake;
      string message;
      cycle = cycle + 1;

      // UNKNOWN CONTROL OUTPUTS
      if (checks_armed && $isunknown({cmd_credit, rsp_valid, hw_valid})) begin
        fail($sformatf("unknown control output: cmd_credit %b rsp_valid %b hw_valid %b", cmd_credit, rsp_valid, hw_valid));
      end
      if (checks_armed && rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
        fail("unknown rsp_data while rsp_valid");
      end
      if (checks_armed && hw_valid === 1'b1 && $isunknown({hw_addr, hw_data, hw_tag})) begin
        fail("unknown host write fields while hw_valid");
      end

      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("PORTS cycle %0d: credit %b rsp %b/%b %h hw %b tag %0d data %h ack %b/%0d hw_credit %b", cycle,
                 cmd_credit, rsp_valid, rsp_ready, rsp_data, hw_valid, hw_tag, hw_data[15:0], ack_valid, ack_tag,
                 hw_credit);
      end

      // PORTS IN RESET
      if (core_in_reset) begin
        if (cycle >= core_fall_cycle + 3 && (cmd_credit === 1'b1 || rsp_valid === 1'b1 || hw_valid === 1'b1)) begin
          fail($sformatf("output active in core reset: cmd_credit %b rsp_valid %b hw_valid %b", cmd_credit, rsp_valid,
                         hw_valid));
        end
      end else begin
        if (cycle < core_rise_cycle + WALK_CYCLES_MIN && cmd_credit === 1'b1) begin
          fail($sformatf("command credit %0d cycles after reset, inside the init walk", cycle - core_rise_cycle));
        end

        // HELD COMMANDS
        // Counted before this cycle's response, so a stream without backlog holds 8.
        if (cmd_valid === 1'b1) begin
          commands_accepted++;
          if (sustained && cycle > sustained_start && cycle <= sustained_end) begin
            sustained_commands++;
          end
        end
        held_commands = commands_accepted - responses_total;
        if (pausing && !ready_hold && rsp_ready === 1'b1 && held_commands <= CMD_CREDITS) begin
          pausing = 0;
        end
        if (sustained && cycle == sustained_start) begin
          held_at_start = held_commands;
        end
        if (sustained && cycle >= sustained_start && cycle <= sustained_end && held_commands != CMD_CREDITS) begin
          held_off_bound++;
          if (held_off_cycle < 0) begin
            held_off_cycle = cycle;
          end
        end
        if (sustained && cycle == sustained_end) begin
          held_at_end = held_commands;
        end
        if (measuring && cycle == measure_start) begin
          steady_from_time = $realtime;
        end
        if (measuring && cycle == measure_end) begin
          steady_to_time = $realtime;
        end

        // COMMAND CREDITS
        if (cmd_credit === 1'b1) begin
          command_credits++;
          credit_pulses++;
          last_credit_cycle = cycle;
          if (core_fall_host_edges >= 0 && cycle > core_rise_cycle) begin
            core_fall_host_edges = -1;
          end
          if (command_credits > CMD_CREDITS) begin
            fail($sformatf("sender holds %0d command credits", command_credits));
            command_credits = CMD_CREDITS;
          end
        end

        // RESPONSES
        handshake = rsp_valid === 1'b1 && rsp_ready === 1'b1;
        if (response_waiting && (rsp_valid !== 1'b1 || rsp_data !== response_previous)) begin
          fail($sformatf("response dropped or changed while rsp_ready was low: %h then %h", response_previous, rsp_data));
        end
        if (rsp_valid === 1'b1 && !response_waiting) begin
          response_first_cycle = cycle;
        end
        response_waiting = rsp_valid === 1'b1 && !handshake;
        response_previous = rsp_data;
        if (handshake) begin
          take_response(rsp_data);
        end

        // HOST WRITES
        if (hw_valid === 1'b1) begin
          take_write();
        end
      end

      // MODEL TIME
      model.tick();
      while (settle_line.size() > 0 && settle_line[0].due <= cycle) begin
        model.ack_settled(settle_line[0].queue, settle_line[0].slot, settle_line[0].epoch);
        drain_candidates[settle_line[0].queue] = 1;
        void'(settle_line.pop_front());
      end

      // ACKNOWLEDGMENTS
      if (ack_plan.exists(cycle + 1)) begin
        next_ack_valid = 1'b1;
        next_ack_tag = ack_plan[cycle + 1];
        send_ack(cycle + 1);
      end else begin
        next_ack_valid = 1'b0;
        next_ack_tag = 6'($urandom());
      end

      // HOST WRITE CREDITS
      if (!core_in_reset && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        next_hw_credit = 1'b1;
        bridge_credits_given++;
        void'(credit_due.pop_front());
      end else begin
        next_hw_credit = 1'b0;
      end

      // RESPONSE READY
      if (ready_hold) begin
        next_rsp_ready = 1'b0;
      end else if (ready_stall > 0) begin
        next_rsp_ready = 1'b0;
        ready_stall--;
      end else if (ready_percent >= 100) begin
        next_rsp_ready = 1'b1;
      end else begin
        next_rsp_ready = pick(0, 99) < ready_percent;
        if (pick(0, 199) == 0) begin
          ready_stall = pick(5, 30);
        end
      end

      // COMMANDS
      send_next();

      generate_doorbells();
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
        finish_run();
      end
      -> cycle_done;
    endtask

    // HOST CLOCK DOORBELL PRODUCER
    task host_edge();
      string message;
      realtime now;
      bit lossy;
      logic [63:0] offer_data;
      host_cycle = host_cycle + 1;
      now = $realtime;

      if (checks_armed && $isunknown(db_ready)) begin
        fail($sformatf("unknown db_ready %b", db_ready));
      end
      // The doorbell port's registers clear on the third host_clk edge after rst_n falls, so the
      // value sampled from the fourth edge on is low, through the reset and the walk. rst_n
      // changes on a falling edge of clk, so this edge is the first after a fall that it sees.
      if (rst_n !== 1'b1 && core_pin_high_at_host_edge) begin
        core_fall_host_edges = 0;
      end
      core_pin_high_at_host_edge = rst_n === 1'b1;
      if (core_fall_host_edges >= 0) begin
        core_fall_host_edges++;
        if (core_fall_host_edges >= 4 && db_ready !== 1'b0) begin
          fail($sformatf("db_ready %b on host_clk edge %0d after rst_n fell, before the walk ended%s", db_ready,
                         core_fall_host_edges, (db_valid === 1'b1) ? ", and a doorbell was taken" : ""));
        end
      end
      if (db_ready === 1'b1) begin
        if (now > core_fall_time + 8.0 && now < core_rise_time + real'(WALK_CYCLES_MIN) * period_ns) begin
          fail("db_ready high while the core is in reset or walking");
        end
        if (now > host_fall_time + 3.0 * host_period_ns && now < host_rise_time + 2.0 * host_period_ns) begin
          fail("db_ready high while the host side is in reset");
        end
      end
      if (db_ready === 1'b1 && !doorbell_ready_previous && doorbell_rise_host_cycle < 0) begin
        doorbell_rise_host_cycle = host_cycle;
      end
      doorbell_ready_previous = db_ready === 1'b1;

      if (db_valid === 1'b1 && db_ready === 1'b1 && doorbell_offered) begin
        lossy = doorbell_lossy || host_rst_n !== 1'b1 || core_in_reset || now < core_fall_time + 10.0;
        trace(doorbell_offer.queue, $sformatf("doorbell %0d taken%s", doorbell_offer.value, lossy ? ", may be lost" : ""));
        if (!doorbell_offer.probe && !model.doorbell(doorbell_offer.queue, doorbell_offer.value, cycle, lossy, message)) begin
          fail(message);
        end
        if (doorbell_first_host_cycle < 0) begin
          doorbell_first_host_cycle = host_cycle;
        end
        doorbell_planned[doorbell_offer.queue]--;
        if (doorbell_offer.probe) begin
          probe_taken_cycle = cycle;
        end
        doorbell_handshakes++;
        last_doorbell_cycle = cycle;
        doorbell_offered = 0;
      end
      if (doorbell_flush) begin
        if (doorbell_offered) begin
          doorbell_planned[doorbell_offer.queue]--;
        end
        foreach (doorbell_plan[i]) begin
          doorbell_planned[doorbell_plan[i].queue]--;
        end
        doorbell_plan.delete();
        doorbell_offered = 0;
        doorbell_flush = 0;
      end
      if (!doorbell_offered && doorbell_plan.size() > 0) begin
        doorbell_offer = doorbell_plan.pop_front();
        doorbell_offered = 1;
        offer_data = {$urandom(), $urandom()};
        offer_data[DB_QUEUE_LSB +: QUEUE_BITS] = 11'(doorbell_offer.queue);
        offer_data[DB_HEAD_LSB +: 16] = doorbell_offer.value;
        next_db_data = offer_data;
      end
      next_db_valid = doorbell_offered;
    endtask

    // WAITING
    task wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    task wait_ticket(int ticket_number, int limit = 3000);
      int waited = 0;
      while (!ticket_finished.exists(ticket_number)) begin
        @(cycle_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("watchdog: no response to ticket %0d after %0d cycles (%0d waiting to be sent, %0d outstanding, %0d credits)",
                         ticket_number, limit, pending_send.size(), outstanding.size(), command_credits));
          finish_run();
        end
      end
    endtask

    task wait_write(int ticket_number, int limit = 500);
      int waited = 0;
      while (!(ticket_request.exists(ticket_number) && writes.exists(ticket_request[ticket_number])
               && writes[ticket_request[ticket_number]].write_seen)) begin
        @(cycle_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("watchdog: no host write for ticket %0d after %0d cycles", ticket_number, limit));
          finish_run();
        end
      end
    endtask

    task wait_responses(int limit = 5000);
      int waited = 0;
      int last_total = responses_total;
      while (pending_send.size() > 0 || outstanding.size() > 0) begin
        @(cycle_done);
        waited++;
        if (responses_total != last_total) begin
          waited = 0;
          last_total = responses_total;
        end
        if (waited > limit) begin
          fail($sformatf("watchdog: no response for %0d cycles (%0d waiting to be sent, %0d outstanding, %0d credits, %0d host writes waiting)",
                         limit, pending_send.size(), outstanding.size(), command_credits, writes.size()));
          finish_run();
        end
      end
    endtask

    task wait_credits(int count, int limit = 2000);
      int waited = 0;
      while (command_credits < count || pending_send.size() > 0) begin
        @(cycle_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("watchdog: sender still has %0d of %0d credits after %0d cycles", command_credits, count, limit));
          finish_run();
        end
      end
    endtask

    function bit busy_tags();
      foreach (tag_busy[t]) begin
        if (tag_busy[t]) return 1;
      end
      return 0;
    endfunction

    task wait_quiet(int limit = 4000);
      int waited = 0;
      wait_responses();
      if (held.size() > 0) begin
        fail($sformatf("bench rule: %0d acknowledgments still held at a quiet point", held.size()));
      end
      while (ack_plan.size() > 0 || busy_tags() || writes.size() > 0 || settle_line.size() > 0
             || command_credits < CMD_CREDITS
             || doorbell_plan.size() > 0 || doorbell_offered || cycle < last_doorbell_cycle + DOORBELL_SETTLE_CYCLES
             || pending_send.size() > 0 || outstanding.size() > 0) begin
        @(cycle_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("watchdog: not quiet after %0d cycles (%0d acknowledgments planned, %0d writes open, %0d doorbells planned, offer %0d, %0d command credits)",
                         limit, ack_plan.size(), writes.size(), doorbell_plan.size(), doorbell_offered, command_credits));
          foreach (writes[r]) begin
            note($sformatf("open write: request %0d queue %0d response %0d write %0d acked %0d", r, writes[r].queue,
                           writes[r].response_seen, writes[r].write_seen, writes[r].acked));
          end
          finish_run();
        end
      end
    endtask

    // RESETS
    function void clear_core_agents();
      pending_send.delete();
      outstanding.delete();
      for (int b = 0; b < BANK_LIMIT; b++) begin
        bank_order[b].delete();
      end
      enqueue_payload.delete();
      writes.delete();
      response_write_order.delete();
      write_order.delete();
      for (int t = 0; t < TAG_COUNT; t++) begin
        tag_busy[t] = 0;
      end
      ack_plan.delete();
      ack_plan_bogus.delete();
      held.delete();
      late_tags.delete();
      settle_line.delete();
      credit_due.delete();
      drain_candidates.delete();
      command_credits = 0;
      bridge_credits_given = 0;
      bridge_writes_seen = 0;
      response_waiting = 0;
    endfunction

    // Takes rst_n low after the current edge and releases it low_cycles later; the bridge returns its
    // sixteen credits from the fourth cycle after the release.
    task pulse_core_reset(int low_cycles);
      next_rst_n = 1'b0;
      core_in_reset = 1;
      core_fall_cycle = cycle + 1;
      core_fall_time = $realtime;
      core_rise_time = 1.0e9;
      core_rise_cycle = 1000000000;
      clear_core_agents();
      model.reset();
      repeat (low_cycles) @(cycle_done);
      next_rst_n = 1'b1;
      core_in_reset = 0;
      core_rise_cycle = cycle + 1;
      core_rise_time = $realtime;
      for (int i = 0; i < 16; i++) begin
        credit_push(core_rise_cycle + 4);
      end
      doorbell_rise_host_cycle = -1;
      doorbell_first_host_cycle = -1;
    endtask

    task pulse_host_reset(int low_cycles);
      @(posedge host_clk);
      next_host_rst_n = 1'b0;
      host_in_reset = 1;
      host_fall_time = $realtime;
      host_rise_time = 1.0e9;
      doorbell_lossy = 1;
      model.host_reset(cycle);
      doorbell_flush = 1;
      repeat (low_cycles) @(posedge host_clk);
      next_host_rst_n = 1'b1;
      host_in_reset = 0;
      host_rise_time = $realtime;
      doorbell_lossy = 0;
      doorbell_rise_host_cycle = -1;
      doorbell_first_host_cycle = -1;
    endtask

    int model_trace = -1;

    task start_block();
      int waited = 0;
      model = new();
      model.trace_queue = model_trace;
      repeat (6) @(cycle_done);
      checks_armed = 1;
      repeat (4) @(cycle_done);
      @(posedge host_clk);
      next_host_rst_n = 1'b1;
      host_in_reset = 0;
      host_rise_time = $realtime;
      @(cycle_done);
      next_rst_n = 1'b1;
      core_in_reset = 0;
      core_rise_cycle = cycle + 1;
      core_rise_time = $realtime;
      for (int i = 0; i < 16; i++) begin
        credit_push(core_rise_cycle + 4);
      end
      while (command_credits == 0) begin
        @(cycle_done);
        waited++;
        if (waited > 1500) begin
          fail("watchdog: no command credit 1500 cycles after reset, the init walk never ended");
          finish_run();
        end
      end

      // All sixteen credits come one a cycle.
      wait_cycles(CMD_CREDITS + 4);
      if (command_credits != CMD_CREDITS) begin
        fail($sformatf("%0d command credits returned after the init walk, expected %0d", command_credits, CMD_CREDITS));
      end
      find_banks();
    endtask

    // The design has four or eight banks. A doorbell to the unconfigured queue 4 is dropped and counted in
    // its bank, and STAT_RD of queue 0 shows whether that bank is queue 0's.
    task find_banks();
      request_t request;
      int first;
      int second;
      plan_doorbell(4, 16'd1, 1);
      wait_quiet();
      request = make(OPCODE_STAT_RD, 0, 8'd0);
      request.unchecked = 1;
      first = push(request);
      request = make(OPCODE_STAT_RD, 4, 8'd0);
      request.unchecked = 1;
      second = push(request);
      wait_responses();
      if (ticket_response[second].result[15:0] != 16'd1) begin
        fail($sformatf("a doorbell to an unconfigured queue was counted %0d times, expected once",
                       ticket_response[second].result[15:0]));
      end
      aqe_model::bank_count = (ticket_response[first].result[15:0] == 16'd1) ? 4 : 8;
      model.drops[bank_of(11'd4)] = 1;
      note($sformatf("the design has %0d banks", aqe_model::bank_count));
    endtask

    // FINAL CHECKS
    task check_queues(int queues[$]);
      wait_quiet();
      foreach (queues[i]) begin
        void'(read_config(queues[i]));
      end
      wait_responses();
    endtask

    task check_banks();
      for (int b = 0; b < bank_count; b++) begin
        void'(read_statistics(b));
      end
      wait_responses();
    endtask

    task measure_steady();
      int start_total = responses_total;
      int waited = 0;
      while (responses_total == start_total) begin
        @(cycle_done);
        waited++;
        if (waited > 3000) begin
          fail("watchdog: sustained stream gives no response");
          finish_run();
        end
      end
      wait_cycles(200);
      measured_responses = 0;
      measured_acks = 0;
      measure_start = cycle + 10;
      measure_end = measure_start + STEADY_WINDOW;
      measuring = 1;
      while (cycle < measure_end + 1) begin
        @(cycle_done);
      end
      measuring = 0;
      if (pending_send.size() == 0) begin
        fail("bench rule: the command stream ended inside the measured window");
      end
      $display("FIGURE cmd_per_kcycle %0d", measured_responses * 1000 / STEADY_WINDOW);
      $display("FIGURE ack_per_kcycle %0d", measured_acks * 1000 / STEADY_WINDOW);
      $display("FIGURE steady_from_ns %0d", longint'(steady_from_time));
      $display("FIGURE steady_to_ns %0d", longint'(steady_to_time));
    endtask

    // The block holds its bound once the sender has no credit left with rsp_ready low, and an
    // unbroken stream keeps it there, so every cycle without a retire refuses a command.
    task measure_sustained();
      int waited = 0;
      int settled = 0;
      int probe_waited = 0;
      pausing = 1;
      while (settled < 4) begin
        ready_hold = 1;
        @(cycle_done);
        waited++;
        settled = (command_credits == 0 && held_commands >= CMD_CREDITS) ? settled + 1 : 0;
        if (waited > PAUSE_LIMIT) begin
          fail($sformatf("rsp_ready low for %0d cycles and the block holds %0d commands, the sender %0d credits; it never reached its bound of %0d",
                         waited, held_commands, command_credits, CMD_CREDITS));
          break;
        end
      end
      if (held_commands != CMD_CREDITS + 2 || command_credits != 0) begin
        fail($sformatf("after the pause the block holds %0d commands and the sender %0d credits, expected %0d and none (16 with credits out, 2 answered in the response registers)",
                       held_commands, command_credits, CMD_CREDITS + 2));
      end
      ready_hold = 0;

      // A pause leaves one finished result more in a busy bank's output FIFO than a stream does,
      // which would hide the first lost lookup of the window. A doorbell to an unconfigured queue of
      // that bank takes one lookup in the refill and uses it up.
      if (spare_probe_queue >= 0) begin
        probe_taken_cycle = -1;
        plan_doorbell(spare_probe_queue, 16'd1, 1);
        model.drops[bank_of(11'(spare_probe_queue))]++;
      end
      wait_cycles(ACK_REFILL_CYCLES);

      // The doorbell crosses and takes its lookup within 32 cycles of its handshake.
      while (spare_probe_queue >= 0 && (probe_taken_cycle < 0 || cycle < probe_taken_cycle + 32)) begin
        @(cycle_done);
        probe_waited++;
        if (probe_waited > PAUSE_LIMIT) begin
          fail($sformatf("the refill's doorbell to queue %0d was not taken in %0d cycles", spare_probe_queue,
                         ACK_REFILL_CYCLES + PAUSE_LIMIT));
          break;
        end
      end

      // WINDOW
      sustained_commands = 0;
      sustained_responses = 0;
      sustained_acks = 0;
      // The acknowledgment of a cycle is planned at the edge before it, so the window opens one edge later.
      sustained_start = cycle + 2;
      sustained_end = sustained_start + sustained_window;
      sustained = 1;
      while (cycle < sustained_end) begin
        @(cycle_done);
      end
      sustained = 0;
      if (pending_send.size() == 0) begin
        fail("bench rule: the command stream ended inside the sustained window");
      end
      $display("sustained window of %0d cycles from cycle %0d (rsp_ready low for %0d cycles): %0d commands, %0d responses, %0d acknowledgments, %0d cycles without a command, %0d held at the start and %0d at the end, %0d credit waits in the window and %0d in the rest of the stream, the pause aside",
               sustained_window, sustained_start, waited, sustained_commands, sustained_responses, sustained_acks,
               sustained_window - sustained_commands, held_at_start, held_at_end, window_waits, stream_waits);
      if (held_at_start != CMD_CREDITS) begin
        fail($sformatf("the block holds %0d commands at the start of the sustained window, not its bound of %0d",
                       held_at_start, CMD_CREDITS));
      end
      if (held_at_end != CMD_CREDITS) begin
        fail($sformatf("the block holds %0d commands at the end of the sustained window, not its bound of %0d",
                       held_at_end, CMD_CREDITS));
      end
      if (held_off_bound > 0) begin
        fail($sformatf("the block left its bound of %0d commands in %0d cycles of the sustained window, first in cycle %0d",
                       CMD_CREDITS, held_off_bound, held_off_cycle));
      end
      if (sustained_responses != sustained_commands) begin
        fail($sformatf("sustained window: %0d responses taken in cycles %0d to %0d, but %0d commands accepted in cycles %0d to %0d",
                       sustained_responses, sustained_start, sustained_end - 1, sustained_commands,
                       sustained_start + 1, sustained_end));
      end
      $display("FIGURE sustained_cmd_per_kcycle %0d", longint'(sustained_commands) * 1000 / sustained_window);
      $display("FIGURE sustained_ack_per_kcycle %0d", longint'(sustained_acks) * 1000 / sustained_window);
      // A hot queue whose own doorbells and acknowledgments are its bank's only other work loses no cycle.
      if (test_name == "hot" && (sustained_commands != sustained_window || sustained_acks != sustained_window)) begin
        fail($sformatf("the hot queue took %0d commands and %0d acknowledgments in the %0d cycles of the sustained window",
                       sustained_commands, sustained_acks, sustained_window));
      end
      if (test_name == "hot") begin
        $display("FIGURE hot_sustained_cmd_per_kcycle %0d", longint'(sustained_commands) * 1000 / sustained_window);
        $display("FIGURE hot_sustained_ack_per_kcycle %0d", longint'(sustained_acks) * 1000 / sustained_window);
      end
    endtask


    function logic [63:0] ring_base(int queue, int log2_size);
      return (64'(queue) << 24) | (64'(pick(0, 7)) << 21);
    endfunction

    // RUN: WORKLOAD
    task run_workload();
      int queues[$];
      cycle_limit = 22000 + sustained_window;
      ack_default_mode = ACK_BLOCK;
      start_block();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        void'(configure(q, ring_base(q, 0), pick(6, 15), 8'($urandom()), 1));
        queues.push_back(q);
      end
      wait_responses();
      doorbell_mode = DOORBELL_DRAIN;
      doorbell_limit = 1;
      stream_watch = 1;
      for (int i = 0; i < 3000; i++) begin
        void'(enqueue(pick(0, QUEUE_COUNT - 1), STATUS_OK));
      end
      measure_steady();
      for (int i = 0; i < sustained_window + 1000; i++) begin
        void'(enqueue(pick(0, QUEUE_COUNT - 1), STATUS_OK));
      end
      measure_sustained();
      stream_watch = 0;
      wait_quiet();
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      check_queues(queues);
      check_banks();
    endtask

    // RUN: HOT
    task run_hot();
      int queues[$];
      int hot = 5;
      cycle_limit = 14000 + sustained_window;
      ack_default_mode = ACK_EXACT;
      ack_default_delay = ACK_LIMIT;
      start_block();
      void'(configure(hot, 64'h000F_FFFF_FFE0_0000, 15, 8'h5A, 1));
      queues.push_back(hot);
      spare_probe_queue = queue_at(bank_of(11'(hot)), 300);
      wait_responses();
      doorbell_mode = DOORBELL_DRAIN;
      doorbell_limit = 2;
      doorbell_batch = 8;
      stream_watch = 1;
      for (int i = 0; i < 3000; i++) begin
        void'(enqueue(hot));
      end
      measure_steady();
      for (int i = 0; i < sustained_window + 1000; i++) begin
        void'(enqueue(hot, STATUS_OK));
      end
      measure_sustained();
      stream_watch = 0;
      wait_quiet();
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      check_queues(queues);
      check_banks();
    endtask

    // RUN: LATENCY
    task run_latency();
      int queues[$];
      int ticket_number;
      int worst = 0;
      logic [3:0] operations[4] = '{OPCODE_ENQ, OPCODE_CFG_RD, OPCODE_DEQ, OPCODE_STAT_RD};
      int crowd[$];
      int misses[$];
      int entries;
      cycle_limit = 70000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      for (int b = 0; b < bank_count; b++) begin
        queues.push_back(queue_at(b, b + 3));
        void'(configure(queues[b], ring_base(queues[b], 10), 10, 8'(b + 1), 1));
      end
      wait_quiet();
      for (int b = 0; b < bank_count; b++) begin
        foreach (operations[o]) begin
          wait_quiet();
          wait_cycles(30);
          ticket_number = access(operations[o], queues[b], STATUS_OK);
          wait_ticket(ticket_number);
          $display("latency bank %0d %s %0d cycles", b, opcode_name(operations[o]), ticket_latency[ticket_number]);
          if (ticket_latency[ticket_number] > worst) begin
            worst = int'(ticket_latency[ticket_number]);
          end
        end
      end
      $display("FIGURE idle_latency_cycles %0d", worst);
      if (worst > LATENCY_LIMIT) begin
        fail($sformatf("idle latency %0d cycles is above the specification's limit of %0d", worst, LATENCY_LIMIT));
      end

      // MISSES ON AN IDLE BLOCK
      // One queue more than a bank has cache entries, all made dirty, then each touched in turn after an
      // idle spell, so every command misses and evicts the least recently used entry. The cleaner has
      // had the idle cycles to write that entry back, so the miss is uncontended and answers in cycle 7.
      entries = QSC_TOTAL / bank_count;
      for (int b = 0; b < bank_count; b++) begin
        crowd.delete();
        for (int i = 0; i <= entries; i++) begin
          crowd.push_back(queue_at(b, 70 + i));
          void'(configure(crowd[i], ring_base(crowd[i], 6), 6, 8'(i + 20), 1));
        end
        wait_quiet();
        foreach (crowd[i]) begin
          void'(enqueue(crowd[i], STATUS_OK));
        end
        for (int r = 0; r < 2 * entries + 2; r++) begin
          wait_quiet();
          wait_cycles(40);
          ticket_number = access(operations[r % 3], crowd[r % (entries + 1)]);
          wait_ticket(ticket_number);
          if (ticket_latency[ticket_number] != UNCONTENDED_LATENCY) begin
            fail($sformatf("bank %0d: %s of queue %0d after an idle spell took %0d cycles, expected %0d", b,
                           opcode_name(operations[r % 3]), crowd[r % (entries + 1)], ticket_latency[ticket_number],
                           UNCONTENDED_LATENCY));
          end
          misses.push_back(int'(ticket_latency[ticket_number]));
        end
        queues = {queues, crowd};
      end
      $display("latency of %0d misses after idle spells: largest %0d cycles", misses.size(), misses.max()[0]);
      check_queues(queues);
      check_banks();

      cache_cleaner();
      doorbell_refetch();
      doorbell_yield();
      check_banks();
    endtask

    // RUN: SKEW
    task run_skew();
      int queues[$];
      int crowd[$];
      int tickets[$];
      int skew_bank = 3;
      int ticket_number;
      int entries;
      int queue;
      cycle_limit = 80000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      entries = QSC_TOTAL / bank_count;

      // CROWDED BANKS
      // Each bank in turn takes every command, on 24 queues, so pending entries are evicted all the time.
      // A CFG_WR of a spare queue of the bank now and then must leave the cached queues alone.
      doorbell_limit = 1;
      doorbell_batch = 2;
      for (int b = 0; b < bank_count; b++) begin
        crowd.delete();
        for (int i = 0; i < 24; i++) begin
          crowd.push_back(queue_at(b, i + 1));
          queues.push_back(queue_at(b, i + 1));
          void'(configure(crowd[i], ring_base(crowd[i], 12), 12, 8'(i), 1));
        end
        wait_responses();
        doorbell_mode = DOORBELL_DRAIN;
        for (int i = 0; i < 500; i++) begin
          if (i % 50 == 49) begin
            queue = queue_at(b, 30);
            void'(configure(queue, ring_base(queue, 6), 6, 8'h66, 1, STATUS_OK));
          end else if (pick(0, 9) == 0) begin
            void'(dequeue(crowd[pick(0, 23)]));
          end else begin
            void'(enqueue(crowd[pick(0, 23)], STATUS_OK));
          end
        end
        wait_quiet();
        doorbell_mode = DOORBELL_NONE;
        wait_quiet();
      end
      tickets.delete();
      foreach (queues[i]) begin
        tickets.push_back(read_config(queues[i], STATUS_OK));
      end
      wait_responses();
      foreach (tickets[i]) begin
        if (ticket_response[tickets[i]].result[31:16] != ticket_response[tickets[i]].result[47:32]) begin
          fail($sformatf("queue %0d: ctail %0d short of rtail %0d after every acknowledgment", queues[i],
                         ticket_response[tickets[i]].result[47:32], ticket_response[tickets[i]].result[31:16]));
        end
      end

      // Every tag must be free now, so an acknowledgment of each one is dropped and counted.
      for (int t = 0; t < TAG_COUNT; t++) begin
        bogus_ack(t);
      end
      wait_cycles(TAG_COUNT + 20);
      ticket_number = read_statistics(skew_bank);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[63:48] != 16'(TAG_COUNT)) begin
        fail($sformatf("%0d of %0d acknowledgments of free tags were dropped", ticket_response[ticket_number].result[63:48],
                       TAG_COUNT));
      end
      check_queues(queues);

      // LONG RUNS IN EVERY ENTRY
      // Each bank in turn gets one queue more than it has cache entries, and each queue takes two bursts
      // whose acknowledgments come out of order, so every entry holds long fill bitmaps. CFG_RD samples the
      // ctail of the queue before, whose acknowledgments are arriving, and a CFG_WR of a spare queue
      // lands in every burst.
      ack_default_mode = ACK_BLOCK;
      queues.delete();
      for (int b = 0; b < bank_count; b++) begin
        for (int i = 0; i <= entries; i++) begin
          queues.push_back(queue_at(b, 100 + i));
          void'(configure(queue_at(b, 100 + i), ring_base(queue_at(b, 100 + i), 12), 12, 8'(i + 1), 1));
        end
      end
      wait_responses();
      for (int b = 0; b < bank_count; b++) begin
        for (int i = 0; i <= 2 * entries + 1; i++) begin
          for (int k = 0; k < 48; k++) begin
            if (k % 8 == 7 && i > 0) begin
              void'(read_config(queue_at(b, 100 + (i - 1) % (entries + 1)), STATUS_OK));
            end else if (k == 20) begin
              void'(configure(queue_at(b, 30), ring_base(queue_at(b, 30), 6), 6, 8'h66, 1, STATUS_OK));
            end else begin
              void'(enqueue(queue_at(b, 100 + i % (entries + 1)), STATUS_OK));
            end
          end
        end
      end
      wait_quiet();
      for (int b = 0; b < bank_count; b++) begin
        queues.push_back(queue_at(b, 30));
      end
      check_queues(queues);

      // BACK-TO-BACK REFETCHES
      // Forty queues of a bank take an ENQ each in turn, so every command misses, and every acknowledgment
      // comes exactly 48 cycles later to a queue that has been evicted meanwhile. A second pass on twenty
      // queues mixes hits with the misses. Refetches then arrive one
      // a cycle while commands keep the lookup busy, and acknowledgments wait in the tag table for the
      // drain. Pairs of banks of equal and of different parity, and all banks at once, load the drain lanes together,
      // while doorbells drain the queues and a DEQ now and then takes a slot.
      ack_default_mode = ACK_EXACT;
      ack_default_delay = ACK_LIMIT;
      queues.delete();
      for (int b = 0; b < bank_count; b++) begin
        for (int i = 0; i < 40; i++) begin
          queues.push_back(queue_at(b, 200 + i));
          void'(configure(queue_at(b, 200 + i), ring_base(queue_at(b, 200 + i), 12), 12, 8'(i + 7), 1));
        end
      end
      wait_quiet();
      doorbell_mode = DOORBELL_DRAIN;
      for (int pass = 0; pass < 2 * (bank_count + 5); pass++) begin
        int chosen[$];
        int pattern = pass % (bank_count + 5);
        int group = (pass < bank_count + 5) ? 40 : 20;
        if (pattern < bank_count) begin
          chosen = '{pattern};
        end else if (pattern == bank_count) begin
          chosen = '{0, 1};
        end else if (pattern == bank_count + 1) begin
          chosen = '{0, 2};
        end else if (pattern == bank_count + 2) begin
          chosen = '{1, 3};
        end else if (pattern == bank_count + 3) begin
          chosen = '{2, 3, 1};
        end else begin
          for (int b = 0; b < bank_count; b++) begin
            chosen.push_back(b);
          end
        end
        for (int i = 0; i < 480; i++) begin
          while (pending_send.size() >= 8) begin
            @(cycle_done);
          end
          queue = queue_at(chosen[i % chosen.size()], 200 + (i / chosen.size()) % group);
          if (i % 16 == 15) begin
            void'(read_config(queue_at(chosen[i % chosen.size()], 200 + (i / chosen.size() + 2) % group), STATUS_OK));
          end else if (i % 16 == 7) begin
            void'(dequeue(queue_at(chosen[i % chosen.size()], 200 + (i / chosen.size() + group / 2) % group)));
          end else begin
            void'(enqueue(queue, STATUS_OK));
          end
        end
        wait_quiet();
      end
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      tickets.delete();
      foreach (queues[i]) begin
        tickets.push_back(read_config(queues[i], STATUS_OK));
      end
      wait_responses();
      foreach (tickets[i]) begin
        if (ticket_response[tickets[i]].result[31:16] != ticket_response[tickets[i]].result[47:32]) begin
          fail($sformatf("queue %0d: ctail %0d short of rtail %0d after back-to-back refetches", queues[i],
                         ticket_response[tickets[i]].result[47:32], ticket_response[tickets[i]].result[31:16]));
        end
      end
      for (int t = 0; t < TAG_COUNT; t++) begin
        bogus_ack(t);
      end
      wait_cycles(TAG_COUNT + 20);
      ticket_number = read_statistics(skew_bank);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[63:48] != 16'(2 * TAG_COUNT)) begin
        fail($sformatf("%0d of %0d acknowledgments of free tags were dropped after the refetches",
                       16'(ticket_response[ticket_number].result[63:48] - 16'(TAG_COUNT)), TAG_COUNT));
      end
      check_banks();

      ack_backlog();
      check_banks();

      ack_park();
      check_banks();
    endtask

    // RUN: MIXED
    task run_mixed();
      int queues[$] = '{9, 10, 17, 25, 33, 100};
      int sizes[$] = '{4, 3, 0, 15, 5, 6};
      int rewritable[$] = '{17, 25, 33};
      int queue;
      int choice;
      int ticket_number;
      cycle_limit = 30000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      foreach (queues[i]) begin
        void'(configure(queues[i], ring_base(queues[i], sizes[i]), sizes[i], 8'(16 * i + 3), 1));
      end
      wait_quiet();
      doorbell_queues = '{9, 9, 100, 10};
      doorbell_mode = DOORBELL_RANDOM;
      doorbell_percent = 12;
      doorbell_limit = 2;
      for (int i = 0; i < 2500; i++) begin
        while (pending_send.size() >= 3) begin
          @(cycle_done);
        end
        queue = (pick(0, 1) == 0) ? 9 : queues[pick(0, queues.size() - 1)];
        choice = pick(0, 99);
        if (choice < 48) begin
          void'(access(OPCODE_ENQ, queue, -1, pick(0, 2)));
        end else if (choice < 82) begin
          void'(access(OPCODE_DEQ, queue, -1, pick(0, 2)));
        end else if (choice < 89) begin
          void'(read_config(queue));
        end else if (choice < 92) begin
          void'(access(pick(0, 1) ? OPCODE_ENQ : OPCODE_DEQ, queue, STATUS_OWNER, 0, ACK_RUN, 0,
                       int'(model.descriptor_of(queue).owner ^ 8'h81)));
        end else if (choice < 94) begin
          void'(read_statistics(queue));
        end else begin
          queue = rewritable[pick(0, rewritable.size() - 1)];
          choice = pick(0, 15);
          void'(configure(queue, ring_base(queue, choice), choice, model.descriptor_of(queue).owner, 1, -1,
                          pick(0, 2)));
        end
      end
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();

      // DEQ STREAMS AGAINST A DOORBELL
      // A DEQ every cycle must not hold a doorbell of the same queue back for long.
      for (int b = 0; b < bank_count; b++) begin
        queue = queue_at(b, 26);
        queues.push_back(queue);
        void'(configure(queue, ring_base(queue, 10), 10, 8'(b + 40), 1, STATUS_OK));
        wait_responses();
        for (int i = 0; i < 160; i++) begin
          void'(enqueue(queue, STATUS_OK));
        end
        wait_quiet();
        wait_credits(CMD_CREDITS);
        for (int i = 0; i < 130; i++) begin
          void'(dequeue(queue));
        end
        wait_cycles(12);
        plan_doorbell(queue, 16'd140);
        wait_quiet();
      end
      check_queues(queues);
      check_banks();
    endtask

    // RUN: BACKPRESSURE
    task run_backpressure();
      int queues[$];
      int queue;
      int choice;
      cycle_limit = 30000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      for (int b = 0; b < bank_count; b++) begin
        queues.push_back(queue_at(b, 5));
      end
      for (int i = 1; i <= 4; i++) begin
        queues.push_back(queue_at(0, 20 + i));
      end
      foreach (queues[i]) begin
        void'(configure(queues[i], ring_base(queues[i], 7), (i % 3 == 0) ? 4 : 9, 8'(i * 7), 1));
      end
      wait_quiet();
      ready_always = 0;
      ready_percent = 40;
      credit_delay_low = 1;
      credit_delay_high = 40;
      doorbell_queues = '{queues[1], queues[8]};
      doorbell_mode = DOORBELL_RANDOM;
      doorbell_percent = 8;
      for (int i = 0; i < 2000; i++) begin
        while (pending_send.size() >= 4) begin
          @(cycle_done);
        end
        queue = queues[pick(0, queues.size() - 1)];
        choice = pick(0, 99);
        if (choice < 55) begin
          void'(enqueue(queue));
        end else if (choice < 80) begin
          void'(dequeue(queue));
        end else if (choice < 92) begin
          void'(read_config(queue));
        end else if (choice < 97) begin
          void'(read_statistics(queue));
        end else begin
          void'(access(4'(pick(7, 15)), queue, STATUS_BAD_OP));
        end
      end
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      ready_percent = 100;
      credit_delay_high = 1;
      check_queues(queues);
      check_banks();
    endtask

    // RUN: ECC
    task expect_flag(int ticket_number, int value);
      expect_corrected(ticket_number, value);
    endtask

    task run_ecc();
      int queues[$];
      int ticket_number;
      int helper;
      int damaged;
      cycle_limit = 60000;
      ack_default_mode = ACK_RANDOM;
      ack_random_high = 20;
      start_block();
      for (int b = 0; b < bank_count; b++) begin
        for (int i = 1; i <= 21; i++) begin
          queues.push_back(queue_at(b, i));
          void'(configure(queue_at(b, i), ring_base(queue_at(b, i), 8), 8, 8'(b * 16 + i), 1));
        end
      end
      wait_quiet();

      // DESCRIPTOR SINGLE ERROR
      damaged = queue_at(1, 1);
      void'(inject(damaged, TABLE_DESCRIPTOR, 64'd1 << 5));
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h31, 1));
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 1);
      wait_quiet();
      ticket_number = read_config(damaged, STATUS_OK);
      expect_flag(ticket_number, 1);
      ticket_number = dequeue(damaged, STATUS_OK);
      expect_flag(ticket_number, 1);
      void'(read_statistics(queue_at(1, 2)));
      wait_quiet();
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h31, 1));
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 0);
      wait_quiet();
      void'(read_statistics(queue_at(1, 2)));
      wait_quiet();

      // DESCRIPTOR DOUBLE ERROR
      damaged = queue_at(2, 3);
      void'(inject(damaged, TABLE_DESCRIPTOR, (64'd1 << 3) | (64'd1 << 40)));
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h32, 1));
      void'(enqueue(damaged, STATUS_ECC));
      void'(dequeue(damaged, STATUS_ECC));
      void'(read_config(damaged, STATUS_ECC));
      void'(read_statistics(queue_at(2, 4)));
      wait_quiet();
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h32, 1));
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 0);
      wait_quiet();
      void'(read_statistics(queue_at(2, 4)));
      wait_quiet();

      // POINTER SINGLE ERROR ON A CHECK BIT
      damaged = queue_at(3, 5);
      void'(inject(damaged, TABLE_POINTER, 64'd1 << 60));
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h33, 1));
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 1);
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 0);
      wait_quiet();
      void'(read_config(damaged, STATUS_OK));
      void'(read_statistics(queue_at(3, 6)));
      wait_quiet();

      // POINTER DOUBLE ERROR, CASE C
      damaged = queue_at(4, 7);
      helper = queue_at(4, 8);
      void'(inject(damaged, TABLE_POINTER, (64'd1 << 0) | (64'd1 << 17)));
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h34, 1));
      wait_responses();
      wait_credits(2);
      void'(enqueue(damaged, STATUS_ECC));
      void'(enqueue(damaged, STATUS_ECC, 1));
      void'(read_config(damaged, STATUS_ECC));
      void'(dequeue(damaged, STATUS_ECC));
      void'(read_statistics(queue_at(4, 9)));
      wait_responses();
      plan_doorbell(damaged, 16'd1);
      wait_quiet();
      ticket_number = enqueue(helper, STATUS_OK, 0, ACK_HOLD);
      wait_write(ticket_number);
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h34, 1, STATUS_BUSY));
      wait_responses();
      release_ack(ticket_number);
      wait_quiet();
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h34, 1, STATUS_OK));
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 0);
      wait_quiet();
      void'(read_config(damaged, STATUS_OK));
      void'(read_statistics(queue_at(4, 9)));
      wait_quiet();

      // FILL SINGLE ERROR
      damaged = queue_at(5, 10);
      void'(inject(damaged, TABLE_FILL, 64'd1 << 50));
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h35, 1));
      ticket_number = enqueue(damaged, STATUS_OK);
      expect_flag(ticket_number, 1);
      wait_quiet();
      void'(read_statistics(queue_at(5, 11)));
      wait_quiet();

      // FILL DOUBLE ERROR
      damaged = queue_at(6, 12);
      void'(inject(damaged, TABLE_FILL, 64'h0000_0000_0000_0C00));
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h36, 1));
      void'(enqueue(damaged, STATUS_ECC));
      void'(read_statistics(queue_at(6, 13)));
      wait_quiet();
      void'(configure(damaged, ring_base(damaged, 8), 8, 8'h36, 1, STATUS_OK));
      void'(enqueue(damaged, STATUS_OK));
      wait_quiet();

      // A LATER INJECTION REPLACES AN ARMED ONE
      void'(inject(queue_at(7, 14), TABLE_DESCRIPTOR, 64'h0000_0000_0000_0003));
      void'(inject(queue_at(7, 15), TABLE_DESCRIPTOR, 64'h0000_0000_0001_0000));
      void'(configure(queue_at(7, 14), ring_base(queue_at(7, 14), 8), 8, 8'h37, 1));
      ticket_number = enqueue(queue_at(7, 14), STATUS_OK);
      expect_flag(ticket_number, 0);
      void'(configure(queue_at(7, 15), ring_base(queue_at(7, 15), 8), 8, 8'h38, 1));
      ticket_number = enqueue(queue_at(7, 15), STATUS_OK);
      expect_flag(ticket_number, 1);
      wait_quiet();

      // ONLY THE ARMED WORD IS HIT
      // The CFG_WR of another word of the bank, at four banks the same word of the other macro of the pair,
      // must leave the injection armed.
      for (int b = 0; b < bank_count; b++) begin
        void'(inject(queue_at(b, 16), TABLE_DESCRIPTOR, 64'd1 << (33 + b)));
        void'(configure(queue_at(b, 17), ring_base(queue_at(b, 17), 8), 8, 8'h39, 1));
        ticket_number = enqueue(queue_at(b, 17), STATUS_OK);
        expect_flag(ticket_number, 0);
        void'(configure(queue_at(b, 18), ring_base(queue_at(b, 18), 8), 8, 8'h3B, 1));
        void'(configure(queue_at(b, 16), ring_base(queue_at(b, 16), 8), 8, 8'h3A, 1));
        ticket_number = enqueue(queue_at(b, 16), STATUS_OK);
        expect_flag(ticket_number, 1);
        void'(inject(queue_at(b, 18), 3, 64'd1));
        wait_quiet();
      end

      // SINGLE-BIT SWEEP
      // Every bit of every table word in two words of every bank, which at four banks lie in the two macros
      // of a pair, each corrected on the read that follows.
      for (int table_select = 0; table_select < 3; table_select++) begin
        for (int bit_index = 0; bit_index < CODE_BITS; bit_index++) begin
          for (int b = 0; b < 2 * bank_count; b++) begin
            damaged = queue_at(b, 20 + b / bank_count);
            void'(configure(damaged, ring_base(damaged, 8), 8, 8'(b + 64), 1, STATUS_OK));
            void'(inject(damaged, table_select, 64'd1 << bit_index));
            void'(configure(damaged, ring_base(damaged, 8), 8, 8'(b + 64), 1, STATUS_OK));
            ticket_number = read_config(damaged, STATUS_OK);
            expect_flag(ticket_number, 1);
          end
          wait_responses();
        end
      end
      for (int b = 0; b < bank_count; b++) begin
        queues.push_back(queue_at(b, 20));
      end

      check_queues(queues);
      for (int b = 0; b < bank_count; b++) begin
        void'(read_statistics(queue_at(b, 21)));
      end
      wait_responses();
    endtask

    // RUN: CONFIG
    task config_bases();
      int ticket_number;
      int tiny = queue_at(1, 10);
      int huge = queue_at(2, 10);
      int top = queue_at(3, 10);
      int small_top = queue_at(4, 10);

      // LEGAL EXTREMES
      void'(configure(huge, 64'h000F_FFFF_FFE0_0000, 15, 8'h11, 1, STATUS_OK));
      void'(configure(small_top, 64'h000F_FFFF_FFFF_F000, 6, 8'h12, 1, STATUS_OK));
      void'(configure(tiny, 64'h0000_0123_4567_8000, 0, 8'h13, 1, STATUS_OK));
      wait_responses();
      void'(enqueue(huge, STATUS_OK));
      void'(enqueue(huge, STATUS_OK));
      void'(enqueue(small_top, STATUS_OK));
      void'(enqueue(tiny, STATUS_OK));
      void'(enqueue(tiny, STATUS_FULL));
      wait_quiet();
      void'(dequeue(tiny, STATUS_OK));
      void'(dequeue(tiny, STATUS_EMPTY));
      void'(enqueue(tiny, STATUS_OK));
      wait_quiet();

      // REFUSED BASES
      void'(configure(top, 64'h0010_0000_0000_0000, 6, 8'h14, 1, STATUS_BAD_CFG));
      void'(configure(top, 64'h8000_0000_0000_0000, 6, 8'h14, 1, STATUS_BAD_CFG));
      void'(configure(top, 64'h0000_0000_0000_1000, 7, 8'h14, 1, STATUS_BAD_CFG));
      void'(configure(top, 64'h0000_0000_0010_0000, 15, 8'h14, 1, STATUS_BAD_CFG));
      void'(configure(top, 64'h0000_0000_0000_0800, 3, 8'h14, 1, STATUS_BAD_CFG));
      void'(configure(top, 64'h0000_0000_0000_2040, 0, 8'h14, 1, STATUS_BAD_CFG));
      void'(configure(huge, 64'h0000_0000_0020_0001, 15, 8'h15, 1, STATUS_BAD_CFG));
      void'(read_config(top, STATUS_OK));
      void'(read_config(huge, STATUS_OK));
      void'(configure(top, 64'h000F_FFFF_FFFF_E000, 7, 8'h14, 1, STATUS_OK));
      void'(enqueue(top, STATUS_OK));
      wait_quiet();

      // ALIGNMENT OF EVERY RING SIZE IN EVERY BANK
      for (int b = 0; b < bank_count; b++) begin
        for (int log2_size = 0; log2_size < 16; log2_size++) begin
          int shift = (log2_size + 6 > 12) ? log2_size + 6 : 12;
          int queue = queue_at(b, 63);
          void'(configure(queue, (64'd5 << shift) | 64'h0008_0000_0000_0000, log2_size, 8'(log2_size), 1, STATUS_OK));
          void'(configure(queue, (64'd5 << shift) | (64'd1 << (shift - 1)), log2_size, 8'h77, 1, STATUS_BAD_CFG));
        end
        void'(read_config(queue_at(b, 63), STATUS_OK));
      end
      wait_quiet();
    endtask

    task config_refusals();
      int plain = queue_at(5, 11);
      int off = queue_at(6, 11);
      int ring = queue_at(7, 11);
      int never = queue_at(0, 11);
      int waiting;

      // OWNER, DISABLED, EMPTY, FULL
      void'(configure(plain, 64'h0000_0000_4000_0000, 10, 8'h21, 1, STATUS_OK));
      void'(configure(off, 64'h0000_0000_5000_0000, 10, 8'h22, 0, STATUS_OK));
      void'(configure(ring, 64'h0000_0000_6000_0000, 3, 8'h23, 1, STATUS_OK));
      wait_responses();
      void'(access(OPCODE_ENQ, plain, STATUS_OWNER, 0, ACK_RUN, 0, 8'h20));
      void'(access(OPCODE_DEQ, plain, STATUS_OWNER, 0, ACK_RUN, 0, 8'h20));
      void'(dequeue(plain, STATUS_EMPTY));
      void'(enqueue(off, STATUS_DISABLED));
      void'(dequeue(off, STATUS_DISABLED));
      void'(access(OPCODE_ENQ, off, STATUS_DISABLED, 0, ACK_RUN, 0, 8'h99));
      void'(read_config(off, STATUS_OK));
      void'(enqueue(never, STATUS_DISABLED));
      waiting = enqueue(plain, STATUS_OK, 0, ACK_HOLD);
      void'(dequeue(plain, STATUS_EMPTY));
      for (int i = 0; i < 8; i++) begin
        void'(enqueue(ring, STATUS_OK));
      end
      void'(enqueue(ring, STATUS_FULL));
      wait_responses();
      release_ack(waiting);
      wait_quiet();
      void'(dequeue(plain, STATUS_OK));
      for (int i = 0; i < 3; i++) begin
        void'(dequeue(ring, STATUS_OK));
      end
      for (int i = 0; i < 3; i++) begin
        void'(enqueue(ring, STATUS_OK));
      end
      void'(enqueue(ring, STATUS_FULL));
      wait_quiet();

      // UNKNOWN OPCODES
      void'(access(4'd0, plain, STATUS_BAD_OP));
      void'(access(4'd7, plain, STATUS_BAD_OP));
      void'(access(4'd8, ring, STATUS_BAD_OP));
      void'(access(4'd12, never, STATUS_BAD_OP));
      void'(access(4'd15, off, STATUS_BAD_OP));
      void'(inject(plain, 3, 64'h3));
      wait_quiet();
    endtask

    task config_doorbells();
      int queue = queue_at(2, 12);
      int ticket_number;
      logic [15:0] dropped;
      void'(configure(queue, 64'h0000_0000_7000_0000, 6, 8'h41, 1, STATUS_OK));
      for (int i = 0; i < 4; i++) begin
        void'(enqueue(queue, STATUS_OK));
      end
      wait_quiet();
      ticket_number = read_statistics(queue);
      wait_ticket(ticket_number);
      dropped = ticket_response[ticket_number].result[15:0];
      plan_doorbell(queue, 16'd6);
      plan_doorbell(queue, 16'd0);
      plan_doorbell(queue, 16'd2);
      plan_doorbell(queue, 16'd1);
      plan_doorbell(queue, 16'd2);
      plan_doorbell(queue, 16'd4);
      plan_doorbell(queue, 16'd5);
      wait_quiet();
      ticket_number = read_config(queue, STATUS_OK);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[15:0] != 16'd4) begin
        fail($sformatf("doorbells to 2 and 4 should leave head 4, seen %0d", ticket_response[ticket_number].result[15:0]));
      end
      ticket_number = read_statistics(queue);
      wait_ticket(ticket_number);
      if (16'(ticket_response[ticket_number].result[15:0] - dropped) != 16'd5) begin
        fail($sformatf("five doorbells outside their window should be counted, seen %0d",
                       16'(ticket_response[ticket_number].result[15:0] - dropped)));
      end
      void'(dequeue(queue, STATUS_EMPTY));
      wait_quiet();
    endtask

    // Doorbells to evicted queues whose table word differs in one bit from that of a cached queue, so a
    // lookup that matched a wrong entry would move the cached queue's head instead.
    task config_doorbell_lookup();
      int entries = QSC_TOTAL / bank_count;
      int evicted[$];
      int cached[$];
      for (int b = 0; b < bank_count; b++) begin
        for (int offset = 1; offset <= 2; offset++) begin
          evicted.delete();
          cached.delete();
          for (int i = 0; i < entries; i++) begin
            evicted.push_back(queue_at(b, 200 + 4 * i));
            cached.push_back(queue_at(b, 200 + 4 * i + offset));
            void'(configure(evicted[i], 64'h0000_0020_0000_0000 + 64'(i) * 64'h0001_0000, 6, 8'hD0, 1, STATUS_OK));
            void'(configure(cached[i], 64'h0000_0030_0000_0000 + 64'(i) * 64'h0001_0000, 6, 8'hD1, 1, STATUS_OK));
          end
          foreach (evicted[i]) begin
            void'(enqueue(evicted[i], STATUS_OK));
            void'(enqueue(evicted[i], STATUS_OK));
          end
          wait_quiet();
          foreach (cached[i]) begin
            void'(enqueue(cached[i], STATUS_OK));
            void'(enqueue(cached[i], STATUS_OK));
          end
          wait_quiet();
          foreach (evicted[i]) begin
            plan_doorbell(evicted[i], 16'd1);
          end
          wait_quiet();
          foreach (evicted[i]) begin
            void'(read_config(evicted[i], STATUS_OK));
            void'(read_config(cached[i], STATUS_OK));
          end
          wait_quiet();
        end
      end
    endtask

    // CFG_WR followed at each gap by an ENQ and, with the old ring committed, by a DEQ.
    task config_serialization();
      int queue = queue_at(6, 13);
      int ticket_number;
      for (int gap = 1; gap <= 6; gap++) begin
        void'(configure(queue, 64'h0000_0001_0000_0000, 9, 8'h50, 1, STATUS_OK));
        void'(enqueue(queue, STATUS_OK));
        void'(enqueue(queue, STATUS_OK));
        wait_quiet();
        wait_credits(3);
        void'(configure(queue, 64'h0000_0002_0000_0000 + 64'(gap) * 64'h0010_0000, 9, 8'(8'h60 + gap), 1, STATUS_OK));
        ticket_number = enqueue(queue, STATUS_OK, gap);
        wait_ticket(ticket_number);
        if (ticket_response[ticket_number].result[67:16] != 52'(64'h0000_0002_0000_0000 + 64'(gap) * 64'h0010_0000)) begin
          fail($sformatf("ENQ %0d cycles after CFG_WR used the old ring", gap));
        end
        wait_quiet();
        wait_credits(3);
        void'(configure(queue, 64'h0000_0003_0000_0000, 9, 8'(8'h70 + gap), 1, STATUS_OK));
        void'(dequeue(queue, STATUS_EMPTY, gap));
        wait_quiet();
      end
    endtask

    // Acknowledgments in the order 1, 2, 3, 4, 0 and then in reverse, each followed by idle cycles.
    task config_commit();
      int queue = queue_at(2, 14);
      int tickets[$];
      int ticket_number;
      int order[5] = '{1, 2, 3, 4, 0};
      void'(configure(queue, 64'h0000_0004_0000_0000, 8, 8'h71, 1, STATUS_OK));
      for (int i = 0; i < 5; i++) begin
        tickets.push_back(enqueue(queue, STATUS_OK, 0, ACK_HOLD));
      end
      wait_write(tickets[4]);
      foreach (order[i]) begin
        release_ack(tickets[order[i]]);
        wait_cycles(1);
      end
      wait_quiet();
      ticket_number = read_config(queue, STATUS_OK);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[47:32] != 16'd5) begin
        fail($sformatf("acknowledgments 1, 2, 3, 4, 0 leave ctail %0d, expected 5", ticket_response[ticket_number].result[47:32]));
      end
      tickets.delete();
      for (int i = 0; i < 9; i++) begin
        tickets.push_back(enqueue(queue, STATUS_OK, 0, ACK_HOLD));
      end
      wait_write(tickets[8]);
      for (int i = 8; i >= 0; i--) begin
        release_ack(tickets[i]);
        wait_cycles(1);
      end
      wait_quiet();
      ticket_number = read_config(queue, STATUS_OK);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[47:32] != 16'd14) begin
        fail($sformatf("reverse acknowledgments leave ctail %0d, expected 14", ticket_response[ticket_number].result[47:32]));
      end
      plan_doorbell(queue, 16'd14);
      wait_quiet();
      void'(read_config(queue, STATUS_OK));
      void'(dequeue(queue, STATUS_EMPTY));
      wait_quiet();
    endtask

    // Case A: a stale bitmap left in the fill word by an eviction must not come back.
    task config_stale_bitmap();
      int bank = 5 % bank_count;
      int queue = queue_at(bank, 15);
      int entries = QSC_TOTAL / bank_count;
      int first[$];
      int second[$];
      int fillers[$];
      int ticket_number;
      longint deadline;
      for (int i = 0; i < 2 * entries + 6; i++) begin
        void'(configure(queue_at(bank, 16 + i), 64'h0000_0010_0000_0000 + 64'(i) * 64'h0100_0000, 6, 8'h80, 1,
                        STATUS_OK));
      end
      void'(configure(queue, 64'h0000_0005_0000_0000, 6, 8'h81, 1, STATUS_OK));
      wait_quiet();

      // RESERVE 0 TO 2, ACKNOWLEDGE 1 AND 2, EVICT, ACKNOWLEDGE 0
      for (int i = 0; i < 3; i++) begin
        first.push_back(enqueue(queue, STATUS_OK, 0, ACK_HOLD));
      end
      wait_write(first[2]);
      release_ack(first[1]);
      release_ack(first[2]);
      for (int i = 0; i < entries + 2; i++) begin
        fillers.push_back(enqueue(queue_at(bank, 16 + i), STATUS_OK, 0, ACK_EXACT, 40));
      end
      deadline = writes[ticket_request[first[0]]].write_cycle + 42;
      while (!(ticket_finished.exists(fillers[entries + 1])) && cycle < deadline) begin
        @(cycle_done);
      end
      release_ack(first[0]);
      wait_quiet();

      // EVICT AGAIN, THEN RESERVE 3 TO 5 AND ACKNOWLEDGE 3 ONLY
      for (int i = entries + 2; i < 2 * entries + 6; i++) begin
        void'(enqueue(queue_at(bank, 16 + i), STATUS_OK, 0, ACK_EXACT, 30));
      end
      wait_quiet();
      for (int i = 0; i < 3; i++) begin
        second.push_back(enqueue(queue, STATUS_OK, 0, ACK_HOLD));
      end
      wait_write(second[2]);
      release_ack(second[0]);
      wait_cycles(12);
      ticket_number = read_config(queue, STATUS_OK);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[47:32] != 16'd4) begin
        fail($sformatf("case A: ctail %0d after acknowledging slot 3, expected 4", ticket_response[ticket_number].result[47:32]));
      end
      release_ack(second[1]);
      release_ack(second[2]);
      wait_quiet();
      void'(read_config(queue, STATUS_OK));
      wait_quiet();
    endtask

    // Case B: a commit-pending queue advances while another queue of its bank takes an acknowledgment every cycle.
    task config_hot_neighbor();
      int bank = 7 % bank_count;
      int first = queue_at(bank, 60);
      int second = queue_at(bank, 61);
      int held_tickets[$];
      int ticket_number;
      void'(configure(first, 64'h0000_0006_0000_0000, 15, 8'h91, 1, STATUS_OK));
      void'(configure(second, 64'h0000_0007_0000_0000, 15, 8'h92, 1, STATUS_OK));
      wait_quiet();
      for (int i = 0; i < 30; i++) begin
        void'(enqueue(second, STATUS_OK, 0, ACK_EXACT, 20));
      end
      for (int i = 0; i < 8; i++) begin
        held_tickets.push_back(enqueue(first, STATUS_OK, 0, ACK_HOLD));
      end
      for (int i = 0; i < 330; i++) begin
        void'(enqueue(second, -1, 0, ACK_EXACT, 20));
      end
      wait_write(held_tickets[7]);
      wait_cycles(12);
      for (int i = 1; i < 8; i++) begin
        release_ack(held_tickets[i]);
      end
      release_ack(held_tickets[0]);
      wait_cycles(ACK_SETTLE_CYCLES + 8);
      plan_doorbell(first, 16'd8);
      wait_cycles(40);
      ticket_number = read_config(first, STATUS_OK);
      if (pending_send.size() < 20) begin
        fail("bench rule: the neighbor stream ended before queue A was read");
      end
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[47:32] != 16'd8 || ticket_response[ticket_number].result[15:0] != 16'd8) begin
        fail($sformatf("case B: queue A head %0d ctail %0d, expected 8 and 8", ticket_response[ticket_number].result[15:0],
                       ticket_response[ticket_number].result[47:32]));
      end
      wait_quiet();
    endtask

    // WINDOW cannot be reached while every acknowledgment comes within 48 cycles, so this case holds one
    // acknowledgment longer, on purpose. Ring of 64 slots: ctail stays at 8 while rtail reaches 64.
    task config_window();
      int queue = queue_at(4, 62);
      int late;
      void'(configure(queue, 64'h0000_0008_0000_0000, 6, 8'hA1, 1, STATUS_OK));
      for (int i = 0; i < 8; i++) begin
        void'(enqueue(queue, STATUS_OK));
      end
      wait_quiet();
      late = enqueue(queue, STATUS_OK, 0, ACK_HOLD);
      for (int i = 9; i < 64; i++) begin
        void'(enqueue(queue, STATUS_OK));
      end
      void'(enqueue(queue, STATUS_FULL));
      for (int i = 0; i < 8; i++) begin
        void'(dequeue(queue, STATUS_OK));
      end
      void'(enqueue(queue, STATUS_WINDOW));
      void'(dequeue(queue, STATUS_EMPTY));
      wait_responses();
      release_ack(late, LATE_ACK_LIMIT);
      wait_quiet();
      void'(read_config(queue, STATUS_OK));
      void'(enqueue(queue, STATUS_OK));
      void'(dequeue(queue, STATUS_OK));
      wait_quiet();
    endtask

    // CLEANER AND BURSTS OF MISSES
    // Every entry of a bank is made dirty, one entry is freed by a CFG_WR of its queue, and after an idle
    // spell a burst of ENQ misses to one macro of the bank, one a cycle and as many as the bank has
    // entries, must answer at the pipeline's rate. The cleaner has written every dirty entry back in the
    // idle cycles, so no victim costs a write-back on the macro port. A last ENQ to the first queue of the
    // burst follows at once and must hit, because the burst's pending entries are not evicted while
    // entries without pending reservations remain. The freed entry moves round, so the cleaner meets a
    // free entry beside each position in its order.
    task cache_cleaner();
      int entries = QSC_TOTAL / bank_count;
      int burst = entries;
      int resident[$];
      int fresh[$];
      int tickets[$];
      int slow = 0;
      for (int b = 0; b < bank_count; b++) begin
        resident.delete();
        fresh.delete();
        for (int i = 0; i < entries; i++) begin
          resident.push_back(queue_at(b, 100 + 2 * i));
          void'(configure(resident[i], ring_base(resident[i], 10), 10, 8'(i + 40), 1, STATUS_OK));
        end
        for (int i = 0; i < burst; i++) begin
          fresh.push_back(queue_at(b, 132 + 2 * i));
          void'(configure(fresh[i], ring_base(fresh[i], 10), 10, 8'(i + 60), 1, STATUS_OK));
        end
        wait_quiet();

        for (int hole = 0; hole < entries; hole++) begin
          foreach (resident[i]) begin
            void'(enqueue(resident[i], STATUS_OK));
          end
          wait_quiet();
          foreach (resident[i]) begin
            if (i != hole) begin
              void'(dequeue(resident[i], STATUS_OK));
            end
          end
          void'(configure(resident[hole], ring_base(resident[hole], 10), 10, 8'(hole + 40), 1, STATUS_OK));
          wait_quiet();
          wait_cycles(2 * entries + 8);

          tickets.delete();
          foreach (fresh[i]) begin
            tickets.push_back(enqueue(fresh[i], STATUS_OK));
          end
          tickets.push_back(enqueue(fresh[0], STATUS_OK));
          foreach (tickets[i]) begin
            wait_ticket(tickets[i]);
            if (ticket_latency[tickets[i]] != UNCONTENDED_LATENCY) begin
              slow++;
              fail($sformatf("bank %0d, free entry %0d: command %0d of a burst after an idle spell took %0d cycles, expected %0d",
                             b, hole, i, ticket_latency[tickets[i]], UNCONTENDED_LATENCY));
            end
          end
          wait_quiet();
        end
        check_queues({resident, fresh});
      end
      note($sformatf("cleaner: %0d bursts of %0d misses, %0d slow responses", bank_count * entries, burst, slow));
    endtask

    // ACKNOWLEDGMENTS BEHIND REFETCHES
    // Every entry of a bank holds a pending queue, and a few more pending queues have been evicted. The
    // acknowledgments of four cached queues settle first, so the refetches that follow find victims without
    // pending reservations. Then the evicted queues' acknowledgments and those of the other cached queues
    // arrive back to back, and the cached ones wait while the refetched ones take the acknowledgment
    // sub-slot. The number of refetches sets how long they wait. The four settling queues move on by two
    // every pass, which moves the queues over the entries.
    task ack_backlog();
      int entries = QSC_TOTAL / bank_count;
      int pool[$];
      int resident[$];
      int spare[$];
      int evicted[$];
      int held[$];
      int spare_tickets[$];
      int evicted_tickets[$];
      int count;
      for (int b = 0; b < bank_count; b++) begin
        pool.delete();
        evicted.delete();
        for (int i = 0; i < entries; i++) begin
          pool.push_back(queue_at(b, 150 + i));
          void'(configure(pool[i], ring_base(pool[i], 10), 10, 8'(i + 80), 1, STATUS_OK));
        end
        for (int i = 0; i < 4; i++) begin
          evicted.push_back(queue_at(b, 175 + i));
          void'(configure(evicted[i], ring_base(evicted[i], 10), 10, 8'(i + 110), 1, STATUS_OK));
        end
        wait_quiet();

        for (int pass = 0; pass < entries / 2; pass++) begin
          spare.delete();
          resident.delete();
          foreach (pool[i]) begin
            if ((i - 2 * pass + entries) % entries < 4) begin
              spare.push_back(pool[i]);
            end else begin
              resident.push_back(pool[i]);
            end
          end
          for (int round = 0; round < 8; round++) begin
            count = 1 + round % 4;
            held.delete();
            spare_tickets.delete();
            evicted_tickets.delete();
            for (int i = 0; i < count; i++) begin
              evicted_tickets.push_back(enqueue(evicted[i], STATUS_OK, 0, ACK_HOLD));
            end
            foreach (spare[i]) begin
              spare_tickets.push_back(enqueue(spare[i], STATUS_OK, 0, ACK_HOLD));
            end
            foreach (resident[i]) begin
              held.push_back(enqueue(resident[i], STATUS_OK, 0, ACK_HOLD));
            end
            wait_write(held[held.size() - 1]);
            foreach (spare_tickets[i]) begin
              release_ack(spare_tickets[i]);
            end
            wait_cycles(8);
            foreach (evicted_tickets[i]) begin
              release_ack(evicted_tickets[i]);
            end
            foreach (held[i]) begin
              release_ack(held[(i + round / 4) % held.size()]);
            end
            wait_quiet();
          end
        end
        check_queues({pool, evicted});
      end
    endtask

    // ACKNOWLEDGMENTS PARKED IN THE TAG TABLE
    // Sixty-four queues on one macro of a bank each take an ENQ whose acknowledgment is held, so every tag
    // is in use and most of the queues have been evicted. The acknowledgments are then released back
    // to back. Their refetches evict settled dirty entries of the same macro, and each write-back holds
    // that macro's lookup for a cycle, so the bank takes one every other cycle, its refetch FIFO fills and
    // ack_ready drops. From then on every acknowledgment of the bank waits in the tag table for the drain.
    // The second pass starts the release half way round the tags, so the tags that went straight to the
    // bank in the first pass wait in the second. Banks 0 and 1 put the tags into both drain lanes.
    task ack_park();
      int queues[$];
      int tickets[$];
      int by_tag[TAG_COUNT];
      for (int b = 0; b < 2; b++) begin
        queues.delete();
        for (int i = 0; i < TAG_COUNT; i++) begin
          queues.push_back(queue_at(b, 32 + 2 * i));
          void'(configure(queues[i], ring_base(queues[i], 8), 8, 8'(i + 20), 1, STATUS_OK));
        end
        wait_quiet();

        for (int pass = 0; pass < 2; pass++) begin
          tickets.delete();
          foreach (queues[i]) begin
            tickets.push_back(enqueue(queues[i], STATUS_OK, 0, ACK_HOLD));
          end
          wait_write(tickets[TAG_COUNT - 1]);
          foreach (tickets[i]) begin
            by_tag[writes[ticket_request[tickets[i]]].tag] = tickets[i];
          end
          for (int t = 0; t < TAG_COUNT; t++) begin
            release_ack(by_tag[(t + pass * TAG_COUNT / 2) % TAG_COUNT], LATE_ACK_LIMIT);
          end
          wait_quiet();

          tickets.delete();
          foreach (queues[i]) begin
            tickets.push_back(read_config(queues[i], STATUS_OK));
          end
          wait_responses();
          foreach (tickets[i]) begin
            if (ticket_response[tickets[i]].result[31:16] != ticket_response[tickets[i]].result[47:32]) begin
              fail($sformatf("bank %0d pass %0d: queue %0d has ctail %0d short of rtail %0d after its parked acknowledgment",
                             b, pass, queues[i], ticket_response[tickets[i]].result[47:32],
                             ticket_response[tickets[i]].result[31:16]));
            end
          end
        end
      end
    endtask

    // DOORBELL REFETCH BEHIND A WAITING COMMAND
    // A CFG_WR of a spare queue holds the bank while CFG_RDs of an evicted queue wait behind it, and a
    // doorbell to that queue is taken just after the CFG_WR has been sent. Its refetch lets waiting commands
    // go first, up to eight times in a row, so the first CFG_RD must still read the old head and one of the
    // twelve must read the new one. The CFG_WR itself, and the cycles it waits for its payload, may take
    // some of the eight.
    task doorbell_yield();
      int entries = QSC_TOTAL / bank_count;
      int queue;
      int spare;
      int fillers[$];
      int probes[$];
      int setup;
      int first_seen;
      logic [15:0] head;
      for (int b = 0; b < bank_count; b++) begin
        queue = queue_at(b, 190);
        spare = queue_at(b, 191);
        fillers.delete();
        void'(configure(queue, ring_base(queue, 10), 10, 8'hC7, 1, STATUS_OK));
        void'(configure(spare, ring_base(spare, 6), 6, 8'hC8, 1, STATUS_OK));
        for (int i = 0; i <= entries; i++) begin
          fillers.push_back(queue_at(b, 166 + i));
          void'(configure(fillers[i], ring_base(fillers[i], 6), 6, 8'hC6, 1, STATUS_OK));
        end
        for (int i = 0; i < 6; i++) begin
          void'(enqueue(queue, STATUS_OK));
        end
        wait_quiet();
        head = 16'd0;
        for (int round = 0; round < 4; round++) begin
          foreach (fillers[i]) begin
            void'(read_config(fillers[i], STATUS_OK));
          end
          wait_responses();
          wait_cycles(30);
          head = head + 16'd1;
          setup = configure(spare, ring_base(spare, 6), 6, 8'hC8, 1, STATUS_OK);
          probes.delete();
          for (int i = 0; i < DOORBELL_YIELDS + 4; i++) begin
            probes.push_back(read_config(queue, STATUS_OK));
          end
          while (!ticket_request.exists(setup)) begin
            @(cycle_done);
          end
          plan_doorbell(queue, head);
          wait_responses();
          first_seen = -1;
          foreach (probes[i]) begin
            if (first_seen < 0 && ticket_response[probes[i]].result[15:0] == head) begin
              first_seen = i;
            end
          end
          note($sformatf("bank %0d: the doorbell behind a CFG_WR is first seen by CFG_RD %0d of %0d", b, first_seen,
                         probes.size()));
          if (first_seen == 0) begin
            fail($sformatf("bank %0d: a doorbell refetch went ahead of the CFG_RD waiting behind a CFG_WR", b));
          end else if (first_seen < 0) begin
            fail($sformatf("bank %0d: a doorbell refetch let more than %0d waiting commands go first", b,
                           DOORBELL_YIELDS + 3));
          end
          wait_cycles(30);
          void'(read_config(queue, STATUS_OK));
          wait_quiet();
        end
      end
    endtask

    // DOORBELL REFETCH ON AN IDLE BANK
    // A doorbell to a queue that is not cached becomes a refetch, which yields only to commands waiting in
    // the bank's input FIFO. On an idle bank it enters LK at once, so a CFG_RD sent some cycles after the
    // doorbell sees its head no later than one sent after a doorbell to a cached queue, plus the refetch's
    // RD and EC stages. Each probe is a fresh doorbell, sent at a fixed delay after its handshake. The
    // synchronizer can deliver one doorbell a core cycle later than the next, so one cycle more is allowed.
    task probe_doorbell(int queue, int fillers[$], bit evict, int delay, ref logic [15:0] head, output bit seen);
      int handshakes;
      int ticket_number;
      int waited = 0;
      if (evict) begin
        foreach (fillers[i]) begin
          void'(read_config(fillers[i], STATUS_OK));
        end
      end else begin
        void'(read_config(queue, STATUS_OK));
      end
      wait_responses();
      wait_cycles(30);
      head = head + 16'd1;
      handshakes = doorbell_handshakes;
      plan_doorbell(queue, head);
      while (doorbell_handshakes == handshakes) begin
        @(cycle_done);
        waited++;
        if (waited > 200) begin
          fail($sformatf("watchdog: doorbell to queue %0d not taken after %0d cycles", queue, waited));
          finish_run();
        end
      end
      wait_cycles(delay);
      ticket_number = read_config(queue, STATUS_OK);
      wait_ticket(ticket_number);
      seen = ticket_response[ticket_number].result[15:0] == head;
      wait_cycles(30);
      void'(read_config(queue, STATUS_OK));
      wait_responses();
    endtask

    task doorbell_refetch();
      int entries = QSC_TOTAL / bank_count;
      int queue;
      int fillers[$];
      logic [15:0] head;
      bit seen;
      int first_hit;
      int last_miss;
      string hits;
      string misses;
      for (int b = 0; b < bank_count; b++) begin
        queue = queue_at(b, 165);
        fillers.delete();
        void'(configure(queue, ring_base(queue, 10), 10, 8'hC5, 1, STATUS_OK));
        for (int i = 0; i <= entries; i++) begin
          fillers.push_back(queue_at(b, 166 + i));
          void'(configure(fillers[i], ring_base(fillers[i], 6), 6, 8'hC6, 1, STATUS_OK));
        end
        for (int i = 0; i < 2 * DOORBELL_PROBES + 2; i++) begin
          void'(enqueue(queue, STATUS_OK));
        end
        wait_quiet();
        head = 16'd0;
        first_hit = DOORBELL_PROBES;
        last_miss = -1;
        hits = "";
        misses = "";
        for (int delay = 0; delay < DOORBELL_PROBES; delay++) begin
          probe_doorbell(queue, fillers, 0, delay, head, seen);
          hits = {hits, seen ? "1" : "0"};
          if (seen && delay < first_hit) begin
            first_hit = delay;
          end
          probe_doorbell(queue, fillers, 1, delay, head, seen);
          misses = {misses, seen ? "1" : "0"};
          if (!seen) begin
            last_miss = delay;
          end
        end
        wait_quiet();
        note($sformatf("bank %0d doorbell probes by delay, cached %s, not cached %s", b, hits, misses));
        if (first_hit >= DOORBELL_PROBES) begin
          fail($sformatf("bank %0d: no probe saw a doorbell to a cached queue", b));
        end else if (last_miss + 1 > first_hit + REFETCH_STAGES + CROSSING_JITTER) begin
          fail($sformatf("bank %0d: a doorbell refetch on an idle bank was seen %0d cycles after the doorbell, a cached one after %0d; the refetch may lag by %0d at most",
                         b, last_miss + 1, first_hit, REFETCH_STAGES + CROSSING_JITTER));
        end
      end
    endtask

    task run_config();
      int ticket_number;
      cycle_limit = 40000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      config_bases();
      config_refusals();
      config_doorbells();
      config_doorbell_lookup();
      config_serialization();
      config_commit();
      config_stale_bitmap();
      config_hot_neighbor();
      config_window();

      // ACKNOWLEDGMENT OF A FREE TAG
      wait_quiet();
      bogus_ack(17);
      wait_cycles(20);
      ticket_number = read_statistics(0);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[63:48] != 16'd1) begin
        fail($sformatf("acknowledgment of a free tag: dropped counter %0d, expected 1", ticket_response[ticket_number].result[63:48]));
      end
      check_banks();
    endtask

    // RUN: RESET OF THE CORE
    task random_traffic(int queues[$], int count);
      int queue;
      int choice;
      for (int i = 0; i < count; i++) begin
        while (pending_send.size() >= 3) begin
          @(cycle_done);
        end
        queue = queues[pick(0, queues.size() - 1)];
        choice = pick(0, 99);
        if (choice < 60) begin
          void'(enqueue(queue));
        end else if (choice < 90) begin
          void'(dequeue(queue));
        end else begin
          void'(read_config(queue));
        end
      end
    endtask

    task run_reset_core();
      int earlier[$];
      int later[$];
      int group[$];
      int ticket_number;
      longint rise;
      cycle_limit = 20000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      for (int b = 0; b < bank_count; b++) begin
        earlier.push_back(queue_at(b, 30));
        later.push_back(queue_at(b, 40));
      end
      foreach (earlier[i]) begin
        void'(configure(earlier[i], ring_base(earlier[i], 10), 10, 8'(i + 1), 1));
      end
      wait_quiet();
      doorbell_queues = '{earlier[0], earlier[3]};
      doorbell_mode = DOORBELL_RANDOM;
      doorbell_percent = 20;
      random_traffic(earlier, 400);
      for (int i = 0; i < 6; i++) begin
        void'(enqueue(earlier[i]));
      end

      // Doorbells keep coming through the reset and wait on db_ready.
      wait_cycles(3);
      doorbell_mode = DOORBELL_NONE;
      pulse_core_reset(12);
      plan_doorbell(earlier[5], 16'd3);
      plan_doorbell(earlier[5], 16'd0);
      foreach (later[i]) begin
        void'(configure(later[i], ring_base(later[i], 10), 10, 8'(i + 9), 1, STATUS_OK));
      end
      rise = core_rise_cycle;
      while (credit_pulses == 0 || last_credit_cycle < rise) begin
        @(cycle_done);
        if (cycle > rise + 1500) begin
          fail("watchdog: no command credit after the core reset");
          finish_run();
        end
      end
      if (last_issue_cycle != last_credit_cycle + 1) begin
        fail($sformatf("first command after reset in cycle %0d, its credit came in cycle %0d", last_issue_cycle,
                       last_credit_cycle));
      end
      wait_responses();
      if (doorbell_first_host_cycle != doorbell_rise_host_cycle) begin
        fail($sformatf("first doorbell after reset taken in host cycle %0d, db_ready rose in host cycle %0d",
                       doorbell_first_host_cycle, doorbell_rise_host_cycle));
      end
      for (int i = 0; i < 200; i++) begin
        void'(enqueue(later[pick(0, bank_count - 1)], STATUS_OK));
      end
      doorbell_queues = '{later[2]};
      doorbell_mode = DOORBELL_RANDOM;
      random_traffic(later, 300);
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      check_queues(later);
      check_queues(earlier);
      check_banks();

      // Core resets in mid-traffic while the producer offers a doorbell in every host_clk cycle.
      // The pin falls at another phase of host_clk each time, and stays low for three to five
      // clk edges. Each round takes fresh queues, since a doorbell taken as the pin falls may
      // still be in flight for its queue as far as the model knows.
      for (int r = 0; r < 7; r++) begin
        group.delete();
        for (int b = 0; b < bank_count; b++) begin
          group.push_back(queue_at(b, 50 + r));
        end
        foreach (group[i]) begin
          void'(configure(group[i], ring_base(group[i], 10), 10, 8'(i + 17 + r), 1, STATUS_OK));
        end
        wait_quiet();
        doorbell_queues = group;
        if (r == 6) begin
          doorbell_percent = 20;
          doorbell_mode = DOORBELL_RANDOM;
          random_traffic(group, 200);
          break;
        end
        doorbell_percent = 100;
        doorbell_mode = DOORBELL_RANDOM;
        random_traffic(group, 20 + 9 * r);
        wait_cycles(r);
        pulse_core_reset(3 + r % 3);
        rise = core_rise_cycle;
        while (credit_pulses == 0 || last_credit_cycle < rise) begin
          @(cycle_done);
          if (cycle > rise + 1500) begin
            fail("watchdog: no command credit after the core reset");
            finish_run();
          end
        end
        doorbell_mode = DOORBELL_NONE;
        wait_quiet();
      end
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      check_queues(group);
      check_banks();
    endtask

    // RUN: RESET OF THE HOST SIDE
    task run_reset_host();
      int queues[$];
      int still;
      int ticket_number;
      logic [15:0] target;
      cycle_limit = 20000;
      ack_default_mode = ACK_RANDOM;
      start_block();
      for (int b = 0; b < bank_count; b++) begin
        queues.push_back(queue_at(b, 50));
        void'(configure(queues[b], ring_base(queues[b], 10), 10, 8'(b + 1), 1));
      end
      still = queue_at(7, 60);
      void'(configure(still, ring_base(still, 10), 10, 8'h77, 1));
      for (int i = 0; i < 6; i++) begin
        void'(enqueue(still, STATUS_OK));
      end
      wait_quiet();
      doorbell_queues = '{queues[1], queues[2], queues[6]};
      doorbell_mode = DOORBELL_RANDOM;
      doorbell_percent = 40;
      random_traffic(queues, 300);

      // Commands go on through the host reset; the producer offers one doorbell while it lasts.
      fork
        random_traffic(queues, 200);
        begin
          pulse_host_reset(10);
        end
        begin
          wait (host_in_reset == 1);
          doorbell_mode = DOORBELL_NONE;
          repeat (4) @(posedge host_clk);
          plan_doorbell(still, 16'd4);
        end
      join
      wait_responses();
      while (doorbell_first_host_cycle < 0) begin
        @(cycle_done);
        if (cycle > cycle_limit - 100) begin
          fail("watchdog: no doorbell taken after the host reset");
          finish_run();
        end
      end
      if (doorbell_first_host_cycle != doorbell_rise_host_cycle) begin
        fail($sformatf("first doorbell after the host reset taken in host cycle %0d, db_ready rose in host cycle %0d",
                       doorbell_first_host_cycle, doorbell_rise_host_cycle));
      end
      doorbell_mode = DOORBELL_RANDOM;
      random_traffic(queues, 300);
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      ticket_number = read_config(still, STATUS_OK);
      wait_ticket(ticket_number);
      if (ticket_response[ticket_number].result[15:0] != 16'd4) begin
        fail($sformatf("doorbell taken as db_ready rose left head %0d, expected 4", ticket_response[ticket_number].result[15:0]));
      end
      check_queues(queues);
      check_banks();
    endtask

    // RUN: POINTER WRAP
    // Moves a queue of each named bank past 2^15 and the first of them past 2^16 as well, so every pointer
    // bit of the cache entries and table words is exercised. Small rings keep the host address masked.
    task rotate_entries(int hot, int fillers[$], int rounds);
      // With one queue more than the bank has cache entries, each round in the same order misses on every
      // access and moves each queue, the hot one included, to the entry of the queue after it.
      for (int r = 0; r < rounds; r++) begin
        foreach (fillers[i]) begin
          void'(read_config(fillers[i], STATUS_OK));
        end
        void'(read_config(hot, STATUS_OK));
        void'(dequeue(hot));
        wait_responses();
      end
    endtask

    task wrap_stream(int first, int second, int count);
      for (int i = 0; i < count; i++) begin
        while (pending_send.size() >= 24) begin
          @(cycle_done);
        end
        if (i % 2048 == 1023) begin
          void'(read_config(first, STATUS_OK));
        end else if (second >= 0 && i % 2048 == 2047) begin
          void'(read_config(second, STATUS_OK));
        end else if (second >= 0 && i % 2 == 1) begin
          void'(enqueue(second));
        end else begin
          void'(enqueue(first));
        end
      end
    endtask

    task wrap_settle(int queue);
      doorbell_mode = DOORBELL_NONE;
      wait_quiet();
      void'(read_config(queue, STATUS_OK));
      for (int i = 0; i < 3; i++) begin
        void'(dequeue(queue));
      end
      for (int i = 0; i < 4; i++) begin
        void'(enqueue(queue, STATUS_OK));
      end
      wait_quiet();
      for (int i = 0; i < 6; i++) begin
        void'(dequeue(queue));
      end
      void'(read_config(queue, STATUS_OK));
      wait_quiet();
    endtask

    task run_wrap(int first_bank, int second_bank, bit full_turn);
      int queues[$];
      int first_fillers[$];
      int second_fillers[$];
      int first = queue_at(first_bank, 7);
      int second = queue_at(second_bank, 7);
      int entries;
      int ticket_number;
      cycle_limit = 110000;
      ack_default_mode = ACK_RANDOM;
      ack_random_high = 24;
      start_block();
      entries = QSC_TOTAL / bank_count;
      void'(configure(first, ring_base(first, 9), 9, 8'hC1, 1, STATUS_OK));
      void'(configure(second, ring_base(second, 8), 8, 8'hC2, 1, STATUS_OK));
      queues = '{first, second};
      for (int i = 0; i < entries; i++) begin
        first_fillers.push_back(queue_at(first_bank, 40 + i));
        second_fillers.push_back(queue_at(second_bank, 40 + i));
        void'(configure(first_fillers[i], ring_base(first_fillers[i], 6), 6, 8'(i), 1, STATUS_OK));
        void'(configure(second_fillers[i], ring_base(second_fillers[i], 6), 6, 8'(i), 1, STATUS_OK));
      end
      wait_quiet();

      // BOTH QUEUES PAST 2^15
      doorbell_mode = DOORBELL_DRAIN;
      doorbell_limit = 2;
      doorbell_batch = 8;
      wrap_stream(first, second, 2 * 33600);
      wrap_settle(first);
      wrap_settle(second);

      // EVERY CACHE ENTRY WITH THE UPPER HALF
      rotate_entries(first, first_fillers, entries + 2);
      rotate_entries(second, second_fillers, entries + 2);
      wait_quiet();

      // FIRST QUEUE PAST 2^16
      if (full_turn) begin
        doorbell_mode = DOORBELL_DRAIN;
        wrap_stream(first, -1, 32200);
        wrap_settle(first);
        rotate_entries(first, first_fillers, 3);
      end
      ticket_number = read_config(first, STATUS_OK);
      wait_ticket(ticket_number);
      if (full_turn && ticket_response[ticket_number].result[47:32] >= 16'd32768) begin
        fail($sformatf("queue %0d: ctail %0d after more than 2^16 acknowledgments, expected it past the wrap", first,
                       ticket_response[ticket_number].result[47:32]));
      end
      check_queues(queues);
      check_banks();
    endtask

  endclass

  bench_suite suite = new();

  always @(posedge clk) begin
    suite.core_edge();
  end

  always @(posedge host_clk) begin
    suite.host_edge();
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("trace_queue=%d", trace_queue)) begin
      trace_queue = -1;
    end
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 40;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("window=%d", sustained_window)) begin
      if (sustained_window < SUSTAINED_WINDOW_MIN) begin
        suite.fail($sformatf("+window=%0d is shorter than the %0d cycles that the rate needs", sustained_window,
                             SUSTAINED_WINDOW_MIN));
      end
    end
    suite.model_trace = trace_queue;
    case (test_name)
      "workload": suite.run_workload();
      "hot": suite.run_hot();
      "latency": suite.run_latency();
      "skew": suite.run_skew();
      "mixed": suite.run_mixed();
      "backpressure": suite.run_backpressure();
      "ecc": suite.run_ecc();
      "config": suite.run_config();
      "reset_core": suite.run_reset_core();
      "reset_host": suite.run_reset_host();
      "wrap_even": suite.run_wrap(0, 2, 1);
      "wrap_odd": suite.run_wrap(1, 3, 0);
      "cleaner": begin
        suite.start_block();
        suite.cache_cleaner();
      end
      "ack_backlog": begin
        suite.start_block();
        suite.ack_backlog();
      end
      "ack_park": begin
        suite.start_block();
        suite.ack_park();
      end
      "doorbell_yield": begin
        suite.start_block();
        suite.doorbell_yield();
      end
      "doorbell_refetch": begin
        suite.start_block();
        suite.doorbell_refetch();
      end
      default: suite.fail($sformatf("unknown test %s", test_name));
    endcase
    suite.wait_quiet();
    if (writes.size() > 0) begin
      suite.fail($sformatf("%0d ENQs without their host write at the end", writes.size()));
    end
    $display("test %s ended at cycle %0d: %0d responses, %0d host writes, %0d acknowledgments, %0d doorbells",
             test_name, cycle, responses_total, writes_total, acks_total, doorbell_handshakes);
    suite.finish_run();
  end

  // Backs up the cycle watchdog in case the core clock stops.
  initial begin
    #200000;
    suite.fail("watchdog: simulated time limit reached");
    suite.finish_run();
  end

endmodule
