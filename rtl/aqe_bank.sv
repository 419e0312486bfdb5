// Queue engine bank: table macros, queue state cache and the fetch-add pipeline.
module aqe_bank
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,

  // COMMANDS
  input  logic               cmd_valid,
  input  bank_cmd_t          cmd,

  // PAYLOAD AUXILIARY PORT
  output logic               aux_req,
  output logic [3:0]         aux_idx,
  input  logic               aux_valid,
  input  logic [80:0]        aux_data,

  // RESULTS
  output logic               res_valid,
  output bank_res_t          res,
  input  logic               res_pop,

  // ACKNOWLEDGMENTS
  input  logic               ack_valid,
  input  bank_ack_t          ack,
  output logic               ack_ready,
  output logic               ack_done,
  output logic [5:0]         ack_done_tag,

  // DOORBELLS
  input  logic               db_valid,
  input  bank_db_t           db,
  output logic               db_ready,

  output logic               walk_done
);

  localparam int ENTRIES = QSC_TOTAL / NUM_BANKS;
  localparam int MACROS = 8 / NUM_BANKS;
  localparam int ENTRY_BITS = (ENTRIES > 8) ? 4 : 3;
  localparam int QUEUE_KEY_BITS = WORD_BITS + 1;
  localparam int REFETCH_DEPTH = 8;
  localparam int APPLY_DEPTH = 4;
  localparam int DOORBELL_YIELDS = 8;
  localparam int ACK_YIELDS = 8;
  localparam int YIELD_COUNT_BITS = $clog2(DOORBELL_YIELDS + 1);

  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_ACK = 2'd1;
  localparam logic [1:0] KIND_DOORBELL = 2'd2;

  typedef logic [QUEUE_KEY_BITS-1:0] queue_key_t;
  typedef logic [ENTRY_BITS-1:0] entry_index_t;
  typedef logic [ENTRIES-1:0] entry_vector_t;

  typedef struct packed {
    logic [1:0] kind;
    bank_op_t op;
    queue_key_t key;
    logic [7:0] owner;
    logic [1:0] table_sel;
    logic [INDEX_BITS-1:0] idx;
    logic uses_entry;
    entry_index_t entry;
    logic refill;
    logic descriptor_read;
    logic [PTR_BITS-1:0] value;      // acknowledged slot or doorbell head
    logic [TAG_BITS-1:0] tag;
  } stage_t;

  // With one macro per table the sub bit carries no information.
  function automatic queue_key_t queue_key(input logic sub, input logic [WORD_BITS-1:0] word);
    return {(MACROS > 1) ? sub : 1'b0, word};
  endfunction

  function automatic logic macro_selected(input queue_key_t key, input logic macro);
    return (MACROS == 1) || (key[WORD_BITS] == macro);
  endfunction

  function automatic entry_index_t first_index(input entry_vector_t vector);
    entry_index_t result;
    result = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (vector[index]) begin
        result = ENTRY_BITS'(index);
      end
    end
    return result;
  endfunction

  function automatic entry_vector_t one_hot(input entry_index_t index);
    return entry_vector_t'(1) << index;
  endfunction

  // INIT WALKER
  logic walk_active_q;
  logic [WORD_BITS-1:0] walk_count_q;
  logic walk_done_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_active_q <= 1'b1;
      walk_count_q <= '0;
      walk_done_q <= 1'b0;
    end else if (walk_active_q) begin
      walk_count_q <= walk_count_q + 1'b1;
      if (walk_count_q == '1) begin
        walk_active_q <= 1'b0;
        walk_done_q <= 1'b1;
      end
    end
  end

  assign walk_done = walk_done_q;

  // QUEUE STATE CACHE OUTPUTS
  entry_vector_t entry_valid;
  entry_vector_t entry_filling;
  entry_vector_t entry_dirty;
  entry_vector_t entry_error;
  entry_vector_t entry_busy;
  queue_key_t entry_key [ENTRIES];
  logic [PTR_BITS-1:0] entry_head [ENTRIES];
  logic [PTR_BITS-1:0] entry_rtail [ENTRIES];
  logic [PTR_BITS-1:0] entry_ctail [ENTRIES];
  logic [WINDOW_SLOTS-1:0] entry_bitmap [ENTRIES];

  // INPUT FIFO
  logic input_empty;
  logic [4:0] input_count;
  bank_cmd_t input_head;
  logic input_push;
  logic input_pop;

  aqe_bank_fifo #(
    .WIDTH($bits(bank_cmd_t)),
    .DEPTH(INPUT_FIFO_DEPTH)
  ) input_fifo (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .push(input_push),
    .push_data(cmd),
    .pop(input_pop),
    .empty(input_empty),
    .count(input_count),
    .head(input_head)
  );

  // COMMAND CANDIDATE
  bank_cmd_t command;
  logic command_present;
  logic command_needs_aux;
  logic command_needs_entry;
  logic command_serializes;

  assign command = input_empty ? cmd : input_head;
  assign command_present = !input_empty || cmd_valid;
  assign command_serializes = (command.op == OP_CFG_WR) || (command.op == OP_ECC_INJ);
  assign command_needs_aux = (command.op == OP_CFG_WR) || ((command.op == OP_ECC_INJ) && (command.table_sel != 2'd3));
  assign command_needs_entry = (command.op == OP_ENQ) || (command.op == OP_DEQ) || (command.op == OP_CFG_WR) || (command.op == OP_CFG_RD);

  // AUXILIARY FETCH
  logic aux_have_q;
  logic [AUX_BITS-1:0] aux_data_q;
  logic serial_busy_q;
  logic aux_clk;

  logic aux_req_q;
  logic [INDEX_BITS-1:0] aux_idx_q;
  logic aux_wanted;

  // The request leaves from a register, because the bypassed FIFO head and the payload
  // buffer's arbiter and read multiplexer do not fit in one cycle. The payload buffer
  // never grants a bank twice in a row, so the request that is still high in the cycle
  // after its grant is not served again.
  assign aux_wanted = command_present && command_needs_aux && !aux_have_q && !aux_valid && !serial_busy_q;
  assign aux_req = aux_req_q;
  assign aux_idx = aux_idx_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      aux_req_q <= 1'b0;
    end else begin
      aux_req_q <= aux_wanted;
    end
  end

  always_ff @(posedge clk) begin
    aux_idx_q <= command.idx;
  end

  aqe_clock_gate aux_gate (
    .clk(clk),
    .enable(aux_valid),
    .test_enable(scan_en),
    .gated_clk(aux_clk)
  );

  always_ff @(posedge aux_clk) begin
    aux_data_q <= aux_data;
  end

  // ACKNOWLEDGMENT INPUT
  logic ack_ready_q;
  logic ack_look_valid_q;
  bank_ack_t ack_look_q;
  logic [APPLY_DEPTH-1:0] apply_valid_q;
  entry_index_t apply_entry_q [APPLY_DEPTH];
  logic [PTR_BITS-1:0] apply_slot_q [APPLY_DEPTH];
  logic [TAG_BITS-1:0] apply_tag_q [APPLY_DEPTH];
  logic apply_push;
  logic apply_pop;
  logic [2:0] apply_count;
  logic [2:0] apply_count_next;
  entry_vector_t apply_hold;
  logic apply_clk;
  logic ack_from_fa;
  logic ack_accept;
  entry_vector_t ack_look_hit;
  logic ack_look_resident;
  logic ack_clk;

  assign ack_ready = ack_ready_q;
  assign ack_accept = ack_valid && ack_ready_q;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      ack_look_hit[index] = ack_look_valid_q && entry_valid[index] && (entry_key[index] == queue_key(ack_look_q.sub, ack_look_q.word));
    end
  end

  assign ack_look_resident = |(ack_look_hit & ~entry_filling);

  aqe_clock_gate ack_gate (
    .clk(clk),
    .enable(ack_accept || ack_look_valid_q),
    .test_enable(scan_en),
    .gated_clk(ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_look_q <= ack;
  end

  // ACKNOWLEDGMENT APPLY QUEUE
  // A resident acknowledgment waits here while a refetched one has the acknowledgment sub-slot, so
  // ack_ready need not drop when a refetch enters LK. A queued acknowledgment holds its entry.
  assign apply_push = ack_look_valid_q && ack_look_resident;
  assign apply_pop = apply_valid_q[0] && !ack_from_fa;
  assign apply_count_next = apply_count + 3'(apply_push) - 3'(apply_pop);

  always_comb begin
    apply_count = '0;
    apply_hold = '0;
    for (int position = 0; position < APPLY_DEPTH; position++) begin
      apply_count = apply_count + 3'(apply_valid_q[position]);
      if (apply_valid_q[position]) begin
        apply_hold = apply_hold | one_hot(apply_entry_q[position]);
      end
    end
  end

  aqe_clock_gate apply_gate (
    .clk(clk),
    .enable(apply_push || apply_pop || core_rst),
    .test_enable(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    for (int position = 0; position < APPLY_DEPTH; position++) begin
      if (core_rst) begin
        apply_valid_q[position] <= 1'b0;
      end else if (apply_push && (3'(position) == apply_count - 3'(apply_pop))) begin
        apply_valid_q[position] <= 1'b1;
        apply_entry_q[position] <= first_index(ack_look_hit);
        apply_slot_q[position] <= ack_look_q.slot;
        apply_tag_q[position] <= ack_look_q.tag;
      end else if (apply_pop) begin
        apply_valid_q[position] <= (position + 1 < APPLY_DEPTH) ? apply_valid_q[(position + 1) % APPLY_DEPTH] : 1'b0;
        apply_entry_q[position] <= apply_entry_q[(position + 1) % APPLY_DEPTH];
        apply_slot_q[position] <= apply_slot_q[(position + 1) % APPLY_DEPTH];
        apply_tag_q[position] <= apply_tag_q[(position + 1) % APPLY_DEPTH];
      end
    end
  end

  // ACKNOWLEDGMENT REFETCH FIFO
  logic refetch_push;
  logic refetch_pop;
  logic refetch_empty;
  logic [4:0] refetch_count;
  logic [4:0] refetch_count_next;
  bank_ack_t refetch_head;

  assign refetch_push = ack_look_valid_q && !ack_look_resident;
  assign refetch_count_next = refetch_count + 5'(refetch_push) - 5'(refetch_pop);

  aqe_bank_fifo #(
    .WIDTH($bits(bank_ack_t)),
    .DEPTH(REFETCH_DEPTH)
  ) refetch_fifo (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .push(refetch_push),
    .push_data(ack_look_q),
    .pop(refetch_pop),
    .empty(refetch_empty),
    .count(refetch_count),
    .head(refetch_head)
  );

  // DOORBELL INPUT
  logic db_ready_q;
  logic db_look_valid_q;
  bank_db_t db_look_q;
  logic db_apply_valid_q;
  entry_index_t db_apply_entry_q;
  logic [PTR_BITS-1:0] db_apply_head_q;
  logic db_refetch_valid_q;
  bank_db_t db_refetch_q;
  logic db_accept;
  entry_vector_t db_look_hit;
  logic db_look_resident;
  logic db_refetch_in_flight;
  logic db_apply_fire;
  logic db_look_to_apply;
  logic db_look_to_refetch;
  logic db_look_next_valid;
  logic db_clk;

  assign db_ready = db_ready_q;
  assign db_accept = db_valid && db_ready_q;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      db_look_hit[index] = db_look_valid_q && entry_valid[index] && (entry_key[index] == queue_key(db_look_q.sub, db_look_q.word));
    end
  end

  // A doorbell waits while an older one of the bank is still on the refetch path, so two doorbells
  // of one queue are never applied out of order.
  assign db_look_resident = |(db_look_hit & ~entry_filling);
  assign db_look_to_apply = db_look_valid_q && !db_refetch_valid_q && !db_refetch_in_flight && db_look_resident && (!db_apply_valid_q || db_apply_fire);
  assign db_look_to_refetch = db_look_valid_q && !db_refetch_valid_q && !db_refetch_in_flight && !db_look_resident;
  assign db_look_next_valid = db_accept || (db_look_valid_q && !db_look_to_apply && !db_look_to_refetch);

  aqe_clock_gate db_gate (
    .clk(clk),
    .enable(db_accept || db_look_to_apply || db_look_to_refetch),
    .test_enable(scan_en),
    .gated_clk(db_clk)
  );

  always_ff @(posedge db_clk) begin
    if (db_accept) begin
      db_look_q <= db;
    end
    if (db_look_to_apply) begin
      db_apply_entry_q <= first_index(db_look_hit);
      db_apply_head_q <= db_look_q.head;
    end
    if (db_look_to_refetch) begin
      db_refetch_q <= db_look_q;
    end
  end

  // PORT ARBITRATION
  logic cfg_write_valid_q;
  queue_key_t cfg_write_key_q;
  logic [2:0] reserve_count_q;
  logic [YIELD_COUNT_BITS-1:0] db_yields_q;
  logic [YIELD_COUNT_BITS-1:0] db_yields_next;
  logic db_yield_allowed_q;
  logic db_yield;
  logic [YIELD_COUNT_BITS-1:0] ack_yields_q;
  logic [YIELD_COUNT_BITS-1:0] ack_yields_next;
  logic ack_yield_allowed_q;
  logic ack_yield;
  logic port_write;
  logic lookup_free;
  logic command_ready;
  logic pick_ack;
  logic pick_doorbell;
  logic pick_refetch;
  logic pick_command;
  logic lookup_attempt;

  assign port_write = walk_active_q || cfg_write_valid_q;
  assign lookup_free = !port_write && !serial_busy_q;
  assign command_ready = command_present && (reserve_count_q < 3'(OUTPUT_FIFO_DEPTH)) && (!command_needs_aux || aux_have_q || aux_valid);

  // A refetch lets a command waiting in the input FIFO go first, at most DOORBELL_YIELDS or ACK_YIELDS
  // times, so that it mostly takes an idle LK cycle. It stops yielding once another refetch of its kind
  // waits behind it or, for an acknowledgment, is about to, so a run of misses keeps one lookup a cycle
  // and holds no tags back. While a doorbell refetch waits, an acknowledgment refetch yields only where
  // the doorbell would, and the yield counts for both, so no more than DOORBELL_YIELDS commands pass a
  // doorbell. The yields read registered state only, which keeps the lookup key select off the command
  // bypass.
  assign db_yield = !input_empty && !db_look_valid_q && (reserve_count_q < 3'(OUTPUT_FIFO_DEPTH)) && db_yield_allowed_q;
  assign ack_yield = !input_empty && (refetch_count == 5'd1) && !ack_look_valid_q && (!db_refetch_valid_q || db_yield) && (reserve_count_q < 3'(OUTPUT_FIFO_DEPTH)) && ack_yield_allowed_q;
  assign pick_ack = lookup_free && !refetch_empty && !ack_yield;
  assign pick_doorbell = lookup_free && refetch_empty && db_refetch_valid_q && !db_yield;
  assign pick_refetch = pick_ack || pick_doorbell;
  assign pick_command = lookup_free && (refetch_empty ? (!db_refetch_valid_q || db_yield) : ack_yield) && command_ready;
  assign lookup_attempt = pick_refetch || pick_command;

  // LOOKUP
  queue_key_t lookup_key;
  logic lookup_uses_entry;
  entry_vector_t lookup_hit_vector;
  logic lookup_hit;

  always_comb begin
    if (pick_ack) begin
      lookup_key = queue_key(refetch_head.sub, refetch_head.word);
    end else if (pick_doorbell) begin
      lookup_key = queue_key(db_refetch_q.sub, db_refetch_q.word);
    end else begin
      lookup_key = queue_key(command.sub, command.word);
    end
  end

  assign lookup_uses_entry = pick_ack || pick_doorbell || (pick_command && command_needs_entry);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      lookup_hit_vector[index] = entry_valid[index] && (entry_key[index] == lookup_key);
    end
  end

  assign lookup_hit = |lookup_hit_vector;

  // LEAST RECENTLY USED ORDER
  logic lru_touch;
  entry_vector_t lru_touch_vector;
  wire [ENTRIES-1:0] older_than [ENTRIES];   // older_than[i][j]: entry i was used before entry j
  logic lru_clk;

  aqe_clock_gate lru_gate (
    .clk(clk),
    .enable(lru_touch || core_rst),
    .test_enable(scan_en),
    .gated_clk(lru_clk)
  );

  for (genvar row = 0; row < ENTRIES; row++) begin : lru_rows
    assign older_than[row][row] = 1'b1;
    for (genvar column = row + 1; column < ENTRIES; column++) begin : lru_columns
      logic older_q;

      always_ff @(posedge lru_clk) begin
        if (core_rst) begin
          older_q <= 1'b0;
        end else if (lru_touch_vector[row]) begin
          older_q <= 1'b0;
        end else if (lru_touch_vector[column]) begin
          older_q <= 1'b1;
        end
      end

      assign older_than[row][column] = older_q;
      assign older_than[column][row] = !older_q;
    end
  end

  function automatic entry_vector_t oldest(input entry_vector_t set);
    entry_vector_t result;
    for (int index = 0; index < ENTRIES; index++) begin
      result[index] = set[index] && ((older_than[index] | ~set) == '1);
    end
    return result;
  endfunction

  function automatic entry_vector_t newest(input entry_vector_t set);
    entry_vector_t result;
    entry_vector_t newer;
    for (int index = 0; index < ENTRIES; index++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        newer[other] = older_than[other][index];
      end
      result[index] = set[index] && ((newer | ~set) == '1);
    end
    return result;
  endfunction

  // VICTIM
  entry_vector_t entry_free;
  entry_vector_t entry_pending;
  entry_vector_t entry_commit_pending;
  entry_vector_t db_look_holds;
  entry_vector_t entry_blocked;
  entry_vector_t entry_held;
  entry_vector_t entry_candidate;
  entry_vector_t settled_candidate;
  entry_vector_t settled_unblocked;
  entry_vector_t eligible;
  entry_vector_t clean_eligible;
  entry_vector_t victim_vector;
  entry_vector_t ack_apply_vector;
  entry_vector_t db_apply_vector;
  logic free_any;
  logic settled_any;
  logic all_pending;
  logic victim_found;
  logic victim_clean;
  entry_index_t victim_entry;

  assign ack_apply_vector = apply_hold;
  assign db_apply_vector = db_apply_valid_q ? one_hot(db_apply_entry_q) : '0;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_free[index] = !entry_valid[index];
      entry_pending[index] = entry_valid[index] && !entry_filling[index] && !entry_error[index] && (entry_rtail[index] != entry_ctail[index]);
      entry_commit_pending[index] = entry_valid[index] && !entry_filling[index] && !entry_error[index] && entry_bitmap[index][0];
    end
  end

  // A doorbell that waits behind an older doorbell refetch does not hold its entry, since that refetch
  // may itself wait for a victim.
  assign db_look_holds = db_look_hit & {ENTRIES{!db_refetch_valid_q && !db_refetch_in_flight}};
  assign entry_blocked = entry_busy | entry_filling | entry_commit_pending | ack_apply_vector | db_apply_vector;
  assign entry_held = entry_blocked | ack_look_hit | db_look_holds;

  // An entry with pending reservations goes only when every candidate has them, on a command or a
  // refetch miss alike. The choice leaves out the look-up registers' holds, which come from a key
  // compare, to keep it off the victim path. A miss whose settled candidates are all held that way
  // waits a cycle. Among pending entries the most recently used goes, because its acknowledgments
  // are the furthest off, so its refetch mostly comes after the burst of misses that evicted it.
  assign entry_candidate = entry_valid & ~entry_held;
  assign settled_candidate = entry_candidate & ~entry_pending;
  assign settled_unblocked = entry_valid & ~entry_blocked & ~entry_pending;
  assign all_pending = &entry_pending;
  assign settled_any = |settled_unblocked;
  assign eligible = settled_any ? settled_candidate : entry_candidate;
  assign clean_eligible = eligible & ~entry_dirty;
  assign free_any = |entry_free;
  assign victim_found = free_any || (|eligible);
  assign victim_clean = free_any || (|clean_eligible);

  always_comb begin
    if (free_any) begin
      victim_vector = one_hot(first_index(entry_free));
    end else if (!settled_any) begin
      victim_vector = newest((|clean_eligible) ? clean_eligible : eligible);
    end else if (|clean_eligible) begin
      victim_vector = oldest(clean_eligible);
    end else begin
      victim_vector = oldest(eligible);
    end
  end

  assign victim_entry = first_index(victim_vector);

  // EVICTED ENTRY
  // A dirty victim is refilled at once and written back in the next cycle, in which its macro's port
  // belongs to the write and a refill from that macro waits. The write takes the victim's key and error
  // flag from here and its pointers and bitmap from the entry, which the refill overwrites only at FA.
  logic evicted_valid_q;
  entry_index_t evicted_entry_q;
  queue_key_t evicted_key_q;
  logic evicted_error_q;
  logic evicted_blocks;
  logic evicted_clk;

  assign evicted_blocks = evicted_valid_q && macro_selected(lookup_key, evicted_key_q[WORD_BITS]);

  aqe_clock_gate evicted_gate (
    .clk(clk),
    .enable(lookup_attempt && lookup_uses_entry && !victim_clean),
    .test_enable(scan_en),
    .gated_clk(evicted_clk)
  );

  always_ff @(posedge evicted_clk) begin
    evicted_entry_q <= victim_entry;
    evicted_key_q <= entry_key[victim_entry];
    evicted_error_q <= entry_error[victim_entry];
  end

  // CLEANER
  entry_vector_t cleaner_dirty;
  entry_vector_t cleaner_victims;
  entry_vector_t cleaner_set;
  entry_index_t cleaner_next;
  logic cleaner_valid_q;
  entry_index_t cleaner_entry_q;
  logic cleaner_macro_q;
  logic [MACROS-1:0] lookup_port;
  logic [MACROS-1:0] cleaner_port;
  logic cleaner_fire;
  entry_vector_t cleaner_vector;

  // Entries that can be evicted come first, since a pending entry is dirtied again by its acknowledgments.
  assign cleaner_dirty = entry_valid & entry_dirty & ~entry_filling & ~entry_busy & ~cleaner_vector;
  assign cleaner_victims = cleaner_dirty & ~entry_commit_pending & (all_pending ? '1 : ~entry_pending);
  assign cleaner_set = (|cleaner_victims) ? cleaner_victims : cleaner_dirty;
  assign cleaner_next = first_index(oldest(cleaner_set));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cleaner_valid_q <= 1'b0;
      cleaner_entry_q <= '0;
      cleaner_macro_q <= 1'b0;
    end else begin
      cleaner_valid_q <= |cleaner_set;
      cleaner_entry_q <= cleaner_next;
      cleaner_macro_q <= (MACROS > 1) ? entry_key[cleaner_next][WORD_BITS] : 1'b0;
    end
  end

  // The cleaner takes a macro port in every cycle that LK and the eviction buffer leave it. LK is taken
  // to use the port of its key's macro whenever it attempts an entry, hit or miss, so the port select
  // stays off the tag compare. The candidate is one cycle old and is checked again against the live flags.
  for (genvar macro = 0; macro < MACROS; macro++) begin : ports
    assign lookup_port[macro] = lookup_attempt && lookup_uses_entry && macro_selected(lookup_key, 1'(macro));
    assign cleaner_port[macro] = cleaner_fire && (cleaner_macro_q == 1'(macro));
  end

  assign cleaner_fire = !port_write && !evicted_valid_q && cleaner_valid_q && entry_valid[cleaner_entry_q]
                        && entry_dirty[cleaner_entry_q] && !entry_filling[cleaner_entry_q]
                        && !lookup_port[(MACROS > 1) ? int'(cleaner_macro_q) : 0];
  assign cleaner_vector = cleaner_fire ? one_hot(cleaner_entry_q) : '0;

  // LOOKUP DECISION
  logic lookup_take;
  logic lookup_allocate;
  logic lookup_evict;
  entry_index_t lookup_entry;
  entry_vector_t lookup_touch_vector;

  // A doorbell that has already yielded to a DEQ holds back further DEQs of its entry, so a DEQ
  // stream cannot starve it.
  logic db_waited_q;
  logic hold_dequeue;

  assign hold_dequeue = db_waited_q && pick_command && (command.op == OP_DEQ) && lookup_hit_vector[db_apply_entry_q];
  assign lookup_take = lookup_attempt && !hold_dequeue && (!lookup_uses_entry || lookup_hit || (victim_found && !evicted_blocks));
  assign lookup_allocate = lookup_take && lookup_uses_entry && !lookup_hit;
  assign lookup_evict = lookup_allocate && !victim_clean && !(cleaner_fire && victim_vector[cleaner_entry_q]);
  assign lookup_entry = lookup_hit ? first_index(lookup_hit_vector) : victim_entry;
  assign lookup_touch_vector = (lookup_attempt && lookup_uses_entry) ? (lookup_hit ? lookup_hit_vector : victim_vector) : '0;

  assign lru_touch = lookup_take && lookup_uses_entry;
  assign lru_touch_vector = lru_touch ? lookup_touch_vector : '0;

  assign refetch_pop = pick_ack && lookup_take;
  assign input_pop = !input_empty && pick_command && lookup_take;
  assign input_push = cmd_valid && !(input_empty && pick_command && lookup_take);

  // YIELD COUNTS
  always_comb begin
    if (!db_refetch_valid_q || (pick_doorbell && lookup_take)) begin
      db_yields_next = '0;
    end else begin
      db_yields_next = db_yields_q + YIELD_COUNT_BITS'(lookup_free && db_yield && (refetch_empty || ack_yield));
    end
  end

  always_comb begin
    if (refetch_empty || (pick_ack && lookup_take)) begin
      ack_yields_next = '0;
    end else begin
      ack_yields_next = ack_yields_q + YIELD_COUNT_BITS'(lookup_free && ack_yield);
    end
  end

  // The count is back at zero whenever the refetch FIFO is empty
  logic ack_yield_clk;

  aqe_clock_gate ack_yield_gate (
    .clk(clk),
    .enable(!refetch_empty || core_rst),
    .test_enable(scan_en),
    .gated_clk(ack_yield_clk)
  );

  always_ff @(posedge ack_yield_clk) begin
    if (core_rst) begin
      ack_yields_q <= '0;
      ack_yield_allowed_q <= 1'b1;
    end else begin
      ack_yields_q <= ack_yields_next;
      ack_yield_allowed_q <= ack_yields_next != YIELD_COUNT_BITS'(ACK_YIELDS);
    end
  end

  // ERROR INJECTION REGISTER
  logic inject_valid_q;
  logic [1:0] inject_table_q;
  queue_key_t inject_key_q;
  logic [CODE_BITS-1:0] inject_mask_q;

  // MACRO WRITE DATA
  logic write_back_fire;
  entry_index_t write_back_entry;
  queue_key_t write_key;
  logic [DATA_BITS-1:0] descriptor_word;
  logic [DATA_BITS-1:0] pointer_word;
  logic [DATA_BITS-1:0] fill_word;
  logic write_error;
  logic [CODE_BITS-1:0] descriptor_code;
  logic [CODE_BITS-1:0] pointer_code;
  logic [CODE_BITS-1:0] fill_code;
  logic [CODE_BITS-1:0] error_inversion;
  logic inject_descriptor;
  logic inject_pointer;
  logic inject_fill;
  logic inject_used;
  logic [CODE_BITS-1:0] descriptor_write_data;
  logic [CODE_BITS-1:0] pointer_write_data;
  logic [CODE_BITS-1:0] fill_write_data;

  assign write_back_fire = evicted_valid_q || cleaner_fire;
  assign write_back_entry = evicted_valid_q ? evicted_entry_q : cleaner_entry_q;
  assign descriptor_word = {3'b0, aux_data_q[CFG_ENABLE_BIT], aux_data_q[CFG_OWNER_LSB +: 8],
                            aux_data_q[CFG_LOG2_SIZE_LSB +: 4], aux_data_q[CFG_BASE_LSB + 12 +: 40]};

  always_comb begin
    if (cfg_write_valid_q) begin
      write_key = cfg_write_key_q;
      write_error = 1'b0;
    end else if (evicted_valid_q) begin
      write_key = evicted_key_q;
      write_error = evicted_error_q;
    end else begin
      write_key = entry_key[cleaner_entry_q];
      write_error = entry_error[cleaner_entry_q];
    end
  end

  assign pointer_word = cfg_write_valid_q ? '0 : {8'b0, entry_ctail[write_back_entry], entry_rtail[write_back_entry], entry_head[write_back_entry]};
  assign fill_word = cfg_write_valid_q ? '0 : entry_bitmap[write_back_entry];

  aqe_secded_encode descriptor_encode (
    .data(descriptor_word),
    .codeword(descriptor_code)
  );

  aqe_secded_encode pointer_encode (
    .data(pointer_word),
    .codeword(pointer_code)
  );

  aqe_secded_encode fill_encode (
    .data(fill_word),
    .codeword(fill_code)
  );

  // An error-flagged entry is written back with inverted check bits, so the word stays uncorrectable.
  assign error_inversion = write_error ? {8'hff, 56'b0} : '0;

  // The mask goes into the write word whenever the key matches, and disarms only on a write that takes place,
  // so the write data does not wait for the cleaner's port decision.
  assign inject_descriptor = inject_valid_q && (inject_table_q == TABLE_DESCRIPTOR) && (inject_key_q == write_key);
  assign inject_pointer = inject_valid_q && (inject_table_q == TABLE_POINTER) && (inject_key_q == write_key);
  assign inject_fill = inject_valid_q && (inject_table_q == TABLE_FILL) && (inject_key_q == write_key);
  assign inject_used = (cfg_write_valid_q && (inject_descriptor || inject_pointer || inject_fill))
                       || (write_back_fire && (inject_pointer || inject_fill));

  assign descriptor_write_data = walk_active_q ? '0 : (descriptor_code ^ (inject_descriptor ? inject_mask_q : '0));
  assign pointer_write_data = walk_active_q ? '0 : (pointer_code ^ error_inversion ^ (inject_pointer ? inject_mask_q : '0));
  assign fill_write_data = walk_active_q ? '0 : (fill_code ^ error_inversion ^ (inject_fill ? inject_mask_q : '0));

  // MACRO ADDRESSES AND ENABLES
  logic [WORD_BITS-1:0] descriptor_address;
  logic [WORD_BITS-1:0] pointer_address [MACROS];
  logic descriptor_read;
  logic pointer_read;
  logic [MACROS-1:0] descriptor_enable;
  logic [MACROS-1:0] descriptor_write;
  logic [MACROS-1:0] pointer_enable;
  logic [MACROS-1:0] pointer_write;
  logic [CODE_BITS-1:0] descriptor_read_data [MACROS];
  logic [CODE_BITS-1:0] pointer_read_data [MACROS];
  logic [CODE_BITS-1:0] fill_read_data [MACROS];

  always_comb begin
    if (walk_active_q) begin
      descriptor_address = walk_count_q;
    end else if (cfg_write_valid_q) begin
      descriptor_address = cfg_write_key_q[WORD_BITS-1:0];
    end else begin
      descriptor_address = lookup_key[WORD_BITS-1:0];
    end
  end

  assign descriptor_read = pick_command;
  assign pointer_read = lookup_allocate;

  for (genvar macro = 0; macro < MACROS; macro++) begin : macros
    logic lookup_here;
    logic write_here;
    logic write_back_here;

    assign lookup_here = macro_selected(lookup_key, 1'(macro));
    assign write_here = macro_selected(write_key, 1'(macro));
    assign write_back_here = (evicted_valid_q && write_here) || cleaner_port[macro];

    always_comb begin
      if (walk_active_q) begin
        pointer_address[macro] = walk_count_q;
      end else if (cfg_write_valid_q || write_back_here) begin
        pointer_address[macro] = write_key[WORD_BITS-1:0];
      end else begin
        pointer_address[macro] = lookup_key[WORD_BITS-1:0];
      end
    end

    assign descriptor_write[macro] = walk_active_q || (cfg_write_valid_q && write_here);
    assign descriptor_enable[macro] = descriptor_write[macro] || (descriptor_read && lookup_here);
    assign pointer_write[macro] = walk_active_q || (cfg_write_valid_q && write_here) || write_back_here;
    assign pointer_enable[macro] = pointer_write[macro] || (pointer_read && lookup_here);

    aqe_sram_256x64 descriptor_memory (
      .clk(clk),
      .chip_enable(descriptor_enable[macro]),
      .write_enable(descriptor_write[macro]),
      .address(descriptor_address),
      .write_data(descriptor_write_data),
      .read_data(descriptor_read_data[macro])
    );

    aqe_sram_256x64 pointer_memory (
      .clk(clk),
      .chip_enable(pointer_enable[macro]),
      .write_enable(pointer_write[macro]),
      .address(pointer_address[macro]),
      .write_data(pointer_write_data),
      .read_data(pointer_read_data[macro])
    );

    aqe_sram_256x64 fill_memory (
      .clk(clk),
      .chip_enable(pointer_enable[macro]),
      .write_enable(pointer_write[macro]),
      .address(pointer_address[macro]),
      .write_data(fill_write_data),
      .read_data(fill_read_data[macro])
    );
  end

  // LK TO RD
  stage_t lookup_stage;
  logic rd_valid_q;
  stage_t rd_q;
  logic rd_clk;

  always_comb begin
    lookup_stage = '0;
    lookup_stage.key = lookup_key;
    lookup_stage.uses_entry = lookup_uses_entry;
    lookup_stage.entry = lookup_entry;
    lookup_stage.refill = lookup_allocate;
    if (pick_ack) begin
      lookup_stage.kind = KIND_ACK;
      lookup_stage.value = refetch_head.slot;
      lookup_stage.tag = refetch_head.tag;
    end else if (pick_doorbell) begin
      lookup_stage.kind = KIND_DOORBELL;
      lookup_stage.value = db_refetch_q.head;
    end else begin
      lookup_stage.kind = KIND_COMMAND;
      lookup_stage.op = command.op;
      lookup_stage.owner = command.owner;
      lookup_stage.table_sel = command.table_sel;
      lookup_stage.idx = command.idx;
      lookup_stage.descriptor_read = 1'b1;
    end
  end

  aqe_clock_gate rd_gate (
    .clk(clk),
    .enable(lookup_attempt),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_q <= lookup_stage;
  end

  // RD: MACRO OUTPUT REGISTERS
  logic ec_valid_q;
  stage_t ec_q;
  wire [CODE_BITS-1:0] ec_descriptor_code [MACROS];
  wire [CODE_BITS-1:0] ec_pointer_code [MACROS];
  wire [CODE_BITS-1:0] ec_fill_code [MACROS];
  logic ec_clk;

  aqe_clock_gate ec_gate (
    .clk(clk),
    .enable(rd_valid_q),
    .test_enable(scan_en),
    .gated_clk(ec_clk)
  );

  always_ff @(posedge ec_clk) begin
    ec_q <= rd_q;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : read_registers
    logic descriptor_clk;
    logic pointer_clk;
    logic [CODE_BITS-1:0] descriptor_code_q;
    logic [CODE_BITS-1:0] pointer_code_q;
    logic [CODE_BITS-1:0] fill_code_q;

    aqe_clock_gate descriptor_gate (
      .clk(clk),
      .enable(rd_valid_q && rd_q.descriptor_read && macro_selected(rd_q.key, 1'(macro))),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    aqe_clock_gate pointer_gate (
      .clk(clk),
      .enable(rd_valid_q && rd_q.refill && macro_selected(rd_q.key, 1'(macro))),
      .test_enable(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor_code_q <= descriptor_read_data[macro];
    end

    always_ff @(posedge pointer_clk) begin
      pointer_code_q <= pointer_read_data[macro];
      fill_code_q <= fill_read_data[macro];
    end

    assign ec_descriptor_code[macro] = descriptor_code_q;
    assign ec_pointer_code[macro] = pointer_code_q;
    assign ec_fill_code[macro] = fill_code_q;
  end

  // EC: CORRECTION AND DETECTION
  logic [CODE_BITS-1:0] ec_descriptor_selected;
  logic [CODE_BITS-1:0] ec_pointer_selected;
  logic [CODE_BITS-1:0] ec_fill_selected;
  logic [DATA_BITS-1:0] ec_descriptor;
  logic [DATA_BITS-1:0] ec_pointer;
  logic [DATA_BITS-1:0] ec_fill;
  logic ec_descriptor_corrected;
  logic ec_descriptor_uncorrectable;
  logic ec_pointer_corrected;
  logic ec_pointer_uncorrectable;
  logic ec_fill_corrected;
  logic ec_fill_uncorrectable;
  logic ec_macro;

  assign ec_macro = (MACROS > 1) ? ec_q.key[WORD_BITS] : 1'b0;
  assign ec_descriptor_selected = ec_descriptor_code[(MACROS > 1) ? int'(ec_macro) : 0];
  assign ec_pointer_selected = ec_pointer_code[(MACROS > 1) ? int'(ec_macro) : 0];
  assign ec_fill_selected = ec_fill_code[(MACROS > 1) ? int'(ec_macro) : 0];

  aqe_secded_decode descriptor_decode (
    .codeword(ec_descriptor_selected),
    .data(ec_descriptor),
    .corrected(ec_descriptor_corrected),
    .uncorrectable(ec_descriptor_uncorrectable)
  );

  aqe_secded_decode pointer_decode (
    .codeword(ec_pointer_selected),
    .data(ec_pointer),
    .corrected(ec_pointer_corrected),
    .uncorrectable(ec_pointer_uncorrectable)
  );

  aqe_secded_decode fill_decode (
    .codeword(ec_fill_selected),
    .data(ec_fill),
    .corrected(ec_fill_corrected),
    .uncorrectable(ec_fill_uncorrectable)
  );

  // EC: DESCRIPTOR CHECKS
  logic ec_descriptor_bad;
  logic ec_descriptor_enable;
  logic [7:0] ec_descriptor_owner;
  logic [3:0] ec_log2_size;
  logic [3:0] ec_descriptor_status;
  logic [PTR_BITS-1:0] ec_size_mask;
  logic ec_pointer_bad;
  logic [1:0] ec_corrected_count;
  logic [1:0] ec_uncorrectable_count;

  assign ec_descriptor_bad = ec_q.descriptor_read && ec_descriptor_uncorrectable;
  assign ec_descriptor_enable = ec_descriptor[DESC_ENABLE_BIT];
  assign ec_descriptor_owner = ec_descriptor[DESC_OWNER_LSB +: 8];
  assign ec_log2_size = ec_descriptor[DESC_LOG2_SIZE_LSB +: 4];
  assign ec_size_mask = PTR_BITS'((17'd1 << ec_log2_size) - 17'd1);
  assign ec_pointer_bad = ec_q.refill && (ec_pointer_uncorrectable || ec_fill_uncorrectable);

  always_comb begin
    if (ec_descriptor_bad) begin
      ec_descriptor_status = STATUS_ECC;
    end else if (!ec_descriptor_enable) begin
      ec_descriptor_status = STATUS_DISABLED;
    end else if (ec_descriptor_owner != ec_q.owner) begin
      ec_descriptor_status = STATUS_OWNER;
    end else begin
      ec_descriptor_status = STATUS_OK;
    end
  end

  assign ec_corrected_count = 2'(ec_q.descriptor_read && ec_descriptor_corrected) + 2'(ec_q.refill && ec_pointer_corrected)
                              + 2'(ec_q.refill && ec_fill_corrected);
  assign ec_uncorrectable_count = 2'(ec_descriptor_bad) + 2'(ec_q.refill && ec_pointer_uncorrectable)
                                  + 2'(ec_q.refill && ec_fill_uncorrectable);

  // EC TO FA
  logic fa_valid_q;
  stage_t fa_q;
  logic [DESC_ENABLE_BIT:0] fa_descriptor_q;
  logic [3:0] fa_descriptor_status_q;
  logic fa_descriptor_bad_q;
  logic [PTR_BITS-1:0] fa_size_mask_q;
  logic [PTR_BITS-1:0] fa_refill_head_q;
  logic [PTR_BITS-1:0] fa_refill_rtail_q;
  logic [PTR_BITS-1:0] fa_refill_ctail_q;
  logic [WINDOW_SLOTS-1:0] fa_refill_bitmap_q;
  logic fa_refill_error_q;
  logic fa_refill_corrected_q;
  logic [1:0] fa_corrected_count_q;
  logic [1:0] fa_uncorrectable_count_q;
  logic fa_clk;

  aqe_clock_gate fa_gate (
    .clk(clk),
    .enable(ec_valid_q),
    .test_enable(scan_en),
    .gated_clk(fa_clk)
  );

  always_ff @(posedge fa_clk) begin
    fa_q <= ec_q;
    fa_descriptor_q <= ec_descriptor[DESC_ENABLE_BIT:0];
    fa_descriptor_status_q <= ec_descriptor_status;
    fa_descriptor_bad_q <= ec_descriptor_bad;
    fa_size_mask_q <= ec_size_mask;
    fa_refill_head_q <= ec_pointer[PTR_HEAD_LSB +: PTR_BITS];
    fa_refill_rtail_q <= ec_pointer[PTR_RTAIL_LSB +: PTR_BITS];
    fa_refill_ctail_q <= ec_pointer[PTR_CTAIL_LSB +: PTR_BITS];
    fa_refill_bitmap_q <= ec_fill;
    fa_refill_error_q <= ec_pointer_bad;
    fa_refill_corrected_q <= ec_q.refill && (ec_pointer_corrected || ec_fill_corrected);
    fa_corrected_count_q <= ec_corrected_count;
    fa_uncorrectable_count_q <= ec_uncorrectable_count;
  end

  // FA: OPERANDS
  entry_vector_t fa_vector;
  logic fa_command;
  logic [PTR_BITS-1:0] operand_head;
  logic [PTR_BITS-1:0] operand_rtail;
  logic [PTR_BITS-1:0] operand_ctail;
  logic operand_error;

  assign fa_vector = (fa_valid_q && fa_q.uses_entry) ? one_hot(fa_q.entry) : '0;
  assign fa_command = fa_valid_q && (fa_q.kind == KIND_COMMAND);
  assign operand_head = fa_q.refill ? fa_refill_head_q : entry_head[fa_q.entry];
  assign operand_rtail = fa_q.refill ? fa_refill_rtail_q : entry_rtail[fa_q.entry];
  assign operand_ctail = fa_q.refill ? fa_refill_ctail_q : entry_ctail[fa_q.entry];
  assign operand_error = fa_q.refill ? fa_refill_error_q : entry_error[fa_q.entry];

  // FA: COMMAND SUB-SLOT
  logic [PTR_BITS-1:0] reserved;
  logic [PTR_BITS-1:0] uncommitted;
  logic ring_full;
  logic window_full;
  logic ring_empty;
  logic descriptor_ok;
  logic enqueue_accept;
  logic dequeue_accept;
  logic [PTR_BITS-1:0] next_rtail;
  logic [PTR_BITS-1:0] next_head;

  assign reserved = operand_rtail - operand_head;
  assign uncommitted = operand_rtail - operand_ctail;
  assign ring_full = (reserved & ~fa_size_mask_q) != '0;
  assign window_full = uncommitted >= PTR_BITS'(WINDOW_SLOTS);
  assign ring_empty = operand_head == operand_ctail;
  assign descriptor_ok = fa_descriptor_status_q == STATUS_OK;
  assign enqueue_accept = fa_command && (fa_q.op == OP_ENQ) && descriptor_ok && !operand_error && !ring_full && !window_full;
  assign dequeue_accept = fa_command && (fa_q.op == OP_DEQ) && descriptor_ok && !operand_error && !ring_empty;
  assign next_rtail = operand_rtail + 1'b1;
  assign next_head = operand_head + 1'b1;

  // FA: RESULT
  logic writes_pending;
  logic [6:0] writes_outstanding_q;
  logic [PTR_BITS-1:0] corrected_errors_q;
  logic [PTR_BITS-1:0] uncorrectable_errors_q;
  logic [PTR_BITS-1:0] doorbells_dropped_q;
  logic cfg_bad;
  logic cfg_accept;
  logic [3:0] status;
  logic [PTR_BITS-1:0] slot;
  logic [51:0] host_address;
  logic [RESULT_BITS-1:0] result;
  bank_res_t result_entry;

  assign writes_pending = writes_outstanding_q != '0;

  // The base must be aligned to the larger of 4 KiB and the ring.
  always_comb begin
    cfg_bad = (aux_data_q[CFG_BASE_LSB + 52 +: 12] != '0) || (aux_data_q[CFG_BASE_LSB +: 12] != '0);
    for (int position = 12; position < 21; position++) begin
      if ((position < 6 + int'(aux_data_q[CFG_LOG2_SIZE_LSB +: 4])) && aux_data_q[CFG_BASE_LSB + position]) begin
        cfg_bad = 1'b1;
      end
    end
  end

  always_comb begin
    status = STATUS_OK;
    case (fa_q.op)
      OP_ENQ: begin
        if (!descriptor_ok) begin
          status = fa_descriptor_status_q;
        end else if (operand_error) begin
          status = STATUS_ECC;
        end else if (ring_full) begin
          status = STATUS_FULL;
        end else if (window_full) begin
          status = STATUS_WINDOW;
        end
      end
      OP_DEQ: begin
        if (!descriptor_ok) begin
          status = fa_descriptor_status_q;
        end else if (operand_error) begin
          status = STATUS_ECC;
        end else if (ring_empty) begin
          status = STATUS_EMPTY;
        end
      end
      OP_CFG_WR: begin
        if (operand_error && writes_pending) begin
          status = STATUS_BUSY;
        end else if (!operand_error && (operand_rtail != operand_ctail)) begin
          status = STATUS_BUSY;
        end else if (cfg_bad) begin
          status = STATUS_BAD_CFG;
        end
      end
      OP_CFG_RD: begin
        if (fa_descriptor_bad_q || operand_error) begin
          status = STATUS_ECC;
        end
      end
      OP_ECC_INJ: begin
        if (fa_q.table_sel == 2'd3) begin
          status = STATUS_BAD_OP;
        end
      end
      OP_STAT_RD: begin
        status = STATUS_OK;
      end
      default: begin
        status = STATUS_BAD_OP;
      end
    endcase
  end

  assign cfg_accept = fa_command && (fa_q.op == OP_CFG_WR) && (status == STATUS_OK);
  assign slot = (fa_q.op == OP_ENQ) ? operand_rtail : operand_head;
  assign host_address = {fa_descriptor_q[DESC_BASE_LSB +: 40], 12'b0} | (52'(slot & fa_size_mask_q) << 6);

  always_comb begin
    result = '0;
    if (status == STATUS_OK) begin
      case (fa_q.op)
        OP_ENQ, OP_DEQ: begin
          result[15:0] = slot;
          result[67:16] = host_address;
        end
        OP_CFG_RD: begin
          result[15:0] = operand_head;
          result[31:16] = operand_rtail;
          result[47:32] = operand_ctail;
          result[100:48] = fa_descriptor_q;
        end
        OP_STAT_RD: begin
          result[15:0] = doorbells_dropped_q;
          result[31:16] = corrected_errors_q;
          result[47:32] = uncorrectable_errors_q;
        end
        default: begin
          result = '0;
        end
      endcase
    end
  end

  always_comb begin
    result_entry.idx = fa_q.idx;
    result_entry.status = status;
    result_entry.corrected = fa_corrected_count_q != '0;
    result_entry.hw = enqueue_accept;
    result_entry.data = result;
  end

  // FA: ACKNOWLEDGMENT SUB-SLOT
  logic ack_refill;
  logic ack_active;
  entry_index_t ack_entry;
  entry_vector_t ack_vector;
  logic [PTR_BITS-1:0] ack_slot;
  logic [PTR_BITS-1:0] ack_ctail;
  logic [WINDOW_SLOTS-1:0] ack_bitmap;
  logic ack_error;
  logic [PTR_BITS-1:0] ack_offset;
  logic ack_applies;
  logic [WINDOW_SLOTS-1:0] ack_marked;
  logic [PTR_BITS-1:0] ack_next_ctail;
  logic [WINDOW_SLOTS-1:0] ack_next_bitmap;

  assign ack_from_fa = fa_valid_q && (fa_q.kind == KIND_ACK);
  assign ack_active = ack_from_fa || apply_valid_q[0];
  assign ack_entry = ack_from_fa ? fa_q.entry : apply_entry_q[0];
  assign ack_vector = ack_active ? one_hot(ack_entry) : '0;
  assign ack_slot = ack_from_fa ? fa_q.value : apply_slot_q[0];
  assign ack_refill = ack_from_fa && fa_q.refill;
  assign ack_ctail = ack_refill ? fa_refill_ctail_q : entry_ctail[ack_entry];
  assign ack_bitmap = ack_refill ? fa_refill_bitmap_q : entry_bitmap[ack_entry];
  assign ack_error = ack_refill ? fa_refill_error_q : entry_error[ack_entry];
  assign ack_offset = ack_slot - ack_ctail;
  assign ack_applies = ack_active && !ack_error && (ack_offset < PTR_BITS'(WINDOW_SLOTS));
  assign ack_marked = ack_bitmap | (WINDOW_SLOTS'(1) << ack_offset[5:0]);

  aqe_bank_advance ack_advance (
    .ctail(ack_ctail),
    .bitmap(ack_marked),
    .next_ctail(ack_next_ctail),
    .next_bitmap(ack_next_bitmap)
  );

  assign ack_done = ack_active;
  assign ack_done_tag = ack_from_fa ? fa_q.tag : apply_tag_q[0];

  // FA: COMMIT SUB-SLOT
  entry_vector_t commit_candidates;
  logic refill_plain;
  logic commit_active;
  entry_index_t commit_entry;
  entry_vector_t commit_vector;
  entry_vector_t commit_bus_vector;
  logic [PTR_BITS-1:0] commit_next_ctail;
  logic [WINDOW_SLOTS-1:0] commit_next_bitmap;
  logic [PTR_BITS-1:0] commit_bus_ctail;
  logic [WINDOW_SLOTS-1:0] commit_bus_bitmap;

  // A refill loads its bitmap over the commit write port, so the commit sub-slot yields in that cycle.
  assign refill_plain = fa_valid_q && fa_q.refill && !(ack_from_fa && ack_applies);
  assign commit_candidates = entry_commit_pending & ~ack_vector;
  assign commit_active = (|commit_candidates) && !refill_plain;
  assign commit_entry = first_index(commit_candidates);
  assign commit_vector = commit_active ? one_hot(commit_entry) : '0;
  assign commit_bus_vector = refill_plain ? one_hot(fa_q.entry) : commit_vector;

  aqe_bank_advance commit_advance (
    .ctail(entry_ctail[commit_entry]),
    .bitmap(entry_bitmap[commit_entry]),
    .next_ctail(commit_next_ctail),
    .next_bitmap(commit_next_bitmap)
  );

  assign commit_bus_ctail = refill_plain ? fa_refill_ctail_q : commit_next_ctail;
  assign commit_bus_bitmap = refill_plain ? fa_refill_bitmap_q : commit_next_bitmap;

  // FA: DOORBELL SUB-SLOT
  logic db_from_fa;
  logic db_refill;
  logic db_blocked;
  logic db_active;
  entry_index_t db_entry;
  entry_vector_t db_vector;
  logic [PTR_BITS-1:0] db_new_head;
  logic [PTR_BITS-1:0] db_head;
  logic [PTR_BITS-1:0] db_ctail;
  logic db_error;
  logic [PTR_BITS-1:0] db_step;
  logic [PTR_BITS-1:0] db_room;
  logic db_applies;

  // A dequeue at FA on the same entry writes head this cycle, so the doorbell waits one cycle.
  assign db_from_fa = fa_valid_q && (fa_q.kind == KIND_DOORBELL);
  assign db_blocked = db_from_fa || (fa_command && (fa_q.op == OP_DEQ) && (fa_q.entry == db_apply_entry_q));
  assign db_apply_fire = db_apply_valid_q && !db_blocked;
  assign db_active = db_from_fa || db_apply_fire;
  assign db_entry = db_from_fa ? fa_q.entry : db_apply_entry_q;
  assign db_vector = db_active ? one_hot(db_entry) : '0;
  assign db_new_head = db_from_fa ? fa_q.value : db_apply_head_q;
  assign db_refill = db_from_fa && fa_q.refill;
  assign db_head = db_refill ? fa_refill_head_q : entry_head[db_entry];
  assign db_ctail = db_refill ? fa_refill_ctail_q : entry_ctail[db_entry];
  assign db_error = db_refill ? fa_refill_error_q : entry_error[db_entry];
  assign db_step = db_new_head - db_head;
  assign db_room = db_ctail - db_head;
  assign db_applies = db_active && !db_error && (db_step != '0) && (db_step <= db_room);

  assign db_refetch_in_flight = (rd_valid_q && (rd_q.kind == KIND_DOORBELL)) || (ec_valid_q && (ec_q.kind == KIND_DOORBELL)) || db_from_fa;

  // FA: HEAD AND RTAIL WRITE BUSES
  logic fa_head_load;
  logic [PTR_BITS-1:0] fa_head_value;
  logic fa_rtail_load;
  logic [PTR_BITS-1:0] fa_rtail_value;

  assign fa_head_load = dequeue_accept || (fa_q.refill && !(db_from_fa && db_applies));
  assign fa_head_value = dequeue_accept ? next_head : fa_refill_head_q;
  assign fa_rtail_load = enqueue_accept || fa_q.refill;
  assign fa_rtail_value = enqueue_accept ? next_rtail : fa_refill_rtail_q;

  // QUEUE STATE CACHE ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : entries
    logic touch;
    logic modified;

    // A refill that needed correction counts as a change, so the words go back with fresh check bits.
    assign modified = (fa_vector[index] && (enqueue_accept || dequeue_accept || (fa_q.refill && fa_refill_corrected_q)))
                      || (db_applies && db_vector[index]) || (ack_applies && ack_vector[index]) || commit_vector[index];

    assign touch = lookup_touch_vector[index] || fa_vector[index] || ack_vector[index] || commit_vector[index]
                   || db_vector[index] || cleaner_vector[index];

    aqe_bank_entry #(
      .QUEUE_KEY_BITS(QUEUE_KEY_BITS)
    ) entry (
      .clk(clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .touch(touch),
      .allocate(lookup_allocate && victim_vector[index]),
      .allocate_key(lookup_key),
      .enter(lookup_take && lookup_touch_vector[index]),
      .finish(fa_vector[index]),
      .refill(fa_vector[index] && fa_q.refill),
      .refill_error(fa_refill_error_q),
      .modified(modified),
      .head_load(fa_vector[index] && fa_head_load),
      .head_value(fa_head_value),
      .doorbell(db_applies && db_vector[index]),
      .doorbell_head(db_new_head),
      .rtail_load(fa_vector[index] && fa_rtail_load),
      .rtail_value(fa_rtail_value),
      .acknowledge(ack_applies && ack_vector[index]),
      .acknowledge_ctail(ack_next_ctail),
      .acknowledge_bitmap(ack_next_bitmap),
      .commit(commit_bus_vector[index]),
      .commit_ctail(commit_bus_ctail),
      .commit_bitmap(commit_bus_bitmap),
      .invalidate(cfg_accept && fa_vector[index]),
      .written_back(cleaner_vector[index]),
      .valid(entry_valid[index]),
      .filling(entry_filling[index]),
      .dirty(entry_dirty[index]),
      .error(entry_error[index]),
      .busy(entry_busy[index]),
      .key(entry_key[index]),
      .head(entry_head[index]),
      .rtail(entry_rtail[index]),
      .ctail(entry_ctail[index]),
      .bitmap(entry_bitmap[index])
    );
  end

  // OUTPUT FIFO
  logic output_empty;
  logic [4:0] output_count;

  aqe_bank_fifo #(
    .WIDTH($bits(bank_res_t)),
    .DEPTH(OUTPUT_FIFO_DEPTH)
  ) output_fifo (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .push(fa_command),
    .push_data(result_entry),
    .pop(res_pop),
    .empty(output_empty),
    .count(output_count),
    .head(res)
  );

  assign res_valid = !output_empty;

  // PIPELINE VALIDS, SERIALIZATION AND PORT WRITES
  logic serial_release;
  logic inject_arm;

  assign serial_release = (fa_command && ((fa_q.op == OP_ECC_INJ) || ((fa_q.op == OP_CFG_WR) && !cfg_accept))) || cfg_write_valid_q;
  assign inject_arm = fa_command && (fa_q.op == OP_ECC_INJ) && (fa_q.table_sel != 2'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rd_valid_q <= 1'b0;
      ec_valid_q <= 1'b0;
      fa_valid_q <= 1'b0;
      serial_busy_q <= 1'b0;
      aux_have_q <= 1'b0;
      cfg_write_valid_q <= 1'b0;
      cfg_write_key_q <= '0;
      evicted_valid_q <= 1'b0;
      reserve_count_q <= '0;
      db_yields_q <= '0;
      db_yield_allowed_q <= 1'b1;
    end else begin
      db_yields_q <= db_yields_next;
      db_yield_allowed_q <= db_yields_next != YIELD_COUNT_BITS'(DOORBELL_YIELDS);
      rd_valid_q <= lookup_take;
      ec_valid_q <= rd_valid_q;
      fa_valid_q <= ec_valid_q;

      if (lookup_take && pick_command && command_serializes) begin
        serial_busy_q <= 1'b1;
      end else if (serial_release) begin
        serial_busy_q <= 1'b0;
      end

      aux_have_q <= (aux_have_q || aux_valid) && !(lookup_take && pick_command && command_needs_aux);

      cfg_write_valid_q <= cfg_accept;
      if (cfg_accept) begin
        cfg_write_key_q <= fa_q.key;
      end

      evicted_valid_q <= lookup_evict;

      reserve_count_q <= reserve_count_q + 3'(lookup_take && pick_command) - 3'(res_pop);
    end
  end

  // INJECTION REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_valid_q <= 1'b0;
      inject_table_q <= '0;
      inject_key_q <= '0;
      inject_mask_q <= '0;
    end else if (inject_arm) begin
      inject_valid_q <= 1'b1;
      inject_table_q <= fa_q.table_sel;
      inject_key_q <= fa_q.key;
      inject_mask_q <= aux_data_q[CODE_BITS-1:0];
    end else if (walk_active_q || inject_used) begin
      inject_valid_q <= 1'b0;
    end
  end

  // ACKNOWLEDGMENT AND DOORBELL STATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_ready_q <= 1'b0;
      ack_look_valid_q <= 1'b0;
      db_ready_q <= 1'b0;
      db_waited_q <= 1'b0;
      db_look_valid_q <= 1'b0;
      db_apply_valid_q <= 1'b0;
      db_refetch_valid_q <= 1'b0;
    end else begin
      // A refetch that enters LK now reaches the acknowledgment sub-slot in three cycles, where
      // an acknowledgment accepted in the next cycle would land too.
      ack_ready_q <= walk_done_q && ((refetch_count_next + 5'(ack_accept)) < 5'(REFETCH_DEPTH))
                     && ((apply_count_next + 3'(ack_accept)) < 3'(APPLY_DEPTH));
      ack_look_valid_q <= ack_accept;

      db_ready_q <= walk_done_q && !db_look_next_valid;
      db_look_valid_q <= db_look_next_valid;
      db_apply_valid_q <= db_look_to_apply || (db_apply_valid_q && !db_apply_fire);
      db_waited_q <= db_apply_valid_q && !db_apply_fire;
      db_refetch_valid_q <= db_look_to_refetch || (db_refetch_valid_q && !(pick_doorbell && lookup_take));
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      writes_outstanding_q <= '0;
      corrected_errors_q <= '0;
      uncorrectable_errors_q <= '0;
      doorbells_dropped_q <= '0;
    end else begin
      writes_outstanding_q <= writes_outstanding_q + 7'(enqueue_accept) - 7'(ack_active);
      if (fa_valid_q) begin
        corrected_errors_q <= corrected_errors_q + PTR_BITS'(fa_corrected_count_q);
        uncorrectable_errors_q <= uncorrectable_errors_q + PTR_BITS'(fa_uncorrectable_count_q);
      end
      if (db_active && !db_applies) begin
        doorbells_dropped_q <= doorbells_dropped_q + 1'b1;
      end
    end
  end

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

  // Commands taken while an acknowledgment refetch waits
  logic [YIELD_COUNT_BITS:0] ack_passed_q;

  always_ff @(posedge clk) begin
    if (core_rst || refetch_empty || refetch_pop) begin
      ack_passed_q <= '0;
    end else if (pick_command && lookup_take) begin
      ack_passed_q <= ack_passed_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert (ack_passed_q <= (YIELD_COUNT_BITS + 1)'(ACK_YIELDS)) else $error("aqe_bank: acknowledgment refetch passed over more than its yields");
      assert (!(lookup_allocate && entry_valid[victim_entry] && entry_dirty[victim_entry] && !lookup_evict
                && !(cleaner_fire && victim_vector[cleaner_entry_q]))) else $error("aqe_bank: dirty victim replaced without a write-back");
      assert (!(apply_push && (apply_count == 3'(APPLY_DEPTH)) && !apply_pop)) else $error("aqe_bank: apply queue overflows");
      assert (!(input_push && (input_count == 5'(INPUT_FIFO_DEPTH)))) else $error("aqe_bank: input FIFO overflows");
      assert (!(refetch_push && (refetch_count == 5'(REFETCH_DEPTH)))) else $error("aqe_bank: refetch FIFO overflows");
      assert (!(fa_command && (output_count == 5'(OUTPUT_FIFO_DEPTH)))) else $error("aqe_bank: output FIFO overflows");
    end
  end

endmodule
