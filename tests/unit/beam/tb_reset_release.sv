// ===========================================================================
// tb_reset_release.sv  Descriptor strobe in the first cycle after reset
// ===========================================================================

`timescale 1ps / 1ps

module tb_reset_release;

  localparam int BEAMS      = 4;
  localparam int MAX_STREAM = 64;
  localparam int SHOW       = 10;

  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_WAIT    = 3'd2;
  localparam logic [2:0] ST_HEADER  = 3'd3;
  localparam logic [2:0] ST_SAMPLES = 3'd4;
  localparam logic [2:0] ST_TRAILER = 3'd5;

  // Every output is due at once with n_local this far ahead, and a ping
  // waits in ST_WAIT while n_local is 0
  localparam logic [31:0] N_AHEAD = 32'h0001_0000;

  logic clk = 1'b0, rst_dp = 1'b1;
  int   cycle = 0;

  always #4167 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // =========================================================================
  // Devices under test, wired as desc_feed, trailer_feed and beam of bf_top
  // =========================================================================

  logic             rst_tracker;
  logic [BEAMS-1:0] rst_beam;

  reset_sync tracker_reset (.clk(clk), .rst_in(rst_dp), .rst_out(rst_tracker));

  // desc_valid and desc_data stand for the clk_dp side of desc_cross
  logic         desc_valid = 1'b0;
  logic [223:0] desc_data  = '0;
  logic         desc_word_valid;
  logic [2:0]   desc_word_index;
  logic [31:0]  desc_word;

  word_feed #(.HOLD(1'b0), .MIN_LOAD_GAP(9)) desc_feed (
    .clk        (clk),
    .rst        (rst_dp),
    .load       (desc_valid),
    .data       (desc_data),
    .word_valid (desc_word_valid),
    .word_index (desc_word_index),
    .word       (desc_word)
  );

  logic         trailer_valid = 1'b0;
  logic [223:0] trailer_data  = '0;
  logic         trailer_word_valid;
  logic [2:0]   trailer_word_index;
  logic [31:0]  trailer_word;

  word_feed trailer_feed (
    .clk        (clk),
    .rst        (rst_tracker),
    .load       (trailer_valid),
    .data       (trailer_data),
    .word_valid (trailer_word_valid),
    .word_index (trailer_word_index),
    .word       (trailer_word)
  );

  logic [31:0]      n_local = N_AHEAD;
  logic [BEAMS-1:0] stream_wr_en, tag_error;
  logic [35:0]      stream_wr_data [BEAMS];
  logic [BEAMS-1:0] pending, idle_now;
  logic [2:0]       state_0;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    reset_sync unit_reset (.clk(clk), .rst_in(rst_dp), .rst_out(rst_beam[b]));

    beam_unit #(.BEAM(b)) unit (
      .clk_dp             (clk),
      .rst_dp             (rst_beam[b]),
      .bus_valid          (1'b0),
      .bus_element        (7'd0),
      .bus_m              (8'd0),
      .bus_i              (16'd0),
      .bus_q              (16'd0),
      .n_local            (n_local),
      .desc_word_valid    (desc_word_valid),
      .desc_word_index    (desc_word_index),
      .desc_word          (desc_word),
      .coef_wr_en         (1'b0),
      .coef_wr_bank       (1'b0),
      .coef_wr_element    (7'd0),
      .coef_wr_data       (41'd0),
      .trailer_word_valid (trailer_word_valid),
      .trailer_word_index (trailer_word_index),
      .trailer_word       (trailer_word),
      .stream_wr_en       (stream_wr_en[b]),
      .stream_wr_data     (stream_wr_data[b]),
      .stream_full        (1'b0),
      .stream_in_reset    (1'b0),
      .tag_error          (tag_error[b])
    );

    assign pending[b]  = unit.pending_valid;
    assign idle_now[b] = unit.state == ST_IDLE && !unit.pending_valid;
  end

  assign state_0 = beam[0].unit.state;

  // =========================================================================
  // Checks
  // =========================================================================

  string step_name = "";
  int    checks = 0, errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOW) $display("ERROR in cycle %0d: %s: %s", cycle, step_name, message);
  endtask

  task automatic check(input logic good, input string message);
    checks++;
    if (!good) fail(message);
  endtask

  // Expected words of every stream, kind 0 standing for any sample word.
  // Words are checked only from the strobe after a reset.
  logic [35:0] stream_expect [MAX_STREAM];
  int          expect_count = 0;
  int          stream_count [BEAMS];
  bit          checking = 1'b0;

  task automatic expect_ping(input logic [223:0] header, input logic [223:0] trailer);
    for (int k = 0; k < 7; k++) stream_expect[expect_count++] = {2'd1, 2'b00, header[32 * k +: 32]};
    for (int k = 0; k < 2; k++) stream_expect[expect_count++] = '0;
    for (int k = 0; k < 7; k++) stream_expect[expect_count++] = {2'd2, 2'b00, trailer[32 * k +: 32]};
  endtask

  always begin
    @(negedge clk);
    #2000;
    for (int b = 0; b < BEAMS; b++)
      if (stream_wr_en[b] && checking) begin
        checks++;
        if (stream_count[b] >= expect_count)
          fail($sformatf("beam %0d: extra stream word %09h", b, stream_wr_data[b]));
        else if (stream_expect[stream_count[b]][35:34] == 2'd0) begin
          if (stream_wr_data[b][35:34] != 2'd0)
            fail($sformatf("beam %0d: stream word %0d is %09h, expected a sample", b, stream_count[b],
                           stream_wr_data[b]));
        end else if (stream_wr_data[b] != stream_expect[stream_count[b]]) begin
          fail($sformatf("beam %0d: stream word %0d is %09h, expected %09h", b, stream_count[b],
                         stream_wr_data[b], stream_expect[stream_count[b]]));
        end
        if (stream_count[b] < MAX_STREAM) stream_count[b]++;
      end
  end

  // =========================================================================
  // Descriptors
  // =========================================================================

  // One cell of two samples. Every word differs between two descriptors.
  function automatic logic [223:0] header(input logic [15:0] ping, input logic [7:0] marker);
    logic [223:0] words;
    words[31:0]    = {4'h2, 4'h0, 8'd0, ping};
    words[63:32]   = {16'hC0C0, 8'd0, marker};
    words[95:64]   = 32'h0000_0100 + 32'(ping);
    words[127:96]  = {16'd0, 8'd0, marker};
    words[159:128] = {8'd2, 8'd16, 2'd0, 6'd0, marker};
    words[191:160] = {16'd24000 + 16'(marker), 16'h0000};
    words[223:192] = {24'h00_1000, marker};
    return words;
  endfunction

  function automatic logic [223:0] trailer(input logic [15:0] ping, input logic [7:0] marker);
    logic [223:0] words;
    words[31:0] = {4'h3, 3'b000, 1'b0, 8'h00, ping};
    for (int k = 1; k < 7; k++) words[32 * k +: 32] = {8'hE0, marker, 8'(k), 8'hA5};
    return words;
  endfunction

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Called just after a falling edge, returns just after one
  task automatic strobe(input logic [223:0] words);
    desc_valid = 1'b1;
    desc_data  = words;
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic send_trailer(input logic [223:0] words);
    trailer_valid = 1'b1;
    trailer_data  = words;
    @(negedge clk);
    trailer_valid = 1'b0;
  endtask

  task automatic wait_state(input logic [2:0] state, input string what);
    checks++;
    for (int c = 0; c < 2000; c++) begin
      if (state_0 == state) return;
      @(negedge clk);
    end
    fail($sformatf("beam 0 never reached %s", what));
  endtask

  task automatic wait_idle();
    checks++;
    for (int c = 0; c < 2000; c++) begin
      if (&idle_now) return;
      @(negedge clk);
    end
    fail($sformatf("beam units not idle, %b", idle_now));
  endtask

  // =========================================================================
  // Reset and first strobe
  // =========================================================================

  // Releases rst_dp, strobes in the first cycle in which the tracker copy
  // is released, and checks that every unit runs that descriptor
  task automatic release_and_strobe(input logic [15:0] ping, input logic [7:0] marker);
    int               strobe_at, waited;
    int               pending_from [BEAMS];
    logic [BEAMS-1:0] beam_at_strobe, pending_at_strobe;

    rst_dp = 1'b0;
    waited = 0;
    while (waited < 10 && rst_tracker) begin
      @(negedge clk);
      waited++;
    end
    check(waited > 0 && !rst_tracker,
          $sformatf("tracker copy of rst_dp %b after %0d cycles", rst_tracker, waited));
    beam_at_strobe    = rst_beam;
    pending_at_strobe = pending;

    strobe_at = cycle;
    for (int b = 0; b < BEAMS; b++) stream_count[b] = 0;
    expect_count = 0;
    expect_ping(header(ping, marker), trailer(ping, marker));
    checking = 1'b1;
    strobe(header(ping, marker));

    // The descriptor is pending ten cycles after its strobe in every unit
    for (int b = 0; b < BEAMS; b++) pending_from[b] = -1;
    for (int c = strobe_at + 1; c <= strobe_at + 12; c++) begin
      for (int b = 0; b < BEAMS; b++)
        if (pending[b] === 1'b1 && pending_from[b] < 0) pending_from[b] = cycle;
      @(negedge clk);
    end
    check(beam_at_strobe == '0,
          $sformatf("unit copies of rst_dp %b in the strobe cycle %0d", beam_at_strobe, strobe_at));
    check(pending_at_strobe == '0,
          $sformatf("descriptor pending %b in the strobe cycle %0d", pending_at_strobe, strobe_at));
    for (int b = 0; b < BEAMS; b++)
      check(pending_from[b] == strobe_at + 10,
            $sformatf("beam %0d: descriptor pending from cycle %0d, strobe in %0d", b, pending_from[b],
                      strobe_at));

    wait_state(ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(ping, marker));
    wait_idle();
    idle(20);
    for (int b = 0; b < BEAMS; b++)
      check(stream_count[b] == expect_count,
            $sformatf("beam %0d: %0d stream words, expected %0d", b, stream_count[b], expect_count));
    checking = 1'b0;
  endtask

  task automatic pulse_reset(input int length);
    rst_dp = 1'b1;
    idle(length);
  endtask

  // Reset points. A ping of its own is cut in the state of unit 0 (ST_IDLE
  // meaning its header train), or an idle unit is reset.
  typedef struct {
    string      name;
    bit         ping;
    logic [2:0] state;
    int         cycles_in;
    int         length;
  } point_t;

  localparam int POINTS = 12;

  point_t points [POINTS] = '{
    '{"header train", 1'b1, ST_IDLE,    4,   1}, '{"header train", 1'b1, ST_IDLE,    4,   3},
    '{"ST_WAIT",      1'b1, ST_WAIT,    2,   1}, '{"ST_WAIT",      1'b1, ST_WAIT,    5,   3},
    '{"ST_HEADER",    1'b1, ST_HEADER,  3,   1}, '{"ST_HEADER",    1'b1, ST_HEADER,  5,   3},
    '{"ST_SAMPLES",   1'b1, ST_SAMPLES, 20,  1}, '{"ST_SAMPLES",   1'b1, ST_SAMPLES, 150, 3},
    '{"ST_TRAILER",   1'b1, ST_TRAILER, 0,   1}, '{"ST_TRAILER",   1'b1, ST_TRAILER, 30,  3},
    '{"idle",         1'b0, ST_IDLE,    60,  1}, '{"idle",         1'b0, ST_IDLE,    60,  3}
  };

  initial begin
    idle(4);
    step_name = "power-on reset";
    release_and_strobe(16'd600, 8'h01);

    for (int step = 0; step < POINTS; step++) begin
      point_t point;
      point     = points[step];
      step_name = $sformatf("reset of %0d cycles, %0d cycles into %s", point.length, point.cycles_in,
                            point.name);

      // A ping waits in ST_WAIT while n_local is 0, and the one in
      // ST_TRAILER has no trailer
      if (point.ping) begin
        n_local = point.state == ST_WAIT ? 32'd0 : N_AHEAD;
        strobe(header(16'(700 + step), 8'hEE));
        if (point.state != ST_IDLE) wait_state(point.state, point.name);
      end
      idle(point.cycles_in);
      if (point.ping && point.state != ST_IDLE)
        check(state_0 == point.state, $sformatf("beam 0 in state %0d at the reset", state_0));

      pulse_reset(point.length);
      n_local = N_AHEAD;
      release_and_strobe(16'(610 + step), 8'(2 + step));
    end

    step_name = "end";
    $display("tb_reset_release: %0d checks, %0d errors, %0d resets", checks, errors, POINTS + 1);
    if (errors == 0 && checks > 0) $display("RESULT: PASS");
    else                           $display("RESULT: FAIL");
    $finish;
  end

  // Guard against a hang
  initial begin
    #2ms;
    $display("RESULT: FAIL (time-out)");
    $finish;
  end

endmodule
