// ===========================================================================
// tb_desc_path.sv  Descriptor crossing and header train under resets
// ===========================================================================

`timescale 1ps / 1ps

module tb_desc_path;

  localparam int SHOW = 10;

  // Periods are 1 ps off the 48 and 120 MHz of the PLL, so the phase of
  // the two clocks drifts as it would between unrelated clocks.
  localparam int DL_HALF = 10417;
  localparam int DP_HALF = 4167;
  localparam int DP      = 2 * DP_HALF;

  logic clk_dl = 1'b0, clk_dp = 1'b0;
  logic rst_dl = 1'b1, rst_dp = 1'b1;

  initial begin
    #3001;
    forever #DL_HALF clk_dl = !clk_dl;
  end

  always #DP_HALF clk_dp = !clk_dp;

  // =========================================================================
  // Devices under test, wired as desc_cross and desc_feed of bf_top
  // =========================================================================

  logic         desc_send = 1'b0, desc_busy, desc_valid;
  logic [226:0] desc_data_dl = '0, desc_data;
  logic         word_valid;
  logic [2:0]   word_index;
  logic [31:0]  word;

  cdc_word #(.WIDTH(227), .DATA_RESET(1'b0)) desc_cross (
    .src_clk   (clk_dl),
    .src_rst   (rst_dl),
    .src_send  (desc_send),
    .src_data  (desc_data_dl),
    .src_busy  (desc_busy),
    .dst_clk   (clk_dp),
    .dst_rst   (rst_dp),
    .dst_valid (desc_valid),
    .dst_data  (desc_data)
  );

  word_feed #(.HOLD(1'b0), .MIN_LOAD_GAP(9)) desc_feed (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .load       (desc_valid),
    .data       (desc_data[223:0]),
    .word_valid (word_valid),
    .word_index (word_index),
    .word       (word)
  );

  // =========================================================================
  // Monitors
  // =========================================================================

  // A desc_valid cut by an asynchronous reset inside its cycle is never
  // sampled by a clk_dp flop, so rising edges are counted as well.
  int          valid_edges = 0, valid_cycles = 0, beats = 0;
  logic [2:0]  beat_index [16];
  logic [31:0] beat_word  [16];
  realtime     valid_time = 0;

  always @(posedge desc_valid) begin
    valid_edges++;
    valid_time = $realtime;
  end

  always @(negedge clk_dp) begin
    if (desc_valid) valid_cycles++;
    if (word_valid) begin
      if (beats < 16) begin
        beat_index[beats] = word_index;
        beat_word[beats]  = word;
      end
      beats++;
    end
  end

  task automatic clear_monitors();
    valid_edges  = 0;
    valid_cycles = 0;
    beats        = 0;
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  int          checks = 0, errors = 0;
  logic [31:0] random_state = 32'h1357_9bdf;
  int          landed [10];

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOW) $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // Seven beats, words 0 to 6, equal to the header of sent
  task automatic check_train(input string name, input logic [226:0] sent);
    checks++;
    if (beats != 7) begin
      fail($sformatf("%s: %0d train words, expected 7", name, beats));
      return;
    end
    for (int k = 0; k < 7; k++)
      if (beat_index[k] !== 3'(k) || beat_word[k] !== sent[32 * k +: 32]) begin
        fail($sformatf("%s: word %0d index %0d %08h, expected %08h", name, k, beat_index[k],
                       beat_word[k], sent[32 * k +: 32]));
        return;
      end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic dl_cycles(input int count);
    repeat (count) @(negedge clk_dl);
  endtask

  task automatic dp_cycles(input int count);
    repeat (count) @(negedge clk_dp);
  endtask

  function automatic logic [226:0] random_descriptor();
    logic [226:0] value;
    for (int k = 0; k < 8; k++) begin
      random_state = xorshift(random_state);
      value[32 * k +: 32] = random_state;
    end
    return value;
  endfunction

  // Sends in the first clk_dl cycle in which the crossing is free
  task automatic send(input logic [226:0] value);
    @(negedge clk_dl);
    while (desc_busy) @(negedge clk_dl);
    desc_send    = 1'b1;
    desc_data_dl = value;
    @(negedge clk_dl);
    desc_send = 1'b0;
  endtask

  task automatic pulse_rst_dl(input int cycles);
    rst_dl = 1'b1;
    dl_cycles(cycles);
    rst_dl = 1'b0;
  endtask

  task automatic pulse_rst_dp(input int cycles);
    rst_dp = 1'b1;
    dp_cycles(cycles);
    rst_dp = 1'b0;
  endtask

  // Both sides out of reset and the source free again
  task automatic settle();
    dp_cycles(8);
    @(negedge clk_dl);
    while (desc_busy) @(negedge clk_dl);
  endtask

  task automatic quiet(input string name);
    clear_monitors();
    dp_cycles(64);
    expect_true(valid_edges == 0 && beats == 0,
                $sformatf("%s: %0d desc_valid and %0d train words without a send", name,
                          valid_edges, beats));
  endtask

  logic [226:0] sent;

  initial begin
    dl_cycles(4);
    rst_dl = 1'b0;
    dp_cycles(4);
    rst_dp = 1'b0;
    settle();
    quiet("after power-on reset");

    // Normal descriptors
    for (int n = 0; n < 8; n++) begin
      dp_cycles(n);
      sent = random_descriptor();
      clear_monitors();
      send(sent);
      dp_cycles(40);
      expect_true(valid_edges == 1 && valid_cycles == 1,
                  $sformatf("normal %0d: desc_valid %0d times", n, valid_edges));
      expect_true(desc_data === sent, $sformatf("normal %0d: desc_data differs", n));
      check_train($sformatf("normal %0d", n), sent);
    end
    quiet("after normal descriptors");

    // clk_dl reset swept over the train, a quarter of a clk_dp period per step
    for (int step = 0; step < 4 * 11; step++) begin
      realtime delay;
      int      slot;
      sent = random_descriptor();
      clear_monitors();
      fork
        send(sent);
      join_none
      @(posedge desc_valid);
      delay = 500 + step * DP / 4;
      #(delay);
      rst_dl = 1'b1;

      // Edges after desc_valid: 1 loads the feed, 2 + k registers word k
      slot = int'($floor(($realtime - valid_time) / DP));
      landed[slot > 9 ? 9 : slot]++;
      dl_cycles(2);
      rst_dl = 1'b0;
      dp_cycles(24);

      expect_true(valid_edges == 1,
                  $sformatf("clk_dl reset step %0d: desc_valid %0d times", step, valid_edges));
      if (slot == 0)
        // Cut inside the desc_valid cycle, the descriptor is still in the crossing
        expect_true(beats == 0 || beats == 7,
                    $sformatf("clk_dl reset step %0d: part train of %0d words", step, beats));
      if (slot > 0 || beats != 0)
        check_train($sformatf("clk_dl reset step %0d (slot %0d)", step, slot), sent);
      expect_true(desc_data[223:0] === sent[223:0],
                  $sformatf("clk_dl reset step %0d: desc_data not kept", step));

      settle();
      quiet($sformatf("after clk_dl reset step %0d", step));
    end
    for (int slot = 0; slot < 10; slot++)
      expect_true(landed[slot] > 0, $sformatf("no clk_dl reset landed in slot %0d", slot));

    // clk_dp reset alone, idle and inside a train
    pulse_rst_dp(3);
    settle();
    quiet("after idle clk_dp reset");

    sent = random_descriptor();
    clear_monitors();
    fork
      send(sent);
    join_none
    @(posedge desc_valid);
    dp_cycles(4);
    rst_dp = 1'b1;
    clear_monitors();
    dp_cycles(3);
    rst_dp = 1'b0;
    settle();
    quiet("after clk_dp reset inside a train");

    // Requests in flight met by either reset are not replayed
    for (int step = 0; step < 12; step++) begin
      int edges_before;
      sent = random_descriptor();
      clear_monitors();
      send(sent);
      #(step * DP / 2);
      edges_before = valid_edges;
      if (step % 2 == 0) pulse_rst_dl(2);
      else               pulse_rst_dp(3);
      settle();
      dp_cycles(12);
      expect_true(valid_edges <= 1 && valid_edges == edges_before,
                  $sformatf("in flight step %0d: desc_valid %0d times, %0d after the reset", step,
                            valid_edges, valid_edges - edges_before));
      quiet($sformatf("after in-flight reset step %0d", step));
    end

    // Both resets together, then a send in the first free clk_dl cycle
    fork
      pulse_rst_dl(3);
      pulse_rst_dp(5);
    join
    sent = random_descriptor();
    clear_monitors();
    send(sent);
    dp_cycles(40);
    expect_true(valid_edges == 1 && valid_cycles == 1,
                $sformatf("first after both resets: desc_valid %0d times", valid_edges));
    check_train("first after both resets", sent);
    quiet("after the last descriptor");

    $display("tb_desc_path: %0d checks, %0d errors, clk_dl resets per slot %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             checks, errors, landed[0], landed[1], landed[2], landed[3], landed[4], landed[5],
             landed[6], landed[7], landed[8], landed[9]);
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL");
    $finish;
  end

  // A hung handshake must not pass
  initial begin
    #50ms;
    $display("tb_desc_path: time-out");
    $display("RESULT: FAIL");
    $finish;
  end

endmodule
