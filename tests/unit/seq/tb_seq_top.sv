// ===========================================================================
// tb_seq_top.sv  Sequencer and downlink unit testbench
// ===========================================================================

`timescale 1ns / 1ps

module tb_seq_top;
  import bf_pkg::*;
  import host_pkg::*;

  // ---- clock and DUT -----------------------------------------------------
  logic clk_dl = 1'b0;
  logic rst_dl = 1'b1;
  logic rst_timebase = 1'b1;

  always #10.4167 clk_dl = ~clk_dl;   // 48 MHz

  logic [31:0]         n;
  logic                cfg_req, cfg_valid = 1'b0;
  cfg_t                cfg_data = '0;
  logic                run_valid = 1'b0, run = 1'b0;
  logic [29:0]         start_index = '0;
  logic                start_late;
  logic                desc_send;
  logic [226:0]        desc_data;
  logic [1:0]          dl_d0, dl_d1;

  seq_top dut (
    .clk_dl, .rst_dl, .rst_timebase, .n,
    .cfg_req, .cfg_valid, .cfg_data, .run_valid, .run, .start_index, .start_late,
    .desc_send, .desc_data, .dl_d0, .dl_d1
  );

  // =========================================================================
  // Bookkeeping
  // =========================================================================
  int errors = 0;
  int passed = 0, failed = 0;
  int frames_checked = 0, descriptors_checked = 0, cutoffs_checked = 0;
  int flag_count [4] = '{0, 0, 0, 0};
  int scenario_errors;
  string scenario;

  task automatic error(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t ns [%s] %s", $time, scenario, text);
  endtask

  task automatic begin_scenario(input string name);
    scenario        = name;
    scenario_errors = errors;
  endtask

  task automatic end_scenario();
    if (errors == scenario_errors) begin
      passed++;
      $display("PASS %s", scenario);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", scenario, errors - scenario_errors);
    end
  endtask

  // CRC-8 as the specification states it, written bytewise so that it is
  // not the RTL's bit loop.
  function automatic logic [7:0] crc8_bytes(input logic [31:0] data);
    logic [7:0] c;
    c = 8'hFF;
    for (int b = 3; b >= 0; b--) begin
      c = c ^ data[8*b +: 8];
      for (int k = 0; k < 8; k++)
        c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    end
    return c;
  endfunction

  function automatic cfg_t make_cfg(input int period, tx, blank, cells, cell_length, window,
                                    code_length, lag_ratio, input logic [63:0] code,
                                    input int gain, sound, count, input logic [1:0] tag,
                                    input logic bank);
    cfg_t c;
    c.rx_length   = 15'(cells * cell_length);
    c.sound_speed = 16'(sound);
    c.gain        = 4'(gain);
    c.code        = code;
    c.lag_ratio   = 2'(lag_ratio);
    c.code_length = 7'(code_length);
    c.window      = 9'(window);
    c.cell_length = 7'(cell_length);
    c.cells_m1    = 8'(cells - 1);
    c.blanking    = 12'(blank);
    c.tx_length   = 12'(tx);
    c.period      = 24'(period);
    c.count       = 32'(count);
    c.tag         = tag;
    c.bank        = bank;
    return c;
  endfunction

  // ---- no unknown control output after reset ----
  // An XOR reduction is unknown when any bit is, and Icarus gets $isunknown
  // of a concatenation wrong.
  always @(posedge clk_dl)
    if (!rst_timebase && (^{n, cfg_req, desc_send, start_late, dl_d0, dl_d1}) === 1'bx)
      error($sformatf("unknown control output %b", {n, cfg_req, desc_send, start_late, dl_d0, dl_d1}));

  // =========================================================================
  // Expected schedule
  // =========================================================================
  // Events in frame-index order: a ping start (ns and its configuration),
  // or a point from which no ping flags are sent, with the gain that holds
  // from there (a timebase reset, or a jump of n forced by the testbench).
  logic [31:0] event_position [256];
  bit          event_is_ping  [256];
  cfg_t        event_cfg      [256];
  int          event_count = 0;

  task automatic add_event(input logic [31:0] position, input bit is_ping, input cfg_t c);
    event_position[event_count] = position;
    event_is_ping[event_count]  = is_ping;
    event_cfg[event_count]      = c;
    event_count++;
  endtask

  function automatic logic [23:0] expected_fields(input logic [31:0] t);
    logic [31:0] d;
    logic [14:0] o;
    cfg_t        c;
    logic [63:0] code;
    int          bit_index;
    logic        tx_on, tx_phase, start, rx;
    for (int i = event_count - 1; i >= 0; i--) begin
      d = t - event_position[i];
      if (!d[31]) begin
        c        = event_cfg[i];
        if (!event_is_ping[i]) return {t[15:0], 4'b0000, c.gain};
        o        = 15'(d >> 2);
        start    = d == 0;
        tx_on    = d < 32'(4 * c.tx_length);
        code      = c.code;
        bit_index = int'(o) % int'(c.code_length);
        tx_phase  = tx_on && code[bit_index];
        rx       = (o >= 15'(c.tx_length) + 15'(c.blanking)) &&
                   (32'(o) < 32'(c.tx_length) + 32'(c.blanking) + 32'(c.rx_length)) &&
                   d < 32'h0100_0000;
        return {t[15:0], tx_on, tx_phase, start, rx, c.gain};
      end
    end
    return {t[15:0], 4'b0000, RESET_GAIN};
  endfunction

  // ---- answer model ------------------------------------------------------
  cfg_t        answers [16];
  int          answer_count = 0, answer_next = 0;
  int          answer_delay = 7;
  bit          answer_enable = 1'b1;
  logic [31:0] expected_ms [16];
  int          ms_head = 0, ms_tail = 0;
  logic [15:0] expected_ping = '0;
  bit          expect_run_on = 1'b0;
  logic [23:0] active_period = RESET_PERIOD[23:0];
  int          late_pulses = 0, cfg_requests = 0;

  always @(posedge clk_dl) begin
    if (start_late) late_pulses++;
    if (cfg_req) cfg_requests++;
  end

  task automatic queue_answer(input cfg_t c);
    answers[answer_count % 16] = c;
    answer_count++;
  endtask

  task automatic expect_ping(input logic [31:0] ms);
    expected_ms[ms_tail % 16] = ms;
    ms_tail++;
  endtask

  // Every cut-off must be an expected one, at n = 4 * (ms - CUTOFF).
  // The answer follows after answer_delay cycles, and the descriptor must
  // come one cycle after it with the expected fields.
  cfg_t        pending_answer;
  logic [31:0] pending_ms;
  bit          pending = 1'b0;

  always @(posedge clk_dl) begin
    if (cfg_req) begin
      if (ms_head == ms_tail) error($sformatf("cut-off at n=%08h with no ping expected", n));
      else begin
        pending_ms = expected_ms[ms_head % 16];
        ms_head++;
        if (n != {pending_ms[29:0] - 30'd16, 2'b00})
          error($sformatf("cut-off at n=%08h, expected %08h", n,
                          {pending_ms[29:0] - 30'd16, 2'b00}));
        cutoffs_checked++;
        if (answer_enable && answer_next < answer_count) begin
          pending_answer = answers[answer_next % 16];
          answer_next++;
          pending = 1'b1;
          fork
            begin
              repeat (answer_delay) @(posedge clk_dl);
              cfg_data  <= pending_answer;
              cfg_valid <= 1'b1;
              @(posedge clk_dl);
              cfg_valid <= 1'b0;
            end
          join_none
        end
      end
    end
  end

  // The register stage of the descriptor puts it one edge after the edge
  // that samples the answer.
  logic [226:0] want;
  bit           answer_seen;
  int           descriptors_seen = 0;

  always @(posedge clk_dl) begin
    answer_seen = cfg_valid && pending;
    #1;
    if (desc_send) begin
      descriptors_seen++;
      if (!answer_seen) error("descriptor without an answer");
      else begin
        want = {cfg_data.tag, cfg_data.bank,
                8'h00, cfg_data.period,
                cfg_data.sound_speed, cfg_data.gain, 12'h000,
                1'b0, cfg_data.cell_length, 1'b0, cfg_data.code_length,
                cfg_data.lag_ratio, 5'h00, cfg_data.window,
                4'h0, cfg_data.tx_length, 4'h0, cfg_data.blanking,
                pending_ms,
                cfg_data.count,
                4'h2, 4'h0, cfg_data.cells_m1, expected_ping};
        if (desc_data !== want)
          error($sformatf("descriptor %h, expected %h", desc_data, want));
        descriptors_checked++;
        add_event({pending_ms[29:0], 2'b00}, 1'b1, cfg_data);
        active_period = cfg_data.period;
        expected_ping++;
        if (expect_run_on) expect_ping(pending_ms + 32'(cfg_data.period));
      end
    end else if (answer_seen)
      error("no descriptor after the answer");
    if (answer_seen) pending = 1'b0;
  end

  // =========================================================================
  // Downlink decoder
  // =========================================================================
  // A frame starts in the first cycle of a card sample period, when n has
  // just moved, and must carry index n + 1. A clk_dl reset acts only at a
  // frame load through a two-flop synchronizer, so every frame is whole or
  // 40 low bits. A frame that starts 5 or more cycles into the reset must
  // be low, one that starts 6 or more cycles after it must be whole, and one
  // in between may be either.
  logic [31:0] last_n = '0;
  logic [39:0] bits;
  int          bit_count = -1;
  logic [31:0] frame_for;
  int          cycles_in_period = 0;
  bit          frame_check = 1'b0;
  int          settle_periods = 0;
  int          reset_cycles = 0, since_reset = 1000;
  bit          frame_low, frame_either;
  int          frames_low = 0, frames_crossed = 0;

  always @(negedge clk_dl) begin
    if (rst_dl) begin
      reset_cycles++;
      since_reset = 0;
    end else begin
      reset_cycles = 0;
      if (since_reset < 1000) since_reset++;
    end
    if (rst_timebase) begin
      bit_count        = -1;
      last_n           = n;
      cycles_in_period = 0;
    end else begin
      if (dl_d0[0] !== dl_d0[1] || dl_d1[0] !== dl_d1[1])
        error("the two sides of the downlink differ");

      if (n != last_n) begin
        if (frame_check && n != last_n + 1) error($sformatf("n jumped from %08h to %08h", last_n, n));
        if (frame_check && settle_periods == 0 && cycles_in_period != 20)
          error($sformatf("card sample period of %0d cycles", cycles_in_period));
        cycles_in_period = 0;
        last_n    = n;
        bit_count = 0;
        frame_for = n + 1;
        if (settle_periods > 0) settle_periods--;
        frame_low    = reset_cycles >= 5;
        frame_either = !frame_low && (rst_dl || since_reset < 6);
      end
      cycles_in_period++;

      if (bit_count >= 0 && bit_count < 40) begin
        bits[39 - bit_count] = dl_d0[0];
        bits[38 - bit_count] = dl_d1[0];
        bit_count += 2;
        if (bit_count == 40 && frame_check && settle_periods == 0 && bits == '0 &&
            (frame_low || frame_either)) begin
          frames_low++;
        end else if (bit_count == 40 && frame_check && settle_periods == 0 && frame_low) begin
          error($sformatf("frame %08h sent as %010h inside a clk_dl reset, expected 40 low bits",
                          frame_for, bits));
        end else if (bit_count == 40 && frame_check && settle_periods == 0) begin
          frames_checked++;
          if (rst_dl && !frame_either) frames_crossed++;
          if (bits[39:32] !== DL_SYNC) error($sformatf("frame %08h sync %02h", frame_for, bits[39:32]));
          if (bits[7:0] !== crc8_bytes(bits[39:8]))
            error($sformatf("frame %08h check %02h, expected %02h", frame_for, bits[7:0],
                            crc8_bytes(bits[39:8])));
          for (int f = 0; f < 4; f++) if (bits[12 + f]) flag_count[f]++;
          if (bits[31:8] !== expected_fields(frame_for))
            error($sformatf("frame %08h fields %06h, expected %06h", frame_for, bits[31:8],
                            expected_fields(frame_for)));
        end
      end
    end
  end

  // =========================================================================
  // Stimulus helpers
  // =========================================================================
  task automatic send_run(input bit value, input logic [29:0] start);
    @(posedge clk_dl);
    run         <= value;
    start_index <= start;
    run_valid   <= 1'b1;
    @(posedge clk_dl);
    run_valid   <= 1'b0;
  endtask

  task automatic wait_samples(input int count);
    repeat (count * 20) @(posedge clk_dl);
  endtask

  function automatic logic [29:0] m_now();
    return n[31:2];
  endfunction

  task automatic expect_queue_empty();
    if (ms_head != ms_tail)
      error($sformatf("%0d expected cut-offs did not happen", ms_tail - ms_head));
    ms_head = ms_tail;
  endtask

  // wait for a given phase of the card sample period
  task automatic align_to_period(input int cycles_after);
    logic [31:0] start;
    start = n;
    while (n == start) @(posedge clk_dl);
    repeat (cycles_after) @(posedge clk_dl);
  endtask

  // ---- configurations ----------------------------------------------------
  cfg_t cfg_a, cfg_b, cfg_c, cfg_d, cfg_e;

  initial begin
    cfg_a = make_cfg(89, 5, 16, 1, 4, 1, 3, 0, 64'b101, 3, 24000, 1, 2'd1, 1'b1);
    cfg_b = make_cfg(101, 7, 20, 2, 5, 8, 1, 1, 64'h1, 9, 21000, 2, 2'd2, 1'b0);
    cfg_c = make_cfg(154, 70, 16, 1, 4, 4, 64, 3, 64'hC3A5_0F96_1E2D_7B48, 15, 27000, 2, 2'd3,
                     1'b0);
    cfg_d = make_cfg(4095 + 16 + 64 + 4, 4095, 16, 1, 4, 256, 7, 2, 64'h5B, 6, 22000, 3, 2'd0,
                     1'b1);
    cfg_e = make_cfg(200, 5, 16, 1, 4, 1, 3, 0, 64'b110, 5, 23000, 4, 2'd2, 1'b1);
  end

  // =========================================================================
  // Scenarios
  // =========================================================================
  logic [29:0] s;
  logic [31:0] ms_skipped;
  int          lates, first_descriptor;
  int          low_before, crossed_before;
  int          restart_offsets [3] = '{43, 88, 89};

  // wait for the first card sample of a baseband sample, so that m stays
  // fixed for the next 80 cycles
  task automatic align_baseband();
    do align_to_period(0); while (n[1:0] != 2'b00);
  endtask

  task automatic stop_run();
    expect_run_on = 1'b0;
    send_run(1'b0, s);
    ms_head = ms_tail;
  endtask

  initial begin
    repeat (5) @(posedge clk_dl);
    rst_timebase <= 1'b0;
    rst_dl       <= 1'b0;
    repeat (3) @(posedge clk_dl);
    frame_check    = 1'b1;
    settle_periods = 2;

    // ---- clk_dl reset at every cycle of an idle frame ----
    // A cut frame that kept its first bits could pass the check with the
    // index of the frame before, so each start must leave every frame whole
    // or 40 low bits, with the frame in flight sent whole.
    begin_scenario("clk_dl reset at every cycle of a frame");
    low_before     = frames_low;
    crossed_before = frames_crossed;
    for (int cycle = 0; cycle < 20; cycle++) begin
      align_to_period(cycle);
      rst_dl <= 1'b1;
      repeat (30) @(posedge clk_dl);
      rst_dl <= 1'b0;
      wait_samples(3);
    end
    expected_ping = '0;
    if (frames_low - low_before < 20 || frames_crossed - crossed_before < 15)
      error($sformatf("%0d frames held low and %0d sent whole across a reset start in 20 resets",
                      frames_low - low_before, frames_crossed - crossed_before));
    end_scenario();

    // ---- four pings back to back ----
    begin_scenario("four pings with different configurations");
    s = m_now() + 30'd40;
    expect_run_on = 1'b1;
    queue_answer(cfg_a);
    queue_answer(cfg_b);
    queue_answer(cfg_c);
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < 4) @(posedge clk_dl);
    // RUN cleared before the fifth cut-off: no further ping
    stop_run();
    wait_samples(4 * 200);
    expect_queue_empty();
    end_scenario();

    // ---- RUN cleared after a cut-off ----
    begin_scenario("RUN cleared between cut-off and ping start");
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    queue_answer(cfg_b);
    expect_ping({2'b00, s});
    answer_delay = 200;
    send_run(1'b1, s);
    while (!cfg_req) @(posedge clk_dl);
    expect_run_on = 1'b0;
    send_run(1'b0, s);
    while (descriptors_checked < 5) @(posedge clk_dl);
    answer_delay = 7;
    wait_samples(4 * 250);
    expect_queue_empty();
    end_scenario();

    // ---- late START_INDEX ----
    begin_scenario("START_INDEX at and after the CUTOFF limit");
    lates = late_pulses;
    align_baseband();
    s = m_now() + 30'd16;
    send_run(1'b1, s);
    wait_samples(4 * 40);
    if (late_pulses != lates + 1) error("no late pulse for START_INDEX = m + CUTOFF");
    expect_queue_empty();
    // RUN seen set again has no effect until it is cleared
    send_run(1'b1, m_now() + 30'd100);
    wait_samples(4 * 140);
    expect_queue_empty();
    send_run(1'b0, s);
    align_baseband();
    s = m_now() + 30'd17;
    expect_run_on = 1'b1;
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < 6) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 120);
    if (late_pulses != lates + 1) error("late pulse for START_INDEX = m + CUTOFF + 1");
    expect_queue_empty();
    end_scenario();

    // ---- no answer ----
    // The ping is skipped and the schedule moves on by the active PERIOD.
    begin_scenario("answer missing at the ping start");
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    answer_enable = 1'b0;
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (m_now() != s + 30'd2) @(posedge clk_dl);
    // a late answer is ignored
    cfg_data  <= cfg_b;
    cfg_valid <= 1'b1;
    @(posedge clk_dl);
    cfg_valid <= 1'b0;
    answer_enable = 1'b1;
    queue_answer(cfg_c);
    expect_ping({2'b00, s} + 32'(active_period));
    while (descriptors_checked < 7) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 200);
    expect_queue_empty();
    end_scenario();

    // ---- long transmit, code shorter than the transmission ----
    begin_scenario("longest transmit and blanking");
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    queue_answer(cfg_d);
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < 9) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 120);
    expect_queue_empty();
    end_scenario();

    // ---- clk_dl reset during a ping ----
    // The frame in flight goes out whole, the later ones low, the ping's
    // flags resume after the reset, and the next ping on the schedule runs
    // with ping number 0.
    begin_scenario("clk_dl reset while a ping transmits");
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    queue_answer(cfg_c);
    queue_answer(cfg_b);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (m_now() != s + 30'd20) @(posedge clk_dl);
    align_to_period(5);
    rst_dl <= 1'b1;
    repeat (30) @(posedge clk_dl);
    rst_dl <= 1'b0;
    expected_ping = '0;
    while (descriptors_checked < 11) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 120);
    expect_queue_empty();
    end_scenario();

    // ---- clk_dl reset over a cut-off ----
    begin_scenario("clk_dl reset over a cut-off");
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    queue_answer(cfg_a);
    queue_answer(cfg_b);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < 12) @(posedge clk_dl);
    // reset from 4 samples before the next cut-off to 4 after it
    ms_skipped = expected_ms[ms_head % 16];
    ms_head++;
    while (n != {ms_skipped[29:0] - 30'd17, 2'b00}) @(posedge clk_dl);
    rst_dl <= 1'b1;
    wait_samples(8);
    rst_dl <= 1'b0;
    expected_ping = '0;
    expect_ping(ms_skipped + 32'(active_period));
    while (descriptors_checked < 13) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 120);
    expect_queue_empty();
    end_scenario();

    // ---- index wrap ----
    // n is forced close to 2**32, so that a ping and the cut-off of the
    // next one lie on either side of the wrap.
    begin_scenario("timebase wrap");
    align_to_period(3);
    frame_check = 1'b0;
    force dut.schedule.n = 32'hFFFF_FE00;
    @(posedge clk_dl);
    release dut.schedule.n;
    add_event(32'hFFFF_FE00, 1'b0, event_cfg[event_count - 1]);
    align_to_period(1);
    last_n         = n;
    frame_check    = 1'b1;
    settle_periods = 2;
    s = 30'h3FFF_FFE0;
    expect_run_on = 1'b1;
    queue_answer(cfg_b);
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < 15) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 150);
    if (n > 32'h0001_0000) error("n did not wrap");
    end_scenario();

    // ---- PLL lock loss ----
    // The timebase and the schedule restart. RUN is sent again, as the
    // register bank does after the reset, and the old START_INDEX, now
    // ahead of the restarted index, starts the pings again.
    begin_scenario("timebase reset during a ping");
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (m_now() != s + 30'd3) @(posedge clk_dl);
    frame_check  = 1'b0;
    rst_timebase <= 1'b1;
    rst_dl       <= 1'b1;
    repeat (10) @(posedge clk_dl);
    rst_timebase <= 1'b0;
    rst_dl       <= 1'b0;
    ms_head = ms_tail;
    add_event(32'h0, 1'b0, '0);
    repeat (3) @(posedge clk_dl);
    last_n         = n;
    frame_check    = 1'b1;
    settle_periods = 2;
    expected_ping  = '0;
    s = 30'd60;
    queue_answer(cfg_b);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < 17) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 150);
    expect_queue_empty();
    end_scenario();

    // ---- clk_dl reset after the descriptor ----
    // clk_dp may hold the descriptor, so the ping still runs on the downlink
    // and the schedule moves on by its PERIOD.
    begin_scenario("clk_dl reset between descriptor and ping start");
    first_descriptor = descriptors_checked;
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    queue_answer(cfg_b);
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (descriptors_checked < first_descriptor + 1) @(posedge clk_dl);
    repeat (40) @(posedge clk_dl);
    rst_dl <= 1'b1;
    repeat (30) @(posedge clk_dl);
    rst_dl <= 1'b0;
    expected_ping = '0;
    while (descriptors_checked < first_descriptor + 2) @(posedge clk_dl);
    stop_run();
    wait_samples(4 * 120);
    expect_queue_empty();
    end_scenario();

    // ---- clk_dl reset between cut-off and answer ----
    // The answer arrives after the reset and is ignored, so the ping is
    // skipped and the next one on the schedule runs.
    begin_scenario("clk_dl reset between cut-off and answer");
    first_descriptor = descriptors_checked;
    s = m_now() + 30'd30;
    expect_run_on = 1'b1;
    answer_delay  = 60;
    queue_answer(cfg_c);
    queue_answer(cfg_a);
    expect_ping({2'b00, s});
    send_run(1'b1, s);
    while (!cfg_req) @(posedge clk_dl);
    repeat (10) @(posedge clk_dl);
    rst_dl  <= 1'b1;
    pending = 1'b0;
    repeat (20) @(posedge clk_dl);
    rst_dl <= 1'b0;
    expected_ping = '0;
    expect_ping({2'b00, s} + 32'(active_period));
    while (descriptors_checked < first_descriptor + 1) @(posedge clk_dl);
    answer_delay = 7;
    stop_run();
    wait_samples(4 * 120);
    expect_queue_empty();
    end_scenario();

    // ---- RUN set again within a ping ----
    // A new START_INDEX before the start that the PERIOD limit allows after
    // the ping in progress is late, whether or not the next cut-off was
    // taken. cfg_e allows the next ping 89 samples after its start.
    begin_scenario("RUN set again before the ping in progress completes");
    for (int taken_first = 0; taken_first < 2; taken_first++)
      for (int offset = 88; offset < 90; offset++) begin
        lates = late_pulses;
        first_descriptor = descriptors_checked;
        s = m_now() + 30'd30;
        expect_run_on = 1'b0;
        queue_answer(cfg_e);
        expect_ping({2'b00, s});
        send_run(1'b1, s);
        if (taken_first == 0) begin
          while (descriptors_checked < first_descriptor + 1) @(posedge clk_dl);
          while (m_now() != s + 30'd2) @(posedge clk_dl);
        end else
          while (descriptors_checked < first_descriptor + 1) @(posedge clk_dl);
        send_run(1'b0, s);
        if (offset == 89) begin
          expect_run_on = 1'b1;
          queue_answer(cfg_a);
          expect_ping({2'b00, s + 30'(offset)});
        end
        send_run(1'b1, s + 30'(offset));
        while (m_now() != s + 30'd4) @(posedge clk_dl);
        if (late_pulses != lates + (offset == 88 ? 1 : 0))
          error($sformatf("%0d late pulses for a start %0d samples after the ping in progress",
                          late_pulses - lates, offset));
        if (offset == 89) while (descriptors_checked < first_descriptor + 2) @(posedge clk_dl);
        stop_run();
        wait_samples(4 * 250);
        expect_queue_empty();
      end
    end_scenario();

    // ---- clk_dl reset in the tail of a ping, then RUN set again ----
    // clk_dp still runs the ping, so the spacing from its start must hold
    // across the reset. Offset 43 is mw + N + 18 of cfg_e, 88 the last
    // late start and 89 the first allowed one, which runs as ping 0.
    begin_scenario("RUN set again after a clk_dl reset in the tail of a ping");
    foreach (restart_offsets[i]) begin
      lates = late_pulses;
      first_descriptor = descriptors_checked;
      s = m_now() + 30'd30;
      expect_run_on = 1'b0;
      queue_answer(cfg_e);
      expect_ping({2'b00, s});
      send_run(1'b1, s);
      while (descriptors_checked < first_descriptor + 1) @(posedge clk_dl);

      // the receive window of cfg_e is s + 21 to s + 24
      while (m_now() != s + 30'd23) @(posedge clk_dl);
      align_to_period(5);
      rst_dl <= 1'b1;
      repeat (30) @(posedge clk_dl);
      rst_dl <= 1'b0;
      expected_ping = '0;

      send_run(1'b0, s);
      if (restart_offsets[i] == 89) begin
        expect_run_on = 1'b1;
        queue_answer(cfg_a);
        expect_ping({2'b00, s + 30'(restart_offsets[i])});
      end
      send_run(1'b1, s + 30'(restart_offsets[i]));
      while (m_now() != s + 30'd30) @(posedge clk_dl);
      if (late_pulses != lates + (restart_offsets[i] < 89 ? 1 : 0))
        error($sformatf("%0d late pulses for a start %0d samples after the ping in progress",
                        late_pulses - lates, restart_offsets[i]));
      if (restart_offsets[i] == 89)
        while (descriptors_checked < first_descriptor + 2) @(posedge clk_dl);
      stop_run();
      wait_samples(4 * 250);
      expect_queue_empty();
    end
    end_scenario();

    $display("%0d frames, %0d descriptors and %0d cut-offs compared",
             frames_checked, descriptors_checked, cutoffs_checked);
    $display("%0d frames held low in clk_dl resets, %0d sent whole across a reset start",
             frames_low, frames_crossed);
    $display("frames with rx_window %0d, ping_start %0d, tx_phase %0d, tx_on %0d",
             flag_count[0], flag_count[1], flag_count[2], flag_count[3]);
    if (frames_checked < 1000 || descriptors_checked < 17 || flag_count[1] < 15)
      error("fewer comparisons than planned");
    if (descriptors_seen != descriptors_checked)
      error("descriptors that matched no answer");
    if (errors != 0 && failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
