// Doorbell path from the host clock domain to the banks, with the flush handshakes of both resets.
module aqe_doorbell
  import aqe_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 walk_done,

  input  logic                 host_clk,
  input  logic                 host_rst,
  input  logic                 core_rst_host,         // core reset pin, synchronized into host_clk

  input  logic                 db_valid,
  input  logic [63:0]          db_data,
  output logic                 db_ready,

  output logic [NUM_BANKS-1:0] bk_db_valid,
  output bank_db_t             bk_db [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] bk_db_ready
);

  localparam int ENTRY_BITS = QUEUE_BITS + PTR_BITS;
  localparam int DEPTH_LOG2 = 3;
  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;

  // HOST SIDE SIGNALS
  logic                  host_request;          // host reset asks the core side to flush
  logic                  host_request_seen;     // core side has seen it, returned to the host
  logic                  core_request_host;     // core reset request as the host sees it
  logic                  core_ready_host;
  logic                  hold_valid;
  logic [ENTRY_BITS-1:0] hold_data;
  logic                  writer_flush;
  logic [DEPTH_LOG2:0]   writer_level;
  logic                  writer_ready;
  logic                  core_flush_pending;    // core reset seen, its flush request not yet arrived

  // CORE SIDE SIGNALS
  logic                  core_request;          // core reset asks the host side to flush
  logic                  core_request_seen;     // host side has seen it, returned to the core
  logic                  host_request_core;     // host reset request as the core sees it
  logic                  reader_flush;
  logic                  core_ready;
  logic                  reader_valid;
  logic [ENTRY_BITS-1:0] reader_data;
  logic                  reader_pop;
  logic                  transfer;
  logic [QUEUE_BITS-1:0] reader_queue;
  logic [BANK_BITS-1:0]  reader_bank;
  bank_db_t              reader_doorbell;

  // HOST RESET HANDSHAKE
  // The request stays up after host reset until the core side has answered, and the write side
  // flushes only once that answer arrives. Resetting the write pointer earlier would let the
  // read side see it jump back while it still reads.
  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      host_request <= 1'b1;
    end else if (host_request_seen) begin
      host_request <= 1'b0;
    end
  end

  aqe_sync host_request_to_core (
    .clk(clk),
    .rst(1'b0),
    .d(host_request),
    .q(host_request_core)
  );

  aqe_sync host_request_to_host (
    .clk(host_clk),
    .rst(1'b0),
    .d(host_request_core),
    .q(host_request_seen)
  );

  // CORE RESET HANDSHAKE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_request <= 1'b1;
    end else if (core_request_seen) begin
      core_request <= 1'b0;
    end
  end

  aqe_sync core_request_to_host (
    .clk(host_clk),
    .rst(1'b0),
    .d(core_request),
    .q(core_request_host)
  );

  aqe_sync core_request_to_core (
    .clk(clk),
    .rst(1'b0),
    .d(core_request_host),
    .q(core_request_seen)
  );

  // CORE READY
  assign reader_flush = core_rst || core_request || core_request_seen || host_request_core;

  always_ff @(posedge clk) begin
    if (reader_flush) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= walk_done;
    end
  end

  aqe_sync core_ready_to_host (
    .clk(host_clk),
    .rst(1'b0),
    .d(core_ready),
    .q(core_ready_host)
  );

  // HOST PORT CAPTURE
  // A captured doorbell is written into the FIFO in the next cycle. Ready is registered, so it
  // counts the held entry and the one that may be accepted now against the write side level.
  // The port's db_valid is read only inside this block, next to the registers it steers.
  assign writer_flush = host_request_seen || core_request_host;

  // A core reset clears ready from the host side's own synchronizer of the pin, on the third
  // host_clk edge after the pin falls, without waiting for the flush handshake. Ready stays low
  // until the core's flush request has arrived, which then holds it low as writer_flush, so no
  // order in which the two synchronizers resolve opens a cycle between them.
  always_ff @(posedge host_clk) begin
    if (core_rst_host) begin
      core_flush_pending <= 1'b1;
    end else if (host_rst || core_request_host) begin
      core_flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    logic accept;
    logic [DEPTH_LOG2+1:0] committed;
    accept = db_valid && db_ready;
    committed = (DEPTH_LOG2+2)'(writer_level) + (DEPTH_LOG2+2)'(hold_valid) + (DEPTH_LOG2+2)'(accept);

    if (host_rst || writer_flush) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept;
    end

    if (accept) begin
      hold_data <= db_data[ENTRY_BITS-1:0];
    end

    if (host_rst || host_request || writer_flush || core_rst_host || core_flush_pending) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= core_ready_host && (committed < (DEPTH_LOG2+2)'(1 << DEPTH_LOG2));
    end
  end

  // FIFO
  aqe_async_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH_LOG2(DEPTH_LOG2)
  ) fifo (
    .wr_clk(host_clk),
    .wr_rst(writer_flush),
    .wr_valid(hold_valid),
    .wr_data(hold_data),
    .wr_ready(writer_ready),
    .wr_level(writer_level),
    .rd_clk(clk),
    .rd_rst(reader_flush),
    .rd_valid(reader_valid),
    .rd_data(reader_data),
    .rd_pop(reader_pop)
  );

  // CORE ROUTING
  assign reader_queue = reader_data[DB_QUEUE_LSB +: QUEUE_BITS];
  assign reader_bank = reader_queue[BANK_BITS-1:0];
  assign reader_doorbell.sub = (NUM_BANKS == 8) ? 1'b0 : reader_queue[2];
  assign reader_doorbell.word = reader_queue[QUEUE_BITS-1 -: WORD_BITS];
  assign reader_doorbell.head = reader_data[DB_HEAD_LSB +: PTR_BITS];

  assign transfer = |(bk_db_valid & bk_db_ready);
  assign reader_pop = reader_valid && (bk_db_valid == '0 || transfer);

  always_ff @(posedge clk) begin
    if (reader_flush) begin
      bk_db_valid <= '0;
    end else if (reader_pop) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bk_db_valid[b] <= (reader_bank == BANK_BITS'(b));
      end
    end else if (transfer) begin
      bk_db_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_pop) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bk_db[b] <= reader_doorbell;
      end
    end
  end

  // CHECKS
  logic unused_inputs;
  assign unused_inputs = scan_en ^ (^db_data[63:ENTRY_BITS]);

  // The checks wait for the first reset, because registers that power up at one can
  // trip them before the host reset synchronizer has acted. The flag's start value holds
  // in simulation only, and synthesis drops the flag because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge host_clk) begin
    if (reset_seen && !host_rst && hold_valid && !writer_flush) begin
      assert (writer_ready) else $error("aqe_doorbell: doorbell held while the writer is full");
    end
  end

endmodule
