// ===========================================================================
// capture_buffer.sv  Beam sample capture behind the host window
// ===========================================================================

module capture_buffer
  import bf_pkg::*;
(
  input  logic             clk_est,
  input  logic             rst_est,

  // stream words as the autocorrelators take them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*36-1:0]  stream_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       stream_pop,
  input  logic [3:0]       stream_reset,

  input  logic             clk_ctl,
  input  logic             rst_ctl,
  input  logic             arm,
  output logic             done,
  output logic [31:0]      done_ping,
  output logic [31:0]      done_commit,
  input  logic [10:0]      read_address,
  output logic [31:0]      read_data
);

  // Stream taps, registered so that the capture decisions stay off the
  // autocorrelators' paths from the stream FIFOs. Every decision sees the
  // streams one cycle late, which moves nothing that the host can see.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*36-1:0] tap_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]      tap_pop, tap_reset;

  always_ff @(posedge clk_est or posedge rst_est)
    if (rst_est) begin
      tap_pop   <= '0;
      tap_reset <= '0;
    end else begin
      tap_pop   <= stream_pop;
      tap_reset <= stream_reset;
    end

  always_ff @(posedge clk_est)
    tap_data <= stream_data;

  // Every arming gets the next tag, and only the report of a capture that
  // carries the latest tag sets done. A stale report would need 65,536
  // armings during one capture, far more than the host can write in it.
  localparam int TAG_BITS    = 16;
  localparam int REPORT_BITS = TAG_BITS + 10 + 16 + 32;

  // =========================================================================
  // Arming and report (clk_ctl)
  // =========================================================================

  logic [TAG_BITS-1:0]    arm_tag, report_tag;
  logic [REPORT_BITS-1:0] report_word;
  logic [9:0]             report_words;
  logic [15:0]            report_number;
  logic [31:0]            report_commit;
  logic                   waiting, send_pending, arm_busy, report_valid;
  logic                   est_running, est_seen;

  assign {report_tag, report_words, report_number, report_commit} = report_word;

  // A clk_est reset loses the arming and any report in flight, so the
  // arming is sent again once the domain runs, unless done was already set.
  always_ff @(posedge clk_est or posedge rst_est)
    if (rst_est) est_running <= 1'b0;
    else         est_running <= 1'b1;

  sync_bit est_view (.clk(clk_ctl), .rst(rst_ctl), .d(est_running), .q(est_seen));

  // The ping identity is loaded together with done, so it always names the
  // ping that the window holds while done is set.
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      arm_tag      <= '0;
      waiting      <= 1'b0;
      done         <= 1'b0;
      done_ping    <= '0;
      done_commit  <= '0;
      send_pending <= 1'b0;
    end else begin
      if (send_pending && est_seen && !arm_busy) send_pending <= 1'b0;
      if (waiting && !est_seen)                  send_pending <= 1'b1;

      if (waiting && report_valid && report_tag == arm_tag) begin
        waiting     <= 1'b0;
        done        <= 1'b1;
        done_ping   <= {6'h00, report_words, report_number};
        done_commit <= report_commit;
      end

      if (arm) begin
        arm_tag      <= arm_tag + 1'b1;
        waiting      <= 1'b1;
        done         <= 1'b0;
        send_pending <= 1'b1;
      end
    end

  // =========================================================================
  // Crossings
  // =========================================================================

  logic                armed_valid, report_pending, report_busy;
  logic [TAG_BITS-1:0] armed_tag, run_tag;
  logic [15:0]         run_number;
  logic [31:0]         run_commit;
  logic [9:0]          run_words;

  cdc_word #(.WIDTH(TAG_BITS)) arm_cross (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_send(send_pending && est_seen),
    .src_data(arm_tag), .src_busy(arm_busy),
    .dst_clk(clk_est), .dst_rst(rst_est), .dst_valid(armed_valid), .dst_data(armed_tag)
  );

  cdc_word #(.WIDTH(REPORT_BITS)) report_cross (
    .src_clk(clk_est), .src_rst(rst_est), .src_send(report_pending),
    .src_data({run_tag, run_words, run_number, run_commit}), .src_busy(report_busy),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(report_valid), .dst_data(report_word)
  );

  // =========================================================================
  // Ping boundaries of each beam (clk_est)
  // =========================================================================

  logic [3:0] header_pop, sample_pop, trailer_pop;
  logic [3:0] in_header, opening, lagging, opens;
  logic [1:0] pings_begun [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : boundary
    assign header_pop[b]  = tap_pop[b] && tap_data[36*b+34 +: 2] == KIND_HEADER;
    assign sample_pop[b]  = tap_pop[b] && tap_data[36*b+34 +: 2] == KIND_SAMPLE;
    assign trailer_pop[b] = tap_pop[b] && tap_data[36*b+34 +: 2] == KIND_TRAILER;
    assign opening[b]     = header_pop[b] && !in_header[b];

    always_ff @(posedge clk_est or posedge rst_est)
      if (rst_est)              in_header[b] <= 1'b0;
      else if (tap_reset[b]) in_header[b] <= 1'b0;
      else if (tap_pop[b])   in_header[b] <= header_pop[b];

    // Pings begun, modulo 4. Every stream resets together, so the counts
    // restart together.
    always_ff @(posedge clk_est or posedge rst_est)
      if (rst_est)            pings_begun[b] <= '0;
      else if (|tap_reset) pings_begun[b] <= '0;
      else if (opening[b])    pings_begun[b] <= pings_begun[b] + 1'b1;

    // another beam has already begun the ping that this header opens
    always_comb begin
      lagging[b] = 1'b0;
      for (int c = 0; c < BEAMS; c++)
        if (c != b && pings_begun[c] == pings_begun[b] + 2'd1) lagging[b] = 1'b1;
    end

    assign opens[b] = opening[b] && !lagging[b];
  end

  // =========================================================================
  // Capture control (clk_est)
  // =========================================================================

  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} state_t;

  state_t              state;
  logic [TAG_BITS-1:0] next_tag, go_tag;
  logic                rearm, newer, go, abort, complete;
  logic [3:0]          begun, closed;
  logic [9:0]          index [BEAMS];
  logic                first_taken, commit_next;

  // A capture starts on the first header word of a ping that no beam has
  // begun, whatever ping the other beams are still finishing. Each beam
  // stores the samples from its own next header, so all four store the
  // same ping.
  assign go       = state == ARMED && |opens && !(|tap_reset);
  assign abort    = state == RUNNING && |tap_reset;
  assign complete = state == RUNNING && &closed && !abort;
  assign go_tag   = armed_valid ? armed_tag : next_tag;
  assign newer    = armed_valid && armed_tag != run_tag;

  always_ff @(posedge clk_est or posedge rst_est)
    if (rst_est) begin
      state          <= IDLE;
      next_tag       <= '0;
      run_tag        <= '0;
      rearm          <= 1'b0;
      report_pending <= 1'b0;
    end else begin
      if (report_pending && !report_busy) report_pending <= 1'b0;

      if (armed_valid) next_tag <= armed_tag;

      case (state)
        IDLE:
          if (armed_valid) state <= ARMED;

        ARMED:
          if (go) begin
            state   <= RUNNING;
            run_tag <= go_tag;
          end

        RUNNING:
          // A ping cut by a stream reset is not reported, and the capture
          // waits for the next whole ping.
          if (abort) begin
            state <= ARMED;
            rearm <= 1'b0;
          end else if (complete) begin
            report_pending <= 1'b1;
            rearm          <= 1'b0;
            if (rearm || newer) state <= ARMED;
            else                state <= IDLE;
          end else if (newer) begin
            rearm <= 1'b1;
          end

        default: state <= IDLE;
      endcase
    end

  // ---- ping identity from the header of beam 0 ----
  // Words 0 and 1 of the header hold the ping number and the commit count.
  assign first_taken = go ? opens[0] : state == RUNNING && opening[0] && !begun[0];

  always_ff @(posedge clk_est or posedge rst_est)
    if (rst_est) begin
      run_number  <= '0;
      run_commit  <= '0;
      commit_next <= 1'b0;
    end else begin
      if (tap_pop[0]) commit_next <= 1'b0;
      if (first_taken) begin
        run_number  <= tap_data[15:0];
        commit_next <= 1'b1;
      end else if (commit_next && header_pop[0]) begin
        run_commit <= tap_data[31:0];
      end
    end

  // =========================================================================
  // Storage, one EBR per beam
  // =========================================================================

  logic [4*32-1:0] beam_words;
  logic [1:0]      read_beam;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    logic        write;
    logic [31:0] memory [CAPTURE_DEPTH];
    logic [31:0] word_q;

    assign write = state == RUNNING && begun[b] && !closed[b] && sample_pop[b];

    always_ff @(posedge clk_est or posedge rst_est)
      if (rst_est) begin
        begun[b]  <= 1'b0;
        closed[b] <= 1'b0;
        index[b]  <= '0;
      end else if (go) begin
        begun[b]  <= opens[b];
        closed[b] <= 1'b0;
        index[b]  <= '0;
      end else if (state == RUNNING) begin
        if (opening[b])                 begun[b]  <= 1'b1;
        if (begun[b] && trailer_pop[b]) closed[b] <= 1'b1;
        if (write) begin
          index[b] <= index[b] + 1'b1;
          if (index[b] == 10'(CAPTURE_DEPTH - 1)) closed[b] <= 1'b1;
        end
      end

    // The bitstream clears the buffer, so words that no capture has
    // written read 0.
    initial
      for (int i = 0; i < CAPTURE_DEPTH; i++) memory[i] = '0;

    always_ff @(posedge clk_est)
      if (write) memory[index[b][8:0]] <= tap_data[36*b +: 32];

    always_ff @(posedge clk_ctl)
      word_q <= memory[read_address[8:0]];

    assign beam_words[32*b +: 32] = word_q;
  end

  // Every beam of a whole ping writes min(N, 512) words.
  assign run_words = index[0];

  // =========================================================================
  // Read port (clk_ctl)
  // =========================================================================

  always_ff @(posedge clk_ctl)
    read_beam <= read_address[10:9];

  assign read_data = beam_words[32*read_beam +: 32];

endmodule
