// ===========================================================================
// tb_word_train.sv  Directed testbench of the word_feed trains
// ===========================================================================

`timescale 1ps / 1ps

module tb_word_train;

  localparam int CYCLES = 4000;
  localparam int SHOW   = 10;

  logic clk = 1'b0, rst = 1'b1;

  always #4167 clk = !clk;

  // =========================================================================
  // Devices under test
  // =========================================================================

  logic         load = 1'b0;
  logic [223:0] data = '0;
  logic         held_valid, direct_valid;
  logic [2:0]   held_index, direct_index;
  logic [31:0]  held_word, direct_word;

  word_feed #(.HOLD(1'b1)) u_held (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .data       (data),
    .word_valid (held_valid),
    .word_index (held_index),
    .word       (held_word)
  );

  word_feed #(.HOLD(1'b0)) u_direct (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .data       (data),
    .word_valid (direct_valid),
    .word_index (direct_index),
    .word       (direct_word)
  );

  // =========================================================================
  // Stimulus and reference
  // =========================================================================

  // Inputs change and outputs are checked at the falling edge. A load set in
  // cycle c is sampled at the next rising edge, and word k of its train is
  // expected in cycle c + 2 + k.
  logic [223:0] data_at [CYCLES];
  int           last_load = -100;
  int           checks = 0, errors = 0, restarts = 0, held_changes = 0;
  logic [31:0]  random_state = 32'h2468_ace1;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  task automatic fail(input int cycle, input string message);
    errors++;
    if (errors <= SHOW) $display("ERROR in cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input int cycle, input string name, input logic valid, input logic [2:0] index,
                       input logic [31:0] word, input logic hold);
    int          k;
    logic [31:0] expect_word;
    k = cycle - 2 - last_load;
    checks++;
    if (k < 0 || k > 6) begin
      if (valid !== 1'b0) fail(cycle, $sformatf("%s: word_valid outside a train", name));
      return;
    end
    expect_word = hold ? data_at[last_load][32 * k +: 32] : data_at[cycle - 1][32 * k +: 32];
    if (valid !== 1'b1 || index !== 3'(k) || word !== expect_word)
      fail(cycle, $sformatf("%s: valid %b index %0d word %08h, expected word %0d %08h",
                            name, valid, index, word, k, expect_word));
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 4) rst = 1'b0;

      // Outputs of this cycle, against the loads before it
      if (cycle >= 5 && last_load <= cycle - 2) begin
        check(cycle, "HOLD=1", held_valid, held_index, held_word, 1'b1);
        check(cycle, "HOLD=0", direct_valid, direct_index, direct_word, 1'b0);
      end

      // Loads about every fifth cycle, so some land during a train
      random_state = xorshift(random_state);
      load = cycle >= 6 && cycle < CYCLES - 12 && random_state[2:0] < 3'd2;
      if (load && cycle - last_load <= 6) restarts++;
      if (cycle > last_load && cycle - last_load <= 8) held_changes++;
      for (int k = 0; k < 7; k++) begin
        random_state = xorshift(random_state);
        data[32 * k +: 32] = random_state;
      end
      data_at[cycle] = data;
      if (load) last_load = cycle;
    end

    // Every rule must have been exercised
    checks++;
    if (restarts < 20) fail(CYCLES, $sformatf("only %0d loads during a train", restarts));
    checks++;
    if (held_changes < 100) fail(CYCLES, $sformatf("only %0d data changes during a train", held_changes));

    $display("tb_word_train: %0d checks, %0d errors, %0d restarts", checks, errors, restarts);
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL");
    $finish;
  end

endmodule
