// Asynchronous FIFO with Gray-coded pointers crossing through two-stage synchronizers.
module aqe_async_fifo #(
  parameter int WIDTH = 27,
  parameter int DEPTH_LOG2 = 3
) (
  // WRITE SIDE
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_level,     // entries as the write side sees them

  // READ SIDE
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic                    write;
  logic                    read;

  // WRITE SIDE
  aqe_sync #(
    .WIDTH(POINTER_BITS)
  ) read_pointer_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign wr_level = write_binary - to_binary(read_gray_synced);
  assign wr_ready = !wr_rst && (wr_level < POINTER_BITS'(DEPTH));
  assign write = wr_valid && wr_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (write) begin
      memory[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  // READ SIDE
  aqe_sync #(
    .WIDTH(POINTER_BITS)
  ) write_pointer_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign rd_valid = !rd_rst && (read_gray != write_gray_synced);
  assign rd_data = memory[read_binary[DEPTH_LOG2-1:0]];
  assign read = rd_pop && rd_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

endmodule
