package aqe_model;

  import aqe_pkg::*;

  // SIZES
  localparam int QUEUE_COUNT = 1 << QUEUE_BITS;
  localparam int BANK_LIMIT = 8;
  localparam int SLOW_SLOTS = 512;

  // A sent acknowledgment is taken as applied, and a doorbell as consumed, this many cycles later.
  // The block needs a few cycles for either, so the margins only loosen the lower bounds.
  localparam int ACK_SETTLE_CYCLES = 100;
  localparam int DOORBELL_SETTLE_CYCLES = 100;
  localparam int COUNTER_SETTLE_CYCLES = 10;

  // TABLE WORDS
  localparam int WORD_DESCRIPTOR = 0;
  localparam int WORD_POINTER = 1;
  localparam int WORD_FILL = 2;

  localparam int LOOKUP_NONE = 0;
  localparam int LOOKUP_SURE = 1;
  localparam int LOOKUP_MAYBE = 2;

  typedef enum int {
    WORD_CLEAN,
    WORD_SINGLE,
    WORD_DOUBLE
  } word_state_t;

  // TYPES
  typedef struct packed {
    logic [39:0] page;
    logic [3:0] log2_size;
    logic [7:0] owner;
    logic enable;
  } descriptor_t;

  typedef struct packed {
    logic [15:0] ctail;
    logic [WINDOW_SLOTS-1:0] fill;
  } commit_t;

  typedef struct packed {
    logic [15:0] ctail;
    logic [SLOW_SLOTS-1:0] fill;
  } slow_commit_t;

  typedef struct {
    logic [15:0] head;
    int consumed;                // doorbells of the waiting list already taken
    int drops;                   // of those, the ones dropped
  } head_option_t;

  typedef struct {
    logic [15:0] value;
    longint cycle;
    logic [15:0] floor;          // settled ctail at the handshake
    bit may_be_lost;
  } doorbell_t;

  typedef struct {
    logic [15:0] request;
    logic [3:0] opcode;
    logic [10:0] queue;
    logic [7:0] owner;
    logic [1:0] table_select;
    logic [511:0] payload;
    longint issue_cycle;
    logic [15:0] floor;          // settled ctail at issue
    int epoch;
  } command_t;

  typedef struct packed {
    logic [3:0] status;
    logic corrected;
    logic [RESULT_BITS-1:0] result;
  } response_t;

  typedef struct {
    int low;
    int high;
  } range_t;

  typedef struct {
    bit flag_low;
    bit flag_high;
    int corrected_low;
    int corrected_high;
    int uncorrectable_low;
    int uncorrectable_high;
    bit raise_error;
    bit unknown;
  } effects_t;

  // BANK MAP
  // Four or eight banks; the testbench finds out which at power-up and sets this.
  int bank_count = BANK_LIMIT;

  function automatic int bank_of(logic [10:0] queue);
    return int'(queue) % bank_count;
  endfunction

  // The table word of a queue within its bank, with the macro of a pair at four banks.
  function automatic logic [8:0] word_of(logic [10:0] queue);
    return 9'(int'(queue) / bank_count);
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_EMPTY: return "EMPTY";
      STATUS_FULL: return "FULL";
      STATUS_WINDOW: return "WINDOW";
      STATUS_DISABLED: return "DISABLED";
      STATUS_OWNER: return "OWNER";
      STATUS_BAD_CFG: return "BAD_CFG";
      STATUS_BUSY: return "BUSY";
      STATUS_ECC: return "ECC";
      STATUS_BAD_OP: return "BAD_OP";
      default: return $sformatf("code%0d", status);
    endcase
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OPCODE_ENQ: return "ENQ";
      OPCODE_DEQ: return "DEQ";
      OPCODE_CFG_WR: return "CFG_WR";
      OPCODE_CFG_RD: return "CFG_RD";
      OPCODE_ECC_INJ: return "ECC_INJ";
      OPCODE_STAT_RD: return "STAT_RD";
      default: return $sformatf("opcode%0d", opcode);
    endcase
  endfunction

  function automatic descriptor_t payload_descriptor(logic [511:0] payload);
    descriptor_t value;
    value.page = payload[CFG_BASE_LSB+12 +: 40];
    value.log2_size = payload[CFG_LOG2_SIZE_LSB +: 4];
    value.owner = payload[CFG_OWNER_LSB +: 8];
    value.enable = payload[CFG_ENABLE_BIT];
    return value;
  endfunction

  function automatic bit base_legal(logic [63:0] base, logic [3:0] log2_size);
    logic [63:0] alignment;
    alignment = 64'd64 << log2_size;
    if (alignment < 64'd4096) begin
      alignment = 64'd4096;
    end
    return base[63:52] == 12'd0 && (base & (alignment - 64'd1)) == 64'd0;
  endfunction

  function automatic logic [51:0] slot_address(descriptor_t value, logic [15:0] slot);
    logic [15:0] mask;
    mask = 16'((32'd1 << value.log2_size) - 32'd1);
    return {value.page, 12'd0} | (52'(slot & mask) << 6);
  endfunction

  function automatic logic [RESULT_BITS-1:0] slot_result(descriptor_t value, logic [15:0] slot);
    logic [RESULT_BITS-1:0] result;
    result = '0;
    result[15:0] = slot;
    result[67:16] = slot_address(value, slot);
    return result;
  endfunction

  function automatic logic [RESULT_BITS-1:0] pointer_result(descriptor_t value, logic [15:0] head,
                                                            logic [15:0] rtail, logic [15:0] ctail);
    logic [RESULT_BITS-1:0] result;
    result = '0;
    result[15:0] = head;
    result[31:16] = rtail;
    result[47:32] = ctail;
    result[87:48] = value.page;
    result[91:88] = value.log2_size;
    result[99:92] = value.owner;
    result[100] = value.enable;
    return result;
  endfunction

  // The later of two pointers that both trail the reference pointer.
  function automatic logic [15:0] later_of(logic [15:0] first, logic [15:0] second, logic [15:0] reference);
    logic [15:0] first_gap;
    logic [15:0] second_gap;
    first_gap = reference - first;
    second_gap = reference - second;
    return (first_gap <= second_gap) ? first : second;
  endfunction

  function automatic int count_ones(logic [63:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  // COMMIT RULE
  function automatic bit commit_mark(inout commit_t state, input logic [15:0] slot);
    logic [15:0] offset;
    offset = slot - state.ctail;
    if (offset >= 16'(WINDOW_SLOTS)) begin
      return 0;
    end
    state.fill[offset] = 1'b1;
    return 1;
  endfunction

  // Moves ctail over the run of set bits from bit 0, at most limit slots. Bit 0 still set afterwards
  // means the entry is commit-pending.
  function automatic int commit_advance(inout commit_t state, input int limit);
    int moved;
    moved = 0;
    while (state.fill[0] && moved < limit) begin
      state.fill = state.fill >> 1;
      state.ctail = state.ctail + 16'd1;
      moved++;
    end
    return moved;
  endfunction

  function automatic bit slow_mark(inout slow_commit_t state, input logic [15:0] slot);
    logic [15:0] offset;
    offset = slot - state.ctail;
    if (offset >= 16'(SLOW_SLOTS)) begin
      return 0;
    end
    state.fill[offset] = 1'b1;
    while (state.fill[0]) begin
      state.fill = state.fill >> 1;
      state.ctail = state.ctail + 16'd1;
    end
    return 1;
  endfunction

  // REFERENCE MODEL
  // Pointers, descriptors and error state are exact. The committed tail lies between a slow state
  // (acknowledgments older than the settle time) and a fast state (every acknowledgment sent, four
  // slots a cycle). The head is a set of options, one for each way the waiting doorbells may have
  // landed between the commands of the queue.
  class engine;

    descriptor_t descriptor[QUEUE_COUNT];
    word_state_t word_state[QUEUE_COUNT][3];
    bit error_flag[QUEUE_COUNT];
    bit first_lookup[QUEUE_COUNT];
    bit untouched[QUEUE_COUNT];
    logic [15:0] rtail[QUEUE_COUNT];
    commit_t fast[QUEUE_COUNT];
    slow_commit_t slow[QUEUE_COUNT];
    int epoch[QUEUE_COUNT];
    head_option_t options[QUEUE_COUNT][$];
    doorbell_t doorbells[QUEUE_COUNT][$];
    bit uncertain[int];
    bit committing[int];

    int drops[BANK_LIMIT];
    range_t corrected[BANK_LIMIT];
    range_t uncorrectable[BANK_LIMIT];
    int writes_unacked[BANK_LIMIT];
    int writes_unsettled[BANK_LIMIT];
    bit armed[BANK_LIMIT];
    int armed_table[BANK_LIMIT];
    logic [8:0] armed_word[BANK_LIMIT];
    logic [63:0] armed_mask[BANK_LIMIT];
    longint bogus_acks[$];
    int trace_queue = -1;

    function new();
      reset();
    endfunction

    // RESET
    function void reset();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        descriptor[q] = '0;
        for (int w = 0; w < 3; w++) begin
          word_state[q][w] = WORD_CLEAN;
        end
        error_flag[q] = 0;
        first_lookup[q] = 1;
        untouched[q] = 1;
        rtail[q] = '0;
        fast[q] = '0;
        slow[q] = '0;
        epoch[q] = epoch[q] + 1;
        options[q].delete();
        options[q].push_back('{head: 16'd0, consumed: 0, drops: 0});
        doorbells[q].delete();
      end
      uncertain.delete();
      committing.delete();
      for (int b = 0; b < BANK_LIMIT; b++) begin
        drops[b] = 0;
        corrected[b] = '{low: 0, high: 0};
        uncorrectable[b] = '{low: 0, high: 0};
        writes_unacked[b] = 0;
        writes_unsettled[b] = 0;
        armed[b] = 0;
      end
      bogus_acks.delete();
    endfunction

    // QUERIES
    function logic [15:0] settled_ctail(int q);
      return slow[q].ctail;
    endfunction

    function logic [15:0] rtail_of(int q);
      return rtail[q];
    endfunction

    function descriptor_t descriptor_of(int q);
      return descriptor[q];
    endfunction

    function int waiting_doorbells(int q);
      return doorbells[q].size();
    endfunction

    function bit head_known(int q);
      return options[q].size() == 1 && doorbells[q].size() == 0;
    endfunction

    // The furthest head the queue may reach once its waiting doorbells land.
    function logic [15:0] latest_head(int q);
      logic [15:0] best;
      best = options[q][0].head;
      for (int i = 0; i < options[q].size(); i++) begin
        best = later_of(best, options[q][i].head, rtail[q]);
      end
      for (int i = 0; i < doorbells[q].size(); i++) begin
        if (16'(rtail[q] - doorbells[q][i].value) <= 16'h8000) begin
          best = later_of(best, doorbells[q][i].value, rtail[q]);
        end
      end
      return best;
    endfunction

    function int unsettled_writes(int b);
      return writes_unacked[b] + writes_unsettled[b];
    endfunction

    // COMMANDS
    function void issue(ref command_t command, input longint now);
      command.issue_cycle = now;
      command.floor = slow[command.queue].ctail;
      command.epoch = epoch[command.queue];
    endfunction

    function bit check(command_t command, response_t response, longint now, output string message);
      case (command.opcode)
        OPCODE_ENQ, OPCODE_DEQ: return check_access(command, response, message);
        OPCODE_CFG_WR: return check_config_write(command, response, message);
        OPCODE_CFG_RD: return check_config_read(command, response, message);
        OPCODE_ECC_INJ: return check_injection(command, response, message);
        OPCODE_STAT_RD: return check_statistics(command, response, now, message);
        default: return check_bad(command, response, message);
      endcase
    endfunction

    // ACKNOWLEDGMENTS
    function bit ack_sent(int q, logic [15:0] slot, longint ack_cycle, longint now, output string message);
      int b = bank_of(11'(q));
      int steps = int'(now - ack_cycle) + 1;
      int moved;
      message = "";
      writes_unacked[b]--;
      writes_unsettled[b]++;
      untouched[q] = 0;
      if (!commit_mark(fast[q], slot)) begin
        message = $sformatf("queue %0d slot %0d acknowledged outside the window of ctail %0d", q, slot, fast[q].ctail);
        return 0;
      end
      moved = commit_advance(fast[q], MAX_COMMIT_STEP * steps);
      if (fast[q].fill[0]) begin
        committing[q] = 1;
      end
      return 1;
    endfunction

    function void ack_settled(int q, logic [15:0] slot, int ack_epoch);
      int b = bank_of(11'(q));
      writes_unsettled[b]--;
      if (ack_epoch == epoch[q]) begin
        void'(slow_mark(slow[q], slot));
      end
    endfunction

    function void bogus_ack(longint cycle);
      bogus_acks.push_back(cycle);
    endfunction

    // One cycle of the commit sub-slot: every commit-pending queue moves up to four slots.
    function void tick();
      int finished[$];
      int moved;
      foreach (committing[q]) begin
        moved = commit_advance(fast[q], MAX_COMMIT_STEP);
        if (!fast[q].fill[0]) begin
          finished.push_back(q);
        end
      end
      foreach (finished[i]) begin
        committing.delete(finished[i]);
      end
    endfunction

    // DOORBELLS
    function bit doorbell(int q, logic [15:0] value, longint cycle, bit may_be_lost, output string message);
      message = "";
      if (first_lookup[q] && (word_state[q][WORD_POINTER] != WORD_CLEAN || word_state[q][WORD_FILL] != WORD_CLEAN)) begin
        message = $sformatf("bench rule: doorbell to queue %0d before its first lookup of a damaged word", q);
        return 0;
      end
      doorbells[q].push_back('{value: value, cycle: cycle, floor: slow[q].ctail, may_be_lost: may_be_lost});
      uncertain[q] = 1;
      untouched[q] = 0;
      return 1;
    endfunction

    function void host_reset(longint now);
      foreach (uncertain[q]) begin
        for (int i = 0; i < doorbells[q].size(); i++) begin
          if (doorbells[q][i].cycle + DOORBELL_SETTLE_CYCLES > now) begin
            doorbells[q][i].may_be_lost = 1;
          end
        end
      end
    endfunction

    // Every option that results from landing further doorbells of the queue, at least those that
    // must have landed before a command issued at the given cycle.
    function void expand(int q, longint issue_cycle, bit land_all, ref head_option_t result[$]);
      head_option_t work[$];
      head_option_t option;
      doorbell_t waiting;
      int forced;
      logic [15:0] low;
      logic [15:0] high;
      logic [15:0] distance;
      logic [15:0] span_low;
      logic [15:0] span_high;
      bit apply;
      bit drop;

      result.delete();
      forced = 0;
      for (int i = 0; i < doorbells[q].size(); i++) begin
        if (land_all || doorbells[q][i].cycle + DOORBELL_SETTLE_CYCLES <= issue_cycle) begin
          forced = i + 1;
        end
      end
      high = fast[q].ctail;
      for (int i = 0; i < options[q].size(); i++) begin
        work.push_back(options[q][i]);
      end
      while (work.size() > 0) begin
        option = work.pop_front();
        if (option.consumed >= forced) begin
          add_option(result, option);
        end
        if (option.consumed < doorbells[q].size()) begin
          waiting = doorbells[q][option.consumed];
          low = later_of(waiting.floor, option.head, rtail[q]);
          distance = waiting.value - option.head;
          span_low = low - option.head;
          span_high = high - option.head;
          apply = 0;
          drop = 0;
          if (error_flag[q] || distance == 16'd0 || span_high >= 16'h8000) begin
            drop = 1;
          end else if (distance <= span_low) begin
            apply = 1;
          end else if (distance > span_high) begin
            drop = 1;
          end else begin
            apply = 1;
            drop = 1;
          end
          if (q == trace_queue) begin
            $display("MODEL queue %0d doorbell %0d (%0d of %0d) on head %0d, ctail %0d..%0d:%s%s%s", q, waiting.value,
                     option.consumed, doorbells[q].size(), option.head, low, high, apply ? " apply" : "",
                     drop ? " drop" : "", waiting.may_be_lost ? " lose" : "");
          end
          if (apply) begin
            work.push_back('{head: waiting.value, consumed: option.consumed + 1, drops: option.drops});
          end
          if (drop) begin
            work.push_back('{head: option.head, consumed: option.consumed + 1, drops: option.drops + 1});
          end
          if (waiting.may_be_lost) begin
            work.push_back('{head: option.head, consumed: option.consumed + 1, drops: option.drops});
          end
        end
      end
    endfunction

    function void add_option(ref head_option_t list[$], input head_option_t option);
      foreach (list[i]) begin
        if (list[i].head == option.head && list[i].consumed == option.consumed && list[i].drops == option.drops) begin
          return;
        end
      end
      list.push_back(option);
    endfunction

    function void normalize(int q);
      int least_consumed;
      int least_drops;
      int b = bank_of(11'(q));
      least_consumed = options[q][0].consumed;
      least_drops = options[q][0].drops;
      for (int i = 0; i < options[q].size(); i++) begin
        if (options[q][i].consumed < least_consumed) least_consumed = options[q][i].consumed;
        if (options[q][i].drops < least_drops) least_drops = options[q][i].drops;
      end
      for (int i = 0; i < least_consumed; i++) begin
        void'(doorbells[q].pop_front());
      end
      for (int i = 0; i < options[q].size(); i++) begin
        options[q][i].consumed -= least_consumed;
        options[q][i].drops -= least_drops;
      end
      drops[b] += least_drops;
      if (options[q].size() == 1 && doorbells[q].size() == 0) begin
        uncertain.delete(q);
      end else begin
        uncertain[q] = 1;
      end
    endfunction

    function void set_options(int q, ref head_option_t list[$]);
      options[q].delete();
      foreach (list[i]) begin
        add_option(options[q], list[i]);
      end
      normalize(q);
      if (q == trace_queue) begin
        for (int i = 0; i < options[q].size(); i++) begin
          $display("MODEL queue %0d option head %0d consumed %0d drops %0d (bank base %0d, %0d waiting)", q,
                   options[q][i].head, options[q][i].consumed, options[q][i].drops, drops[bank_of(11'(q))],
                   doorbells[q].size());
        end
      end
    endfunction

    // ECC EFFECTS
    // Every command reads the descriptor word of its queue. Pointer and fill words are read by the first
    // lookup after CFG_WR; a corrected one is written back with fresh check bits, while an uncorrectable
    // one stays so and may be read again after an eviction.
    function effects_t read_effects(int q, bit descriptor_read, int lookup);
      effects_t effects;
      effects = '{default: 0};
      if (descriptor_read) begin
        if (word_state[q][WORD_DESCRIPTOR] == WORD_SINGLE) begin
          effects.flag_low = 1;
          effects.flag_high = 1;
          effects.corrected_low++;
          effects.corrected_high++;
        end else if (word_state[q][WORD_DESCRIPTOR] == WORD_DOUBLE) begin
          effects.uncorrectable_low++;
          effects.uncorrectable_high++;
        end
      end
      if (lookup == LOOKUP_NONE) begin
        return effects;
      end
      for (int w = WORD_POINTER; w <= WORD_FILL; w++) begin
        if (word_state[q][w] == WORD_SINGLE && first_lookup[q]) begin
          effects.flag_high = 1;
          effects.corrected_high++;
          if (lookup == LOOKUP_SURE) begin
            effects.flag_low = 1;
            effects.corrected_low++;
          end
        end else if (word_state[q][w] == WORD_DOUBLE) begin
          if (first_lookup[q] && lookup == LOOKUP_MAYBE) begin
            effects.unknown = 1;
          end else if (first_lookup[q]) begin
            if (!effects.raise_error) begin
              effects.uncorrectable_low++;
            end
            effects.raise_error = 1;
          end
          effects.uncorrectable_high++;
        end
      end
      return effects;
    endfunction

    // A flag mismatch is remembered and reported once the rest of the check has run, so that the model
    // still follows the block.
    string flag_message;

    function bit flag_check(effects_t effects, logic corrected, output string message);
      message = "";
      flag_message = "";
      if (effects.unknown) begin
        message = "bench rule: a command that may skip the lookup meets an uncorrectable word first";
        return 0;
      end
      if ((corrected && !effects.flag_high) || (!corrected && effects.flag_low)) begin
        flag_message = $sformatf("corrected flag %0d, expected %0d", corrected, effects.flag_low);
      end
      return 1;
    endfunction

    function bit flag_verdict(string name, output string message);
      message = "";
      if (flag_message != "") begin
        message = {name, " ", flag_message};
        return 0;
      end
      return 1;
    endfunction

    function void apply_effects(int q, effects_t effects, bit lookup);
      int b = bank_of(11'(q));
      corrected[b].low += effects.corrected_low;
      corrected[b].high += effects.corrected_high;
      uncorrectable[b].low += effects.uncorrectable_low;
      uncorrectable[b].high += effects.uncorrectable_high;
      if (effects.raise_error) begin
        error_flag[q] = 1;
      end
      if (lookup) begin
        first_lookup[q] = 0;
        untouched[q] = 0;
        for (int w = WORD_POINTER; w <= WORD_FILL; w++) begin
          if (word_state[q][w] == WORD_SINGLE) begin
            word_state[q][w] = WORD_CLEAN;
          end
        end
      end
    endfunction

    // ENQ AND DEQ
    function bit check_access(command_t command, response_t response, output string message);
      int q = command.queue;
      bit enqueue = command.opcode == OPCODE_ENQ;
      descriptor_t value = descriptor[q];
      effects_t effects = read_effects(q, 1, LOOKUP_SURE);
      bit flagged = error_flag[q] || effects.raise_error;
      logic [15:0] floor = (command.epoch == epoch[q]) ? command.floor : 16'd0;
      logic [15:0] high = fast[q].ctail;
      logic [16:0] size = 17'd1 << value.log2_size;
      head_option_t expanded[$];
      head_option_t kept[$];
      head_option_t option;
      logic [15:0] head;
      logic [15:0] low;
      logic [3:0] allowed[$];
      logic [RESULT_BITS-1:0] expected;
      string choices;

      if (!flag_check(effects, response.corrected, message)) begin
        message = {opcode_name(command.opcode), " ", message};
        return 0;
      end
      expand(q, command.issue_cycle, 0, expanded);
      choices = "";
      foreach (expanded[i]) begin
        option = expanded[i];
        head = option.head;
        low = later_of(floor, head, rtail[q]);
        allowed.delete();
        if (16'(high - head) >= 16'h8000) begin
          continue;
        end
        if (word_state[q][WORD_DESCRIPTOR] == WORD_DOUBLE) begin
          allowed.push_back(STATUS_ECC);
        end else if (!value.enable) begin
          allowed.push_back(STATUS_DISABLED);
        end else if (command.owner != value.owner) begin
          allowed.push_back(STATUS_OWNER);
        end else if (flagged) begin
          allowed.push_back(STATUS_ECC);
        end else if (enqueue) begin
          if (17'(16'(rtail[q] - head)) >= size) begin
            allowed.push_back(STATUS_FULL);
          end else if (16'(rtail[q] - high) >= 16'(WINDOW_SLOTS)) begin
            allowed.push_back(STATUS_WINDOW);
          end else if (16'(rtail[q] - low) < 16'(WINDOW_SLOTS)) begin
            allowed.push_back(STATUS_OK);
          end else begin
            allowed.push_back(STATUS_OK);
            allowed.push_back(STATUS_WINDOW);
          end
        end else begin
          if (high == head) begin
            allowed.push_back(STATUS_EMPTY);
          end else if (low != head) begin
            allowed.push_back(STATUS_OK);
          end else begin
            allowed.push_back(STATUS_OK);
            allowed.push_back(STATUS_EMPTY);
          end
        end
        foreach (allowed[a]) begin
          choices = {choices, $sformatf(" %s(head %0d)", status_name(allowed[a]), head)};
          if (allowed[a] != response.status) begin
            continue;
          end
          expected = '0;
          if (response.status == STATUS_OK) begin
            expected = slot_result(value, enqueue ? rtail[q] : head);
          end
          if (response.result != expected) begin
            choices = {choices, $sformatf("[result %h]", expected)};
            continue;
          end
          if (!enqueue && response.status == STATUS_OK) begin
            option.head = head + 16'd1;
          end
          add_option(kept, option);
        end
      end
      if (kept.size() == 0) begin
        message = $sformatf("%s queue %0d: seen %s result %h; model allows%s (rtail %0d, ctail %0d..%0d)",
                            opcode_name(command.opcode), q, status_name(response.status), response.result,
                            choices, rtail[q], floor, high);
        return 0;
      end
      apply_effects(q, effects, 1);
      if (enqueue && response.status == STATUS_OK) begin
        rtail[q] = rtail[q] + 16'd1;
        writes_unacked[bank_of(11'(q))]++;
      end
      set_options(q, kept);
      return flag_verdict(opcode_name(command.opcode), message);
    endfunction

    // CFG_WR
    function bit check_config_write(command_t command, response_t response, output string message);
      int q = command.queue;
      int b = bank_of(11'(q));
      effects_t effects = read_effects(q, 1, LOOKUP_MAYBE);
      bit flagged = error_flag[q] || effects.raise_error;
      logic [15:0] floor = (command.epoch == epoch[q]) ? command.floor : 16'd0;
      logic [63:0] base = command.payload[CFG_BASE_LSB +: 64];
      logic [3:0] log2_size = command.payload[CFG_LOG2_SIZE_LSB +: 4];
      logic [3:0] final_status = base_legal(base, log2_size) ? STATUS_OK : STATUS_BAD_CFG;
      bit busy_sure;
      bit busy_possible;
      head_option_t expanded[$];
      head_option_t fresh[$];
      int state;

      if (!flag_check(effects, response.corrected, message)) begin
        message = {"CFG_WR ", message};
        return 0;
      end
      if (flagged) begin
        busy_sure = writes_unacked[b] > 0;
        busy_possible = writes_unacked[b] + writes_unsettled[b] > 0;
      end else begin
        busy_sure = fast[q].ctail != rtail[q];
        busy_possible = floor != rtail[q];
      end
      if (!((response.status == STATUS_BUSY && busy_possible) || (response.status == final_status && !busy_sure))) begin
        message = $sformatf("CFG_WR queue %0d: seen %s; model allows %s%s (rtail %0d, ctail %0d..%0d, error flag %0d, bank writes %0d+%0d)",
                            q, status_name(response.status), busy_sure ? "" : status_name(final_status),
                            busy_possible ? " BUSY" : "", rtail[q], floor, fast[q].ctail, flagged,
                            writes_unacked[b], writes_unsettled[b]);
        return 0;
      end
      if (response.result != '0) begin
        message = $sformatf("CFG_WR queue %0d: result %h, expected zero", q, response.result);
        return 0;
      end
      apply_effects(q, effects, 1);
      if (response.status != STATUS_OK) begin
        return flag_verdict("CFG_WR", message);
      end

      // Waiting doorbells all land on the old state before the rewrite.
      for (int i = 0; i < doorbells[q].size(); i++) begin
        if (doorbells[q][i].cycle + DOORBELL_SETTLE_CYCLES > command.issue_cycle) begin
          message = $sformatf("bench rule: CFG_WR queue %0d issued with a doorbell in flight", q);
          return 0;
        end
      end
      expand(q, command.issue_cycle, 1, expanded);
      foreach (expanded[i]) begin
        add_option(fresh, '{head: 16'd0, consumed: 0, drops: expanded[i].drops});
      end
      doorbells[q].delete();
      set_options(q, fresh);

      descriptor[q] = payload_descriptor(command.payload);
      for (int w = 0; w < 3; w++) begin
        word_state[q][w] = WORD_CLEAN;
      end
      if (armed[b] && armed_word[b] == word_of(11'(q))) begin
        case (count_ones(armed_mask[b]))
          0: state = WORD_CLEAN;
          1: state = WORD_SINGLE;
          2: state = WORD_DOUBLE;
          default: begin
            message = "bench rule: injection mask of more than two bits";
            return 0;
          end
        endcase
        word_state[q][armed_table[b]] = word_state_t'(state);
        armed[b] = 0;
      end
      error_flag[q] = 0;
      first_lookup[q] = 1;
      untouched[q] = 1;
      rtail[q] = '0;
      fast[q] = '0;
      slow[q] = '0;
      committing.delete(q);
      epoch[q]++;
      return flag_verdict("CFG_WR", message);
    endfunction

    // CFG_RD
    function bit check_config_read(command_t command, response_t response, output string message);
      int q = command.queue;
      effects_t effects = read_effects(q, 1, LOOKUP_SURE);
      bit flagged = error_flag[q] || effects.raise_error;
      logic [15:0] floor = (command.epoch == epoch[q]) ? command.floor : 16'd0;
      logic [15:0] high = fast[q].ctail;
      logic [15:0] seen_head = response.result[15:0];
      logic [15:0] seen_rtail = response.result[31:16];
      logic [15:0] seen_ctail = response.result[47:32];
      logic [15:0] low;
      logic [3:0] expected_status;
      head_option_t expanded[$];
      head_option_t kept[$];
      string heads;

      if (!flag_check(effects, response.corrected, message)) begin
        message = {"CFG_RD ", message};
        return 0;
      end
      expected_status = (word_state[q][WORD_DESCRIPTOR] == WORD_DOUBLE || flagged) ? STATUS_ECC : STATUS_OK;
      if (response.status != expected_status) begin
        message = $sformatf("CFG_RD queue %0d: seen %s, expected %s", q, status_name(response.status),
                            status_name(expected_status));
        return 0;
      end
      if (expected_status != STATUS_OK) begin
        if (response.result != '0) begin
          message = $sformatf("CFG_RD queue %0d: refused with result %h", q, response.result);
          return 0;
        end
        apply_effects(q, effects, 1);
        return flag_verdict("CFG_RD", message);
      end
      if (response.result != pointer_result(descriptor[q], seen_head, rtail[q], seen_ctail)) begin
        message = $sformatf("CFG_RD queue %0d: seen %h, expected descriptor and rtail %h", q, response.result,
                            pointer_result(descriptor[q], seen_head, rtail[q], seen_ctail));
        return 0;
      end
      expand(q, command.issue_cycle, 0, expanded);
      heads = "";
      foreach (expanded[i]) begin
        heads = {heads, $sformatf(" %0d", expanded[i].head)};
        low = later_of(floor, expanded[i].head, rtail[q]);
        if (expanded[i].head == seen_head && 16'(rtail[q] - seen_ctail) <= 16'(rtail[q] - low)
            && 16'(rtail[q] - seen_ctail) >= 16'(rtail[q] - high)) begin
          add_option(kept, expanded[i]);
        end
      end
      if (kept.size() == 0) begin
        message = $sformatf("CFG_RD queue %0d: seen head %0d ctail %0d; model allows head%s, ctail %0d..%0d (rtail %0d)",
                            q, seen_head, seen_ctail, heads, floor, high, rtail[q]);
        return 0;
      end
      apply_effects(q, effects, 1);
      set_options(q, kept);
      return flag_verdict("CFG_RD", message);
    endfunction

    // ECC_INJ
    function bit check_injection(command_t command, response_t response, output string message);
      int q = command.queue;
      int b = bank_of(11'(q));
      effects_t effects = read_effects(q, 1, LOOKUP_NONE);
      logic [3:0] expected_status = (command.table_select == 2'd3) ? STATUS_BAD_OP : STATUS_OK;

      if (!flag_check(effects, response.corrected, message)) begin
        message = {"ECC_INJ ", message};
        return 0;
      end
      if (response.status != expected_status || response.result != '0) begin
        message = $sformatf("ECC_INJ queue %0d table %0d: seen %s result %h, expected %s", q, command.table_select,
                            status_name(response.status), response.result, status_name(expected_status));
        return 0;
      end
      if (command.table_select != TABLE_DESCRIPTOR && command.table_select != 2'd3 && !untouched[q]) begin
        message = $sformatf("bench rule: ECC_INJ on queue %0d that may be written back first", q);
        return 0;
      end
      apply_effects(q, effects, 0);
      if (expected_status == STATUS_OK) begin
        armed[b] = 1;
        armed_table[b] = int'(command.table_select);
        armed_word[b] = word_of(11'(q));
        armed_mask[b] = command.payload[63:0];
      end
      return flag_verdict("ECC_INJ", message);
    endfunction

    // STAT_RD
    function bit in_range(logic [15:0] seen, int low, int high);
      return 16'(seen - 16'(low)) <= 16'(high - low);
    endfunction

    function bit check_statistics(command_t command, response_t response, longint now, output string message);
      int q = command.queue;
      int b = bank_of(11'(q));
      effects_t effects = read_effects(q, 1, LOOKUP_NONE);
      head_option_t expanded[$];
      int drop_low = drops[b];
      int drop_high = drops[b];
      int least;
      int most;
      int ack_low = 0;
      int ack_high = 0;
      logic [15:0] seen_drops = response.result[15:0];
      logic [15:0] seen_corrected = response.result[31:16];
      logic [15:0] seen_uncorrectable = response.result[47:32];
      logic [15:0] seen_acks = response.result[63:48];

      if (!flag_check(effects, response.corrected, message)) begin
        message = {"STAT_RD ", message};
        return 0;
      end
      if (response.status != STATUS_OK || response.result[RESULT_BITS-1:64] != '0) begin
        message = $sformatf("STAT_RD bank %0d: seen %s result %h", b, status_name(response.status), response.result);
        return 0;
      end
      foreach (uncertain[u]) begin
        if (bank_of(11'(u)) != b) begin
          continue;
        end
        expand(u, command.issue_cycle, 0, expanded);
        least = expanded[0].drops;
        most = expanded[0].drops;
        foreach (expanded[i]) begin
          if (expanded[i].drops < least) least = expanded[i].drops;
          if (expanded[i].drops > most) most = expanded[i].drops;
        end
        drop_low += least;
        drop_high += most;
        if (u == trace_queue) begin
          $display("MODEL statistics queue %0d: %0d options, drops %0d..%0d over bank base %0d", u, expanded.size(), least,
                   most, drops[b]);
        end
      end
      foreach (bogus_acks[i]) begin
        if (bogus_acks[i] + COUNTER_SETTLE_CYCLES <= command.issue_cycle) begin
          ack_low++;
        end
        ack_high++;
      end
      if (!in_range(seen_drops, drop_low, drop_high)) begin
        message = $sformatf("STAT_RD bank %0d: doorbells dropped %0d, expected %0d..%0d", b, seen_drops, drop_low, drop_high);
        return 0;
      end
      if (!in_range(seen_corrected, corrected[b].low, corrected[b].high)) begin
        message = $sformatf("STAT_RD bank %0d: corrected %0d, expected %0d..%0d", b, seen_corrected, corrected[b].low,
                            corrected[b].high);
        return 0;
      end
      if (!in_range(seen_uncorrectable, uncorrectable[b].low, uncorrectable[b].high)) begin
        message = $sformatf("STAT_RD bank %0d: uncorrectable %0d, expected %0d..%0d", b, seen_uncorrectable,
                            uncorrectable[b].low, uncorrectable[b].high);
        return 0;
      end
      if (!in_range(seen_acks, ack_low, ack_high)) begin
        message = $sformatf("STAT_RD: acknowledgments dropped %0d, expected %0d..%0d", seen_acks, ack_low, ack_high);
        return 0;
      end

      // The report holds every earlier command of the bank; this command's own read counts after it.
      corrected[b].low += int'(16'(seen_corrected - 16'(corrected[b].low)));
      corrected[b].high = corrected[b].low;
      uncorrectable[b].low += int'(16'(seen_uncorrectable - 16'(uncorrectable[b].low)));
      uncorrectable[b].high = uncorrectable[b].low;
      apply_effects(q, effects, 0);
      return flag_verdict("STAT_RD", message);
    endfunction

    // BAD_OP
    function bit check_bad(command_t command, response_t response, output string message);
      effects_t effects = read_effects(command.queue, 1, LOOKUP_NONE);
      if (!flag_check(effects, response.corrected, message)) begin
        message = {opcode_name(command.opcode), " ", message};
        return 0;
      end
      if (response.status != STATUS_BAD_OP || response.result != '0) begin
        message = $sformatf("%s: seen %s result %h, expected BAD_OP", opcode_name(command.opcode),
                            status_name(response.status), response.result);
        return 0;
      end
      apply_effects(command.queue, effects, 0);
      return flag_verdict(opcode_name(command.opcode), message);
    endfunction

  endclass

endpackage
