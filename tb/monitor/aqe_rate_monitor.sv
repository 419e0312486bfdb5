// Monitor of the bank lookups behind each lost cycle of the sustained window.
package aqe_rate_monitor_pkg;

  localparam int BANK_LIMIT = 16;
  localparam int HISTORY = 16;

  // LK RECORD KINDS
  localparam logic [3:0] LK_IDLE = 4'd0;
  localparam logic [3:0] LK_HIT = 4'd1;          // command taken, entry resident
  localparam logic [3:0] LK_REFILL = 4'd2;       // command taken, entry allocated
  localparam logic [3:0] LK_PLAIN = 4'd3;        // command taken without an entry
  localparam logic [3:0] LK_ACK = 4'd4;          // acknowledgment refetch taken
  localparam logic [3:0] LK_DOORBELL = 4'd5;     // doorbell refetch taken
  localparam logic [3:0] LK_ACK_HELD = 4'd6;
  localparam logic [3:0] LK_DOORBELL_HELD = 4'd7;
  localparam logic [3:0] LK_COMMAND_HELD = 4'd8;
  localparam logic [3:0] LK_PORT = 4'd9;         // port write or serialized command
  localparam logic [3:0] LK_RESERVE = 4'd10;     // output places all reserved
  localparam logic [3:0] LK_AUX = 4'd11;         // payload word not yet fetched
  localparam logic [3:0] LK_YIELD = 4'd12;       // doorbell yields to a command that is not ready

  // Reasons of a held lookup
  localparam logic [1:0] HELD_NONE = 2'd0;
  localparam logic [1:0] HELD_WRITE_BACK = 2'd1;
  localparam logic [1:0] HELD_NO_VICTIM = 2'd2;
  localparam logic [1:0] HELD_DEQUEUE = 2'd3;

  typedef struct packed {
    logic [31:0] cycle;
    logic [3:0] kind;
    logic [1:0] reason;
    logic yield;              // doorbell refetch held back for commands
    logic allocate;
    logic allocate_pending;   // the victim had pending reservations
    logic evict;              // the victim goes to the eviction write-back
    logic lookup_macro;
    logic command_macro;
    logic command_waiting;
    logic [4:0] input_count;
    logic [4:0] refetch_count;
    logic doorbell_waiting;
    logic [7:0] pending;
    logic writing_back;       // eviction write-back in this cycle
    logic cleaning;           // cleaner write in this cycle
    logic [2:0] reserved;
    logic [4:0] output_count;
  } lookup_record_t;

  lookup_record_t history [BANK_LIMIT][HISTORY];
  int entries_per_bank = 0;
  int banks_seen = 0;

  function automatic string kind_name(input logic [3:0] kind);
    case (kind)
      LK_IDLE: return "idle";
      LK_HIT: return "command_hit";
      LK_REFILL: return "command_refill";
      LK_PLAIN: return "command_plain";
      LK_ACK: return "ack_refetch";
      LK_DOORBELL: return "doorbell_refetch";
      LK_ACK_HELD: return "ack_held";
      LK_DOORBELL_HELD: return "doorbell_held";
      LK_COMMAND_HELD: return "command_held";
      LK_PORT: return "port_busy";
      LK_RESERVE: return "output_reserved";
      LK_AUX: return "aux_wait";
      LK_YIELD: return "doorbell_yield";
      default: return "unknown";
    endcase
  endfunction

  function automatic string kind_letter(input logic [3:0] kind);
    case (kind)
      LK_IDLE: return ".";
      LK_HIT: return "C";
      LK_REFILL: return "M";
      LK_PLAIN: return "N";
      LK_ACK: return "A";
      LK_DOORBELL: return "D";
      LK_ACK_HELD: return "a";
      LK_DOORBELL_HELD: return "d";
      LK_COMMAND_HELD: return "m";
      LK_PORT: return "P";
      LK_RESERVE: return "R";
      LK_AUX: return "X";
      LK_YIELD: return "Y";
      default: return "?";
    endcase
  endfunction

  function automatic string reason_name(input logic [1:0] reason);
    case (reason)
      HELD_WRITE_BACK: return "write_back";
      HELD_NO_VICTIM: return "no_victim";
      HELD_DEQUEUE: return "hold_dequeue";
      default: return "none";
    endcase
  endfunction

  function automatic bit is_command(input logic [3:0] kind);
    return kind == LK_HIT || kind == LK_REFILL || kind == LK_PLAIN;
  endfunction

