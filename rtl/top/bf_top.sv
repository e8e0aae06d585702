// ===========================================================================
// bf_top.sv  Beamformer top level and clock-domain wiring
// ===========================================================================

module bf_top
  import bf_pkg::*;
  import host_pkg::*;
#(
  parameter int TRAIN_FRAMES = 64
) (
  input  logic        osc_40m,
  input  logic [7:0]  card_clk_p,
  input  logic [15:0] card_data_p,
  output logic [7:0]  card_dl_p,
  output logic [1:0]  dl_clk_p,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        irq_n
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk_ctl, clk_dp, clk_est, clk_dl, clk_dl_fwd, pll_locked;
  logic rst_ctl, rst_dp, rst_est, rst_dl, rst_timebase, rst_queue;
  logic [3:0] soft_reset, domain_in_reset;

  bf_clocks clocks (
    .osc_40m, .clk_ctl, .clk_dp, .clk_est, .clk_dl, .clk_dl_fwd, .pll_locked
  );

  // The card clocks and SCK get their own DCCAs too. nextpnr 0.11.1 hands
  // out the global lines in descending order of DCCA name, and a clock that
  // also feeds EBR or multiplier clock pins may only take lines 0 to 7, so
  // these names must sort below "clocks." to leave those lines to clk_ctl,
  // clk_dp and clk_est. A clock that gets no line is left unrouted without
  // an error; flow/route_check.py fails the run then.
  logic [7:0] card_clk;
  logic       sck;

  for (genvar k = 0; k < CARDS; k++) begin : clock_card
    DCCA buffer (.CLKI(card_clk_p[k]), .CE(1'b1), .CLKO(card_clk[k]));
  end

  DCCA clock_qspi (.CLKI(qspi_sck), .CE(1'b1), .CLKO(sck));

  bf_resets resets (
    .clk_ctl, .clk_dp, .clk_est, .clk_dl, .pll_locked, .soft_reset,
    .rst_ctl, .rst_dp, .rst_est, .rst_dl, .rst_timebase, .rst_queue,
    .domain_in_reset
  );

  // Every unit gets its own copy of its domain's reset, so that no single
  // reset net spans the die. The inputs are already synchronous, so every
  // copy releases in the same cycle.
  logic [7:0] rst_link, rst_demod;
  logic [3:0] rst_beam;
  logic       rst_bus, rst_tracker, rst_generator, rst_estimator;

  for (genvar k = 0; k < CARDS; k++) begin : card_reset
    reset_sync link_reset  (.clk(clk_dp), .rst_in(rst_dp), .rst_out(rst_link[k]));
    reset_sync demod_reset (.clk(clk_dp), .rst_in(rst_dp), .rst_out(rst_demod[k]));
  end

  for (genvar b = 0; b < BEAMS; b++) begin : beam_reset
    reset_sync unit_reset (.clk(clk_dp), .rst_in(rst_dp), .rst_out(rst_beam[b]));
  end

  reset_sync bus_reset       (.clk(clk_dp),  .rst_in(rst_dp),  .rst_out(rst_bus));
  reset_sync tracker_reset   (.clk(clk_dp),  .rst_in(rst_dp),  .rst_out(rst_tracker));
  reset_sync generator_reset (.clk(clk_dp),  .rst_in(rst_dp),  .rst_out(rst_generator));
  reset_sync estimator_reset (.clk(clk_est), .rst_in(rst_est), .rst_out(rst_estimator));

  // =========================================================================
  // Timebase and ping sequencer (clk_dl)
  // =========================================================================

  logic [31:0]          n, n_local, timebase;
  logic                 cfg_req_dl, cfg_req_ctl, cfg_send, cfg_busy, cfg_valid_dl;
  logic [CFG_BITS-1:0]  cfg_data, cfg_data_dl;
  logic                 run, run_send, run_valid_dl, run_dl;
  logic [29:0]          start_index, start_index_dl;
  logic                 desc_send, desc_valid;
  logic [226:0]         desc_data_dl, desc_data;
  logic [1:0]           dl_d0, dl_d1;
  logic                 start_late_dl, start_late_ctl, start_late_busy;

  seq_top sequencer (
    .clk_dl, .rst_dl, .rst_timebase, .n,
    .cfg_req(cfg_req_dl), .cfg_valid(cfg_valid_dl), .cfg_data(cfg_data_dl),
    .run_valid(run_valid_dl), .run(run_dl), .start_index(start_index_dl),
    .start_late(start_late_dl), .desc_send, .desc_data(desc_data_dl), .dl_d0, .dl_d1
  );

  gray_count_sync #(.WIDTH(32)) n_to_dp (
    .src_clk(clk_dl), .src_rst(rst_timebase), .src_count(n),
    .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_count(n_local)
  );

  gray_count_sync #(.WIDTH(32)) n_to_ctl (
    .src_clk(clk_dl), .src_rst(rst_timebase), .src_count(n),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_count(timebase)
  );

  // configuration handshakes
  logic cfg_req_busy, run_busy, desc_busy;
  logic [30:0] run_word;

  cdc_word #(.WIDTH(1)) cfg_req_cross (
    .src_clk(clk_dl), .src_rst(rst_dl), .src_send(cfg_req_dl), .src_data(1'b1),
    .src_busy(cfg_req_busy),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(cfg_req_ctl), .dst_data()
  );

  cdc_word #(.WIDTH(1)) start_late_cross (
    .src_clk(clk_dl), .src_rst(rst_dl), .src_send(start_late_dl), .src_data(1'b1),
    .src_busy(start_late_busy),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(start_late_ctl), .dst_data()
  );

  cdc_word #(.WIDTH(CFG_BITS)) cfg_cross (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_send(cfg_send), .src_data(cfg_data),
    .src_busy(cfg_busy),
    .dst_clk(clk_dl), .dst_rst(rst_dl), .dst_valid(cfg_valid_dl), .dst_data(cfg_data_dl)
  );

  // A change that comes while the previous one is still crossing is kept
  // pending and sent with the latest values.
  logic run_pending;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl)                        run_pending <= 1'b0;
    else if (run_send)                  run_pending <= 1'b1;
    else if (run_pending && !run_busy)  run_pending <= 1'b0;

  cdc_word #(.WIDTH(31)) run_cross (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_send(run_pending), .src_data({run, start_index}),
    .src_busy(run_busy),
    .dst_clk(clk_dl), .dst_rst(rst_dl), .dst_valid(run_valid_dl), .dst_data(run_word)
  );

  assign run_dl         = run_word[30];
  assign start_index_dl = run_word[29:0];

  // The descriptor feed reads desc_data for nine cycles after desc_valid,
  // so a clk_dl reset inside that train must not clear it.
  cdc_word #(.WIDTH(227), .DATA_RESET(1'b0)) desc_cross (
    .src_clk(clk_dl), .src_rst(rst_dl), .src_send(desc_send), .src_data(desc_data_dl),
    .src_busy(desc_busy),
    .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_valid(desc_valid), .dst_data(desc_data)
  );

  // downlinks
  for (genvar k = 0; k < CARDS; k++) begin : downlink
    ODDRX1F dl_out (
      .SCLK(clk_dl), .RST(1'b0), .D0(dl_d0[k / 4]), .D1(dl_d1[k / 4]), .Q(card_dl_p[k])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : downlink_clock
    ODDRX1F clk_out (
      .SCLK(clk_dl_fwd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(dl_clk_p[s])
    );
  end

  // =========================================================================
  // Card links, dropout and demodulators (clk_dp)
  // =========================================================================

  logic [7:0]        rel_valid, rel_good, locked, clock_ok, zero, dropped, drop_toggle;
  logic [31:0]       rel_n [CARDS];
  logic [223:0]      rel_samples [CARDS];
  logic [15:0]       check_errors [CARDS];
  logic [7:0]        lock_losses [CARDS];
  logic              trailer_valid;
  logic [223:0]      trailer_data;
  logic              gen_done, apply_done_dp, apply_done_ctl;

  // The timebase and the descriptor reach both edges of the die through a
  // register stage of their own per card. Every card sees n_local one cycle
  // late, so all of them still release in the same cycle.
  logic [31:0] n_local_card [CARDS];
  logic [31:0] n_local_beam [BEAMS];
  logic [7:0]  desc_valid_card;
  logic [30:0] desc_fields_card [CARDS];

  for (genvar k = 0; k < CARDS; k++) begin : card_feed
    pipe_stage #(.WIDTH(32)) n_stage (
      .clk(clk_dp), .rst(rst_link[k]), .d(n_local), .q(n_local_card[k])
    );
    pipe_stage #(.WIDTH(32)) desc_stage (
      .clk(clk_dp), .rst(rst_demod[k]), .d({desc_valid, desc_data[224], desc_data[93:64]}),
      .q({desc_valid_card[k], desc_fields_card[k]})
    );
  end

  for (genvar b = 0; b < BEAMS; b++) begin : beam_feed
    pipe_stage #(.WIDTH(32)) n_stage (
      .clk(clk_dp), .rst(rst_beam[b]), .d(n_local), .q(n_local_beam[b])
    );
  end

  for (genvar k = 0; k < CARDS; k++) begin : card
    link_rx #(.CARD(k), .TRAIN_FRAMES(TRAIN_FRAMES)) link (
      .card_clk(card_clk[k]), .lane_pad(card_data_p[2*k+1:2*k]),
      .clk_dp, .rst_dp(rst_link[k]), .n_local(n_local_card[k]),
      .rel_valid(rel_valid[k]), .rel_n(rel_n[k]), .rel_good(rel_good[k]),
      .rel_samples(rel_samples[k]),
      .locked(locked[k]), .clock_ok(clock_ok[k]),
      .check_errors(check_errors[k]), .lock_losses(lock_losses[k])
    );
  end

  // The cards sit at both edges of the die and the tracker in the centre,
  // so the release strobes and the zero flags are registered on the way in
  // and out. The demodulators take the strobe two cycles late to stay
  // aligned; rel_n and rel_samples are held until the next release.
  logic [7:0]  rel_valid_tracker, rel_good_tracker, zero_demod;
  logic [7:0]  rel_valid_early, rel_valid_demod;
  logic [31:0] rel_n_tracker;

  always_ff @(posedge clk_dp or posedge rst_tracker)
    if (rst_tracker) begin
      rel_valid_tracker <= '0;
      rel_good_tracker  <= '0;
      rel_n_tracker     <= '0;
      zero_demod        <= '0;
      rel_valid_early   <= '0;
      rel_valid_demod   <= '0;
    end else begin
      rel_valid_tracker <= rel_valid;
      rel_good_tracker  <= rel_good;
      rel_n_tracker     <= rel_n[0];
      zero_demod        <= zero;
      rel_valid_early   <= rel_valid;
      rel_valid_demod   <= rel_valid_early;
    end

  drop_tracker drops (
    .clk_dp, .rst_dp(rst_tracker), .rel_valid(rel_valid_tracker), .rel_good(rel_good_tracker),
    .rel_n(rel_n_tracker),
    .desc_valid, .desc_data(desc_data[224:0]), .zero, .dropped, .drop_toggle,
    .trailer_valid, .trailer_data
  );

  logic [1:0] apply_tag_dp, apply_tag_ctl;

  dp_ping ping_control (
    .clk_dp, .rst_dp, .n_local, .desc_valid, .desc_data, .gen_done,
    .apply_done(apply_done_dp), .apply_tag(apply_tag_dp)
  );

  logic apply_busy;

  cdc_word #(.WIDTH(2)) apply_cross (
    .src_clk(clk_dp), .src_rst(rst_dp), .src_send(apply_done_dp), .src_data(apply_tag_dp),
    .src_busy(apply_busy),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(apply_done_ctl), .dst_data(apply_tag_ctl)
  );

  logic              cal_wr_en, cal_wr_bank;
  logic [6:0]        cal_wr_element;
  logic [31:0]       cal_wr_data;
  logic [7:0]        demod_valid, demod_ready;
  logic [8*7-1:0]    demod_element;
  logic [8*8-1:0]    demod_m;
  logic [8*16-1:0]   demod_i, demod_q;

  for (genvar k = 0; k < CARDS; k++) begin : front
    demod #(.CARD(k)) demodulator (
      .clk_dp, .rst_dp(rst_demod[k]),
      .rel_valid(rel_valid_demod[k]), .rel_n(rel_n[k]), .zero(zero_demod[k]),
      .rel_samples(rel_samples[k]), .desc_valid(desc_valid_card[k]),
      .desc_data({2'b00, desc_fields_card[k][30], 130'd0, desc_fields_card[k][29:0], 64'd0}),
      .clk_ctl, .rst_ctl, .cal_wr_en, .cal_wr_bank, .cal_wr_element, .cal_wr_data,
      .out_valid(demod_valid[k]), .out_ready(demod_ready[k]),
      .out_element(demod_element[7*k +: 7]), .out_m(demod_m[8*k +: 8]),
      .out_i(demod_i[16*k +: 16]), .out_q(demod_q[16*k +: 16])
    );
  end

  logic        bus_valid;
  logic [6:0]  bus_element;
  logic [7:0]  bus_m;
  logic [15:0] bus_i, bus_q;

  element_bus bus (
    .clk_dp, .rst_dp(rst_bus),
    .in_valid(demod_valid), .in_ready(demod_ready), .in_element(demod_element),
    .in_m(demod_m), .in_i(demod_i), .in_q(demod_q),
    .bus_valid, .bus_element, .bus_m, .bus_i, .bus_q
  );

  // =========================================================================
  // Generator and beam units (clk_dp)
  // =========================================================================

  logic        wgt_wr_en, wgt_wr_bank;
  logic [8:0]  wgt_wr_addr;
  logic [15:0] wgt_wr_data;
  logic        coef_wr_en, coef_wr_bank;
  logic [1:0]  coef_wr_beam;
  logic [6:0]  coef_wr_element;
  logic [40:0] coef_wr_data;

  coef_gen generator (
    .clk_dp, .rst_dp(rst_generator), .desc_valid, .desc_data,
    .clk_ctl, .rst_ctl, .wgt_wr_en, .wgt_wr_bank, .wgt_wr_addr, .wgt_wr_data,
    .coef_wr_en, .coef_wr_beam, .coef_wr_bank, .coef_wr_element, .coef_wr_data,
    .gen_done
  );

  // The header and trailer reach the beam units as 32-bit word trains
  logic        desc_word_valid, trailer_word_valid;
  logic [2:0]  desc_word_index, trailer_word_index;
  logic [31:0] desc_word, trailer_word;

  // The descriptor feed reads cdc_word directly, so a descriptor strobe must
  // come at least nine cycles after the last (RTL structure, section 2.4)
  word_feed #(.HOLD(1'b0), .MIN_LOAD_GAP(9)) desc_feed (
    .clk(clk_dp), .rst(rst_dp), .load(desc_valid), .data(desc_data[223:0]),
    .word_valid(desc_word_valid), .word_index(desc_word_index), .word(desc_word)
  );

  word_feed trailer_feed (
    .clk(clk_dp), .rst(rst_tracker), .load(trailer_valid), .data(trailer_data),
    .word_valid(trailer_word_valid), .word_index(trailer_word_index), .word(trailer_word)
  );

  logic [3:0]        stream_wr_en, stream_almost_full, stream_wr_in_reset, tag_error;
  logic [4*36-1:0]   stream_wr_data, stream_rd_data;
  logic [3:0]        stream_rd_en, stream_empty, stream_rd_in_reset;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    beam_unit #(.BEAM(b)) unit (
      .clk_dp, .rst_dp(rst_beam[b]),
      .bus_valid, .bus_element, .bus_m, .bus_i, .bus_q,
      .n_local(n_local_beam[b]), .desc_word_valid, .desc_word_index, .desc_word,
      .coef_wr_en(coef_wr_en && coef_wr_beam == 2'(b)), .coef_wr_bank,
      .coef_wr_element, .coef_wr_data,
      .trailer_word_valid, .trailer_word_index, .trailer_word,
      .stream_wr_en(stream_wr_en[b]), .stream_wr_data(stream_wr_data[36*b +: 36]),
      .stream_full(stream_almost_full[b]), .stream_in_reset(stream_wr_in_reset[b]),
      .tag_error(tag_error[b])
    );

    async_fifo #(.WIDTH(36), .DEPTH(512)) stream (
      .wr_clk(clk_dp), .wr_rst(rst_beam[b]), .wr_en(stream_wr_en[b]),
      .wr_data(stream_wr_data[36*b +: 36]), .wr_full(),
      .wr_almost_full(stream_almost_full[b]),
      .wr_in_reset(stream_wr_in_reset[b]),
      .rd_clk(clk_est), .rd_rst(rst_estimator), .rd_en(stream_rd_en[b]),
      .rd_data(stream_rd_data[36*b +: 36]), .rd_empty(stream_empty[b]),
      .rd_in_reset(stream_rd_in_reset[b])
    );
  end

  // =========================================================================
  // Autocorrelators and result queue (clk_est, clk_ctl)
  // =========================================================================

  logic [14:0] level, commit_count;
  logic        peek_restart, peek_valid, peek_next, commit_valid;
  logic [31:0] peek_data;
  logic [15:0] pings_dropped;
  logic        ping_complete, ping_dropped, queue_in_reset;
  logic        capture_arm, capture_done;
  logic [31:0] capture_ping, capture_commit;
  logic [10:0] capture_address;
  logic [31:0] capture_data;

  est_top estimator (
    .clk_est, .rst_est(rst_estimator),
    .stream_rd_data, .stream_empty, .stream_in_reset(stream_rd_in_reset), .stream_rd_en,
    .clk_ctl, .rst_ctl, .queue_reset(rst_queue),
    .level, .peek_restart, .peek_valid, .peek_data, .peek_next,
    .commit_valid, .commit_count,
    .pings_dropped, .ping_complete, .ping_dropped, .queue_in_reset,
    .capture_arm, .capture_done, .capture_ping, .capture_commit,
    .capture_address, .capture_data
  );

  // =========================================================================
  // Status towards clk_ctl
  // =========================================================================

  logic [7:0]     cards_locked, cards_dropped, card_drop_toggle, dropped_pings [CARDS];
  logic [8*32-1:0] card_counters_dp, card_counters;
  logic           tag_error_ctl, status_busy, status_tick;
  logic [9:0]     status_timer;

  for (genvar k = 0; k < CARDS; k++) begin : status
    sync_bit locked_sync  (.clk(clk_ctl), .rst(rst_ctl), .d(locked[k]),  .q(cards_locked[k]));
    sync_bit dropped_sync (.clk(clk_ctl), .rst(rst_ctl), .d(dropped[k]), .q(cards_dropped[k]));
    sync_bit drop_sync    (.clk(clk_ctl), .rst(rst_ctl), .d(drop_toggle[k]), .q(card_drop_toggle[k]));

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp)
        dropped_pings[k] <= '0;
      else if (trailer_valid && trailer_data[16 + k] && dropped_pings[k] != 8'hFF)
        dropped_pings[k] <= dropped_pings[k] + 1'b1;

    assign card_counters_dp[32*k +: 32] = {dropped_pings[k], lock_losses[k], check_errors[k]};
  end

  logic pll_locked_ctl;

  sync_bit lock_sync (.clk(clk_ctl), .rst(rst_ctl), .d(pll_locked), .q(pll_locked_ctl));

  sync_bit tag_sync (.clk(clk_ctl), .rst(rst_ctl), .d(|tag_error), .q(tag_error_ctl));

  // The counters are sent as one snapshot every 1,024 clk_dp cycles.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) status_timer <= '0;
    else        status_timer <= status_timer + 1'b1;

  assign status_tick = status_timer == '1;

  cdc_word #(.WIDTH(8*32)) counter_cross (
    .src_clk(clk_dp), .src_rst(rst_dp), .src_send(status_tick), .src_data(card_counters_dp),
    .src_busy(status_busy),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(), .dst_data(card_counters)
  );

  // =========================================================================
  // Host port and register bank (clk_ctl, qspi_sck)
  // =========================================================================

  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  host_top host (
    .clk_ctl, .rst_ctl,
    .qspi_sck(sck), .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe, .irq_n,
    .level, .peek_restart, .peek_valid, .peek_data, .peek_next,
    .commit_valid, .commit_count, .pings_dropped, .ping_complete, .ping_dropped,
    .queue_in_reset,
    .capture_arm, .capture_done, .capture_ping, .capture_commit,
    .capture_address, .capture_data,
    .cal_wr_en, .cal_wr_bank, .cal_wr_element, .cal_wr_data,
    .wgt_wr_en, .wgt_wr_bank, .wgt_wr_addr, .wgt_wr_data,
    .cfg_req(cfg_req_ctl), .cfg_send, .cfg_data, .cfg_busy,
    .apply_done(apply_done_ctl), .apply_tag(apply_tag_ctl), .start_late(start_late_ctl),
    .run, .start_index, .run_send,
    .timebase,
    .pll_locked(pll_locked_ctl), .cards_locked, .cards_dropped, .card_drop_toggle, .card_counters,
    .tag_error(tag_error_ctl), .domain_in_reset,
    .soft_reset
  );

endmodule
