// Tag table for host writes in flight, holding each acknowledgment until its bank takes it.
module aqe_ack_table
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  walk_done,

  input  logic                  ack_valid,
  input  logic [TAG_BITS-1:0]   ack_tag,

  input  logic                  at_alloc,
  input  logic [QUEUE_BITS-1:0] at_alloc_queue,
  input  logic [PTR_BITS-1:0]   at_alloc_slot,
  output logic                  at_free_valid,
  output logic [TAG_BITS-1:0]   at_free_tag,

  output logic [NUM_BANKS-1:0]  bk_ack_valid,
  output bank_ack_t             bk_ack [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  bk_ack_ready,
  input  logic [NUM_BANKS-1:0]  bk_ack_done,
  input  logic [TAG_BITS-1:0]   bk_ack_done_tag [NUM_BANKS],

  output logic [15:0]           ack_dropped
);

  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;
  localparam int DRAIN_WIDTH = 2;

  // TAG STATE
  logic [QUEUE_BITS-1:0] tag_queue [TAG_COUNT];
  logic [PTR_BITS-1:0]   tag_slot [TAG_COUNT];
  logic [TAG_COUNT-1:0]  held;          // allocated, not yet freed by its bank
  logic [TAG_COUNT-1:0]  outstanding;   // allocated, acknowledgment not yet seen
  logic [TAG_COUNT-1:0]  filled;        // acknowledgment seen, waiting for its bank
  logic [TAG_COUNT-1:0]  chosen;        // filled and loaded as a drain candidate
  logic [TAG_COUNT-1:0]  in_bank [NUM_BANKS];

  // PORT REGISTERS
  logic                  port_valid;
  logic [TAG_BITS-1:0]   port_tag;

  // LOOKUP
  logic [QUEUE_BITS-1:0] port_queue;
  logic [BANK_BITS-1:0]  port_bank;
  logic                  port_known;
  logic                  port_drop;
  logic                  port_direct;
  logic                  port_park;
  logic [NUM_BANKS-1:0]  waiting;
  bank_ack_t             port_ack;

  // DRAIN
  logic                  drain_valid [NUM_BANKS];
  logic [TAG_BITS-1:0]   drain_tag [NUM_BANKS];
  bank_ack_t             drain_ack [NUM_BANKS];
  logic [NUM_BANKS-1:0]  drain_eligible;
  logic [NUM_BANKS-1:0]  drain_grant;
  logic [BANK_BITS-1:0]  drain_last;
  logic [BANK_BITS-1:0]  drain_last_next;
  logic [BANK_BITS-1:0]  drain_candidate;
  logic [1:0]            drain_count;
  logic                  pick_found [NUM_BANKS];
  logic [TAG_BITS-1:0]   pick_tag [NUM_BANKS];
  logic [TAG_COUNT-1:0]  granted_mask;
  logic [TAG_COUNT-1:0]  picked_mask;

  // FREE TAGS
  logic [TAG_COUNT-1:0]  offer_mask;
  logic                  next_free_found;
  logic [TAG_BITS-1:0]   next_free_tag;
  logic [TAG_COUNT-1:0]  allocate_mask;
  logic [TAG_COUNT-1:0]  release_mask;

  function automatic bank_ack_t make_ack(input logic [QUEUE_BITS-1:2] queue,
                                         input logic [PTR_BITS-1:0] slot,
                                         input logic [TAG_BITS-1:0] tag);
    bank_ack_t ack;
    ack.sub = (NUM_BANKS == 8) ? 1'b0 : queue[2];
    ack.word = queue[QUEUE_BITS-1 -: WORD_BITS];
    ack.slot = slot;
    ack.tag = tag;
    return ack;
  endfunction

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    port_valid <= ack_valid && walk_done && !core_rst;
    port_tag <= ack_tag;
  end

  // LOOKUP
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < TAG_COUNT; t++) begin
        in_bank[b][t] = (tag_queue[t][BANK_BITS-1:0] == BANK_BITS'(b));
      end
      waiting[b] = |(filled & in_bank[b]);
    end
  end

  assign port_queue = tag_queue[port_tag];
  assign port_bank = port_queue[BANK_BITS-1:0];
  assign port_known = port_valid && outstanding[port_tag];
  assign port_drop = port_valid && !outstanding[port_tag];
  assign port_direct = port_known && !waiting[port_bank] && bk_ack_ready[port_bank];
  assign port_park = port_known && !port_direct;
  assign port_ack = make_ack(port_queue[QUEUE_BITS-1:2], tag_slot[port_tag], port_tag);

  // DRAIN GRANT
  // Up to two candidates a cycle, to different banks, round robin from the last bank served.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      drain_eligible[b] = drain_valid[b] && bk_ack_ready[b];
    end
  end

  always_comb begin
    drain_grant = '0;
    drain_count = '0;
    drain_last_next = drain_last;
    drain_candidate = '0;
    for (int step = 1; step <= NUM_BANKS; step++) begin
      drain_candidate = drain_last + BANK_BITS'(step);
      if (drain_count < 2'(DRAIN_WIDTH) && drain_eligible[drain_candidate]) begin
        drain_grant[drain_candidate] = 1'b1;
        drain_count = drain_count + 1'b1;
        drain_last_next = drain_candidate;
      end
    end
  end

  // DRAIN PICK
  // A candidate is picked from filled tags not already chosen, so the pick does not wait for the grant.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick_found[b] = 1'b0;
      pick_tag[b] = '0;
      for (int t = TAG_COUNT - 1; t >= 0; t--) begin
        if (filled[t] && !chosen[t] && in_bank[b][t]) begin
          pick_found[b] = 1'b1;
          pick_tag[b] = TAG_BITS'(t);
        end
      end
    end
  end

  always_comb begin
    granted_mask = '0;
    picked_mask = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (drain_grant[b]) begin
        granted_mask[drain_tag[b]] = 1'b1;
      end
      if ((!drain_valid[b] || drain_grant[b]) && pick_found[b]) begin
        picked_mask[pick_tag[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_last <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        drain_valid[b] <= 1'b0;
      end
    end else begin
      drain_last <= drain_last_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!drain_valid[b] || drain_grant[b]) begin
          drain_valid[b] <= pick_found[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!drain_valid[b] || drain_grant[b]) begin
        drain_tag[b] <= pick_tag[b];
        drain_ack[b] <= make_ack(tag_queue[pick_tag[b]][QUEUE_BITS-1:2], tag_slot[pick_tag[b]], pick_tag[b]);
      end
    end
  end

  // BANK OUTPUTS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bk_ack_valid[b] = drain_grant[b] || (port_direct && (port_bank == BANK_BITS'(b)));
      bk_ack[b] = drain_grant[b] ? drain_ack[b] : port_ack;
    end
  end

  // FREE TAG OFFER
  assign offer_mask = at_free_valid ? TAG_COUNT'(1) << at_free_tag : '0;

  always_comb begin
    next_free_found = 1'b0;
    next_free_tag = '0;
    for (int t = TAG_COUNT - 1; t >= 0; t--) begin
      if (!held[t] && !offer_mask[t]) begin
        next_free_found = 1'b1;
        next_free_tag = TAG_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      at_free_valid <= 1'b0;
      at_free_tag <= '0;
    end else if (!at_free_valid || at_alloc) begin
      at_free_valid <= next_free_found;
      at_free_tag <= next_free_tag;
    end
  end

  // TAG STATE UPDATE
  assign allocate_mask = at_alloc ? TAG_COUNT'(1) << at_free_tag : '0;

  always_comb begin
    release_mask = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bk_ack_done[b]) begin
        release_mask[bk_ack_done_tag[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held <= '0;
      outstanding <= '0;
      filled <= '0;
      chosen <= '0;
    end else begin
      held <= (held | allocate_mask) & ~release_mask;
      outstanding <= (outstanding | allocate_mask) & ~(port_known ? TAG_COUNT'(1) << port_tag : '0);
      filled <= (filled | (port_park ? TAG_COUNT'(1) << port_tag : '0)) & ~granted_mask;
      chosen <= (chosen | picked_mask) & ~granted_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (at_alloc) begin
      tag_queue[at_free_tag] <= at_alloc_queue;
      tag_slot[at_free_tag] <= at_alloc_slot;
    end
  end

  // DROP COUNTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_dropped <= '0;
    end else if (port_drop) begin
      ack_dropped <= ack_dropped + 1'b1;
    end
  end

  // CHECKS
  logic unused_scan;
  assign unused_scan = scan_en;

  always_ff @(posedge clk) begin
    if (!core_rst && at_alloc) begin
      assert (at_free_valid);
    end
    if (!core_rst) begin
      assert ((release_mask & ~held) == '0);
    end
  end

endmodule