endpackage


module aqe_rate_monitor_bank
  import aqe_pkg::*;
  import aqe_rate_monitor_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int MACROS = 2
) (
  input logic clk,
  input logic core_rst,
  input logic [4:0] input_count,
  input bank_cmd_t command,
  input logic command_present,
  input logic command_ready,
  input logic lookup_free,
  input logic refetch_empty,
  input logic [4:0] refetch_count,
  input logic db_refetch_valid_q,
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
  input logic evicted_blocks,
  input logic victim_found,
  input logic hold_dequeue,
  input logic [WORD_BITS:0] lookup_key,
  input logic [ENTRIES-1:0] entry_pending,
  input logic [ENTRIES-1:0] victim_vector,
  input logic evicted_valid_q,
  input logic cleaner_fire,
  input logic [2:0] reserve_count_q,
  input logic [4:0] output_count
);

  int bank = -1;
  longint cycle = 0;

  // The bank number is the last index of the instance path (gen_bank[N] in the top).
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
    if (bank < 0 || bank >= BANK_LIMIT) begin
      $fatal(1, "RATE_MONITOR no bank index in %s", path);
    end
    entries_per_bank = ENTRIES;
    banks_seen++;
  end

  function automatic logic [7:0] count_ones(input logic [ENTRIES-1:0] vector);
    logic [7:0] total;
    total = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      total = total + 8'(vector[index]);
    end
    return total;
  endfunction

  // CLASSIFY THE LOOKUP OF THIS CYCLE
  always @(posedge clk) begin
    lookup_record_t record;
    cycle = cycle + 1;
    record = '0;
    record.cycle = 32'(cycle);
    if (lookup_attempt && lookup_take) begin
      if (pick_ack) begin
        record.kind = LK_ACK;
      end else if (pick_doorbell) begin
        record.kind = LK_DOORBELL;
      end else if (!lookup_uses_entry) begin
        record.kind = LK_PLAIN;
      end else begin
        record.kind = lookup_hit ? LK_HIT : LK_REFILL;
      end
    end else if (lookup_attempt) begin
      record.kind = pick_ack ? LK_ACK_HELD : pick_doorbell ? LK_DOORBELL_HELD : LK_COMMAND_HELD;
      if (hold_dequeue) begin
        record.reason = HELD_DEQUEUE;
      end else if (!victim_found) begin
        record.reason = HELD_NO_VICTIM;
      end else if (evicted_blocks) begin
        record.reason = HELD_WRITE_BACK;
      end
    end else if (!lookup_free && (command_present || !refetch_empty || db_refetch_valid_q)) begin
      record.kind = LK_PORT;
    end else if (command_present && reserve_count_q >= 3'(OUTPUT_FIFO_DEPTH)) begin
      record.kind = LK_RESERVE;
    end else if (command_present && db_refetch_valid_q && db_yield) begin
      record.kind = LK_YIELD;
    end else if (command_present) begin
      record.kind = LK_AUX;
    end else begin
      record.kind = LK_IDLE;
    end

    record.yield = lookup_free && refetch_empty && db_refetch_valid_q && db_yield;
    record.allocate = lookup_allocate;
    record.allocate_pending = lookup_allocate && |(victim_vector & entry_pending);
    record.evict = lookup_evict;
    record.lookup_macro = (MACROS > 1) ? lookup_key[WORD_BITS] : 1'b0;
    record.command_macro = (MACROS > 1) ? command.sub : 1'b0;
    record.command_waiting = command_present;
    record.input_count = input_count;
    record.refetch_count = refetch_count;
    record.doorbell_waiting = db_refetch_valid_q;
    record.pending = count_ones(entry_pending);
    record.writing_back = evicted_valid_q;
    record.cleaning = cleaner_fire;
    record.reserved = reserve_count_q;
    record.output_count = output_count;
    if (!core_rst) begin
      history[bank][cycle % HISTORY] = record;
    end else begin
      history[bank][cycle % HISTORY] = '0;
    end
  end

endmodule


module aqe_rate_monitor
  import aqe_pkg::*;
  import aqe_rate_monitor_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  // A result of the lookup in cycle c is in the output FIFO from cycle c+4.
  parameter int LOOKUP_TO_RETIRE = 4,
  // A retire in cycle c returns the credit that the bench spends in cycle c+2.
  parameter int RETIRE_TO_COMMAND = 2
) (
  input logic clk,
  input logic core_rst,
  input logic [NUM_BANKS-1:0] res_pop,
  input logic cmd_valid,
  input logic rsp_valid,
  input logic rsp_ready
);

  typedef struct {
    longint due;
    string text;
  } waiting_line_t;

  longint cycle = 0;
  longint accepted = 0;
  longint answered = 0;
  longint held = 0;
  bit armed = 0;
  longint armed_cycle = 0;
  logic popped;
  logic command_seen;
  waiting_line_t waiting[$];
  int pending_last [NUM_BANKS];
  longint pending_cycles [NUM_BANKS][];
  longint evicted_pending [NUM_BANKS];
  int pending_max [NUM_BANKS];

  // TOP PORTS
  // Sampled at the edge like the bench does, and the held count is taken before this cycle's response.
  always @(posedge clk) begin
    cycle = cycle + 1;
    popped = |res_pop;
    command_seen = cmd_valid === 1'b1;
    if (command_seen) begin
      accepted++;
    end
    held = accepted - answered;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      answered++;
    end
    // The workload and hot runs hold rsp_ready low only in the pause before the sustained window.
    if (!armed && !core_rst && rsp_ready === 1'b0) begin
      armed = 1;
      armed_cycle = cycle;
      for (int b = 0; b < NUM_BANKS; b++) begin
        pending_last[b] = -1;
        pending_cycles[b] = new[entries_per_bank + 1];
        evicted_pending[b] = 0;
        pending_max[b] = 0;
      end
      $display("RATE_MONITOR armed cycle=%0d banks=%0d entries=%0d lookup_to_retire=%0d retire_to_command=%0d",
               cycle, NUM_BANKS, entries_per_bank, LOOKUP_TO_RETIRE, RETIRE_TO_COMMAND);
    end
  end

  function automatic string lookup_fields(input lookup_record_t record);
    return $sformatf("lk=%s reason=%s yield=%0d allocate=%0d allocate_pending=%0d evict=%0d lookup_macro=%0d command_macro=%0d pending=%0d writing_back=%0d cleaning=%0d",
                     kind_name(record.kind), reason_name(record.reason), record.yield, record.allocate,
                     record.allocate_pending, record.evict, record.lookup_macro, record.command_macro, record.pending,
                     record.writing_back, record.cleaning);
  endfunction

  // LOSSES AND PENDING ENTRIES
  // The banks write their records at the rising edge, so they are read at the falling edge.
  always @(negedge clk) begin
    lookup_record_t now [NUM_BANKS];
    lookup_record_t record;
    string counts;
    string text;
    string verdict;
    int loaded;
    bit changed;

    if (armed) begin
      changed = 0;
      counts = "";
      loaded = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        now[b] = history[b][cycle % HISTORY];
        if (now[b].cycle != 32'(cycle)) begin
          $fatal(1, "RATE_MONITOR bank %0d record of cycle %0d read in cycle %0d", b, now[b].cycle, cycle);
        end
        if (now[b].input_count > now[loaded].input_count) begin
          loaded = b;
        end
        counts = {counts, (b == 0) ? "" : ",", $sformatf("%0d", now[b].pending)};
        changed |= int'(now[b].pending) != pending_last[b];
        pending_last[b] = int'(now[b].pending);
        pending_cycles[b][now[b].pending]++;
        if (int'(now[b].pending) > pending_max[b]) begin
          pending_max[b] = int'(now[b].pending);
        end
        if (now[b].allocate_pending) begin
          evicted_pending[b]++;
          $display("RATE_MONITOR evict_pending cycle=%0d bank=%0d lk=%s", cycle, b, kind_name(now[b].kind));
        end
      end
      if (changed) begin
        $display("RATE_MONITOR pending cycle=%0d counts=%s", cycle, counts);
      end

      // A retire-idle cycle with the block at its bound refuses a command later.
      if (!popped && held >= CMD_CREDITS) begin
        record = history[loaded][(cycle - LOOKUP_TO_RETIRE) % HISTORY];
        text = $sformatf("RATE_MONITOR loss cycle=%0d held=%0d bank=%0d fifo=", cycle, held, loaded);
        for (int b = 0; b < NUM_BANKS; b++) begin
          text = {text, (b == 0) ? "" : ",", $sformatf("%0d", now[b].input_count)};
        end
        text = {text, $sformatf(" lk_cycle=%0d %s", cycle - LOOKUP_TO_RETIRE, lookup_fields(record))};
        text = {text, $sformatf(" bank_pending=%0d refetches=%0d doorbell_waiting=%0d reserved=%0d outputs=", now[loaded].pending,
                                record.refetch_count, record.doorbell_waiting, record.reserved)};
        for (int b = 0; b < NUM_BANKS; b++) begin
          text = {text, (b == 0) ? "" : ",", $sformatf("%0d", now[b].output_count)};
        end
        text = {text, " others="};
        for (int b = 0; b < NUM_BANKS; b++) begin
          text = {text, (b == 0) ? "" : ",", kind_letter(history[b][(cycle - LOOKUP_TO_RETIRE) % HISTORY].kind)};
        end
        text = {text, " history="};
        for (int back = HISTORY - 4; back >= 0; back--) begin
          text = {text, kind_letter(history[loaded][(cycle - back) % HISTORY].kind)};
        end
        waiting.push_back('{due: cycle + RETIRE_TO_COMMAND, text: text});
      end

      if (!command_seen && held >= CMD_CREDITS) begin
        $display("RATE_MONITOR no_command cycle=%0d held=%0d", cycle, held);
      end

      // The line goes out once the command cycle that the loss refuses is known.
      while (waiting.size() > 0 && waiting[0].due <= cycle) begin
        if (waiting[0].due == cycle && !command_seen) begin
          verdict = "absent";
        end else begin
          verdict = "present";
        end
        $display("%s command_cycle=%0d command=%s", waiting[0].text, waiting[0].due, verdict);
        void'(waiting.pop_front());
      end
    end
  end

  // SUMMARY OF THE ARMED SPAN
  final begin
    string line;
    foreach (waiting[index]) begin
      $display("%s command_cycle=%0d command=unknown", waiting[index].text, waiting[index].due);
    end
    if (armed) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        line = "";
        for (int count = 0; count <= entries_per_bank; count++) begin
          line = {line, (count == 0) ? "" : ",", $sformatf("%0d", pending_cycles[b][count])};
        end
        $display("RATE_MONITOR summary bank=%0d from=%0d to=%0d max_pending=%0d evict_pending=%0d cycles_at_pending=%s",
                 b, armed_cycle, cycle, pending_max[b], evicted_pending[b], line);
      end
    end
  end

endmodule


bind aqe_bank aqe_rate_monitor_bank #(
  .ENTRIES(ENTRIES),
  .MACROS(MACROS)
) rate_monitor (.*);

bind aqe_top aqe_rate_monitor #(
  .NUM_BANKS(NUM_BANKS)
) rate_monitor (.*);
