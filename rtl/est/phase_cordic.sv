// ===========================================================================
// phase_cordic.sv  Iterative vectoring CORDIC for cell phases
// ===========================================================================

module phase_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               load_x,
  input  logic               load_y,
  input  logic signed [47:0] value,
  input  logic               start,
  output logic               done,
  output logic signed [15:0] phase
);

  typedef enum logic [2:0] {IDLE, MEASURE, NORMALIZE, SETUP, SHIFT, FINISH} state_t;

  state_t             state;
  logic signed [47:0] norm_x, norm_y;
  logic               lost_x, lost_y, shift_down, shift_up;
  logic signed [25:0] vec_x, vec_y, shifted_x, shifted_y;
  logic signed [21:0] angle;
  logic        [4:0]  iteration, remaining;
  logic               is_zero;

  // =========================================================================
  // Scaling to 22 bits
  // =========================================================================

  // The decision for the value in norm_x and norm_y is registered. The
  // next one is taken from the registered value alone, for the value that
  // the current shift leaves, so no magnitude test sits behind the shift
  // select. A value shifted down never comes back small, and a growing
  // value stays below 2**22 and only moves its bits 21:0.
  logic signed [47:0] scaled_x, scaled_y;
  logic               kept_x, kept_y;

  always_comb begin
    scaled_x = norm_x;
    scaled_y = norm_y;
    kept_x   = lost_x;
    kept_y   = lost_y;
    if (shift_down) begin
      scaled_x = norm_x >>> 1;
      scaled_y = norm_y >>> 1;
      kept_x   = lost_x | norm_x[0];
      kept_y   = lost_y | norm_y[0];
    end else if (shift_up) begin
      scaled_x[21:0] = {norm_x[20:0], 1'b0};
      scaled_y[21:0] = {norm_y[20:0], 1'b0};
    end
  end

  // Too big for 22 bits, now and after one more bit down. The shift must
  // follow the magnitude of the original value. A negative value shifted
  // right rounds towards minus infinity, so the bits shifted out are kept
  // as a sticky flag to recover floor(|X| / 2**s).
  logic big_now, big_next;

  assign big_now  = (norm_x[47] ? !(&norm_x[47:22]) || norm_x[21:0] == '0 : |norm_x[47:22])
                 || (norm_y[47] ? !(&norm_y[47:22]) || norm_y[21:0] == '0 : |norm_y[47:22]);
  assign big_next = (norm_x[47] ? !(&norm_x[47:23]) || (norm_x[22:0] == '0 && !lost_x)
                                : |norm_x[47:23])
                 || (norm_y[47] ? !(&norm_y[47:23]) || (norm_y[22:0] == '0 && !lost_y)
                                : |norm_y[47:23]);

  // Below 2**21 in magnitude, now and after one more bit up, so -2**21 is
  // not small. The terms hold only where neither part is big, when bits
  // 47:22 copy the sign. Both low fields zero means X = Y = 0, which must
  // not grow, and a value that grows stays nonzero.
  logic low_x, low_y, small_now, small_next;

  assign low_x      = |norm_x[20:0];
  assign low_y      = |norm_y[20:0];
  assign small_now  = norm_x[21] == norm_x[47] && (low_x || !norm_x[47])
                   && norm_y[21] == norm_y[47] && (low_y || !norm_y[47]) && (low_x || low_y);
  assign small_next = norm_x[20] == norm_x[47] && (|norm_x[19:0] || !norm_x[47])
                   && norm_y[20] == norm_y[47] && (|norm_y[19:0] || !norm_y[47]);

  // =========================================================================
  // Micro-rotation
  // =========================================================================

  // a[i] = round(atan(2**-i) / (2 pi) * 2**20)
  logic signed [21:0] angle_step;

  always_comb
    case (iteration)
      5'd0:    angle_step = 22'sd131072;
      5'd1:    angle_step = 22'sd77376;
      5'd2:    angle_step = 22'sd40884;
      5'd3:    angle_step = 22'sd20753;
      5'd4:    angle_step = 22'sd10417;
      5'd5:    angle_step = 22'sd5213;
      5'd6:    angle_step = 22'sd2607;
      5'd7:    angle_step = 22'sd1304;
      5'd8:    angle_step = 22'sd652;
      5'd9:    angle_step = 22'sd326;
      5'd10:   angle_step = 22'sd163;
      5'd11:   angle_step = 22'sd81;
      5'd12:   angle_step = 22'sd41;
      5'd13:   angle_step = 22'sd20;
      5'd14:   angle_step = 22'sd10;
      5'd15:   angle_step = 22'sd5;
      5'd16:   angle_step = 22'sd3;
      default: angle_step = 22'sd1;
    endcase

  // One pair of adders also performs the fold into the right half plane.
  logic               setup, toward;
  logic signed [25:0] base_x, base_y, offset_x, offset_y, next_x, next_y;

  assign setup  = state == SETUP;
  assign toward = setup ? norm_x[47] : !vec_y[25];

  assign base_x   = setup ? '0 : vec_x;
  assign base_y   = setup ? '0 : vec_y;
  assign offset_x = setup ? norm_x[25:0] : shifted_y;
  assign offset_y = setup ? norm_y[25:0] : shifted_x;

  // add or subtract on one carry chain, the low bit carrying the +1
  logic               subtract_x, subtract_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] sum_x, sum_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign subtract_x = setup ? toward : !toward;
  assign subtract_y = toward;
  assign sum_x      = {base_x, 1'b1} + {offset_x ^ {26{subtract_x}}, subtract_x};
  assign sum_y      = {base_y, 1'b1} + {offset_y ^ {26{subtract_y}}, subtract_y};
  assign next_x     = sum_x[26:1];
  assign next_y     = sum_y[26:1];

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] angle_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign angle_sum = {angle, 1'b1} + {angle_step ^ {22{!toward}}, !toward};

  // =========================================================================
  // Sequence
  // =========================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      norm_x     <= '0;
      norm_y     <= '0;
      lost_x     <= 1'b0;
      lost_y     <= 1'b0;
      shift_down <= 1'b0;
      shift_up   <= 1'b0;
      vec_x      <= '0;
      vec_y      <= '0;
      shifted_x  <= '0;
      shifted_y  <= '0;
      angle      <= '0;
      iteration  <= '0;
      remaining  <= '0;
      is_zero    <= 1'b0;
      done       <= 1'b0;
      phase      <= '0;
    end else begin
      done <= 1'b0;

      if (load_x) norm_x <= value;
      if (load_y) norm_y <= value;

      if (clear) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE:
            if (start) begin
              lost_x     <= 1'b0;
              lost_y     <= 1'b0;
              shift_down <= 1'b0;
              shift_up   <= 1'b0;
              state      <= MEASURE;
            end

          MEASURE: begin
            shift_down <= big_now;
            shift_up   <= !big_now && small_now;
            state      <= NORMALIZE;
          end

          NORMALIZE: begin
            norm_x     <= scaled_x;
            norm_y     <= scaled_y;
            lost_x     <= kept_x;
            lost_y     <= kept_y;
            shift_down <= shift_down && big_next;
            shift_up   <= shift_up && small_next;
            if (!shift_down && !shift_up) state <= SETUP;
          end

          // The +8 of the final rounding is added here once.
          SETUP: begin
            vec_x     <= next_x;
            vec_y     <= next_y;
            shifted_x <= next_x;
            shifted_y <= next_y;
            angle     <= norm_x[47] ? 22'sd524296 : 22'sd8;
            is_zero   <= norm_x[25:0] == '0 && norm_y[25:0] == '0;
            iteration <= '0;
            remaining <= '0;
            state     <= SHIFT;
          end

          // x >> i and y >> i in steps of four and one
          SHIFT:
            if (remaining >= 5'd4) begin
              shifted_x <= shifted_x >>> 4;
              shifted_y <= shifted_y >>> 4;
              remaining <= remaining - 5'd4;
            end else if (remaining != '0) begin
              shifted_x <= shifted_x >>> 1;
              shifted_y <= shifted_y >>> 1;
              remaining <= remaining - 5'd1;
            end else begin
              vec_x     <= next_x;
              vec_y     <= next_y;
              shifted_x <= next_x;
              shifted_y <= next_y;
              angle     <= angle_sum[22:1];
              iteration <= iteration + 1'b1;
              remaining <= iteration + 1'b1;
              if (iteration == 5'd17) state <= FINISH;
            end

          FINISH: begin
            phase <= is_zero ? '0 : angle[19:4];
            done  <= 1'b1;
            state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end

endmodule
