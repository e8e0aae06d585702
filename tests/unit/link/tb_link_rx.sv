// ===========================================================================
// tb_link_rx.sv  Two card links against a frame generator
// ===========================================================================

`timescale 1ps / 1ps

module tb_link_rx #(
  parameter int CHECK_ERROR_WIDTH = 16,
  parameter int LOCK_LOSS_WIDTH   = 8
);

  import bf_pkg::*;

  localparam int  TRAIN    = 2;
  localparam int  BIT_PS   = 3255;              // 307.2 Mb/s
  localparam int  FRAME_PS = 128 * BIT_PS;
  localparam int  DP_HALF  = 4167;              // 120 MHz
  localparam int  CARDS_TB = 2;
  localparam logic [31:0] N_START = 32'hFFFF_FE80;

  // =========================================================================
  // Options
  // =========================================================================

  integer seed = 1, mutant = 0, errors = 0;
  integer checked_good [CARDS_TB];
  integer checked_bad  [CARDS_TB];
  bit     saturate, saturate_full, skip;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mutant=%d", mutant));
    saturate      = $test$plusargs("saturate");
    saturate_full = $test$plusargs("saturate_full");
    skip          = $test$plusargs("skip");
    $display("seed %0d mutant %0d, counter widths %0d and %0d%s", seed, mutant,
             CHECK_ERROR_WIDTH, LOCK_LOSS_WIDTH, saturate ? ", saturation run" : "");
    checked_good = '{0, 0};
    checked_bad  = '{0, 0};
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, text);
  endtask

  // =========================================================================
  // Frame generator
  // =========================================================================

  function automatic logic [13:0] sample(input logic [31:0] n, input int card, input int channel);
    logic [31:0] x;
    x = n * 32'd2654435761 + 32'(channel) * 32'd40503 + 32'(card) * 32'd977;
    x = x ^ (x >> 13);
    return x[13:0];
  endfunction

  function automatic logic [127:0] make_frame(input logic [31:0] n, input int card, input int lane,
                                              input bit bad, input logic [7:0] seq);
    logic [127:0] f;
    logic [7:0]   c;
    f = '0;
    for (int i = 0; i < 8; i++) f[127 - 14 * i -: 14] = sample(n, card, 8 * lane + i);
    f[15:8] = seq;
    c = CRC_INIT;
    for (int b = 127; b >= 8; b--) c = (c[7] ^ f[b]) ? ((c << 1) ^ CRC_POLY) : (c << 1);
    f[7:0] = bad ? c ^ 8'h5A : c;
    return f;
  endfunction

  // injected bad checks, one lane each, and a burst of every second frame
  // on both lanes
  logic [31:0] bad_n [CARDS_TB];
  integer      bad_lane [CARDS_TB];
  logic [31:0] burst_n [CARDS_TB];
  integer      burst_frames [CARDS_TB];

  function automatic bit frame_bad(input logic [31:0] n, input int k, input int l);
    logic [31:0] offset;
    offset = n - burst_n[k];
    return (n == bad_n[k] && bad_lane[k] == l)
        || (offset < 32'(2 * burst_frames[k]) && !offset[0]);
  endfunction

  // one frame of one lane with a wrong seq under a good check
  bit          seq_set [CARDS_TB];
  logic [31:0] seq_n [CARDS_TB];
  integer      seq_lane [CARDS_TB];
  logic [7:0]  seq_offset [CARDS_TB];

  function automatic logic [7:0] seq_of(input logic [31:0] n, input int k, input int l);
    return seq_set[k] && n == seq_n[k] && seq_lane[k] == l ? n[7:0] + seq_offset[k] : n[7:0];
  endfunction

  // An idle slot sends zeros and every later slot the index before its
  // own, as a fast card does. A skip makes a slot carry the index after
  // its own, as a card whose backlog overflows does.
  bit          idle_set [CARDS_TB];
  bit          skip_set [CARDS_TB];
  logic [31:0] idle_at [CARDS_TB];
  logic [31:0] skip_at [CARDS_TB];

  function automatic logic [31:0] slot_index(input logic [31:0] slot, input int k);
    logic [31:0] n;
    n = slot;
    if (idle_set[k] && $signed(slot - idle_at[k]) > 0) n = n - 1;
    if (skip_set[k] && $signed(slot - skip_at[k]) >= 0) n = n + 1;
    return n;
  endfunction

  // =========================================================================
  // Clocks and timebase
  // =========================================================================

  logic clk_dp = 1'b0, rst_dp = 1'b1;
  always #DP_HALF clk_dp = !clk_dp;

  logic [31:0] n_true = N_START, n_meta = N_START, n_local = N_START;
  always #FRAME_PS n_true = n_true + 1;
  always @(posedge clk_dp) begin
    n_meta  <= n_true;
    n_local <= n_meta;
  end

  logic [CARDS_TB-1:0] card_run = '1;
  logic [CARDS_TB-1:0] card_clk = '0;
  logic [1:0]          lane_pad [CARDS_TB];
  longint              frame_delay [CARDS_TB];
  integer              lane_skew [CARDS_TB];

  for (genvar k = 0; k < CARDS_TB; k++) begin : card
    initial begin
      #(1 + {$random(seed)} % 6000);
      forever
        if (card_run[k]) begin
          card_clk[k] = 1'b1;
          #BIT_PS;
          card_clk[k] = 1'b0;
          #BIT_PS;
        end else begin
          #(1 + {$random(seed)} % 7000);
        end
    end

    // Frame n starts one frame period after n_true reaches n, plus a
    // random delay that sets the bit offset, and lane 1 trails lane 0 by a
    // few bits. Bits change half a bit after each clock edge, so every edge
    // is in the middle of a bit.
    for (genvar l = 0; l < 2; l++) begin : lane
      logic [127:0] frame;
      logic [31:0]  slot = 32'hFFFF_FFFF, frame_n;
      longint       t, b;

      initial lane_pad[k][l] = 1'b0;

      always @(card_clk[k]) begin
        t = $time - longint'(FRAME_PS) - frame_delay[k] - longint'(l * lane_skew[k] * BIT_PS);
        if (t < 0) begin
          lane_pad[k][l] <= #(BIT_PS / 2) 1'b0;
        end else begin
          b = t / BIT_PS;
          if (N_START + 32'(b / 128) != slot) begin
            slot    = N_START + 32'(b / 128);
            frame_n = slot_index(slot, k);
            frame   = idle_set[k] && slot == idle_at[k] ? '0
                    : make_frame(frame_n, k, l, frame_bad(frame_n, k, l), seq_of(frame_n, k, l));
          end
          lane_pad[k][l] <= #(BIT_PS / 2) frame[127 - b % 128];
        end
      end
    end
  end

  // =========================================================================
  // Devices
  // =========================================================================

  logic [CARDS_TB-1:0] rel_valid, rel_good, locked, clock_ok;
  logic [31:0]         rel_n [CARDS_TB];
  logic [223:0]        rel_samples [CARDS_TB];
  logic [CHECK_ERROR_WIDTH-1:0] check_errors [CARDS_TB];
  logic [LOCK_LOSS_WIDTH-1:0]   lock_losses [CARDS_TB];

  link_rx #(.CARD(0), .TRAIN_FRAMES(TRAIN), .CHECK_ERROR_WIDTH(CHECK_ERROR_WIDTH),
            .LOCK_LOSS_WIDTH(LOCK_LOSS_WIDTH)) dut0 (
    .card_clk(card_clk[0]), .lane_pad(lane_pad[0]), .clk_dp, .rst_dp, .n_local,
    .rel_valid(rel_valid[0]), .rel_n(rel_n[0]), .rel_good(rel_good[0]),
    .rel_samples(rel_samples[0]), .locked(locked[0]), .clock_ok(clock_ok[0]),
    .check_errors(check_errors[0]), .lock_losses(lock_losses[0])
  );

  link_rx #(.CARD(1), .TRAIN_FRAMES(TRAIN), .CHECK_ERROR_WIDTH(CHECK_ERROR_WIDTH),
            .LOCK_LOSS_WIDTH(LOCK_LOSS_WIDTH)) dut1 (
    .card_clk(card_clk[1]), .lane_pad(lane_pad[1]), .clk_dp, .rst_dp, .n_local,
    .rel_valid(rel_valid[1]), .rel_n(rel_n[1]), .rel_good(rel_good[1]),
    .rel_samples(rel_samples[1]), .locked(locked[1]), .clock_ok(clock_ok[1]),
    .check_errors(check_errors[1]), .lock_losses(lock_losses[1])
  );

  // eye windows, card 0 starts inside its eyes, card 1 outside
  integer eye_lo [CARDS_TB][2];
  integer eye_hi [CARDS_TB][2];

  initial begin
    for (int l = 0; l < 2; l++) begin
      eye_lo[0][l] = 0;
      eye_hi[0][l] = 40 + {$random(seed)} % 88;
      eye_lo[1][l] = 20 + {$random(seed)} % 40;
      eye_hi[1][l] = eye_lo[1][l] + 35 + {$random(seed)} % (93 - eye_lo[1][l]);
    end
    eye_hi[0][1] = 127;
    frame_delay[0] = {$random(seed)} % FRAME_PS;
    frame_delay[1] = {$random(seed)} % FRAME_PS;
    lane_skew[0]   = {$random(seed)} % 6;
    lane_skew[1]   = {$random(seed)} % 6;
    dut0.lane_io[0].delay.eye_lo = eye_lo[0][0];
    dut0.lane_io[0].delay.eye_hi = eye_hi[0][0];
    dut0.lane_io[1].delay.eye_lo = eye_lo[0][1];
    dut0.lane_io[1].delay.eye_hi = eye_hi[0][1];
    dut1.lane_io[0].delay.eye_lo = eye_lo[1][0];
    dut1.lane_io[0].delay.eye_hi = eye_hi[1][0];
    dut1.lane_io[1].delay.eye_lo = eye_lo[1][1];
    dut1.lane_io[1].delay.eye_hi = eye_hi[1][1];
    bad_n        = '{N_START - 1, N_START - 1};
    bad_lane     = '{0, 1};
    burst_n      = '{N_START - 1, N_START - 1};
    burst_frames = '{0, 0};
    seq_set      = '{0, 0};
    idle_set     = '{0, 0};
    skip_set     = '{0, 0};
    $display("eyes c0 [%0d %0d] [%0d %0d] c1 [%0d %0d] [%0d %0d], offsets %0d %0d ps, lane skews %0d %0d bits",
             eye_lo[0][0], eye_hi[0][0], eye_lo[0][1], eye_hi[0][1],
             eye_lo[1][0], eye_hi[1][0], eye_lo[1][1], eye_hi[1][1],
             frame_delay[0], frame_delay[1], lane_skew[0], lane_skew[1]);
  end

  // =========================================================================
  // Release checks
  // =========================================================================

  logic [31:0] n_previous = 32'd0, release_expected = 32'd0;
  integer      releases_due = 0;
  logic [CARDS_TB-1:0] good_required = '0;
  logic [31:0] good_from [CARDS_TB];

  // frames that a directed event must release missing
  logic [31:0] lost_n [CARDS_TB];
  integer      lost_count [CARDS_TB];
  integer      checked_lost [CARDS_TB];

  initial begin
    lost_n       = '{N_START - 1, N_START - 1};
    lost_count   = '{0, 0};
    checked_lost = '{0, 0};
  end

  function automatic bit frame_lost(input logic [31:0] n, input int k);
    return n - lost_n[k] < 32'(lost_count[k]);
  endfunction

  always @(posedge clk_dp) if (!rst_dp) begin
    if (n_local != n_previous) begin
      releases_due     <= releases_due + 1;
      release_expected <= n_local - 32'(LINK_LAG);
    end
    n_previous <= n_local;

    if ((^{rel_valid, rel_good, locked, clock_ok, rel_n[0], rel_n[1]}) === 1'bx)
      fail("unknown control output");

    if (rel_valid[0] != rel_valid[1] || (rel_valid[0] && rel_n[0] != rel_n[1]))
      fail("cards release in different cycles");

    if (rel_valid[0]) begin
      releases_due <= releases_due - 1 + (n_local != n_previous ? 1 : 0);
      if (rel_n[0] != release_expected)
        fail($sformatf("released n %h, expected %h", rel_n[0], release_expected));
    end

    for (int k = 0; k < CARDS_TB; k++)
      if (rel_valid[k]) begin
        if (frame_lost(rel_n[k], k)) begin
          if (rel_good[k]) fail($sformatf("card %0d frame %h released good, expected missing",
                                          k, rel_n[k]));
          else checked_lost[k]++;
        end else if (rel_good[k]) begin
          for (int ch = 0; ch < 16; ch++) begin
            logic [13:0] want;
            want = sample(rel_n[k], k, ch) ^ ((mutant == 2 && ch == 5) ? 14'd1 : 14'd0);
            if (rel_samples[k][14 * ch +: 14] != want)
              fail($sformatf("card %0d n %h channel %0d: %h, expected %h",
                             k, rel_n[k], ch, rel_samples[k][14 * ch +: 14], want));
          end
          checked_good[k]++;
          if (frame_bad(rel_n[k], k, 0) || frame_bad(rel_n[k], k, 1))
            fail($sformatf("card %0d bad frame %h released good", k, rel_n[k]));
        end else if (rel_n[k] == bad_n[k] && good_required[k]) begin
          checked_bad[k]++;
        end else if (good_required[k] && $signed(rel_n[k] - good_from[k]) >= 0) begin
          fail($sformatf("card %0d frame %h released missing", k, rel_n[k]));
        end
      end
  end

  // =========================================================================
  // Counters
  // =========================================================================

  localparam longint CHECK_MAX = (64'd1 << CHECK_ERROR_WIDTH) - 1;
  localparam longint LOSS_MAX  = (64'd1 << LOCK_LOSS_WIDTH) - 1;

  logic [CHECK_ERROR_WIDTH-1:0] check_last [CARDS_TB];
  logic [LOCK_LOSS_WIDTH-1:0]   loss_last [CARDS_TB];

  // Outside reset a counter never goes down
  always @(posedge clk_dp) if (!rst_dp) begin
    for (int k = 0; k < CARDS_TB; k++) begin
      if (check_errors[k] < check_last[k])
        fail($sformatf("card %0d check errors went from %0d to %0d", k, check_last[k], check_errors[k]));
      if (lock_losses[k] < loss_last[k])
        fail($sformatf("card %0d lock losses went from %0d to %0d", k, loss_last[k], lock_losses[k]));
      check_last[k] <= check_errors[k];
      loss_last[k]  <= lock_losses[k];
    end
  end

  function automatic longint capped(input longint count, input longint limit);
    return count > limit ? limit : count;
  endfunction

  // =========================================================================
  // Lane index of card 1
  // =========================================================================

  // Every frame of a locked lane that is bad, or that does not move next_n
  // on by one, is logged with next_n before and after it. next_n is read
  // in the cycle of frame_done and in the cycle after, when it has taken
  // the frame.
  localparam int STEPS = 8;

  logic [31:0] step_from [2][STEPS];
  logic [31:0] step_to   [2][STEPS];
  integer      steps [2];

  initial steps = '{0, 0};

  for (genvar l = 0; l < 2; l++) begin : watch
    logic        pending = 1'b0;
    logic [31:0] from_n;

    always @(posedge clk_dp) begin
      if (pending && steps[l] < STEPS) begin
        step_from[l][steps[l]] = from_n;
        step_to[l][steps[l]]   = dut1.lane[l].receiver.next_n;
      end
      if (pending) steps[l] = steps[l] + 1;
      pending = 1'b0;
      if (!rst_dp && dut1.lane[l].receiver.frame_done && dut1.lane[l].receiver.locked &&
          (!dut1.lane[l].receiver.check_ok || !dut1.lane[l].receiver.seq_matches ||
           dut1.lane[l].receiver.n_after != dut1.lane[l].receiver.next_n + 1)) begin
        pending = 1'b1;
        from_n  = dut1.lane[l].receiver.next_n;
      end
    end
  end

  // The logged steps of one lane against up to two expected steps
  task automatic check_steps(input string what, input int l, input int count,
                             input logic [31:0] from0, input logic [31:0] to0,
                             input logic [31:0] from1, input logic [31:0] to1);
    string got;
    got = "";
    for (int i = 0; i < steps[l] && i < STEPS; i++)
      got = {got, $sformatf(" %h->%h", step_from[l][i], step_to[l][i])};
    if (steps[l] != count)
      fail($sformatf("%s: lane %0d next_n moved in %0d bad or uneven frames, expected %0d:%s",
                     what, l, steps[l], count, got));
    else if ((count > 0 && (step_from[l][0] != from0 || step_to[l][0] != to0)) ||
             (count > 1 && (step_from[l][1] != from1 || step_to[l][1] != to1)))
      fail($sformatf("%s: lane %0d next_n steps%s, expected %h->%h%s", what, l, got, from0, to0,
                     count > 1 ? $sformatf(" %h->%h", from1, to1) : ""));
  endtask

  // =========================================================================
  // Directed events on card 1
  // =========================================================================

  integer directed_errors, directed_losses;

  task automatic event_start(input logic [31:0] n, input int count);
    if (locked[1] !== 1'b1) fail("card 1 not locked before a directed event");
    directed_errors = check_errors[1];
    directed_losses = lock_losses[1];
    lost_n[1]       = n;
    lost_count[1]   = count;
    checked_lost[1] = 0;
    steps           = '{0, 0};
  endtask

  task automatic event_end(input string what, input int count, input int check_errors_added,
                           input int lock_losses_added);
    #(60 * FRAME_PS);
    if (locked[1] !== 1'b1 || lock_losses[1] != directed_losses + lock_losses_added)
      fail($sformatf("%s: card 1 locked %b, %0d lock losses counted, expected %0d", what,
                     locked[1], lock_losses[1] - directed_losses, lock_losses_added));
    if (check_errors[1] != directed_errors + check_errors_added)
      fail($sformatf("%s: %0d check errors counted, expected %0d", what,
                     check_errors[1] - directed_errors, check_errors_added));
    if (checked_lost[1] != count)
      fail($sformatf("%s: %0d frames released missing from %h, expected %0d", what,
                     checked_lost[1], lost_n[1], count));
    $display("%s: %0d frames released missing from %h", what,
             checked_lost[1], lost_n[1]);
  endtask

  // Frame n of one lane with seq n + offset: released missing at n, and
  // the lane expects n + 1 after it
  task automatic seq_event(input int l, input logic [7:0] offset);
    logic [31:0] n;
    string       what;
    n    = slot_index(n_true + 8, 1);
    what = $sformatf("seq n%s%0d on lane %0d", offset < 8'h80 ? " + " : " - ",
                     offset < 8'h80 ? offset : 9'h100 - offset, l);
    event_start(n, 1);
    seq_lane[1]   = l;
    seq_n[1]      = n;
    seq_offset[1] = offset;
    seq_set[1]    = 1'b1;
    event_end(what, 1, 0, 0);
    seq_set[1] = 1'b0;
    check_steps(what, l, 1, n, n + 1, 0, 0);
    check_steps(what, 1 - l, 0, 0, 0, 0, 0);
  endtask

  // An idle slot in place of frame n, then n: both lanes count the zeros
  // as a check error and follow n, whose own rows land in the slot of n + 1
  task automatic idle_event();
    logic [31:0] slot, n;
    slot = n_true + 8;
    n    = slot_index(slot, 1);
    event_start(n, 1);
    idle_at[1]  = slot;
    idle_set[1] = 1'b1;
    event_end("idle slot", 1, 2, 0);
    for (int l = 0; l < 2; l++)
      check_steps("idle slot", l, 2, n, n + 1, n + 1, n + 1);
  endtask

  // Index n skipped: frame n + 1 takes the index expected, n, and frame
  // n + 2 is followed, so n + 1 and n + 2 are lost with n. The count of
  // the lane that finishes n + 2 first moves by two while the other lane
  // still expects n + 1, so the card lock falls once.
  task automatic skip_event();
    logic [31:0] slot, n;
    slot = n_true + 8;
    n    = slot_index(slot, 1);
    event_start(n, 3);
    skip_at[1]  = slot;
    skip_set[1] = 1'b1;
    event_end("skipped index", 3, 0, 1);
    for (int l = 0; l < 2; l++)
      check_steps("skipped index", l, 2, n, n + 1, n + 1, n + 3);
  endtask

  task automatic directed_run();
    seq_event(0, 8'h35);
    seq_event(1, 8'hFF);
    idle_event();
    if (skip) skip_event();
    lost_count[1] = 0;
    #(60 * FRAME_PS);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  task automatic wait_lock(input int k, input int limit_us);
    longint start;
    start = $time;
    while (locked[k] !== 1'b1 && $time - start < longint'(limit_us) * 1000000)
      @(posedge clk_dp);
    if (locked[k] !== 1'b1) fail($sformatf("card %0d did not lock within %0d us", k, limit_us));
  endtask

  task automatic check_taps(input int k);
    integer want, got;
    for (int l = 0; l < 2; l++) begin
      want = (eye_lo[k][l] + eye_hi[k][l]) / 2 + (mutant == 1 ? 1 : 0);
      got  = k == 0 ? (l == 0 ? dut0.lane_io[0].delay.tap : dut0.lane_io[1].delay.tap)
                    : (l == 0 ? dut1.lane_io[0].delay.tap : dut1.lane_io[1].delay.tap);
      if (got != want) fail($sformatf("card %0d lane %0d trained to tap %0d, expected %0d", k, l, got, want));
      else $display("card %0d lane %0d trained to tap %0d", k, l, got);
    end
  endtask

  task automatic require_good(input int k);
    good_from[k]     = n_local + 2;
    good_required[k] = 1'b1;
  endtask

  integer losses_before, errors_before;

  // Card 1 takes a burst of bad frames on both lanes and card 0 a second
  // clock stop. A narrow build goes past both maxima, and a full-width
  // build checks the exact counts.
  task automatic saturation_run();
    integer burst;
    burst = CHECK_MAX < 32 ? int'(CHECK_MAX) + 3 : 6;
    errors_before    = check_errors[1];
    good_required[1] = 1'b0;
    burst_n[1]       = n_true + 8;
    burst_frames[1]  = burst;
    #((2 * burst + 50) * FRAME_PS);
    if (locked[1] !== 1'b1) fail("card 1 lost lock in the bad-frame burst");
    if (check_errors[1] != capped(errors_before + 2 * burst, CHECK_MAX))
      fail($sformatf("card 1 check errors %0d after %0d more bad frames from %0d, expected %0d",
                     check_errors[1], 2 * burst, errors_before,
                     capped(errors_before + 2 * burst, CHECK_MAX)));
    require_good(1);

    losses_before    = lock_losses[0];
    card_run[0]      = 1'b0;
    good_required[0] = 1'b0;
    #(5 * 1000000);
    if (locked[0] !== 1'b0) fail("card 0 still locked without a clock");
    if (lock_losses[0] != capped(losses_before + 1, LOSS_MAX))
      fail($sformatf("card 0 lock losses %0d after one more from %0d, expected %0d",
                     lock_losses[0], losses_before, capped(losses_before + 1, LOSS_MAX)));
    card_run[0] = 1'b1;
    $display("saturation run: check errors %0d %0d, losses %0d %0d (maxima %0d and %0d)",
             check_errors[0], check_errors[1], lock_losses[0], lock_losses[1], CHECK_MAX, LOSS_MAX);
  endtask

  // Card 1 stays locked while the registered bad-frame flags and the
  // pairing test that feed its counters are forced, one event per clk_dp
  // cycle, so that the full 16-bit and 8-bit fields reach their maximum in
  // a short run. The adders and the saturation are the design's own.
  logic [1:0] forced_bad = 2'b00;

  task automatic check_count(input string what, input longint got, input longint want);
    if (got != want) fail($sformatf("%s: %0d, expected %0d", what, got, want));
  endtask

  task automatic check_events(input logic [1:0] lanes, input int cycles);
    @(negedge clk_dp);
    forced_bad = lanes;
    repeat (cycles) @(negedge clk_dp);
    forced_bad = 2'b00;
    repeat (4) @(negedge clk_dp);
  endtask

  task automatic lock_events(input int count);
    repeat (count) begin
      @(negedge clk_dp);
      force dut1.pair_ok = 1'b0;
      @(negedge clk_dp);
      release dut1.pair_ok;
      repeat (3) @(negedge clk_dp);
    end
  endtask

  task automatic full_saturation_run();
    longint start, doubles;
    good_required[1] = 1'b0;
    if (locked[1] !== 1'b1) fail("card 1 not locked before the full-width saturation run");
    force dut1.frame_bad = forced_bad;

    // check errors: doubles up to 0xFFFE, then one double past the top
    start   = check_errors[1];
    doubles = (CHECK_MAX - 1 - start) / 2;
    check_events(2'b11, int'(doubles));
    if ((CHECK_MAX - 1 - start) % 2 != 0) check_events(2'b01, 1);
    check_count("card 1 check errors below the maximum", check_errors[1], CHECK_MAX - 1);
    check_events(2'b11, 1);
    check_count("card 1 check errors after a double past the maximum", check_errors[1], CHECK_MAX);
    check_events(2'b10, 1);
    check_count("card 1 check errors one event beyond the maximum", check_errors[1], CHECK_MAX);
    check_events(2'b11, 100);
    check_count("card 1 check errors 200 events beyond the maximum", check_errors[1], CHECK_MAX);
    release dut1.frame_bad;

    // lock losses: up to 0xFE, then the maximum and one beyond
    start = lock_losses[1];
    lock_events(int'(LOSS_MAX - 1 - start));
    check_count("card 1 lock losses below the maximum", lock_losses[1], LOSS_MAX - 1);
    lock_events(1);
    check_count("card 1 lock losses at the maximum", lock_losses[1], LOSS_MAX);
    lock_events(1);
    check_count("card 1 lock losses one beyond the maximum", lock_losses[1], LOSS_MAX);
    lock_events(20);
    check_count("card 1 lock losses 21 beyond the maximum", lock_losses[1], LOSS_MAX);
    check_count("card 0 check errors untouched", check_errors[0] <= 2, 1);

    $display("full-width saturation run: check errors %0d, lock losses %0d (maxima %0d and %0d)",
             check_errors[1], lock_losses[1], CHECK_MAX, LOSS_MAX);
  endtask

  initial begin
    #100000;
    @(posedge clk_dp) rst_dp <= 1'b0;

    // first lock, card 1 has to move its tap before it finds an offset
    fork
      begin wait_lock(0, 1500); check_taps(0); require_good(0); end
      begin wait_lock(1, 1500); check_taps(1); require_good(1); end
    join
    $display("locked at n_local %h, losses %0d %0d", n_local, lock_losses[0], lock_losses[1]);

    // one bad check on each card
    errors_before = check_errors[0] + check_errors[1];
    bad_n[0] = n_true + 8;
    bad_n[1] = n_true + 11;
    #(100 * FRAME_PS);
    if (check_errors[0] + check_errors[1] != errors_before + 2)
      fail($sformatf("%0d check errors counted, expected 2", check_errors[0] + check_errors[1] - errors_before));
    if (checked_bad[0] != 1 || checked_bad[1] != 1) fail("bad-check frames not released as missing");

    // clock stop on card 0, card 1 runs on
    losses_before = lock_losses[0];
    card_run[0]      = 1'b0;
    good_required[0] = 1'b0;
    #(30 * 1000000);
    if (clock_ok[0] !== 1'b0 || locked[0] !== 1'b0) fail("card 0 still locked without a clock");
    if (lock_losses[0] != losses_before + 1) fail("lock loss not counted");
    card_run[0] = 1'b1;
    wait_lock(0, 1500);
    check_taps(0);
    require_good(0);
    #(200 * FRAME_PS);

    if (checked_good[0] < 400 || checked_good[1] < 400)
      fail($sformatf("too few good releases checked: %0d %0d", checked_good[0], checked_good[1]));
    if (releases_due < 0 || releases_due > 1) fail($sformatf("%0d releases missing", releases_due));

    directed_run();

    if (saturate) saturation_run();
    if (saturate_full) full_saturation_run();

    $display("good releases checked: %0d %0d, losses %0d %0d, check errors %0d %0d",
             checked_good[0], checked_good[1], lock_losses[0], lock_losses[1],
             check_errors[0], check_errors[1]);
    if (errors == 0) $display("PASS tb_link_rx");
    else             $display("FAIL tb_link_rx: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd6000 * 1000000);
    $display("FAIL tb_link_rx: time-out");
    $finish;
  end

endmodule
