// Monitor of the cache and tag table events that the directed cache timing cases rely on.
module aqe_case_monitor_bank
  import aqe_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int ENTRY_BITS = 4,
  parameter int MACROS = 2,
  parameter int APPLY_DEPTH = 4
) (
  input logic clk,
  input logic core_rst,
  input logic command_present,
  input logic lookup_free,
  input logic refetch_empty,
  input logic refetch_push,
  input logic refetch_pop,
  input bank_ack_t refetch_head,
  input logic db_refetch_valid_q,
  input bank_db_t db_refetch_q,
  input logic db_yield,
  input logic pick_ack,
  input logic pick_doorbell,
  input logic pick_command,
  input logic lookup_attempt,
  input logic lookup_take,
  input logic lookup_uses_entry,
  input logic lookup_hit,
  input logic lookup_allocate,
  input logic lookup_evict,
  input logic [WORD_BITS:0] lookup_key,
  input logic [ENTRIES-1:0] entry_valid,
  input logic [ENTRIES-1:0] entry_dirty,
  input logic [ENTRIES-1:0] entry_pending,
  input logic [WORD_BITS:0] entry_key [ENTRIES],
  input logic [ENTRIES-1:0] older_than [ENTRIES],
  input logic [ENTRY_BITS-1:0] victim_entry,
  input logic ack_from_fa,
  input logic [TAG_BITS-1:0] ack_done_tag,
  input logic [2:0] apply_count,
  input logic apply_push
);

  // A burst opens on the first activity after this many quiet cycles and closes after BURST_GAP more.
  localparam int BURST_QUIET = 2 * ENTRIES;
  localparam int BURST_GAP = 16;

  typedef struct {
    longint lookup;
    int queue;
    longint waited;
    int passed;
  } refetch_record_t;

  int bank = -1;
  longint cycle = 0;
  bit announced = 0;

  // Line counts for the summary
  int evictions = 0;
  int doorbell_refetches = 0;
  int ack_refetches = 0;
  int bursts = 0;

  // Doorbell refetch waiting for LK
  bit doorbell_open = 0;
  longint doorbell_from = 0;
  int doorbell_yields = 0;
  int doorbell_passed = 0;

  // Acknowledgment refetches, from the FIFO to FA
  longint refetch_pushed[$];
  int ack_passed = 0;
  refetch_record_t refetch_by_tag [TAG_COUNT];

  // Burst after a quiet spell
  int quiet = BURST_QUIET;
  bit burst_open = 0;
  longint burst_from = 0;
  int burst_commands = 0;
  int burst_misses = 0;
  int burst_hits = 0;
  int burst_dirty = 0;
  int burst_held = 0;
  int burst_refetches = 0;
  int burst_first_queue = -1;
  int burst_last_queue = -1;
  bit burst_last_hit = 0;

  // BANK NUMBER
  // Taken from the index of gen_bank[N] in the instance path.
  initial begin
    string path;
    int open;
    path = $sformatf("%m");
    open = -1;
    for (int position = path.len() - 1; position >= 0 && open < 0; position--) begin
      if (path[position] == "[") begin
        open = position;
      end
    end
    if (open >= 0) begin
      bank = path.substr(open + 1, path.len() - 1).atoi();
    end
    if (bank < 0) begin
      $fatal(1, "CASE_MONITOR no bank index in %s", path);
    end
  end

  function automatic int queue_number(input logic [WORD_BITS:0] key);
    return int'(key[WORD_BITS-1:0]) * 8 + ((MACROS > 1) ? int'(key[WORD_BITS]) * 4 : 0) + bank;
  endfunction

  // Number of valid entries used before the given one, so 0 is the least recently used.
  function automatic int age_rank(input int entry);
    int rank;
    rank = 0;
    for (int other = 0; other < ENTRIES; other++) begin
      if (other != entry && entry_valid[other] && older_than[other][entry]) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic int count_ones(input logic [ENTRIES-1:0] vector);
    int total;
    total = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      total += int'(vector[index]);
    end
    return total;
  endfunction

  function automatic string lookup_kind();
    return pick_ack ? "ack" : pick_doorbell ? "doorbell" : "command";
  endfunction

  function automatic void print_burst(input bit open);
    $display("CASE_MONITOR burst cycle=%0d bank=%0d closed=%0d commands=%0d misses=%0d hits=%0d dirty=%0d held=%0d refetches=%0d first_queue=%0d last_queue=%0d last_hit=%0d open=%0d",
             burst_from, bank, cycle, burst_commands, burst_misses, burst_hits, burst_dirty, burst_held, burst_refetches,
             burst_first_queue, burst_last_queue, burst_last_hit, open);
    bursts++;
  endfunction

  always @(posedge clk) begin
    refetch_record_t record;
    cycle = cycle + 1;
    if (core_rst) begin
      doorbell_open = 0;
      refetch_pushed.delete();
      ack_passed = 0;
      quiet = BURST_QUIET;
      burst_open = 0;
    end else begin
      if (!announced) begin
        $display("CASE_MONITOR bank cycle=%0d bank=%0d entries=%0d macros=%0d apply_depth=%0d", cycle, bank, ENTRIES,
                 MACROS, APPLY_DEPTH);
        announced = 1;
      end

      // EVICTIONS
      if (lookup_allocate && entry_valid[victim_entry]) begin
        $display("CASE_MONITOR evict cycle=%0d bank=%0d queue=%0d by=%s for=%0d dirty=%0d pending=%0d rank=%0d valid=%0d pending_entries=%0d",
                 cycle, bank, queue_number(entry_key[victim_entry]), lookup_kind(), queue_number(lookup_key),
                 entry_dirty[victim_entry], entry_pending[victim_entry], age_rank(int'(victim_entry)),
                 count_ones(entry_valid), count_ones(entry_pending));
        evictions++;
      end

      // DOORBELL REFETCH
      // The yield count follows the bank's own counter, and passed counts the commands taken meanwhile.
      if (db_refetch_valid_q) begin
        if (!doorbell_open) begin
          doorbell_open = 1;
          doorbell_from = cycle;
          doorbell_yields = 0;
          doorbell_passed = 0;
        end
        if (lookup_free && refetch_empty && db_yield) begin
          doorbell_yields++;
        end
        if (pick_command && lookup_take) begin
          doorbell_passed++;
        end
        if (pick_doorbell && lookup_take) begin
          $display("CASE_MONITOR doorbell_refetch cycle=%0d bank=%0d queue=%0d from=%0d yields=%0d passed=%0d hit=%0d",
                   cycle, bank, queue_number(lookup_key), doorbell_from, doorbell_yields, doorbell_passed, lookup_hit);
          doorbell_refetches++;
          doorbell_open = 0;
        end
      end

      // ACKNOWLEDGMENT REFETCH
      // Held by tag from LK to FA, where the acknowledgments waiting in the apply queue are counted.
      if (!refetch_empty && pick_command && lookup_take) begin
        ack_passed++;
      end
      if (refetch_pop) begin
        record.lookup = cycle;
        record.queue = queue_number(lookup_key);
        record.waited = (refetch_pushed.size() > 0) ? cycle - refetch_pushed[0] : -1;
        record.passed = ack_passed;
        refetch_by_tag[refetch_head.tag] = record;
        if (refetch_pushed.size() > 0) begin
          void'(refetch_pushed.pop_front());
        end
        ack_passed = 0;
      end
      if (refetch_push) begin
        refetch_pushed.push_back(cycle);
      end
      if (ack_from_fa) begin
        record = refetch_by_tag[ack_done_tag];
        $display("CASE_MONITOR ack_refetch cycle=%0d bank=%0d queue=%0d tag=%0d lookup=%0d waited=%0d passed=%0d waiting=%0d arriving=%0d",
                 cycle, bank, record.queue, ack_done_tag, record.lookup, record.waited, record.passed, apply_count,
                 apply_push);
        ack_refetches++;
      end

      // BURSTS AFTER A QUIET SPELL
      if (command_present || lookup_attempt) begin
        if (!burst_open && quiet >= BURST_QUIET) begin
          burst_open = 1;
          burst_from = cycle;
          burst_commands = 0;
          burst_misses = 0;
          burst_hits = 0;
          burst_dirty = 0;
          burst_held = 0;
          burst_refetches = 0;
          burst_first_queue = -1;
        end
        quiet = 0;
      end else begin
        quiet++;
      end
      if (burst_open) begin
        if (lookup_attempt && !lookup_take) begin
          burst_held++;
        end
        if (pick_command && lookup_take) begin
          burst_commands++;
          burst_last_queue = lookup_uses_entry ? queue_number(lookup_key) : -1;
          burst_last_hit = lookup_uses_entry && lookup_hit;
          if (burst_first_queue < 0) begin
            burst_first_queue = burst_last_queue;
          end
          if (lookup_uses_entry && lookup_hit) begin
            burst_hits++;
          end
          if (lookup_allocate) begin
            burst_misses++;
          end
          if (lookup_evict) begin
            burst_dirty++;
          end
        end else if (lookup_take) begin
          burst_refetches++;
        end
        if (quiet >= BURST_GAP) begin
          if (burst_commands > 0) begin
            print_burst(0);
          end
          burst_open = 0;
        end
      end
    end
  end

  final begin
    if (burst_open && burst_commands > 0) begin
      print_burst(1);
    end
    $display("CASE_MONITOR summary source=bank bank=%0d evict=%0d doorbell_refetch=%0d ack_refetch=%0d burst=%0d",
             bank, evictions, doorbell_refetches, ack_refetches, bursts);
  end

endmodule


module aqe_case_monitor_table
  import aqe_pkg::*;
#(
  parameter int BANK_BITS = 2
) (
  input logic clk,
  input logic core_rst,
  input logic port_park,
  input logic [TAG_BITS-1:0] port_tag,
  input logic [BANK_BITS-1:0] port_bank,
  input logic [TAG_COUNT-1:0] outstanding
);

  longint cycle = 0;
  bit full_last = 0;
  int parks = 0;
  int fulls = 0;

  // PARKED ACKNOWLEDGMENTS
  // Lane 0 of the drain serves the even banks and lane 1 the odd ones.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_rst) begin
      if (port_park) begin
        $display("CASE_MONITOR ack_park cycle=%0d bank=%0d tag=%0d lane=%0d", cycle, port_bank, port_tag, port_bank[0]);
        parks++;
      end
      if (&outstanding && !full_last) begin
        $display("CASE_MONITOR tags_full cycle=%0d", cycle);
        fulls++;
      end
      full_last = &outstanding;
    end else begin
      full_last = 0;
    end
  end

  final begin
    $display("CASE_MONITOR summary source=table ack_park=%0d tags_full=%0d", parks, fulls);
  end

endmodule


module aqe_case_monitor
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input logic clk,
  input logic core_rst
);

  longint cycle = 0;
  bit announced = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_rst && !announced) begin
      $display("CASE_MONITOR start cycle=%0d banks=%0d entries=%0d tags=%0d", cycle, NUM_BANKS, QSC_TOTAL / NUM_BANKS,
               TAG_COUNT);
      announced = 1;
    end
  end

endmodule


bind aqe_bank aqe_case_monitor_bank #(
  .ENTRIES(ENTRIES),
  .ENTRY_BITS(ENTRY_BITS),
  .MACROS(MACROS),
  .APPLY_DEPTH(APPLY_DEPTH)
) case_monitor (.*);

bind aqe_ack_table aqe_case_monitor_table #(
  .BANK_BITS(BANK_BITS)
) case_monitor (.*);

bind aqe_top aqe_case_monitor #(
  .NUM_BANKS(NUM_BANKS)
) case_monitor (.*);
