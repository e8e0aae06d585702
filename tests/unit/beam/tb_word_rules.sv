// ===========================================================================
// tb_word_rules.sv  Directed header and trailer train rules of beam_unit
// ===========================================================================

`timescale 1ps / 1ps

module tb_word_rules;

  localparam int MAX_CYCLES = 60000;
  localparam int MAX_STREAM = 256;
  localparam int SHOW       = 10;

  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_LOAD    = 3'd1;
  localparam logic [2:0] ST_WAIT    = 3'd2;
  localparam logic [2:0] ST_HEADER  = 3'd3;
  localparam logic [2:0] ST_SAMPLES = 3'd4;
  localparam logic [2:0] ST_TRAILER = 3'd5;

  // A ping waits in ST_WAIT while n_local is 0, and every output of it is
  // due at once with n_local this far ahead
  localparam logic [31:0] N_AHEAD = 32'h0001_0000;

  logic clk = 1'b0, rst = 1'b1;
  int   cycle = 0;

  always #4167 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic [31:0] n_local = 32'd0;
  logic        desc_valid = 1'b0, trailer_valid = 1'b0;
  logic [2:0]  desc_index = 3'd0, trailer_index = 3'd0;
  logic [31:0] desc_word = '0, trailer_word = '0;
  logic        stream_full = 1'b0;
  logic        stream_wr_en, tag_error;
  logic [35:0] stream_wr_data;

  beam_unit u_beam (
    .clk_dp             (clk),
    .rst_dp             (rst),
    .bus_valid          (1'b0),
    .bus_element        (7'd0),
    .bus_m              (8'd0),
    .bus_i              (16'd0),
    .bus_q              (16'd0),
    .n_local            (n_local),
    .desc_word_valid    (desc_valid),
    .desc_word_index    (desc_index),
    .desc_word          (desc_word),
    .coef_wr_en         (1'b0),
    .coef_wr_bank       (1'b0),
    .coef_wr_element    (7'd0),
    .coef_wr_data       (41'd0),
    .trailer_word_valid (trailer_valid),
    .trailer_word_index (trailer_index),
    .trailer_word       (trailer_word),
    .stream_wr_en       (stream_wr_en),
    .stream_wr_data     (stream_wr_data),
    .stream_full        (stream_full),
    .stream_in_reset    (1'b0),
    .tag_error          (tag_error)
  );

  // =========================================================================
  // Checks
  // =========================================================================

  string rule;
  string pass_name = "";
  int    checks = 0, errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOW)
      $display("ERROR in cycle %0d: %s%s", cycle, pass_name == "" ? "" : {pass_name, ": "}, message);
  endtask

  task automatic check(input logic good, input string message);
    checks++;
    if (!good) fail(message);
  endtask

  // Flags of the unit, logged at every falling edge. A check reads only
  // cycles before the current one, because the log of the current cycle
  // races with the reading thread.
  logic       pending_log [MAX_CYCLES];
  logic       have_log [MAX_CYCLES];
  logic       loading_log [MAX_CYCLES];
  logic [2:0] state_log [MAX_CYCLES];

  always @(negedge clk)
    if (cycle < MAX_CYCLES) begin
      pending_log[cycle] = u_beam.pending_valid;
      have_log[cycle]    = u_beam.trailer_have;
      loading_log[cycle] = u_beam.trailer_loading;
      state_log[cycle]   = u_beam.state;
    end

  // A flag that must hold one value over cycles first to last
  task automatic check_flag(input string name, input int flag, input int first, input int last,
                            input logic value);
    logic seen;
    checks++;
    for (int c = first; c <= last; c++) begin
      seen = flag == 0 ? pending_log[c] : have_log[c];
      if (seen !== value) begin
        fail($sformatf("%s is %b in cycle %0d, expected %b from cycle %0d to %0d",
                       name, seen, c, value, first, last));
        return;
      end
    end
  endtask

  // =========================================================================
  // Beam stream
  // =========================================================================

  // Expected words, with kind 0 standing for any sample word
  logic [35:0] stream_expect [MAX_STREAM];
  int          expect_count = 0, stream_count = 0;

  task automatic expect_header(input logic [223:0] header);
    for (int k = 0; k < 7; k++) stream_expect[expect_count++] = {2'd1, 2'b00, header[32 * k +: 32]};
  endtask

  task automatic expect_samples(input int count);
    for (int k = 0; k < count; k++) stream_expect[expect_count++] = '0;
  endtask

  task automatic expect_trailer(input logic [223:0] trailer);
    for (int k = 0; k < 7; k++) stream_expect[expect_count++] = {2'd2, 2'b00, trailer[32 * k +: 32]};
  endtask

  task automatic expect_aborted(input logic [15:0] ping);
    stream_expect[expect_count++] = {2'd2, 2'b00, 4'h3, 3'b000, 1'b1, 8'h00, ping};
    for (int k = 1; k < 7; k++) stream_expect[expect_count++] = {2'd2, 2'b00, 32'hFFFF_FFFF};
  endtask

  // Inputs change at the falling edge, so the stream is read a quarter
  // cycle later, when the write enable has settled.
  always begin
    @(negedge clk);
    #2000;
    if (stream_wr_en) begin
      checks++;
      if (stream_count >= expect_count)
        fail($sformatf("extra stream word %09h", stream_wr_data));
      else if (stream_expect[stream_count][35:34] == 2'd0) begin
        if (stream_wr_data[35:34] != 2'd0)
          fail($sformatf("stream word %0d is %09h, expected a sample", stream_count, stream_wr_data));
      end else if (stream_wr_data != stream_expect[stream_count]) begin
        fail($sformatf("stream word %0d is %09h, expected %09h", stream_count, stream_wr_data,
                       stream_expect[stream_count]));
      end
      if (stream_count < MAX_STREAM) stream_count++;
    end
  end

  // =========================================================================
  // Word trains
  // =========================================================================

  // Every word differs between two trains with different ping numbers and
  // markers, so a mixed train shows in any word. A ping has one cell of two
  // samples.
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
    for (int k = 1; k < 7; k++) words[32 * k +: 32] = {8'hD0, marker, 8'(k), 8'h5A};
    return words;
  endfunction

  // Cycle in which each word of the last train was driven. The unit
  // registers it in the next cycle and acts on it in the one after.
  int header_at [7];
  int trailer_at [7];

  // Called just after a falling edge, returns just after one
  task automatic send_header(input logic [223:0] words, input int first, input int last, input int delay);
    repeat (delay) @(negedge clk);
    for (int k = first; k <= last; k++) begin
      desc_valid   = 1'b1;
      desc_index   = 3'(k);
      desc_word    = words[32 * k +: 32];
      header_at[k] = cycle;
      @(negedge clk);
    end
    desc_valid = 1'b0;
  endtask

  task automatic send_trailer(input logic [223:0] words, input int first, input int last, input int delay);
    repeat (delay) @(negedge clk);
    for (int k = first; k <= last; k++) begin
      trailer_valid = 1'b1;
      trailer_index = 3'(k);
      trailer_word  = words[32 * k +: 32];
      trailer_at[k] = cycle;
      @(negedge clk);
    end
    trailer_valid = 1'b0;
  endtask

  task automatic wait_state(input logic [15:0] ping, input logic [2:0] state, input string what);
    checks++;
    for (int c = 0; c < 2000; c++) begin
      if (u_beam.state == state && (state == ST_IDLE || u_beam.ping_number == ping)) return;
      @(negedge clk);
    end
    fail($sformatf("ping %0d never reached %s", ping, what));
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // First cycle from first to last in which the unit takes its pending
  // descriptor, or -1
  function automatic int take_cycle(input int first, input int last);
    for (int c = first; c <= last; c++)
      if (state_log[c] == ST_IDLE && pending_log[c] === 1'b1) return c;
    return -1;
  endfunction

  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // Swept rules reset the unit before every pass, so that a pass that
  // stops the stream does not hide the passes after it.
  int pass_checks, pass_errors;

  task automatic begin_pass(input string name);
    pass_name     = name;
    rst           = 1'b1;
    desc_valid    = 1'b0;
    trailer_valid = 1'b0;
    stream_full   = 1'b0;
    n_local       = 32'd0;
    idle(3);
    rst          = 1'b0;
    stream_count = 0;
    expect_count = 0;
    pass_checks  = checks;
    pass_errors  = errors;
    idle(2);
  endtask

  task automatic end_pass();
    for (int c = 0; c < 2000 && !(u_beam.state == ST_IDLE && !u_beam.pending_valid); c++)
      @(negedge clk);
    idle(40);
    check(stream_count == expect_count,
          $sformatf("%0d stream words, expected %0d", stream_count, expect_count));
    $display("pass %s: %0d checks, %0d errors", pass_name, checks - pass_checks, errors - pass_errors);
  endtask

  // =========================================================================
  // Rules
  // =========================================================================

  // A pending descriptor withdrawn by a new word 0, a train restarted at
  // word 0, and the window closing while the replacing train is written
  task automatic rule_replaced();
    logic [223:0] first, second, cut, restart, replaced, late;
    int           withdrawn, idle_from;

    first    = header(16'd10, 8'h11);
    second   = header(16'd20, 8'h66);
    cut      = header(16'd11, 8'h22);
    restart  = header(16'd12, 8'h33);
    replaced = header(16'd14, 8'h55);
    late     = header(16'd15, 8'h77);

    // Ping 10 waits for its window
    send_header(first, 0, 6, 0);
    expect_header(first);
    expect_samples(2);
    expect_trailer(trailer(16'd10, 8'h11));
    wait_state(16'd10, ST_WAIT, "ST_WAIT");

    // Whole train, then one cut short, then one restarted in the middle
    send_header(second, 0, 6, 0);
    idle(2);
    check_flag("pending_valid", 0, header_at[6] + 1, header_at[6] + 1, 1'b0);
    check_flag("pending_valid", 0, header_at[6] + 2, header_at[6] + 2, 1'b1);

    send_header(cut, 0, 3, 0);
    withdrawn = header_at[0] + 2;
    send_header(restart, 0, 6, 0);
    idle(3);
    check_flag("pending_valid after word 0", 0, withdrawn, header_at[6] + 1, 1'b0);
    check_flag("pending_valid", 0, header_at[6] + 2, header_at[6] + 3, 1'b1);

    // Ping 10 runs and ping 12 follows
    n_local = N_AHEAD;
    wait_state(16'd10, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd10, 8'h11), 0, 6, 0);
    expect_header(restart);
    expect_samples(2);
    expect_trailer(trailer(16'd12, 8'h33));

    // Ping 14 pending while ping 12 runs
    wait_state(16'd12, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd12, 8'h33), 0, 6, 0);
    send_header(replaced, 0, 6, 0);

    // Hold ping 12's trailer in the output register, then let it leave while
    // ping 15 replaces ping 14, so the window closes inside the train.
    wait_state(16'd12, ST_TRAILER, "ST_TRAILER");
    stream_full = 1'b1;
    idle(4);
    stream_full = 1'b0;
    send_header(late, 0, 6, 0);
    idle(3);
    idle_from = -1;
    for (int c = header_at[0] + 2; c <= header_at[6] + 1; c++)
      if (idle_from < 0 && state_log[c] == ST_IDLE) idle_from = c;
    check(idle_from >= 0, "the window of ping 12 did not close during the replacing train");
    check_flag("pending_valid after word 0", 0, header_at[0] + 2, header_at[6] + 1, 1'b0);
    expect_header(late);
    expect_samples(2);
    expect_trailer(trailer(16'd15, 8'h77));

    wait_state(16'd15, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd15, 8'h77), 0, 6, 0);
  endtask

  // Words 1 to 6 alone, and a train cut by a reset of the unit
  task automatic rule_headless();
    logic [223:0] orphan, broken, whole;
    int           from;

    orphan = header(16'd30, 8'h13);
    broken = header(16'd31, 8'h24);
    whole  = header(16'd32, 8'h35);
    n_local = N_AHEAD;

    from = cycle;
    send_header(orphan, 1, 6, 0);
    idle(40);
    check_flag("pending_valid", 0, from, cycle - 1, 1'b0);
    checks++;
    for (int c = from; c < cycle; c++)
      if (state_log[c] != ST_IDLE) begin
        fail($sformatf("unit left ST_IDLE in cycle %0d on words without word 0", c));
        break;
      end

    from = cycle;
    send_header(broken, 0, 2, 0);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    idle(2);
    send_header(broken, 3, 6, 0);
    idle(40);
    check_flag("pending_valid", 0, from, cycle - 1, 1'b0);
    checks++;
    for (int c = from; c < cycle; c++)
      if (state_log[c] != ST_IDLE) begin
        fail($sformatf("unit left ST_IDLE in cycle %0d on a train cut by a reset", c));
        break;
      end

    // The unit still takes a whole train
    send_header(whole, 0, 6, 0);
    expect_header(whole);
    expect_samples(2);
    expect_trailer(trailer(16'd32, 8'h35));
    wait_state(16'd32, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd32, 8'h35), 0, 6, 0);
  endtask

  // A header train with an idle cycle in place of one word, then the whole
  // train of the same descriptor
  task automatic rule_header_gap();
    for (int lost = 1; lost <= 6; lost++) begin
      logic [15:0]  ping;
      logic [223:0] words;
      int           from;

      ping  = 16'(260 + lost);
      words = header(ping, 8'(40 + lost));

      begin_pass($sformatf("ping %0d header without word %0d", ping, lost));
      n_local = N_AHEAD;
      from = cycle;
      send_header(words, 0, lost - 1, 0);
      idle(1);
      if (lost < 6) send_header(words, lost + 1, 6, 0);
      idle(40);
      check_flag("pending_valid of a train with a gap", 0, from, cycle - 1, 1'b0);
      checks++;
      for (int c = from; c < cycle; c++)
        if (state_log[c] != ST_IDLE) begin
          fail($sformatf("unit left ST_IDLE in cycle %0d on a train with a gap", c));
          break;
        end

      send_header(words, 0, 6, 0);
      expect_header(words);
      expect_samples(2);
      expect_trailer(trailer(ping, 8'(40 + lost)));
      wait_state(ping, ST_SAMPLES, "ST_SAMPLES");
      send_trailer(trailer(ping, 8'(40 + lost)), 0, 6, 0);
      end_pass();
    end
    pass_name = "";
  endtask

  // A train written while the running header leaves
  task automatic rule_header_slot();
    logic [223:0] running, next;
    int           header_from;

    running = header(16'd40, 8'h46);
    next    = header(16'd41, 8'h57);
    n_local = N_AHEAD;

    // The stream takes one word in four, so the header leaves over about
    // 28 cycles and the train lands in the middle.
    stream_full = 1'b1;
    send_header(running, 0, 6, 0);
    expect_header(running);
    expect_samples(2);
    expect_trailer(trailer(16'd40, 8'h46));
    wait_state(16'd40, ST_HEADER, "ST_HEADER");
    header_from = cycle;
    for (int i = 0; i < 40; i++) begin
      stream_full = i % 4 != 3;
      if (i >= 4 && i <= 10) begin
        desc_valid       = 1'b1;
        desc_index       = 3'(i - 4);
        desc_word        = next[32 * (i - 4) +: 32];
        header_at[i - 4] = cycle;
      end else begin
        desc_valid = 1'b0;
      end
      @(negedge clk);
    end
    stream_full = 1'b0;
    desc_valid  = 1'b0;

    check(state_log[header_at[0] + 1] == ST_HEADER && state_log[header_at[6] + 2] == ST_HEADER,
          $sformatf("train not inside ST_HEADER (cycles %0d to %0d, header from %0d)",
                    header_at[0], header_at[6], header_from));
    check_flag("pending_valid", 0, header_at[6] + 1, header_at[6] + 1, 1'b0);
    check_flag("pending_valid", 0, header_at[6] + 2, cycle - 1, 1'b1);

    wait_state(16'd40, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd40, 8'h46), 0, 6, 0);
    expect_header(next);
    expect_samples(2);
    expect_trailer(trailer(16'd41, 8'h57));
    wait_state(16'd41, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd41, 8'h57), 0, 6, 0);
  endtask

  // A descriptor completes while the matched trailer is written
  task automatic rule_abort_blocked();
    logic [223:0] running, next, last;
    int           pending_from;

    running = header(16'd50, 8'h68);
    next    = header(16'd51, 8'h79);
    last    = trailer(16'd50, 8'h68);
    n_local = N_AHEAD;

    send_header(running, 0, 6, 0);
    expect_header(running);
    expect_samples(2);
    expect_trailer(last);
    wait_state(16'd50, ST_TRAILER, "ST_TRAILER");
    idle(10);
    check_flag("trailer_have", 1, cycle - 9, cycle - 1, 1'b0);

    // Header words at c to c + 6, trailer words at c + 4 to c + 10, so the
    // descriptor is pending from c + 8 while the trailer is still loading
    fork
      send_header(next, 0, 6, 0);
      send_trailer(last, 0, 6, 4);
    join
    idle(4);
    pending_from = header_at[6] + 2;
    check(pending_log[pending_from] === 1'b1 && loading_log[pending_from] === 1'b1 &&
          have_log[pending_from] === 1'b0 && state_log[pending_from] == ST_TRAILER,
          $sformatf("cycle %0d: pending %b loading %b have %b state %0d, abort condition not reached",
                    pending_from, pending_log[pending_from], loading_log[pending_from],
                    have_log[pending_from], state_log[pending_from]));
    check_flag("trailer_have", 1, trailer_at[0], trailer_at[6] + 1, 1'b0);
    check_flag("trailer_have", 1, trailer_at[6] + 2, trailer_at[6] + 2, 1'b1);

    expect_header(next);
    expect_samples(2);
    expect_trailer(trailer(16'd51, 8'h79));
    wait_state(16'd51, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd51, 8'h79), 0, 6, 0);
  endtask

  // Trailers of other pings, and a second trailer of the running ping
  task automatic rule_trailer_mismatch();
    logic [223:0] first, second, third, fourth;
    int           from;

    first  = header(16'd5, 8'h81);
    second = header(16'd6, 8'h92);
    third  = header(16'd7, 8'hA3);
    fourth = header(16'd8, 8'hB4);
    n_local = N_AHEAD;

    // Ping 5, with a trailer of ping 6 in the samples and of ping 4 at the end
    send_header(first, 0, 6, 0);
    expect_header(first);
    expect_samples(2);
    expect_trailer(trailer(16'd5, 8'h81));
    wait_state(16'd5, ST_SAMPLES, "ST_SAMPLES");
    from = cycle;
    send_trailer(trailer(16'd6, 8'hE1), 0, 6, 0);
    wait_state(16'd5, ST_TRAILER, "ST_TRAILER");
    idle(5);
    send_trailer(trailer(16'd4, 8'hE2), 0, 6, 0);
    idle(30);
    check_flag("trailer_have", 1, from, cycle - 1, 1'b0);
    send_trailer(trailer(16'd5, 8'h81), 0, 6, 0);
    idle(2);
    check_flag("trailer_have", 1, trailer_at[6] + 2, trailer_at[6] + 2, 1'b1);

    // Ping 6 takes its first trailer and ignores the second
    wait_state(16'd0, ST_IDLE, "ST_IDLE");
    send_header(second, 0, 6, 0);
    expect_header(second);
    expect_samples(2);
    expect_trailer(trailer(16'd6, 8'h92));
    wait_state(16'd6, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd6, 8'h92), 0, 6, 0);
    send_trailer(trailer(16'd6, 8'hE3), 0, 6, 0);

    // Ping 7 sees only a trailer of ping 8 and is closed by the next
    // descriptor with the aborted trailer
    wait_state(16'd0, ST_IDLE, "ST_IDLE");
    send_header(third, 0, 6, 0);
    expect_header(third);
    expect_samples(2);
    expect_aborted(16'd7);
    wait_state(16'd7, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd8, 8'hE4), 0, 6, 0);
    wait_state(16'd7, ST_TRAILER, "ST_TRAILER");
    idle(20);
    send_header(fourth, 0, 6, 0);
    expect_header(fourth);
    expect_samples(2);
    expect_trailer(trailer(16'd8, 8'hB4));
    wait_state(16'd8, ST_SAMPLES, "ST_SAMPLES");
    send_trailer(trailer(16'd8, 8'hB4), 0, 6, 0);
  endtask

  // A matched trailer train cut by word 0 of a train for the next ping
  task automatic rule_trailer_restart();
    for (int cut = 1; cut <= 6; cut++) begin
      logic [15:0]  ping;
      logic [7:0]   marker;
      logic [223:0] running, next, matched, other;
      int           from, pending_from;

      ping    = 16'(100 + 2 * cut);
      marker  = 8'(16 + cut);
      running = header(ping, marker);
      next    = header(ping + 16'd1, marker + 8'h40);
      matched = trailer(ping, marker);
      other   = trailer(ping + 16'd1, marker + 8'h80);

      begin_pass($sformatf("word 0 of ping %0d after word %0d", ping + 16'd1, cut - 1));
      n_local = N_AHEAD;
      send_header(running, 0, 6, 0);
      expect_header(running);
      expect_samples(2);
      expect_aborted(ping);

      // Words 0 to cut - 1, then the other train in the next cycle
      wait_state(ping, ST_SAMPLES, "ST_SAMPLES");
      from = cycle;
      send_trailer(matched, 0, cut - 1, 0);
      send_trailer(other, 0, 6, 0);

      wait_state(ping, ST_TRAILER, "ST_TRAILER");
      idle(10);
      check_flag("trailer_have of a cut train", 1, from, cycle - 1, 1'b0);

      send_header(next, 0, 6, 0);
      pending_from = header_at[6] + 2;
      idle(3);
      check_flag("trailer_have before the abort", 1, from, pending_from, 1'b0);
      check_flag("trailer_have after the abort", 1, pending_from + 1, pending_from + 1, 1'b1);
      expect_header(next);
      expect_samples(2);
      expect_trailer(trailer(ping + 16'd1, marker + 8'h40));
      wait_state(ping + 16'd1, ST_SAMPLES, "ST_SAMPLES");
      send_trailer(trailer(ping + 16'd1, marker + 8'h40), 0, 6, 0);
      end_pass();
    end
    pass_name = "";
  endtask

  // A matched trailer train that loses one word. The ping before leaves its
  // own words in the trailer RAM, so a train stored with the hole shows.
  task automatic rule_trailer_gap();
    for (int lost = 1; lost <= 6; lost++) begin
      logic [15:0]  ping;
      logic [7:0]   marker;
      logic [223:0] earlier, running, next, matched;
      int           from, pending_from;

      ping    = 16'(200 + 3 * lost);
      marker  = 8'(80 + lost);
      earlier = header(ping - 16'd1, marker + 8'h20);
      running = header(ping, marker);
      next    = header(ping + 16'd1, marker + 8'h40);
      matched = trailer(ping, marker);

      begin_pass($sformatf("ping %0d trailer without word %0d", ping, lost));
      n_local = N_AHEAD;
      send_header(earlier, 0, 6, 0);
      expect_header(earlier);
      expect_samples(2);
      expect_trailer(trailer(ping - 16'd1, marker + 8'h20));
      wait_state(ping - 16'd1, ST_SAMPLES, "ST_SAMPLES");
      send_trailer(trailer(ping - 16'd1, marker + 8'h20), 0, 6, 0);
      wait_state(16'd0, ST_IDLE, "ST_IDLE");

      send_header(running, 0, 6, 0);
      expect_header(running);
      expect_samples(2);
      expect_aborted(ping);

      // The lost word leaves an idle cycle in its place
      wait_state(ping, ST_SAMPLES, "ST_SAMPLES");
      from = cycle;
      send_trailer(matched, 0, lost - 1, 0);
      idle(1);
      if (lost < 6) send_trailer(matched, lost + 1, 6, 0);

      wait_state(ping, ST_TRAILER, "ST_TRAILER");
      idle(10);
      check_flag("trailer_have of a train with a gap", 1, from, cycle - 1, 1'b0);

      send_header(next, 0, 6, 0);
      pending_from = header_at[6] + 2;
      idle(3);
      check_flag("trailer_have after the abort", 1, pending_from + 1, pending_from + 1, 1'b1);
      expect_header(next);
      expect_samples(2);
      expect_trailer(trailer(ping + 16'd1, marker + 8'h40));
      wait_state(ping + 16'd1, ST_SAMPLES, "ST_SAMPLES");
      send_trailer(trailer(ping + 16'd1, marker + 8'h40), 0, 6, 0);
      end_pass();
    end
    pass_name = "";
  endtask

  // The trailer of the open ping with its word 0 swept from one cycle
  // before the abort condition to past the take of the next ping
  localparam int LATE_FIRST = -1;
  localparam int LATE_LAST  = 10;

  task automatic rule_late_trailer();
    int take_offset = -1;

    for (int late = LATE_FIRST; late <= LATE_LAST; late++) begin
      logic [15:0]  ping;
      logic [7:0]   marker;
      logic [223:0] running, next, own;
      int           abort_at, take;

      ping    = 16'(300 + 2 * (late - LATE_FIRST));
      marker  = 8'(96 + late - LATE_FIRST);
      running = header(ping, marker);
      next    = header(ping + 16'd1, marker + 8'h40);
      own     = trailer(ping, marker);

      begin_pass($sformatf("ping %0d trailer word 0 at abort %s", ping, signed_text(late)));
      n_local = N_AHEAD;
      send_header(running, 0, 6, 0);
      expect_header(running);
      expect_samples(2);
      if (late <= 0) expect_trailer(own);
      else           expect_aborted(ping);
      wait_state(ping, ST_TRAILER, "ST_TRAILER");
      idle(10);
      check_flag("trailer_have", 1, cycle - 9, cycle - 1, 1'b0);
      expect_header(next);
      expect_samples(2);
      expect_trailer(trailer(ping + 16'd1, marker + 8'h40));

      // Header words from c, so the abort condition is in c + 8, and
      // trailer word 0 in the unit's copy in c + 8 + late
      fork
        send_header(next, 0, 6, 0);
        send_trailer(own, 0, 6, 7 + late);
      join
      abort_at = header_at[6] + 2;
      check(trailer_at[0] + 1 == abort_at + late,
            $sformatf("trailer word 0 in cycle %0d, expected %0d", trailer_at[0] + 1, abort_at + late));
      check(pending_log[abort_at] === 1'b1 && state_log[abort_at] == ST_TRAILER,
            $sformatf("cycle %0d: pending %b state %0d, abort condition not reached", abort_at,
                      pending_log[abort_at], state_log[abort_at]));
      wait_state(ping + 16'd1, ST_SAMPLES, "ST_SAMPLES");
      idle(10);
      take = take_cycle(abort_at, cycle - 1);
      check(take >= 0, "no take of the next ping");
      if (take >= 0) check_flag("trailer_have of the next ping", 1, take + 1, cycle - 1, 1'b0);
      if (late > 0 && take >= 0) take_offset = take - abort_at;

      send_trailer(trailer(ping + 16'd1, marker + 8'h40), 0, 6, 0);
      end_pass();
    end

    pass_name = "";
    check(take_offset >= 1 && take_offset <= LATE_LAST,
          $sformatf("take %0d cycles after the abort condition, outside the sweep", take_offset));
    $display("take of the next ping %0d cycles after the abort condition", take_offset);
  endtask

  // A header word 0 in the cycles around the take of the pending descriptor.
  // Pass 0 finds the take, the others put word 0 at -2 to +2 from it.
  task automatic rule_take_word0();
    int delta = -1;

    for (int pass = 0; pass <= 5; pass++) begin
      logic [15:0]  ping;
      logic [7:0]   marker;
      logic [223:0] running, next, third;
      int           offset, sent, take;
      bit           third_sent;

      offset  = pass - 3;
      ping    = 16'(400 + 3 * pass);
      marker  = 8'(144 + 3 * pass);
      running = header(ping, marker);
      next    = header(ping + 16'd1, marker + 8'd1);
      third   = header(ping + 16'd2, marker + 8'd2);

      begin_pass(pass == 0 ? "take alone" :
                 $sformatf("word 0 of ping %0d at take %s", ping + 16'd2, signed_text(offset)));
      n_local = N_AHEAD;
      send_header(running, 0, 6, 0);
      expect_header(running);
      expect_samples(2);
      expect_trailer(trailer(ping, marker));

      // The next descriptor and the trailer while the window runs, and the
      // third train timed from the trailer
      wait_state(ping, ST_SAMPLES, "ST_SAMPLES");
      send_header(next, 0, 6, 0);
      sent = cycle;
      send_trailer(trailer(ping, marker), 0, 6, 0);
      third_sent = pass == 0;
      if (pass > 0)
        fork
          begin
            send_header(third, 0, 6, delta + offset - 8);
            third_sent = 1'b1;
          end
        join_none

      // Hold the next ping in ST_WAIT after its take, so that its header
      // leaves only after the third train has been written
      wait_state(ping, ST_TRAILER, "ST_TRAILER");
      n_local = 32'd0;
      for (int c = 0; c < 2000 && !third_sent; c++) @(negedge clk);
      idle(12);
      take = take_cycle(sent, cycle - 1);

      if (pass == 0) begin
        check(take >= 0, "no take after the trailer");
        delta = take - sent;
        $display("take of the pending descriptor %0d cycles after trailer word 0", delta);
      end else begin
        check(header_at[0] + 1 == sent + delta + offset,
              $sformatf("word 0 in cycle %0d, take expected in %0d", header_at[0] + 1, sent + delta));
        if (offset >= 0)
          check(take == sent + delta && state_log[take + 1] == ST_LOAD,
                $sformatf("take in cycle %0d, expected %0d", take, sent + delta));
        else
          check(pending_log[sent + delta] === 1'b0 && state_log[sent + delta] == ST_IDLE,
                $sformatf("cycle %0d: pending %b state %0d, descriptor not withdrawn", sent + delta,
                          pending_log[sent + delta], state_log[sent + delta]));
      end
      n_local = N_AHEAD;

      if (pass == 0 || offset >= 0) begin
        expect_header(next);
        expect_samples(2);
        expect_trailer(trailer(ping + 16'd1, marker + 8'd1));
        wait_state(ping + 16'd1, ST_SAMPLES, "ST_SAMPLES");
        send_trailer(trailer(ping + 16'd1, marker + 8'd1), 0, 6, 0);
      end
      if (pass > 0) begin
        expect_header(third);
        expect_samples(2);
        expect_trailer(trailer(ping + 16'd2, marker + 8'd2));
        wait_state(ping + 16'd2, ST_SAMPLES, "ST_SAMPLES");
        send_trailer(trailer(ping + 16'd2, marker + 8'd2), 0, 6, 0);
      end
      end_pass();
    end
    pass_name = "";
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    if (!$value$plusargs("rule=%s", rule)) rule = "";
    idle(4);
    rst = 1'b0;
    idle(4);

    case (rule)
      "replaced":         rule_replaced();
      "headless":         rule_headless();
      "header_slot":      rule_header_slot();
      "abort_blocked":    rule_abort_blocked();
      "trailer_mismatch": rule_trailer_mismatch();
      "trailer_restart":  rule_trailer_restart();
      "trailer_gap":      rule_trailer_gap();
      "header_gap":       rule_header_gap();
      "late_trailer":     rule_late_trailer();
      "take_word0":       rule_take_word0();
      default:            fail($sformatf("unknown rule '%s'", rule));
    endcase

    // Room for any extra ping to show
    idle(800);
    check(stream_count == expect_count,
          $sformatf("%0d stream words, expected %0d", stream_count, expect_count));

    $display("tb_word_rules: %s: %0d checks, %0d errors, %0d stream words", rule, checks, errors,
             stream_count);
    if (errors == 0 && checks > 0) $display("RESULT: PASS");
    else                           $display("RESULT: FAIL");
    $finish;
  end

  // Guard against a hang
  initial begin
    #1ms;
    $display("RESULT: FAIL (time-out)");
    $finish;
  end

endmodule
