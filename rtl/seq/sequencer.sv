// ===========================================================================
// sequencer.sv  Timebase, ping schedule and descriptors
// ===========================================================================

module sequencer
  import bf_pkg::*;
  import host_pkg::*;
(
  input  logic                clk_dl,
  input  logic                rst_dl,
  input  logic                rst_timebase,
  output logic [31:0]         n,

  output logic                cfg_req,
  input  logic                cfg_valid,
  input  logic [CFG_BITS-1:0] cfg_data,
  input  logic                run_valid,
  input  logic                run,
  input  logic [29:0]         start_index,
  output logic                start_late,
  output logic                desc_send,
  output logic [226:0]        desc_data,

  output logic                frame_load,
  output logic [23:0]         frame_fields
);

  localparam int PERIOD_CYCLES = 20;        // clk_dl cycles per card sample
  localparam int CHECK_PHASE   = 0;         // cut-off test, n has just moved
  localparam int BUILD_PHASE   = 1;         // fields of frame n + 2
  localparam int LOAD_PHASE    = 18;        // serializer takes frame n + 2

  // =========================================================================
  // Timebase
  // =========================================================================
  // Only power-on and PLL lock clear the index, so a clk_dl soft reset
  // leaves every unit that counts samples aligned.
  logic [4:0] phase;

  always_ff @(posedge clk_dl or posedge rst_timebase)
    if (rst_timebase) begin
      phase <= '0;
      n     <= '0;
    end else if (phase == 5'(PERIOD_CYCLES - 1)) begin
      phase <= '0;
      n     <= n + 1'b1;
    end else
      phase <= phase + 1'b1;

  assign frame_load = phase == 5'(LOAD_PHASE);

  // =========================================================================
  // Schedule state
  // =========================================================================
  // The schedule (RUN as seen, the next ping start, a ping whose descriptor
  // has left, the active configuration, the ping in progress and the
  // spacing from the last ping that began) is reset with the timebase only.
  // clk_dp may still run that ping after a clk_dl reset, so a restart must
  // keep its distance from it. A clk_dl reset clears the cut-off machine, the
  // ping number and the downlink, so a ping that has no descriptor yet is
  // skipped at its start, and the schedule moves on by the active PERIOD.
  cfg_t        answer;
  logic        run_on, armed, taken, restart_pending;
  logic [31:0] ms_next;
  logic [29:0] restart_start;
  logic        waiting, ready;

  // active configuration and the ping in progress
  logic [23:0] cur_period;
  logic [11:0] cur_tx_length;
  logic [63:0] cur_code;
  logic [6:0]  cur_code_length;
  logic [3:0]  cur_gain;
  logic [14:0] cur_rx_start, cur_end;
  logic        active;
  logic [14:0] offset;
  logic [5:0]  code_index;

  // configuration of the ping that has its descriptor
  logic [23:0] next_period;
  logic [11:0] next_tx_length;
  logic [63:0] next_code;
  logic [6:0]  next_code_length;
  logic [3:0]  next_gain;
  logic [14:0] next_rx_start, next_end;
  logic [15:0] ping_number;

  logic [29:0] m_now;
  logic [31:0] frame_index, ping_start_n, cutoff_n, cutoff_distance;
  logic        check, build, run_set, run_clear, start_now, cutoff_now;
  logic        late_now, restart_late;
  logic [29:0] start_distance, restart_distance;

  // baseband samples from m_now to the earliest start after the ping in
  // progress
  logic        ping_begins, start_early, restart_early;
  logic [15:0] clear_left, clear_left_now;
  logic [29:0] restart_ahead;

  assign answer = cfg_data;
  assign m_now  = n[31:2];

  assign frame_index     = n + 32'd2;
  assign ping_start_n    = {ms_next[29:0], 2'b00};
  assign cutoff_n        = {ms_next[29:0] - 30'(CUTOFF), 2'b00};
  assign cutoff_distance = n - cutoff_n;

  assign check     = phase == 5'(CHECK_PHASE);
  assign build     = phase == 5'(BUILD_PHASE);
  assign run_set   = run_valid && run && !run_on;
  assign run_clear = run_valid && !run;

  // A START_INDEX is late when its cut-off has passed, that is when the
  // wrapped difference to the current baseband index is not above CUTOFF.
  assign start_distance   = start_index - m_now;
  assign restart_distance = restart_start - frame_index[31:2];
  assign late_now         = $signed(start_distance) <= $signed(30'(CUTOFF));
  assign restart_late     = $signed(restart_distance) <= $signed(30'(CUTOFF));

  // A START_INDEX is also late when its ping would begin before the ping in
  // progress has completed, that is before the start that the PERIOD limit
  // allows after it. A restarted ping could otherwise cut that ping short
  // and raise its cut-off before clk_dp has applied that ping. A ping
  // begins when m_now is ms - 1, hence the extra sample.
  assign clear_left_now = ping_begins ? 16'(next_end) + 16'(PERIOD_MARGIN + 1) : clear_left;
  assign restart_ahead  = restart_start - m_now;
  assign start_early    = start_distance[29:16] == '0 && start_distance[15:0] < clear_left_now;
  assign restart_early  = restart_ahead[29:16] == '0 && restart_ahead[15:0] < clear_left_now;

  // The cut-off is taken once n reaches it. A cut-off that falls in a clk_dl
  // reset is taken without a request, and one that has passed (the wrapped
  // distance is positive) counts as taken as well.
  assign cutoff_now  = check && armed && !taken && !cutoff_distance[31];
  assign start_now   = build && armed && taken && frame_index == ping_start_n;
  assign ping_begins = start_now && ready;

  logic        armed_next, taken_next, restart_next, late_pulse;
  logic [31:0] ms_next_next;

  always_comb begin
    armed_next   = armed;
    taken_next   = taken;
    restart_next = restart_pending;
    ms_next_next = ms_next;
    late_pulse   = 1'b0;

    if (cutoff_now) taken_next = 1'b1;

    if (start_now) begin
      taken_next = 1'b0;
      if (restart_pending) begin
        restart_next = 1'b0;
        if (restart_late || restart_early) begin
          armed_next = 1'b0;
          late_pulse = 1'b1;
        end else
          ms_next_next = {2'b00, restart_start};
      end else if (run_on)
        ms_next_next = ms_next + 32'(ready ? next_period : cur_period);
      else
        armed_next = 1'b0;
    end

    // RUN as the sequencer sees it. A ping whose cut-off was taken still
    // runs, and a new START_INDEX then follows it.
    if (run_set) begin
      if (late_now || start_early)
        late_pulse = 1'b1;
      else if (taken_next)
        restart_next = 1'b1;
      else begin
        armed_next   = 1'b1;
        ms_next_next = {2'b00, start_index};
      end
    end

    if (run_clear) begin
      restart_next = 1'b0;
      if (!taken_next) armed_next = 1'b0;
    end
  end

  always_ff @(posedge clk_dl or posedge rst_timebase)
    if (rst_timebase) begin
      run_on          <= 1'b0;
      armed           <= 1'b0;
      taken           <= 1'b0;
      restart_pending <= 1'b0;
      restart_start   <= '0;
      ms_next         <= '0;
      start_late      <= 1'b0;
      clear_left      <= '0;
    end else begin
      armed           <= armed_next;
      taken           <= taken_next;
      restart_pending <= restart_next;
      ms_next         <= ms_next_next;
      start_late      <= late_pulse;
      if (ping_begins)
        clear_left <= clear_left_now;
      else if (phase == 5'(PERIOD_CYCLES - 1) && n[1:0] == 2'b11 && clear_left != '0)
        clear_left <= clear_left - 1'b1;
      if (run_valid) run_on <= run;
      if (run_set && !late_now && !start_early) restart_start <= start_index;
    end

  // =========================================================================
  // Cut-off and descriptor
  // =========================================================================
  // An answer that comes after the ping start is ignored.
  logic take_answer;

  assign take_answer = waiting && cfg_valid && !start_now;

  always_ff @(posedge clk_dl or posedge rst_dl)
    if (rst_dl) begin
      waiting          <= 1'b0;
      ping_number      <= '0;
      cfg_req          <= 1'b0;
      desc_send        <= 1'b0;
      desc_data        <= '0;
    end else begin
      cfg_req   <= cutoff_now && cutoff_distance == 32'd0;
      desc_send <= 1'b0;

      if (cutoff_now && cutoff_distance == 32'd0) waiting <= 1'b1;

      if (take_answer) begin
        waiting     <= 1'b0;
        ping_number <= ping_number + 1'b1;
        desc_send   <= 1'b1;
        desc_data   <= {answer.tag, answer.bank,
                        8'h00, answer.period,
                        answer.sound_speed, answer.gain, 12'h000,
                        1'b0, answer.cell_length, 1'b0, answer.code_length,
                        answer.lag_ratio, 5'h00, answer.window,
                        4'h0, answer.tx_length, 4'h0, answer.blanking,
                        ms_next,
                        answer.count,
                        TYPE_HEADER, 4'h0, answer.cells_m1, ping_number};
      end

      if (start_now) waiting <= 1'b0;
    end

  // A ping whose descriptor has left belongs to the schedule, so a clk_dl
  // reset after that point does not skip it. clk_dp may already hold the
  // descriptor, and both sides must run the same ping.
  always_ff @(posedge clk_dl or posedge rst_timebase)
    if (rst_timebase) begin
      ready            <= 1'b0;
      next_period      <= RESET_PERIOD[23:0];
      next_tx_length   <= RESET_TX_LENGTH[11:0];
      next_code        <= RESET_CODE;
      next_code_length <= RESET_CODE_LENGTH[6:0];
      next_gain        <= RESET_GAIN;
      next_rx_start    <= '0;
      next_end         <= '0;
    end else begin
      if (take_answer) begin
        ready            <= 1'b1;
        next_period      <= answer.period;
        next_tx_length   <= answer.tx_length;
        next_code        <= answer.code;
        next_code_length <= answer.code_length;
        next_gain        <= answer.gain;
        next_rx_start    <= 15'(answer.tx_length) + 15'(answer.blanking);
        next_end         <= 15'(answer.tx_length) + 15'(answer.blanking) + answer.rx_length;
      end

      if (start_now) ready <= 1'b0;
    end

  // =========================================================================
  // Frame fields
  // =========================================================================
  // Advanced once per card sample at BUILD_PHASE for frame n + 2. offset
  // counts baseband samples from the ping start and code_index is offset
  // modulo CODE_LENGTH. The ping's flags end with its receive window and
  // its GAIN stays until the next ping starts.
  logic        frame_active;
  logic [14:0] frame_offset, frame_rx_start;
  logic [11:0] frame_tx_length;
  logic [63:0] frame_code;
  logic [3:0]  frame_gain;
  logic [5:0]  frame_code_index;
  logic        tx_on, tx_phase, rx_window;

  always_comb begin
    frame_tx_length  = ping_begins ? next_tx_length : cur_tx_length;
    frame_code       = ping_begins ? next_code      : cur_code;
    frame_gain       = ping_begins ? next_gain      : cur_gain;
    frame_rx_start   = ping_begins ? next_rx_start  : cur_rx_start;
    frame_active     = active;
    frame_offset     = offset;
    frame_code_index = code_index;

    if (ping_begins) begin
      frame_active     = 1'b1;
      frame_offset     = '0;
      frame_code_index = '0;
    end else if (active && frame_index[1:0] == 2'b00) begin
      frame_offset     = offset + 1'b1;
      frame_code_index = (7'(code_index) == cur_code_length - 7'd1) ? '0 : code_index + 1'b1;
      frame_active     = frame_offset != cur_end;
    end

    tx_on     = frame_active && frame_offset < 15'(frame_tx_length);
    tx_phase  = tx_on && frame_code[frame_code_index];
    rx_window = frame_active && frame_offset >= frame_rx_start;
  end

  always_ff @(posedge clk_dl or posedge rst_timebase)
    if (rst_timebase) begin
      cur_period      <= RESET_PERIOD[23:0];
      cur_tx_length   <= RESET_TX_LENGTH[11:0];
      cur_code        <= RESET_CODE;
      cur_code_length <= RESET_CODE_LENGTH[6:0];
      cur_gain        <= RESET_GAIN;
      cur_rx_start    <= '0;
      cur_end         <= '0;
      active          <= 1'b0;
      offset          <= '0;
      code_index      <= '0;
      frame_fields    <= '0;
    end else if (build) begin
      if (ping_begins) begin
        cur_period      <= next_period;
        cur_tx_length   <= next_tx_length;
        cur_code        <= next_code;
        cur_code_length <= next_code_length;
        cur_gain        <= next_gain;
        cur_rx_start    <= next_rx_start;
        cur_end         <= next_end;
      end
      active       <= frame_active;
      offset       <= frame_offset;
      code_index   <= frame_code_index;
      frame_fields <= {frame_index[15:0], tx_on, tx_phase, ping_begins, rx_window,
                       frame_gain};
    end

endmodule
