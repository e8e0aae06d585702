// ===========================================================================
// tb_load_gap.sv  Load spacing of the descriptor feed
// ===========================================================================

`timescale 1ps / 1ps

module tb_load_gap;

  parameter int GAP = 9;

  localparam int CYCLES = 400;
  localparam int SHOW   = 10;

  logic clk = 1'b0, rst;

  always #4167 clk = !clk;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic         load = 1'b0;
  logic [223:0] data = '0;
  logic         word_valid;
  logic [2:0]   word_index;
  logic [31:0]  word;

  word_feed #(.HOLD(1'b0), .MIN_LOAD_GAP(GAP)) u_feed (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .data       (data),
    .word_valid (word_valid),
    .word_index (word_index),
    .word       (word)
  );

  // =========================================================================
  // Load schedules
  // =========================================================================

  // Cycles between loads. The first load of a schedule comes in the first
  // cycle after the reset, and the data hold from one load to the next as
  // at the cdc_word output.
  int spaced [] = '{9, 9, 9, 10, 13, 9, 24, 9, 11, 9, 9, 9, 17, 9, 40, 9};
  int gap8   [] = '{9, 10, 9, 8};
  int gap1   [] = '{9, 12, 1};

  string        run_name;
  int           gaps [];
  int           reset_end, close_load;
  int           last_load = -100, next_load, step = 0;
  int           checks = 0, errors = 0, trains = 0;
  logic [223:0] train_data;
  logic [31:0]  random_state = 32'h1357_9bdf;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  task automatic fail(input int cycle, input string message);
    errors++;
    if (errors <= SHOW) $display("ERROR in cycle %0d: %s", cycle, message);
  endtask

  // Word k of the train loaded in cycle t is expected in cycle t + 2 + k
  task automatic check(input int cycle);
    int k;
    k = cycle - 2 - last_load;
    checks++;
    if (k < 0 || k > 6) begin
      if (word_valid !== 1'b0) fail(cycle, "word_valid outside a train");
      return;
    end
    if (word_valid !== 1'b1 || word_index !== 3'(k) || word !== train_data[32 * k +: 32])
      fail(cycle, $sformatf("valid %b index %0d word %08h, expected word %0d %08h",
                            word_valid, word_index, word, k, train_data[32 * k +: 32]));
    if (k == 6) trains++;
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "spaced";
    if (run_name == "spaced" || run_name == "before_reset") gaps = spaced;
    else if (run_name == "gap8")                           gaps = gap8;
    else if (run_name == "gap1")                           gaps = gap1;
    else begin
      $display("tb_load_gap: unknown run %s", run_name);
      $display("RESULT: FAIL");
      $finish;
    end

    // Loads closer than GAP while no reset has been seen must not stop the
    // run. The reset then follows them by more than GAP cycles.
    rst = run_name != "before_reset";
    reset_end = run_name == "before_reset" ? 30 : 4;
    close_load = run_name == "gap8" || run_name == "gap1" ? gaps.size() : -1;
    next_load = reset_end;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (run_name == "before_reset" && cycle == 14) rst = 1'b1;
      if (cycle == reset_end) rst = 1'b0;

      // The run must stop at the edge that samples the close load
      if (close_load >= 0 && step == close_load + 1 && cycle == last_load + 1)
        $display("tb_load_gap: cycle %0d reached after the close load", cycle);

      // Outputs of this cycle, against the last load before it
      if (cycle > reset_end) check(cycle);

      // Loads before the reset, one cycle apart
      load = 1'b0;
      if (run_name == "before_reset" && cycle >= 2 && cycle <= 5) begin
        load = 1'b1;
        data = {7{xorshift(32'(cycle))}};
      end

      // Scheduled loads, each with new data
      if (cycle == next_load && step <= gaps.size()) begin
        if (step == close_load)
          $display("tb_load_gap: load in cycle %0d, %0d cycles after the last", cycle, cycle - last_load);
        load = 1'b1;
        for (int k = 0; k < 7; k++) begin
          random_state = xorshift(random_state);
          data[32 * k +: 32] = random_state;
        end
        train_data = data;
        last_load = cycle;
        if (step < gaps.size()) next_load = cycle + gaps[step];
        step++;
      end
    end

    // Every scheduled load and train must have been seen
    checks++;
    if (step != gaps.size() + 1) fail(CYCLES, $sformatf("%0d of %0d loads sent", step, gaps.size() + 1));
    checks++;
    if (close_load < 0 && trains != gaps.size() + 1)
      fail(CYCLES, $sformatf("%0d of %0d trains seen", trains, gaps.size() + 1));
    checks++;
    if (close_load >= 0) fail(CYCLES, "close load was not stopped");

    $display("tb_load_gap: run %s, gap %0d, %0d loads, %0d trains, %0d checks, %0d errors",
             run_name, GAP, step, trains, checks, errors);
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL");
    $finish;
  end

endmodule
