`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // CLOCKS
  // Both clocks come from one tester source in shift, so they run in phase.
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) host_clk = !host_clk;

  // PORTS
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic cmd_credit;
  logic rsp_valid;
  logic [127:0] rsp_data;
  logic hw_valid;
  logic [63:0] hw_addr;
  logic [511:0] hw_data;
  logic [5:0] hw_tag;
  logic db_ready;

  aqe_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .host_clk(host_clk),
    .host_rst_n(1'b1),
    .cmd_valid(1'b0),
    .cmd_hdr(64'd0),
    .cmd_payload(512'd0),
    .cmd_credit(cmd_credit),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(1'b0),
    .hw_valid(hw_valid),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .hw_tag(hw_tag),
    .hw_credit(1'b0),
    .ack_valid(1'b0),
    .ack_tag(6'd0),
    .db_valid(1'b0),
    .db_data(64'd0),
    .db_ready(db_ready),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int seed = 1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $error("no +inverted%0d", chain);
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // SHIFT AND COMPARE
  // A bit driven at the falling edge of cycle t passes one flop a rising
  // edge, so it is at the output at the falling edge of cycle t + length.
  bit sent [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;

  initial begin
    int cycles;
    int state;
    #1;
    cycles = 2 * longest + 4;
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain];
        if (source >= 0) begin
          expected = sent[chain][source] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state * 1103515245 + 12345;
        sent[chain][cycle] = state[16];
        scan_in[chain] = state[16];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && checked[chain] >= length[chain] && length[chain] > 0;
      failed += !good;
      $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d %s", chain, length[chain],
               inverted[chain], checked[chain], mismatches[chain], good ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles of %0.1f ns", CHAINS, cycles, PERIOD_NS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
