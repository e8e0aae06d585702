// ===========================================================================
// link_lane.sv  Delineation, eye training and lock of one lane
// ===========================================================================

module link_lane
  import bf_pkg::*;
#(
  parameter int TRAIN_FRAMES = 64
) (
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        clear,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [31:0] n_local,
  output logic        frame_done,
  output logic        check_ok,
  output logic        locked,
  output logic [31:0] next_n,
  output logic        row_write,
  output logic [7:0]  row_address,
  output logic [35:0] row_data,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction
);

  localparam int TAPS        = 128;
  localparam int HUNT_FRAMES = 256;
  localparam int HUNT_STEP   = 32;
  localparam int SETTLE      = 2;

  typedef enum logic [1:0] {HUNTING, TRAINING, LOCKED_STATE} lane_state_t;
  typedef enum logic [2:0] {
    LOAD, SETTLING, COUNTING, CHOOSING, SEEKING
  } train_step_t;

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[7] ? ((c << 1) ^ CRC_POLY) : (c << 1);
    return c;
  endfunction

  lane_state_t state;
  train_step_t step;
  logic        trained;

  // =========================================================================
  // Bit alignment
  // =========================================================================

  // A slip skips one stream bit and must act on the first byte after the
  // frame that failed. Bytes come at most every other cycle, so the
  // decision is a flop in time for it. From shift 7 the slip drops the byte
  // and goes on at shift 0.
  logic        slip_now, slip;
  logic [2:0]  shift, shift_used;
  logic [7:0]  previous;
  logic [15:0] window;
  logic        aligned_valid;
  logic [7:0]  aligned;

  assign shift_used = shift + {2'd0, slip};

  // both choices are ready before the check of the last frame is known
  logic [7:0] aligned_plain, aligned_slipped;

  assign aligned_plain   = window[15 - shift -: 8];
  assign aligned_slipped = window[14 - shift -: 8];
  assign window          = {previous, byte_data};

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      previous      <= '0;
      shift         <= '0;
      slip          <= 1'b0;
      aligned_valid <= 1'b0;
      aligned       <= '0;
    end else if (clear) begin
      previous      <= '0;
      shift         <= '0;
      slip          <= 1'b0;
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= 1'b0;
      if (byte_valid) begin
        previous      <= byte_data;
        slip          <= 1'b0;
        shift         <= shift_used;
        aligned_valid <= !(slip && shift == 3'd7);
        aligned       <= slip ? aligned_slipped : aligned_plain;
      end else if (slip_now) begin
        slip <= 1'b1;
      end
    end

  // =========================================================================
  // Frame assembly and check
  // =========================================================================

  logic [3:0]  position;
  logic [7:0]  crc, seq;
  logic [23:0] staged;
  logic        frame_end, seq_follows;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      position <= '0;
      crc      <= '0;
      seq      <= '0;
      staged   <= '0;
    end else if (clear) begin
      position <= '0;
    end else if (aligned_valid) begin
      position <= position + 1'b1;
      staged   <= {staged[15:0], aligned};
      crc      <= crc8_byte(position == 4'd0 ? CRC_INIT : crc, aligned);
      if (position == 4'd14) seq <= aligned;
    end

  assign frame_end = aligned_valid && position == 4'd15;

  // The lane state acts on the frame one cycle after its last byte, with
  // every test of it taken from flops. seq is loaded at byte 14 and holds
  // until the next frame's byte 14, so the flops that depend on it are
  // settled when the frame ends.
  logic        frame_over, check_now, frame_check, seq_continues, seq_matches;
  logic [7:0]  last_seq;
  logic [31:0] n_seen_next, next_n_next;

  assign check_now = crc == aligned;

  // One past the latest index not later than n_local whose low byte is
  // seq. The high part moves by -1, 0 or +1 for the borrow and the carry.
  logic        borrow, carry;
  logic [23:0] seen_high;

  assign borrow    = seq > n_local[7:0];
  assign carry     = seq == 8'hFF;
  assign seen_high = n_local[31:8] + {{23{borrow && !carry}}, borrow ^ carry};

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      frame_over    <= 1'b0;
      frame_check   <= 1'b0;
      seq_continues <= 1'b0;
      seq_matches   <= 1'b0;
      n_seen_next   <= '0;
      next_n_next   <= '0;
    end else begin
      frame_over    <= frame_end && !clear;
      frame_check   <= check_now;
      seq_continues <= seq == last_seq + 8'd1;
      seq_matches   <= seq == next_n[7:0];
      n_seen_next   <= {seen_high, seq + 8'd1};
      next_n_next   <= next_n + 1'b1;
    end

  assign frame_done = frame_over;
  assign check_ok   = frame_check;

  assign seq_follows = seq == next_n[7:0];

  // =========================================================================
  // Alignment buffer rows
  // =========================================================================

  // Rows 0 to 2 are written before seq is known, so a locked lane writes
  // them at the slot of the index it expects. Every row carries part of the
  // index, so a slot that mixes two frames never matches at release. Row 3
  // keeps bits 31:16 in the place of rows 0 to 2, which saves a wide mux.
  // Row 3 also repeats bits 10:6, because it is written last: a frame cut
  // by a clock stop leaves the row 3 of the frame 64 samples older, whose
  // bits 31:18 are the same.
  logic [3:0] index_part;

  assign index_part = position[3] ? next_n[17:14] : position[2] ? next_n[13:10] : next_n[9:6];

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      row_write   <= 1'b0;
      row_address <= '0;
      row_data    <= '0;
    end else begin
      row_write       <= aligned_valid && position[1:0] == 2'd3 && state == LOCKED_STATE && !clear;
      row_address     <= {next_n[5:0], position[3:2]};
      row_data[31:16] <= staged[23:8];
      if (position[3:2] == 2'd3) begin
        row_data[35:32] <= {check_now && seq_follows, next_n[20:18]};
        row_data[15:0]  <= {next_n[31:21], next_n[10:6]};
      end else begin
        row_data[35:32] <= index_part;
        row_data[15:0]  <= {staged[7:0], aligned};
      end
    end

  // =========================================================================
  // Delay line pulses
  // =========================================================================

  // DELAYF has no clock. LOADN and MOVE come straight from flops, so they
  // never glitch, and each level is held for four clk_dp cycles. DIRECTION
  // is constant (0 counts up) and is sampled by the cell on the falling
  // edge of MOVE.
  logic       pulse_load, pulse_move, pulse_busy, delay_idle;
  logic [3:0] pulse_count;

  // pulse_busy is pulse_count != 0 taken one cycle ahead, which keeps the
  // count compare out of the lane state's next-state logic
  assign delay_idle      = !pulse_busy && !pulse_load && !pulse_move;
  assign delay_direction = 1'b0;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) pulse_busy <= 1'b0;
    else        pulse_busy <= pulse_load || pulse_move || pulse_count > 4'd1;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      pulse_count <= '0;
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
    end else if (pulse_load || pulse_move) begin
      pulse_count <= 4'd8;
      delay_loadn <= !pulse_load;
      delay_move  <= pulse_move;
    end else if (pulse_busy) begin
      pulse_count <= pulse_count - 1'b1;
      if (pulse_count == 4'd5) begin
        delay_loadn <= 1'b1;
        delay_move  <= 1'b0;
      end
    end

  // =========================================================================
  // Lane state
  // =========================================================================

  logic [2:0] good_run, bad_run;
  logic [8:0] hunt_frames;
  logic [6:0] tap, target, run_start, best_start;
  logic [7:0] run_length, best_length, frames;
  logic [1:0] settle;
  logic       tap_error, tap_clean, seek_back, run_beats_best, last_frame;

  // Index of the frame after this one. A locked lane takes it from seq only
  // when seq is the one expected or follows the last good frame, because a
  // lone good frame with a wrong seq must not move the slot of the next
  // frame's rows. An idle or skipped slot of the card is still followed.
  logic [31:0] n_after;
  logic        seq_taken;

  assign seq_taken = check_ok && (seq_matches || seq_continues);
  assign n_after   = state == LOCKED_STATE && !seq_taken ? next_n_next : n_seen_next;
  assign tap_clean = !tap_error && check_ok;

  // Counts move only at frame ends, and tap and target only together with
  // a load or move pulse, after which the lane waits at least nine cycles
  // for delay_idle or two frames. Their tests can therefore be flops.
  logic at_target, at_last_tap, good_last, bad_last, hunt_last, settle_last, run_empty;

  // The best run can change on the edge that enters CHOOSING, so CHOOSING
  // acts from its second cycle, on its flops taken in the first.
  logic       choose_settled, best_empty;
  logic [6:0] best_middle;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      choose_settled <= 1'b0;
      best_empty     <= 1'b1;
      best_middle    <= '0;
    end else begin
      choose_settled <= state == TRAINING && step == CHOOSING;
      best_empty     <= best_length == 8'd0;
      best_middle    <= best_start + 7'((best_length - 8'd1) >> 1);
    end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      run_beats_best <= 1'b0;
      last_frame     <= 1'b0;
      at_target      <= 1'b1;
      at_last_tap    <= 1'b0;
      good_last      <= 1'b0;
      bad_last       <= 1'b0;
      hunt_last      <= 1'b0;
      settle_last    <= 1'b0;
      run_empty      <= 1'b1;
    end else begin
      run_beats_best <= run_length >= best_length;
      last_frame     <= frames == 8'(TRAIN_FRAMES - 1);
      at_target      <= tap == target;
      at_last_tap    <= tap == 7'(TAPS - 1);
      good_last      <= good_run == 3'(LOCK_FRAMES - 1);
      bad_last       <= bad_run == 3'(UNLOCK_FRAMES - 1);
      hunt_last      <= hunt_frames == 9'(HUNT_FRAMES - 1);
      settle_last    <= settle == 2'(SETTLE - 1);
      run_empty      <= run_length == 8'd0;
    end

`ifndef SYNTHESIS
  // checked only once a reset has been seen, because a simulator with a
  // random initial state may clock the lane before rst_dp first rises
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) reset_seen <= 1'b1;
    else if (reset_seen) begin
      assert (pulse_busy == (pulse_count != 4'd0))
        else $fatal(1, "link_lane: pulse_busy differs from the pulse count");
      if (delay_idle)
        assert (at_target == (tap == target))
          else $fatal(1, "link_lane: at_target stale while the delay line is idle");
      if (state == TRAINING && step == COUNTING)
        assert (at_last_tap == (tap == 7'(TAPS - 1)))
          else $fatal(1, "link_lane: at_last_tap stale while counting");
      if (state == TRAINING && step == CHOOSING && choose_settled)
        assert (best_empty == (best_length == 8'd0) &&
                best_middle == best_start + 7'((best_length - 8'd1) >> 1))
          else $fatal(1, "link_lane: the best run changed inside CHOOSING");
      // no pulse is issued in HUNTING, and none is left when a frame ends
      if (state == HUNTING && frame_over)
        assert (delay_idle) else $fatal(1, "link_lane: delay line busy at a hunting frame end");
      if (frame_over)
        assert (good_last == (good_run == 3'(LOCK_FRAMES - 1)) &&
                bad_last == (bad_run == 3'(UNLOCK_FRAMES - 1)) &&
                hunt_last == (hunt_frames == 9'(HUNT_FRAMES - 1)) &&
                settle_last == (settle == 2'(SETTLE - 1)) &&
                (step != COUNTING || run_empty == (run_length == 8'd0)))
          else $fatal(1, "link_lane: a count test is stale at a frame end");
    end
`endif

  // A frame whose check passes but whose seq breaks the run is no better
  // than a bad one, so the hunt slips on it too and counts it toward the
  // tap move.
  logic seq_break;

  assign seq_break = good_run != 3'd0 && !seq_continues;
  assign slip_now  = frame_end && state == HUNTING && (!check_now || seq_break);
  assign locked    = state == LOCKED_STATE;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      state       <= HUNTING;
      step        <= LOAD;
      trained     <= 1'b0;
      good_run    <= '0;
      bad_run     <= '0;
      last_seq    <= '0;
      hunt_frames <= '0;
      next_n      <= '0;
      tap         <= '0;
      target      <= '0;
      run_start   <= '0;
      best_start  <= '0;
      run_length  <= '0;
      best_length <= '0;
      frames      <= '0;
      settle      <= '0;
      tap_error   <= 1'b0;
      seek_back   <= 1'b0;
      pulse_load  <= 1'b0;
      pulse_move  <= 1'b0;
    end else if (clear) begin
      state       <= HUNTING;
      trained     <= 1'b0;
      good_run    <= '0;
      bad_run     <= '0;
      hunt_frames <= '0;
      pulse_load  <= 1'b0;
      pulse_move  <= 1'b0;
    end else begin
      pulse_load <= 1'b0;
      pulse_move <= 1'b0;

      case (state)

        // ---- search every bit offset ---------------------------------------
        HUNTING:
          if (frame_over) begin
            last_seq <= seq;
            if (check_ok) begin
              if (seq_break) begin
                good_run <= '0;
              end else if (good_last) begin
                good_run    <= '0;
                bad_run     <= '0;
                hunt_frames <= '0;
                next_n      <= n_after;
                if (trained) begin
                  state <= LOCKED_STATE;
                end else begin
                  state <= TRAINING;
                  step  <= LOAD;
                end
              end else begin
                good_run <= good_run + 1'b1;
              end
            end else begin
              good_run <= '0;
            end

            // A lane that finds no offset moves its sampling point and
            // hunts again, because the starting tap may sit on an edge.
            if (!check_ok || seq_break) begin
              if (hunt_last) begin
                hunt_frames <= '0;
                target      <= tap + 7'(HUNT_STEP);
                seek_back   <= 1'b1;
                pulse_load  <= 1'b1;
                tap         <= '0;
                state       <= TRAINING;
                step        <= SEEKING;
              end else begin
                hunt_frames <= hunt_frames + 1'b1;
              end
            end
          end

        // ---- eye training --------------------------------------------------
        TRAINING:
          case (step)
            LOAD: begin
              pulse_load  <= 1'b1;
              tap         <= '0;
              run_length  <= '0;
              best_length <= '0;
              settle      <= '0;
              step        <= SETTLING;
            end

            // Two frames are dropped after each step, because the frames in
            // flight hold bits taken at the previous tap.
            SETTLING:
              if (frame_over && delay_idle) begin
                if (settle_last) begin
                  settle    <= '0;
                  frames    <= '0;
                  tap_error <= 1'b0;
                  step      <= COUNTING;
                end else begin
                  settle <= settle + 1'b1;
                end
              end

            COUNTING:
              if (frame_over) begin
                tap_error <= tap_error || !check_ok;
                frames    <= frames + 1'b1;
                if (last_frame) begin
                  if (tap_clean) begin
                    run_length <= run_length + 1'b1;
                    if (run_empty) run_start <= tap;
                    if (run_beats_best) begin
                      best_length <= run_length + 8'd1;
                      best_start  <= run_empty ? tap : run_start;
                    end
                  end else begin
                    run_length <= '0;
                  end
                  if (at_last_tap) begin
                    step <= CHOOSING;
                  end else begin
                    pulse_move <= 1'b1;
                    tap        <= tap + 1'b1;
                    step       <= SETTLING;
                  end
                end
              end

            CHOOSING:
              if (delay_idle && choose_settled) begin
                if (best_empty) begin
                  trained  <= 1'b0;
                  good_run <= '0;
                  state    <= HUNTING;
                end else begin
                  target     <= best_middle;
                  seek_back  <= 1'b0;
                  pulse_load <= 1'b1;
                  tap        <= '0;
                  step       <= SEEKING;
                end
              end

            // load brings the tap to 0, then one move per tap up to target
            SEEKING:
              if (delay_idle) begin
                if (at_target) begin
                  trained  <= !seek_back;
                  good_run <= '0;
                  state    <= HUNTING;
                end else begin
                  pulse_move <= 1'b1;
                  tap        <= tap + 1'b1;
                end
              end

            default:
              step <= LOAD;
          endcase

        // ---- locked --------------------------------------------------------
        default:
          if (frame_over) begin
            next_n <= n_after;
            if (check_ok) last_seq <= seq;
            if (check_ok && seq_matches) begin
              bad_run <= '0;
            end else if (bad_last) begin
              bad_run  <= '0;
              good_run <= '0;
              trained  <= 1'b0;
              state    <= HUNTING;
            end else begin
              bad_run <= bad_run + 1'b1;
            end
          end
      endcase
    end

endmodule
