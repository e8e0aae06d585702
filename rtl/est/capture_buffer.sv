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
  input  logic [10:0]      read_address,
  output logic [31:0]      read_data
);

  // Every arming gets the next tag, and only the report of a capture that
  // carries the latest tag sets done. A stale report would need 65,536
  // armings during one capture, far more than the host can write in it.
  localparam int TAG_BITS = 16;

  // =========================================================================
  // Arming and report (clk_ctl)
  // =========================================================================

  logic [TAG_BITS-1:0] arm_tag, report_tag;
  logic                waiting, send_pending, arm_busy, report_valid;
  logic                est_running, est_seen;

  // A clk_est reset loses the arming and any report in flight, so the
  // arming is sent again once the domain runs, unless done was already set.
  always_ff @(posedge clk_est or posedge rst_est)
    if (rst_est) est_running <= 1'b0;
    else         est_running <= 1'b1;

  sync_bit est_view (.clk(clk_ctl), .rst(rst_ctl), .d(est_running), .q(est_seen));

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      arm_tag      <= '0;
      waiting      <= 1'b0;
      done         <= 1'b0;
      send_pending <= 1'b0;
    end else begin
      if (send_pending && est_seen && !arm_busy) send_pending <= 1'b0;
      if (waiting && !est_seen)                  send_pending <= 1'b1;

      if (waiting && report_valid && report_tag == arm_tag) begin
        waiting <= 1'b0;
        done    <= 1'b1;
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

  cdc_word #(.WIDTH(TAG_BITS)) arm_cross (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_send(send_pending && est_seen),
    .src_data(arm_tag), .src_busy(arm_busy),
    .dst_clk(clk_est), .dst_rst(rst_est), .dst_valid(armed_valid), .dst_data(armed_tag)
  );

  cdc_word #(.WIDTH(TAG_BITS)) report_cross (
    .src_clk(clk_est), .src_rst(rst_est), .src_send(report_pending),
    .src_data(run_tag), .src_busy(report_busy),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(report_valid), .dst_data(report_tag)
  );

  // =========================================================================
  // Capture control (clk_est)
  // =========================================================================

  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} state_t;

  state_t              state;
  logic [TAG_BITS-1:0] next_tag, go_tag;
  logic                rearm, newer, go, abort, complete;
  logic [3:0]          header_pop, sample_pop, trailer_pop;
  logic [3:0]          in_ping, finished;

  for (genvar b = 0; b < BEAMS; b++) begin : kind
    assign header_pop[b]  = stream_pop[b] && stream_data[36*b+34 +: 2] == KIND_HEADER;
    assign sample_pop[b]  = stream_pop[b] && stream_data[36*b+34 +: 2] == KIND_SAMPLE;
    assign trailer_pop[b] = stream_pop[b] && stream_data[36*b+34 +: 2] == KIND_TRAILER;
  end

  // A capture starts on the first header word of a ping that no beam has
  // begun, so all four beams store the same ping.
  assign go       = state == ARMED && |header_pop && in_ping == '0 && !(|stream_reset);
  assign abort    = state == RUNNING && |stream_reset;
  assign complete = state == RUNNING && &finished && !abort;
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

  // =========================================================================
  // Storage, one EBR per beam
  // =========================================================================

  logic [4*32-1:0] beam_words;
  logic [1:0]      read_beam;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    logic [8:0]  index;
    logic        open_ping, begun, closed, write;
    logic [31:0] memory [CAPTURE_DEPTH];
    logic [31:0] word_q;

    // ping boundaries of this beam
    always_ff @(posedge clk_est or posedge rst_est)
      if (rst_est)                                open_ping <= 1'b0;
      else if (stream_reset[b] || trailer_pop[b]) open_ping <= 1'b0;
      else if (header_pop[b])                     open_ping <= 1'b1;

    assign write = state == RUNNING && begun && !closed && sample_pop[b];

    always_ff @(posedge clk_est or posedge rst_est)
      if (rst_est) begin
        begun  <= 1'b0;
        closed <= 1'b0;
        index  <= '0;
      end else if (go) begin
        begun  <= header_pop[b];
        closed <= 1'b0;
        index  <= '0;
      end else if (state == RUNNING) begin
        if (header_pop[b])           begun  <= 1'b1;
        if (begun && trailer_pop[b]) closed <= 1'b1;
        if (write) begin
          index <= index + 1'b1;
          if (index == 9'(CAPTURE_DEPTH - 1)) closed <= 1'b1;
        end
      end

    assign in_ping[b]  = open_ping;
    assign finished[b] = closed;

    // The bitstream clears the buffer, so words that no capture has
    // written read 0.
    initial
      for (int i = 0; i < CAPTURE_DEPTH; i++) memory[i] = '0;

    always_ff @(posedge clk_est)
      if (write) memory[index] <= stream_data[36*b +: 32];

    always_ff @(posedge clk_ctl)
      word_q <= memory[read_address[8:0]];

    assign beam_words[32*b +: 32] = word_q;
  end

  // =========================================================================
  // Read port (clk_ctl)
  // =========================================================================

  always_ff @(posedge clk_ctl)
    read_beam <= read_address[10:9];

  assign read_data = beam_words[32*read_beam +: 32];

endmodule
