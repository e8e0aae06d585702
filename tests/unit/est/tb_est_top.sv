// ===========================================================================
// tb_est_top.sv  Self-checking testbench of the estimator domain
// ===========================================================================

`timescale 1ps / 1ps

module tb_est_top;

  // =========================================================================
  // Clocks
  // =========================================================================

  // Slightly detuned periods let the three clocks drift through every phase.
  logic clk_dp = 1'b0, clk_est = 1'b0, clk_ctl = 1'b0;

  always #4163  clk_dp  = ~clk_dp;
  always #6250  clk_est = ~clk_est;
  always #12507 clk_ctl = ~clk_ctl;

  // =========================================================================
  // Design under test and beam stream FIFOs
  // =========================================================================

  logic rst_dp = 1'b1, rst_est = 1'b1, rst_ctl = 1'b1, queue_reset = 1'b0;

  logic [3:0]     stream_wr_en = '0, stream_full, stream_wr_in_reset;
  logic [4*36-1:0] stream_wr_data = '0;
  logic [4*36-1:0] stream_rd_data;
  logic [3:0]     stream_empty, stream_in_reset, stream_rd_en;

  for (genvar b = 0; b < 4; b++) begin : beam
    async_fifo #(.WIDTH(36), .DEPTH(512)) stream (
      .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_en(stream_wr_en[b]),
      .wr_data(stream_wr_data[36*b +: 36]), .wr_full(stream_full[b]),
      .wr_in_reset(stream_wr_in_reset[b]),
      .rd_clk(clk_est), .rd_rst(rst_est), .rd_en(stream_rd_en[b]),
      .rd_data(stream_rd_data[36*b +: 36]), .rd_empty(stream_empty[b]),
      .rd_in_reset(stream_in_reset[b])
    );
  end

  logic [14:0] level, commit_count = '0;
  logic        peek_restart = 1'b0, peek_valid, peek_next = 1'b0, commit_valid = 1'b0;
  logic [31:0] peek_data;
  logic [15:0] pings_dropped;
  logic        ping_complete, ping_dropped, queue_in_reset;

  est_top dut (
    .clk_est, .rst_est,
    .stream_rd_data, .stream_empty, .stream_in_reset, .stream_rd_en,
    .clk_ctl, .rst_ctl, .queue_reset,
    .level, .peek_restart, .peek_valid, .peek_data, .peek_next,
    .commit_valid, .commit_count,
    .pings_dropped, .ping_complete, .ping_dropped, .queue_in_reset,
    .capture_arm(1'b0), .capture_done(), .capture_ping(), .capture_commit(),
    .capture_address(11'd0), .capture_data()
  );

  // =========================================================================
  // Expected words and checks
  // =========================================================================

  string       case_dir;
  logic [31:0] expected [$];
  int          errors = 0;
  int          committed = 0;
  int          complete_pulses = 0, dropped_pulses = 0;
  int          bad_restart = 0, bad_trailer = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // ping_complete may not lead the level that counts the trailer
  int trailer_end [$];
  int resets = 0;

  always @(posedge clk_ctl) begin
    if (ping_complete) begin
      #1;
      if (resets == 0 && complete_pulses < trailer_end.size() &&
          committed + 32'(level) < trailer_end[complete_pulses])
        fail($sformatf("ping_complete with %0d words published, trailer ends at %0d",
                       committed + 32'(level), trailer_end[complete_pulses]));
      complete_pulses++;
    end
    if (ping_dropped) dropped_pulses++;
  end

  // ---- whole records on both sides of the queue ----
  // clk_est: every pushed record is 7 words, marked last on its seventh,
  // and starts with a header, cell or trailer word. Positions count from
  // the last queue reset, so a partial record left in the ring shows here.
  int         record_position = 0, records_pushed = 0;
  logic [7:0] lead;

  always @(posedge clk_est)
    if (dut.queue.est_side_rst) begin
      record_position = 0;
    end else if (dut.queue.wr_push) begin
      lead = dut.queue.wr_data[31:24];
      if (dut.queue.wr_last != (record_position == 6))
        fail($sformatf("queue word %0d of a record pushed with last %b", record_position,
                       dut.queue.wr_last));
      // cell, header or trailer
      if (record_position == 0 &&
          !((lead[7:4] == 4'h1 && !lead[0]) || lead == 8'h20 || lead[7:1] == 7'h18))
        fail($sformatf("record pushed starting with %08h", dut.queue.wr_data));
      if (record_position == 6) records_pushed++;
      record_position = (record_position + 1) % 7;
    end

  // clk_ctl: the level is a multiple of 7 whenever the host has committed
  // whole records since the queue left reset.
  int          commit_offset = 0, level_checks = 0;
  logic [14:0] commit_seen = '0, commit_step;

  always @(posedge clk_ctl) begin
    #1;
    if (queue_in_reset) begin
      commit_offset = 0;
      commit_seen   = '0;
    end else begin
      commit_step   = dut.queue.commit_ptr - commit_seen;
      commit_seen   = dut.queue.commit_ptr;
      commit_offset = (commit_offset + int'(commit_step)) % 7;
      if (commit_offset == 0) begin
        level_checks++;
        if (level % 7 != 0) fail($sformatf("level %0d after whole records", level));
      end
    end
  end

  // No control output of the design may be unknown once its resets are out.
  always @(negedge clk_ctl)
    if (!rst_ctl && ^{level, peek_valid, pings_dropped, ping_complete, ping_dropped,
                      queue_in_reset} === 1'bx)
      fail($sformatf("unknown clk_ctl output: level %h valid %b dropped %h complete %b %b in_reset %b", level, peek_valid, pings_dropped, ping_complete, ping_dropped, queue_in_reset));

  always @(negedge clk_est)
    if (!rst_est && ^stream_rd_en === 1'bx) fail("unknown stream_rd_en");

  // =========================================================================
  // Host reader (clk_ctl)
  // =========================================================================

  // A burst restarts at the committed pointer, peeks up to its length and
  // commits part of it, so later bursts read some words a second time.
  int host_on = 0, host_busy = 0;
  int burst_peek [$], burst_commit [$];
  int burst_index = 0;
  int peeked_total = 0;

  task automatic host_burst(input int peek_length, input int commit_length);
    int taken, idle, position;
    taken = 0;
    idle  = 0;

    @(negedge clk_ctl);
    peek_restart = 1'b1;
    @(negedge clk_ctl);
    peek_restart = 1'b0;

    while (taken < peek_length && idle < 40 && !queue_in_reset) begin
      peek_next = 1'b0;
      if (peek_valid) begin
        position = bad_restart ? peeked_total : committed + taken;
        if (position >= expected.size())
          fail($sformatf("extra word %08h at %0d", peek_data, position));
        else if (peek_data !== expected[position])
          fail($sformatf("word %0d is %08h, expected %08h", position, peek_data,
                         expected[position]));
        peek_next = 1'b1;
        taken++;
        peeked_total++;
        idle = 0;
      end else begin
        idle++;
      end
      @(negedge clk_ctl);
    end
    peek_next = 1'b0;

    if (!queue_in_reset && taken > 0) begin
      commit_valid = 1'b1;
      commit_count = 15'(commit_length < taken ? commit_length : taken);
      committed   += commit_length < taken ? commit_length : taken;
      @(negedge clk_ctl);
      commit_valid = 1'b0;
      commit_count = '0;
    end
  endtask

  initial begin
    forever begin
      @(negedge clk_ctl);
      if (host_on != 0 && !queue_in_reset && level != '0) begin
        host_busy = 1;
        if (burst_peek.size() == 0) begin
          host_burst(64, 64);
        end else begin
          host_burst(burst_peek[burst_index], burst_commit[burst_index]);
          burst_index = (burst_index + 1) % burst_peek.size();
        end
        host_busy = 0;
      end
    end
  end

  // =========================================================================
  // Script
  // =========================================================================

  int gap = 8;

  // At the real sample rate the backlog in a beam stream stays small, so the
  // autocorrelators keep up without back-pressure.
  int real_rate = 0, backlog_limit = 16, backlog_max = 0;
  int pushed = 0, popped = 0;

  always @(posedge clk_est)
    if (stream_rd_en[0] && !stream_empty[0]) popped++;

  task automatic push(input logic [4*36-1:0] words, input logic [3:0] mask = 4'hF);
    @(negedge clk_dp);
    if (real_rate != 0 && pushed - popped > backlog_max) backlog_max = pushed - popped;
    if (real_rate != 0 && pushed - popped > backlog_limit)
      fail($sformatf("beam stream backlog of %0d words at the real sample rate",
                     pushed - popped));
    while (|stream_full || |stream_wr_in_reset) @(negedge clk_dp);
    pushed++;
    stream_wr_data = words;
    stream_wr_en   = mask;
    @(negedge clk_dp);
    stream_wr_en   = 4'h0;
    if (words[35:34] == 2'd0)
      repeat (gap) @(negedge clk_dp);
  endtask

  task automatic wait_host_idle();
    while (host_busy != 0) @(negedge clk_ctl);
  endtask

  // One access in the first clk_ctl cycle after the queue leaves reset.
  task automatic first_access();
    while (!queue_in_reset) @(negedge clk_ctl);
    while (queue_in_reset) @(negedge clk_ctl);
    if (level != '0 || peek_valid) fail("queue not empty after its reset");
    peek_next    = 1'b1;
    commit_valid = 1'b1;
    commit_count = 15'd5;
    @(negedge clk_ctl);
    peek_next    = 1'b0;
    commit_valid = 1'b0;
    commit_count = '0;
    if (level != '0 || peek_valid) fail("access after reset changed the queue");
  endtask

  task automatic do_reset(input string domain);
    int saved;
    resets++;
    saved   = host_on;
    host_on = 0;
    wait_host_idle();
    if (domain == "dp") begin
      @(negedge clk_dp);
      rst_dp = 1'b1;
      repeat (5) @(negedge clk_dp);
      rst_dp = 1'b0;
    end else if (domain == "est") begin
      @(negedge clk_est);
      rst_est = 1'b1;
      repeat (5) @(negedge clk_est);
      rst_est = 1'b0;
      first_access();
    end else if (domain == "ctl") begin
      @(negedge clk_ctl);
      rst_ctl = 1'b1;
      repeat (3) @(negedge clk_ctl);
      rst_ctl = 1'b0;
      first_access();
    end else if (domain == "queue") begin
      @(negedge clk_ctl);
      queue_reset = 1'b1;
      @(negedge clk_ctl);
      queue_reset = 1'b0;
      first_access();
    end else begin
      fail({"unknown reset domain ", domain});
    end
    host_on = saved;
  endtask

  initial begin
    int          fd, count, value, timeout;
    string       line, command, argument;
    logic [35:0] w0, w1, w2, w3;
    logic [31:0] word;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TB FAIL no +case");
      $finish;
    end
    void'($value$plusargs("bad_restart=%d", bad_restart));

    fd = $fopen({case_dir, "/expected.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL cannot open expected.txt");
      $finish;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%h", word));
        expected.push_back(word);
      end
    end
    $fclose(fd);

    void'($value$plusargs("bad_trailer=%d", bad_trailer));
    for (int k = 0; k + 7 <= expected.size(); k += 7) begin
      word = expected[k];
      if (word[31:28] == 4'h3) trailer_end.push_back(k + 7 + 7 * bad_trailer);
    end

    repeat (4) @(negedge clk_ctl);
    rst_dp  = 1'b0;
    rst_est = 1'b0;
    rst_ctl = 1'b0;
    repeat (10) @(negedge clk_ctl);

    fd = $fopen({case_dir, "/stim.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL cannot open stim.txt");
      $finish;
    end

    while ($fgets(line, fd) != 0) begin
      command = "";
      void'($sscanf(line, "%s", command));
      if (command == "" || command[0] == "#") continue;

      if (command == "w") begin
        count = $sscanf(line, "%s %h %h %h %h", command, w0, w1, w2, w3);
        if (count != 5) fail({"bad line ", line});
        push({w3, w2, w1, w0});
      end else if (command == "wm") begin
        logic [3:0] mask;
        count = $sscanf(line, "%s %h %h %h %h %h", command, mask, w0, w1, w2, w3);
        if (count != 6) fail({"bad line ", line});
        push({w3, w2, w1, w0}, mask);
      end else if (command == "gap") begin
        void'($sscanf(line, "%s %d", command, gap));
      end else if (command == "real_rate") begin
        void'($sscanf(line, "%s %d", command, real_rate));
        pushed = popped;
      end else if (command == "host") begin
        void'($sscanf(line, "%s %d", command, value));
        host_on = value;
        if (value == 0) wait_host_idle();
      end else if (command == "burst") begin
        int peek_length, commit_length;
        if ($sscanf(line, "%s %d %d", command, peek_length, commit_length) != 3)
          fail({"bad line ", line});
        burst_peek.push_back(peek_length);
        burst_commit.push_back(commit_length);
      end else if (command == "settle") begin
        void'($sscanf(line, "%s %d", command, value));
        while (!(&stream_empty)) @(negedge clk_est);
        repeat (value) @(negedge clk_est);
      end else if (command == "wait") begin
        void'($sscanf(line, "%s %d", command, value));
        repeat (value) @(negedge clk_est);
      end else if (command == "drain") begin
        void'($sscanf(line, "%s %d", command, value));
        timeout = 0;
        while (committed < value && timeout < 400000) begin
          @(negedge clk_ctl);
          timeout++;
        end
        if (committed < value)
          fail($sformatf("drain timed out at %0d of %0d words", committed, value));
      end else if (command == "reset") begin
        void'($sscanf(line, "%s %s", command, argument));
        do_reset(argument);
      end else if (command == "expect_dropped") begin
        void'($sscanf(line, "%s %d", command, value));
        if (32'(pings_dropped) != value)
          fail($sformatf("pings_dropped %0d, expected %0d", pings_dropped, value));
      end else if (command == "expect_drop_pulses") begin
        void'($sscanf(line, "%s %d", command, value));
        if (dropped_pulses != value)
          fail($sformatf("%0d ping_dropped pulses, expected %0d", dropped_pulses, value));
      end else if (command == "expect_complete") begin
        void'($sscanf(line, "%s %d", command, value));
        if (complete_pulses != value)
          fail($sformatf("%0d ping_complete pulses, expected %0d", complete_pulses, value));
      end else if (command == "end") begin
        break;
      end else begin
        fail({"unknown command ", command});
      end
    end
    $fclose(fd);

    // nothing may follow the expected words
    host_on = 0;
    wait_host_idle();
    repeat (200) @(negedge clk_ctl);
    if (committed != expected.size())
      fail($sformatf("host committed %0d of %0d words", committed, expected.size()));
    if (level != '0) fail($sformatf("%0d words left in the queue", level));
    if (record_position != 0)
      fail($sformatf("%0d words of a record left in the queue", record_position));
    if (level_checks == 0) fail("level never checked");

    if (real_rate != 0) $display("largest beam stream backlog %0d words", backlog_max);
    if (errors == 0) $display("TB PASS %0d words, %0d records, level checked in %0d cycles",
                              committed, records_pushed, level_checks);
    else             $display("TB FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("TB FAIL simulation time-out");
    $finish;
  end

endmodule
