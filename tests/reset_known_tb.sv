`timescale 1ns/1ps
module reset_known_tb;

  import aqe_pkg::*;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real HOST_PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int HOST_BUFFERS = 16;
  localparam int ACK_DELAY = 12;
  localparam logic [10:0] QUEUE = 11'd5;
  localparam logic [7:0] OWNER = 8'd7;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  always #(CORE_PERIOD_NS / 2) clk = !clk;
  initial begin
    #0.23;
    forever #(HOST_PERIOD_NS / 2) host_clk = !host_clk;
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // KNOWN OUTPUTS
  // Checked from the first edge after both reset pins have risen, and the
  // data of a link only while its valid is high.
  bit checking = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int host_samples = 0;

  task automatic expect_known(string name, bit is_unknown, string value);
    if (is_unknown) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%0.3f ns: %s is unknown (%s)", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      expect_known("cmd_credit", $isunknown(cmd_credit), $sformatf("%b", cmd_credit));
      expect_known("rsp_valid", $isunknown(rsp_valid), $sformatf("%b", rsp_valid));
      expect_known("hw_valid", $isunknown(hw_valid), $sformatf("%b", hw_valid));
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
      expect_known("rsp_data", rsp_valid === 1'b1 && $isunknown(rsp_data), $sformatf("%h", rsp_data));
      expect_known("hw_addr or hw_tag", hw_valid === 1'b1 && $isunknown({hw_addr, hw_tag}), $sformatf("%h %h", hw_addr, hw_tag));
      expect_known("hw_data", hw_valid === 1'b1 && $isunknown(hw_data), $sformatf("%h", hw_data));
    end
  end

  always @(negedge host_clk) begin
    if (checking) begin
      host_samples++;
      expect_known("db_ready", $isunknown(db_ready), $sformatf("%b", db_ready));
    end
  end

  // HOST BRIDGE
  // Credits start four cycles after the reset pin rises, and every host write
  // is acknowledged a fixed time later and gives its credit back.
  int credits_to_return = 0;
  int writes = 0;
  logic [5:0] pending_tags [$];
  int pending_times [$];
  int core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge clk) begin
    hw_credit <= 1'b0;
    ack_valid <= 1'b0;
    if (rst_n && credits_to_return > 0) begin
      hw_credit <= 1'b1;
      credits_to_return--;
    end
    if (hw_valid === 1'b1) begin
      writes++;
      pending_tags.push_back(hw_tag);
      pending_times.push_back(core_cycle + ACK_DELAY);
    end
    if (pending_times.size() > 0 && pending_times[0] <= core_cycle) begin
      ack_valid <= 1'b1;
      ack_tag <= pending_tags.pop_front();
      void'(pending_times.pop_front());
      credits_to_return++;
    end
  end

  // COMMAND SENDER
  int credits = 0;
  int sent = 0;
  int responses = 0;
  int bad_status = 0;

  always @(posedge clk) begin
    if (checking && cmd_credit === 1'b1) begin
      credits <= credits + 1;
    end
    if (checking && rsp_valid === 1'b1 && rsp_ready) begin
      responses <= responses + 1;
      if (rsp_data[19:16] != STATUS_OK && rsp_data[19:16] != STATUS_EMPTY) begin
        bad_status <= bad_status + 1;
        $display("%0.3f ns: response %h has status %0d", $realtime, rsp_data[15:0], rsp_data[19:16]);
      end
    end
  end

  task automatic send(logic [3:0] opcode, logic [511:0] payload);
    @(negedge clk);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    cmd_valid = 1'b1;
    cmd_hdr = '0;
    cmd_hdr[3:0] = opcode;
    cmd_hdr[14:4] = QUEUE;
    cmd_hdr[30:15] = 16'(sent);
    cmd_hdr[38:31] = OWNER;
    cmd_payload = payload;
    sent++;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic ring(logic [15:0] head);
    @(negedge host_clk);
    db_valid = 1'b1;
    db_data = '0;
    db_data[26:16] = QUEUE;
    db_data[15:0] = head;
    do begin
      @(posedge host_clk);
    end while (db_ready !== 1'b1);
    @(negedge host_clk);
    db_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [511:0] config_payload;
    repeat (RESET_CYCLES) @(negedge clk);
    fork
      rst_n = 1'b1;
      begin
        repeat (4) @(negedge clk);
        credits_to_return = HOST_BUFFERS;
      end
      begin
        repeat (3) @(negedge host_clk);
        host_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    checking = 1'b1;

    config_payload = '0;
    config_payload[63:0] = 64'h0000_0000_0010_0000;
    config_payload[67:64] = 4'd4;
    config_payload[79:72] = OWNER;
    config_payload[80] = 1'b1;
    send(OPCODE_CFG_WR, config_payload);
    for (int slot = 0; slot < 4; slot++) begin
      send(OPCODE_ENQ, {16{32'hc0de_0000 + slot}});
    end
    send(OPCODE_CFG_RD, '0);
    send(OPCODE_DEQ, '0);
    send(OPCODE_STAT_RD, '0);
    ring(16'd2);
    send(OPCODE_DEQ, '0);
    @(negedge clk);
    rsp_ready = 1'b0;
    send(OPCODE_ENQ, {16{32'hfeed_0004}});
    repeat (20) @(negedge clk);
    rsp_ready = 1'b1;

    while (core_samples < RUN_CYCLES) begin
      @(negedge clk);
    end
    if (unknown == 0 && responses == sent && bad_status == 0 && writes == 5 && core_samples >= RUN_CYCLES) begin
      $display("RESET KNOWN PASS: %0d core and %0d host samples, %0d commands, %0d responses, %0d host writes",
               core_samples, host_samples, sent, responses, writes);
    end else begin
      $display("RESET KNOWN FAIL: %0d unknown samples, %0d of %0d responses, %0d bad status, %0d of 5 host writes",
               unknown, responses, sent, bad_status, writes);
      $error("control outputs after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD_NS * (RUN_CYCLES + 200));
    $display("RESET KNOWN FAIL: the sequence did not finish, %0d of %0d responses", responses, sent);
    $error("watchdog");
    $finish;
  end

endmodule
