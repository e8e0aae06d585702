// ===========================================================================
// tb_beam.sv  Self-checking testbench of coef_gen and four beam units
// ===========================================================================

`timescale 1ps / 1ps

module tb_beam;

  parameter INTERP_FILE = "rtl/tables/interp.hex";
  parameter SINE_FILE   = "rtl/tables/sine_quarter.hex";

  localparam int MAX_BUS    = 65536;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_STREAM = 1024;
  localparam int MAX_COEF   = 4 * 512;
  localparam int GEN_CYCLES = 1200;
  localparam int SHOW       = 10;

  // =========================================================================
  // Case files
  // =========================================================================

  logic [31:0]  params [25];
  logic [71:0]  bus_words [MAX_BUS];
  logic [267:0] events [MAX_EVENTS];
  logic [15:0]  weights [1024];
  logic [47:0]  coef_expect [MAX_COEF];
  logic [99:0]  stream_expect [4 * MAX_STREAM];

  string case_dir;
  int    bus_count, event_count, run_count;
  int    stream_count [4];
  int    ping_start [4][3];
  logic [31:0] n_start, n_end;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR given");
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/bus.hex"}, bus_words);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/coef.hex"}, coef_expect);
    $readmemh({case_dir, "/expect.hex"}, stream_expect);
    n_start     = params[0];
    n_end       = params[1];
    bus_count   = int'(params[2]);
    event_count = int'(params[3]);
    run_count   = int'(params[4]);
    for (int b = 0; b < 4; b++) begin
      stream_count[b] = int'(params[5 + b]);
      for (int p = 0; p < 3; p++) ping_start[b][p] = int'(params[13 + 3 * b + p]);
    end
    if (bus_count > MAX_BUS || event_count > MAX_EVENTS || run_count > 4)
      $fatal(1, "case larger than the testbench arrays");
    for (int b = 0; b < 4; b++)
      if (stream_count[b] > MAX_STREAM) $fatal(1, "case larger than the testbench arrays");
  end

  // =========================================================================
  // Clocks, resets and the sample index
  // =========================================================================

  logic clk_dp = 1'b0, clk_ctl = 1'b0;
  logic rst_dp = 1'b1, rst_ctl = 1'b1;

  always #4167 clk_dp = !clk_dp;
  always #12500 clk_ctl = !clk_ctl;

  initial begin
    #100000;
    @(posedge clk_dp) rst_dp = 1'b0;
    @(posedge clk_ctl) rst_ctl = 1'b0;
  end

  // n advances every 50 clk_dp cycles (2.4 MS/s at 120 MHz)
  logic [31:0] n_local;
  int          n_phase;
  longint      cycle;

  initial begin
    n_local = 32'd0;
    n_phase = 0;
    cycle   = 0;
    #1;
    n_local = n_start;
  end

  always @(posedge clk_dp) begin
    cycle <= cycle + 1;
    if (n_phase == 49) begin
      n_phase <= 0;
      n_local <= n_local + 32'd1;
    end else begin
      n_phase <= n_phase + 1;
    end
  end

  function automatic logic reached(input logic [31:0] now, input logic [31:0] mark);
    return $signed(now - mark) >= 0;
  endfunction

  // Reproducible pseudo-random bits
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  always @(posedge clk_dp) random_state <= xorshift(random_state);

  // =========================================================================
  // Checks
  // =========================================================================

  int checks = 0, errors = 0;
  int stream_next [4] = '{0, 0, 0, 0};

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOW) $display("ERROR at n=%08h: %s", n_local, message);
  endtask

  // =========================================================================
  // Devices under test
  // =========================================================================

  logic         bus_valid = 1'b0;
  logic [6:0]   bus_element = '0;
  logic [7:0]   bus_m = '0;
  logic [15:0]  bus_i = '0, bus_q = '0;
  logic         desc_valid = 1'b0;
  logic [226:0] desc_data = '0;
  logic         trailer_valid = 1'b0;
  logic [223:0] trailer_data = '0;
  logic         wgt_wr_en = 1'b0;
  logic         wgt_wr_bank = 1'b0;
  logic [8:0]   wgt_wr_addr = '0;
  logic [15:0]  wgt_wr_data = '0;

  logic         coef_wr_en, coef_wr_bank, gen_done;
  logic [1:0]   coef_wr_beam;
  logic [6:0]   coef_wr_element;
  logic [40:0]  coef_wr_data;

  logic [3:0]   stream_wr_en, stream_full, tag_error;
  logic [3:0]   stream_in_reset = 4'd0;
  logic [35:0]  stream_wr_data [4];

  coef_gen #(.SINE_FILE(SINE_FILE)) u_gen (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .clk_ctl         (clk_ctl),
    .rst_ctl         (rst_ctl),
    .wgt_wr_en       (wgt_wr_en),
    .wgt_wr_bank     (wgt_wr_bank),
    .wgt_wr_addr     (wgt_wr_addr),
    .wgt_wr_data     (wgt_wr_data),
    .coef_wr_en      (coef_wr_en),
    .coef_wr_beam    (coef_wr_beam),
    .coef_wr_bank    (coef_wr_bank),
    .coef_wr_element (coef_wr_element),
    .coef_wr_data    (coef_wr_data),
    .gen_done        (gen_done)
  );

  // Word trains as in bf_top
  logic         desc_word_valid, trailer_word_valid;
  logic [2:0]   desc_word_index, trailer_word_index;
  logic [31:0]  desc_word, trailer_word;

  word_feed #(.HOLD(1'b0), .MIN_LOAD_GAP(9)) u_desc_feed (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .load       (desc_valid),
    .data       (desc_data[223:0]),
    .word_valid (desc_word_valid),
    .word_index (desc_word_index),
    .word       (desc_word)
  );

  word_feed u_trailer_feed (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .load       (trailer_valid),
    .data       (trailer_data),
    .word_valid (trailer_word_valid),
    .word_index (trailer_word_index),
    .word       (trailer_word)
  );

  for (genvar b = 0; b < 4; b++) begin : g_beam
    beam_unit #(.BEAM(b), .INTERP_FILE(INTERP_FILE)) u_beam (
      .clk_dp          (clk_dp),
      .rst_dp          (rst_dp),
      .bus_valid       (bus_valid),
      .bus_element     (bus_element),
      .bus_m           (bus_m),
      .bus_i           (bus_i),
      .bus_q           (bus_q),
      .n_local         (n_local),
      .desc_word_valid (desc_word_valid),
      .desc_word_index (desc_word_index),
      .desc_word       (desc_word),
      .coef_wr_en      (coef_wr_en && coef_wr_beam == 2'(b)),
      .coef_wr_bank    (coef_wr_bank),
      .coef_wr_element (coef_wr_element),
      .coef_wr_data    (coef_wr_data),
      .trailer_word_valid (trailer_word_valid),
      .trailer_word_index (trailer_word_index),
      .trailer_word       (trailer_word),
      .stream_wr_en    (stream_wr_en[b]),
      .stream_wr_data  (stream_wr_data[b]),
      .stream_full     (stream_full[b]),
      .stream_in_reset (stream_in_reset[b]),
      .tag_error       (tag_error[b])
    );
  end

  // =========================================================================
  // Element bus
  // =========================================================================

  // Sample m goes out once n_local reaches 4 * (m + 8), one word per cycle
  // with about a quarter of the cycles idle.
  int bus_next = 0;

  always @(posedge clk_dp) begin
    bus_valid <= 1'b0;
    if (!rst_dp && bus_next < bus_count) begin
      logic [31:0] m;
      m = bus_words[bus_next][71:40];
      if (reached(n_local, (m + 32'd10) << 2))
        fail($sformatf("bus behind, sample %08h still waiting", m));
      if (reached(n_local, (m + 32'd8) << 2) && random_state[1:0] != 2'd0) begin
        bus_valid   <= 1'b1;
        bus_m       <= m[7:0];
        bus_element <= bus_words[bus_next][38:32];
        bus_i       <= bus_words[bus_next][31:16];
        bus_q       <= bus_words[bus_next][15:0];
        bus_next    <= bus_next + 1;
      end
    end
  end

  // =========================================================================
  // Descriptors, trailers and weight tables
  // =========================================================================

  int     event_next = 0;
  int     runs_started = 0;
  longint run_start_cycle;
  int     weight_table = -1;
  logic   weight_half;
  int     reset_hold = 0;
  int     resume_ping = -1;

  // A clk_dp reset is asserted at a clock edge and held for eight cycles
  always @(posedge clk_dp) begin
    if (reset_hold > 0) begin
      reset_hold <= reset_hold - 1;
      if (reset_hold == 1) rst_dp = 1'b0;
    end
  end

  always @(posedge clk_dp) begin
    desc_valid    <= 1'b0;
    trailer_valid <= 1'b0;
    if (!rst_dp && event_next < event_count && reached(n_local, events[event_next][267:236])) begin
      case (events[event_next][235:228])
        8'd1: begin
          $display("descriptor at n=%08h, window %s", n_local, g_beam[0].u_beam.state == 3'd0 ? "idle" : "busy");
          desc_valid      <= 1'b1;
          desc_data       <= events[event_next][226:0];
          runs_started    <= runs_started + 1;
          run_start_cycle <= cycle;
        end
        8'd2: begin
          trailer_valid <= 1'b1;
          trailer_data  <= events[event_next][223:0];
        end
        8'd3: begin
          weight_table = int'(events[event_next][7:0]);
          weight_half  = events[event_next][8];
        end
        8'd4: begin
          rst_dp      = 1'b1;
          reset_hold  <= 8;
          resume_ping = int'(events[event_next][7:0]);
          $display("clk_dp reset at n=%08h after %0d words of beam 0", n_local, stream_next[0]);
        end
        8'd5: stream_in_reset <= events[event_next][3:0];
        default: fail("unknown event");
      endcase
      event_next <= event_next + 1;
    end
  end

  // Host copy into the snapshot table, one word per clk_ctl cycle
  always @(posedge clk_ctl) begin
    wgt_wr_en <= 1'b0;
    if (weight_table >= 0) begin
      for (int k = 0; k < 512; k++) begin
        wgt_wr_en   <= 1'b1;
        wgt_wr_bank <= weight_half;
        wgt_wr_addr <= 9'(k);
        wgt_wr_data <= weights[512 * weight_table + k];
        @(posedge clk_ctl);
      end
      wgt_wr_en    <= 1'b0;
      weight_table = -1;
    end
  end

  // =========================================================================
  // Coefficient writes
  // =========================================================================

  int   coef_writes = 0;
  int   runs_done = 0;
  logic gen_done_last = 1'b0;

  always @(posedge clk_dp) begin
    gen_done_last <= gen_done;
    if (desc_valid) coef_writes <= 0;

    if (coef_wr_en) begin
      logic [47:0] expect_word;
      expect_word = coef_expect[512 * (runs_started - 1) + 128 * int'(coef_wr_beam) + int'(coef_wr_element)];
      checks++;
      if (coef_wr_data != expect_word[40:0] || coef_wr_bank != expect_word[44])
        fail($sformatf("run %0d beam %0d element %0d: coefficient %011h bank %0d, expected %011h bank %0d",
                       runs_started - 1, coef_wr_beam, coef_wr_element, coef_wr_data, coef_wr_bank,
                       expect_word[40:0], expect_word[44]));
      coef_writes <= coef_writes + 1;
    end

    if (gen_done && !gen_done_last) begin
      checks++;
      runs_done <= runs_done + 1;
      if (coef_writes != 512) fail($sformatf("generator wrote %0d coefficients", coef_writes));
      if (cycle - run_start_cycle > longint'(GEN_CYCLES))
        fail($sformatf("generator took %0d cycles", cycle - run_start_cycle));
      else
        $display("generator run %0d: %0d cycles", runs_done, cycle - run_start_cycle);
    end
  end

  // =========================================================================
  // Beam streams
  // =========================================================================

  always @(posedge clk_dp) begin
    for (int b = 0; b < 4; b++) begin
      stream_full[b] <= random_state[8 + 3 * b +: 3] == 3'd0;

      // Words cut off by a clk_dp reset are lost, and the check goes on
      // with the first word of the next ping.
      if (rst_dp && resume_ping >= 0) stream_next[b] <= ping_start[b][resume_ping];

      if (stream_wr_en[b]) begin
        checks++;
        if (stream_full[b]) fail($sformatf("beam %0d wrote into a full stream", b));
        if (stream_in_reset[b]) fail($sformatf("beam %0d wrote into a stream in reset", b));
        if (stream_next[b] >= stream_count[b]) begin
          fail($sformatf("beam %0d: extra stream word %09h", b, stream_wr_data[b]));
        end else begin
          logic [99:0] expect_word;
          expect_word = stream_expect[MAX_STREAM * b + stream_next[b]];
          if (stream_wr_data[b] != expect_word[35:0])
            fail($sformatf("beam %0d word %0d: %09h, expected %09h", b, stream_next[b],
                           stream_wr_data[b], expect_word[35:0]));
          if (!reached(n_local, expect_word[99:68]) || reached(n_local, expect_word[67:36] + 32'd1))
            fail($sformatf("beam %0d word %0d at n=%08h, outside %08h to %08h", b, stream_next[b],
                           n_local, expect_word[99:68], expect_word[67:36]));
        end
        stream_next[b] <= stream_next[b] + 1;
      end
    end
  end

  // =========================================================================
  // Known control outputs out of reset (matters in the four-state run)
  // =========================================================================

  // A reduction XOR is unknown when any bit is. Icarus 13 gives a wrong
  // $isunknown on a concatenation, so the XOR form is used throughout.
  always @(posedge clk_dp) begin
    if (!rst_dp) begin
      if (^{stream_wr_en, tag_error, coef_wr_en, gen_done} === 1'bx)
        fail("unknown control output");
      if (coef_wr_en === 1'b1 && ^{coef_wr_beam, coef_wr_element, coef_wr_bank} === 1'bx)
        fail("unknown coefficient address");
      for (int b = 0; b < 4; b++)
        if (stream_wr_en[b] === 1'b1 && ^stream_wr_data[b] === 1'bx)
          fail($sformatf("beam %0d writes unknown data", b));
    end
  end

  // =========================================================================
  // End of the case
  // =========================================================================

  initial begin
    @(negedge rst_dp);
    wait (n_local == n_end);
    repeat (10) @(posedge clk_dp);

    for (int b = 0; b < 4; b++) begin
      checks++;
      if (stream_next[b] != stream_count[b])
        fail($sformatf("beam %0d: %0d stream words, expected %0d", b, stream_next[b], stream_count[b]));
      checks++;
      if (tag_error[b] != params[9 + b][0])
        fail($sformatf("beam %0d: tag_error %0d, expected %0d", b, tag_error[b], params[9 + b][0]));
    end
    checks++;
    if (runs_done != run_count) fail($sformatf("%0d generator runs, expected %0d", runs_done, run_count));

    $display("tb_beam: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL");
    $finish;
  end

  // Guard against a hang
  initial begin
    #20ms;
    $display("RESULT: FAIL (time-out)");
    $finish;
  end

endmodule
