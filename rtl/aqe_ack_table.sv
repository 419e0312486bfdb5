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
  localparam int LANES = 2;

  // TAG STATE
  logic [QUEUE_BITS-1:0] tag_queue [TAG_COUNT];
  logic [PTR_BITS-1:0]   tag_slot [TAG_COUNT];
  logic [BANK_BITS-1:0]  tag_bank [TAG_COUNT];
  logic [TAG_COUNT-1:0]  held;          // offered or allocated, not yet freed by its bank
  logic [TAG_COUNT-1:0]  outstanding;   // allocated, acknowledgment not yet seen
  logic [TAG_COUNT-1:0]  filled;        // acknowledgment seen, waiting for its bank
  logic [TAG_COUNT-1:0]  chosen;        // filled and loaded into a drain lane
  logic [TAG_COUNT-1:0]  in_bank [NUM_BANKS];
  logic [NUM_BANKS-1:0]  waiting;

  // ALLOCATION REGISTERS
  logic                  alloc_valid;
  logic [TAG_BITS-1:0]   alloc_tag;
  logic [QUEUE_BITS-1:0] alloc_queue;
  logic [PTR_BITS-1:0]   alloc_slot;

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
  bank_ack_t             port_ack;

  // DRAIN LANES
  logic [TAG_COUNT-1:0]  tag_ready;     // ready of the tag's bank, one cycle old
  logic                  lane_valid [LANES];
  logic [BANK_BITS-1:0]  lane_bank [LANES];
  logic [TAG_BITS-1:0]   lane_tag [LANES];
  bank_ack_t             lane_ack [LANES];
  logic                  lane_deliver [LANES];
  logic                  lane_load [LANES];
  logic [TAG_COUNT-1:0]  pick_mask [LANES];
  logic [TAG_COUNT-1:0]  pick_onehot [LANES];
  logic                  pick_found [LANES];
  logic [TAG_BITS-1:0]   pick_tag [LANES];
  logic [TAG_COUNT-1:0]  delivered_mask;
  logic [TAG_COUNT-1:0]  picked_mask;

  // FREE TAGS
  logic                  offer_load;
  logic [TAG_COUNT-1:0]  free_onehot;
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

  function automatic logic [TAG_BITS-1:0] encode(input logic [TAG_COUNT-1:0] onehot);
    logic [TAG_BITS-1:0] index;
    index = '0;
    for (int t = 0; t < TAG_COUNT; t++) begin
      if (onehot[t]) begin
        index = index | TAG_BITS'(t);
      end
    end
    return index;
  endfunction

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    port_valid <= ack_valid && walk_done && !core_rst;
    port_tag <= ack_tag;
  end

  // BANK OF EVERY TAG
  always_comb begin
    for (int t = 0; t < TAG_COUNT; t++) begin
      tag_bank[t] = tag_queue[t][BANK_BITS-1:0];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < TAG_COUNT; t++) begin
        in_bank[b][t] = (tag_bank[t] == BANK_BITS'(b));
      end
      waiting[b] = |(filled & in_bank[b]);
    end
  end

  // LOOKUP
  // An acknowledgment goes straight to its bank only when no filled tag of that bank waits,
  // so a bank never sees two in one cycle.
  assign port_queue = tag_queue[port_tag];
  assign port_bank = port_queue[BANK_BITS-1:0];
  assign port_known = port_valid && outstanding[port_tag];
  assign port_drop = port_valid && !outstanding[port_tag];
  assign port_direct = port_known && !waiting[port_bank] && bk_ack_ready[port_bank];
  assign port_park = port_known && !port_direct;
  assign port_ack = make_ack(port_queue[QUEUE_BITS-1:2], tag_slot[port_tag], port_tag);

  // DRAIN PICK
  // Lane 0 serves the even banks and lane 1 the odd ones, so the two never meet in one bank.
  // The pick uses last cycle's ready to keep the bank's wire off this path.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAG_COUNT; t++) begin
      tag_ready[t] <= bk_ack_ready[tag_bank[t]];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int t = 0; t < TAG_COUNT; t++) begin
        pick_mask[k][t] = filled[t] && !chosen[t] && tag_ready[t] && (tag_bank[t][0] == k[0]);
      end
      pick_onehot[k] = pick_mask[k] & (~pick_mask[k] + 1'b1);
      pick_found[k] = (pick_mask[k] != '0);
      pick_tag[k] = encode(pick_onehot[k]);
    end
  end

  // DRAIN DELIVERY
  // A lane holds only its tag, and its queue and slot are read from the table on the way out.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_ack[k] = make_ack(tag_queue[lane_tag[k]][QUEUE_BITS-1:2], tag_slot[lane_tag[k]], lane_tag[k]);
      lane_deliver[k] = lane_valid[k] && bk_ack_ready[lane_bank[k]];
      lane_load[k] = !lane_valid[k] || lane_deliver[k];
    end
  end

  always_comb begin
    delivered_mask = '0;
    picked_mask = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_deliver[k]) begin
        delivered_mask[lane_tag[k]] = 1'b1;
      end
      if (lane_load[k]) begin
        picked_mask = picked_mask | pick_onehot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (core_rst) begin
        lane_valid[k] <= 1'b0;
      end else if (lane_load[k]) begin
        lane_valid[k] <= pick_found[k];
      end
      if (lane_load[k]) begin
        lane_tag[k] <= pick_tag[k];
        lane_bank[k] <= tag_bank[pick_tag[k]];
      end
    end
  end

  // BANK OUTPUTS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bk_ack_valid[b] = port_direct && (port_bank == BANK_BITS'(b));
      bk_ack[b] = port_ack;
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && (lane_bank[k] == BANK_BITS'(b))) begin
          bk_ack_valid[b] = 1'b1;
          bk_ack[b] = lane_ack[k];
        end
      end
    end
  end

  // FREE TAG OFFER
  // The offered tag already counts as held, so the next pick needs no decode of the offer.
  assign offer_load = !at_free_valid || at_alloc;
  assign free_onehot = ~held & (held + 1'b1);
  assign next_free_found = (held != '1);
  assign next_free_tag = encode(free_onehot);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      at_free_valid <= 1'b0;
      at_free_tag <= '0;
    end else if (offer_load) begin
      at_free_valid <= next_free_found;
      at_free_tag <= next_free_tag;
    end
  end

  // ALLOCATION
  // The queue and slot of a tag are written a cycle after allocation, off the retire path.
  // Its acknowledgment cannot reach the lookup before then.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= at_alloc;
    end
    alloc_tag <= at_free_tag;
    alloc_queue <= at_alloc_queue;
    alloc_slot <= at_alloc_slot;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      tag_queue[alloc_tag] <= alloc_queue;
      tag_slot[alloc_tag] <= alloc_slot;
    end
  end

  // TAG STATE UPDATE
  always_comb begin
    allocate_mask = '0;
    release_mask = '0;
    if (alloc_valid) begin
      allocate_mask[alloc_tag] = 1'b1;
    end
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
      held <= (held | (offer_load ? free_onehot : '0)) & ~release_mask;
      outstanding <= (outstanding | allocate_mask) & ~(port_known ? TAG_COUNT'(1) << port_tag : '0);
      filled <= (filled | (port_park ? TAG_COUNT'(1) << port_tag : '0)) & ~delivered_mask;
      chosen <= (chosen | picked_mask) & ~delivered_mask;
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
    if (reset_seen && !core_rst && at_alloc) begin
      assert (at_free_valid) else $error("aqe_ack_table: tag allocated with no tag offered");
    end
    if (reset_seen && !core_rst) begin
      assert ((release_mask & ~held) == '0) else $error("aqe_ack_table: bank released a tag that is not held");
      assert ((release_mask & (outstanding | filled)) == '0) else $error("aqe_ack_table: bank released a tag before its acknowledgment was delivered");
      assert (!(at_free_valid && held[at_free_tag] == 1'b0)) else $error("aqe_ack_table: offered tag is not marked held");
      assert (!(at_free_valid && release_mask[at_free_tag])) else $error("aqe_ack_table: offered tag released by a bank");
    end
  end

endmodule
