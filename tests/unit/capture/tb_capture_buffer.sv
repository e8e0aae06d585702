// ===========================================================================
// tb_capture_buffer.sv  Self-checking testbench of the beam capture buffer
// ===========================================================================

`timescale 1ps / 1ps

module tb_capture_buffer;
  import bf_pkg::*;

  // =========================================================================
  // Clocks and DUT
  // =========================================================================

  // A detuned clk_ctl drifts through every phase of clk_est.
  logic clk_est = 1'b0, clk_ctl = 1'b0;

  always #6250  clk_est = ~clk_est;
  always #12507 clk_ctl = ~clk_ctl;

  logic            rst_est = 1'b1, rst_ctl = 1'b1;
  logic [35:0]     beam_word [BEAMS];
  logic            beam_pop [BEAMS];
  logic [4*36-1:0] stream_data;
  logic [3:0]      stream_pop, stream_reset = '0;
  logic            arm = 1'b0, done;
  logic [31:0]     done_ping, done_commit;
  logic [10:0]     read_address = '0;
  logic [31:0]     read_data;

  for (genvar b = 0; b < BEAMS; b++) begin : feed
    assign stream_data[36*b +: 36] = beam_word[b];
    assign stream_pop[b]           = beam_pop[b];
  end

  capture_buffer dut (
    .clk_est, .rst_est, .stream_data, .stream_pop, .stream_reset,
    .clk_ctl, .rst_ctl, .arm, .done, .done_ping, .done_commit, .read_address, .read_data
  );

  // =========================================================================
  // Case files and checks
  // =========================================================================

  localparam int MAX_SAMPLES = 1024;
  localparam int SLOTS       = 2;

  // pings streamed back to back, one slot each
  string       folder;
  int          stim, expected, errors = 0, checks = 0;
  logic [31:0] sample_word [SLOTS*BEAMS*MAX_SAMPLES];
  logic [3:0]  sample_clamp [SLOTS*MAX_SAMPLES];
  int          slot_length [SLOTS], slot_number [SLOTS];
  logic [31:0] slot_commit [SLOTS];
  int          slots = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, text);
  endtask

  // ---- window read ----
  task automatic read_word(input int address, output logic [31:0] value);
    @(negedge clk_ctl) read_address = 11'(address);
    @(posedge clk_ctl);
    @(posedge clk_ctl);
    #1 value = read_data;
  endtask

  task automatic check_window(input string label);
    string       token;
    logic [31:0] value, want;
    int          wrong = 0;
    for (int address = 0; address < BEAMS * CAPTURE_DEPTH; address++) begin
      if ($fscanf(expected, "%s", token) != 1) begin
        error($sformatf("%s: expected.txt ends at word %0d", label, address));
        return;
      end
      read_word(address, value);
      if ($isunknown(value)) begin
        error($sformatf("%s: word %0d reads %h", label, address, value));
        wrong++;
      end else if (token != "x") begin
        void'($sscanf(token, "%h", want));
        if (value !== want) begin
          wrong++;
          if (wrong <= 4)
            error($sformatf("%s: word %0d (beam %0d, output %0d) reads %08h, expected %08h",
                            label, address, address / CAPTURE_DEPTH, address % CAPTURE_DEPTH,
                            value, want));
        end
      end
    end
    checks++;
    if (wrong > 4) error($sformatf("%s: %0d words differ in all", label, wrong));
  endtask

  // =========================================================================
  // Ping streams
  // =========================================================================

  int beam0_samples, total_samples;
  bit cut, streaming, second_header;

  // With hold, beam 3 stops before the first trailer word of the first
  // ping until beam 0 has taken the first header word of the second, as
  // after a lost trailer.
  task automatic stream_beam(input int b, input int delay, input bit hold);
    int length, total;
    repeat (delay + $urandom_range(0, 24)) @(negedge clk_est);
    for (int k = 0; k < slots; k++) begin
      length = slot_length[k];
      total  = 7 + length + 7;
      for (int w = 0; w < total; w++) begin
        if (hold && k == 0 && w == 7 + length) wait (second_header);
        @(negedge clk_est);
        if (cut) break;
        if (w == 0)
          beam_word[b] = {KIND_HEADER, 2'b00, TYPE_HEADER, 4'h0, 8'h07, 16'(slot_number[k])};
        else if (w == 1)
          beam_word[b] = {KIND_HEADER, 2'b00, slot_commit[k]};
        else if (w < 7)
          beam_word[b] = {KIND_HEADER, 2'b00, 32'(w * 3 + b)};
        else if (w < 7 + length)
          beam_word[b] = {KIND_SAMPLE, sample_clamp[k * MAX_SAMPLES + w - 7][b], 1'b0,
                          sample_word[(k * BEAMS + b) * MAX_SAMPLES + w - 7]};
        else
          beam_word[b] = {KIND_TRAILER, 2'b00,
                          w == 7 + length ? {TYPE_TRAILER, 12'h000, 16'(slot_number[k])} :
                                            32'(w)};
        beam_pop[b] = 1'b1;
        @(negedge clk_est);
        beam_pop[b] = 1'b0;
        if (b == 0 && w >= 7 && w < 7 + length) beam0_samples++;
        if (b == 0 && k == 1 && w == 0) second_header = 1'b1;
        repeat ($urandom_range(0, 3)) @(negedge clk_est);
      end
      if (cut) break;
    end
  endtask

  task automatic arm_pulse();
    @(negedge clk_ctl) arm = 1'b1;
    @(negedge clk_ctl) arm = 1'b0;
  endtask

  // A stream reset as a clk_dp reset shows it: the FIFO empties and its
  // in-reset flag stays up for a few cycles.
  task automatic cut_streams(input bit domain_reset);
    @(negedge clk_est);
    cut = 1'b1;
    for (int b = 0; b < BEAMS; b++) beam_pop[b] = 1'b0;
    stream_reset = '1;
    if (domain_reset) rst_est = 1'b1;
    repeat (8) @(negedge clk_est);
    rst_est = 1'b0;
    repeat (4) @(negedge clk_est);
    stream_reset = '0;
  endtask

  // Words read during the ping must never be unknown.
  task automatic read_during_ping();
    logic [31:0] value;
    while (streaming) begin
      read_word($urandom_range(0, BEAMS * CAPTURE_DEPTH - 1), value);
      if ($isunknown(value)) error($sformatf("read during the ping gives %h", value));
    end
  endtask

  task automatic run_ping(input int arm_at, input int abort_at, input int reset_at,
                          input bit reads, input int skew, input bit hold);
    cut           = 1'b0;
    second_header = 1'b0;
    beam0_samples = 0;
    total_samples = 0;
    for (int k = 0; k < slots; k++) total_samples += slot_length[k];
    streaming     = 1'b1;
    fork
      stream_beam(0, 0, 1'b0);
      stream_beam(1, 0, 1'b0);
      stream_beam(2, 0, 1'b0);
      stream_beam(3, skew, hold);
      if (reads) read_during_ping();
      if (arm_at >= 0) begin
        wait (beam0_samples >= arm_at);
        arm_pulse();
      end
      if (abort_at >= 0) begin
        wait (beam0_samples >= abort_at);
        cut_streams(1'b0);
      end
      if (reset_at >= 0) begin
        wait (beam0_samples >= reset_at);
        cut_streams(1'b1);
      end
      begin
        wait (cut || beam0_samples == total_samples);
        repeat (200 + skew) @(negedge clk_est);
        streaming = 1'b0;
      end
    join
    slots = 0;
    repeat (50) @(negedge clk_est);
  endtask

  // =========================================================================
  // Commands
  // =========================================================================

  initial begin
    string line, command;
    int    number, length, arm_at, abort_at, reset_at, reads, skew, level, count;
    int    follow, hold, first_arm_at, first_abort_at, first_reset_at, first_reads;
    int    first_skew, first_hold;
    logic [31:0] word [BEAMS];
    logic [31:0] commit, ping_value;
    logic [3:0]  clamp;

    for (int b = 0; b < BEAMS; b++) begin
      beam_word[b] = '0;
      beam_pop[b]  = 1'b0;
    end

    if (!$value$plusargs("case=%s", folder)) begin
      $display("TB FAIL no +case=FOLDER");
      $finish;
    end
    stim     = $fopen({folder, "/stim.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    if (stim == 0 || expected == 0) begin
      $display("TB FAIL cannot open the case files in %s", folder);
      $finish;
    end

    repeat (4) @(negedge clk_ctl);
    rst_ctl = 1'b0;
    repeat (4) @(negedge clk_est);
    rst_est = 1'b0;
    repeat (20) @(negedge clk_ctl);

    while ($fgets(line, stim)) begin
      if ($sscanf(line, "%s", command) != 1) continue;
      if (command == "arm") begin
        // well ahead of the next header, which the arming must not race
        arm_pulse();
        repeat (20) @(negedge clk_ctl);

      end else if (command == "ping") begin
        // a ping with follow set waits for the next one, and both stream
        // back to back
        if ($sscanf(line, "ping %d %d %d %d %d %d %d %h %d %d", number, length, arm_at,
                    abort_at, reset_at, reads, skew, commit, follow, hold) != 10 ||
            length > MAX_SAMPLES || slots == SLOTS) begin
          error($sformatf("bad line: %s", line));
          break;
        end
        for (int i = 0; i < length; i++) begin
          count = $fscanf(stim, "%h %h %h %h %h", word[0], word[1], word[2], word[3], clamp);
          if (count != 5) begin
            error($sformatf("ping %0d: sample line %0d not read", number, i));
            break;
          end
          for (int b = 0; b < BEAMS; b++)
            sample_word[(slots * BEAMS + b) * MAX_SAMPLES + i] = word[b];
          sample_clamp[slots * MAX_SAMPLES + i] = clamp;
        end
        slot_length[slots] = length;
        slot_number[slots] = number;
        slot_commit[slots] = commit;
        if (slots == 0) begin
          first_arm_at   = arm_at;
          first_abort_at = abort_at;
          first_reset_at = reset_at;
          first_reads    = reads;
          first_skew     = skew;
          first_hold     = hold;
        end
        slots++;
        if (follow == 0)
          run_ping(first_arm_at, first_abort_at, first_reset_at, first_reads != 0, first_skew,
                   first_hold != 0);

      end else if (command == "done") begin
        if ($sscanf(line, "done %d %h %h", level, ping_value, commit) != 3) begin
          error($sformatf("bad line: %s", line));
          break;
        end
        repeat (64) @(negedge clk_ctl);
        if (done !== 1'(level))
          error($sformatf("CAPTURE_DONE is %b, expected %0d", done, level));
        else if (level != 0 && (done_ping !== ping_value || done_commit !== commit))
          error($sformatf("capture identity %08h %08h, expected %08h %08h",
                          done_ping, done_commit, ping_value, commit));
        checks++;

      end else if (command == "check") begin
        check_window(line.substr(6, line.len() - 2));

      end else if (command == "reset_est") begin
        void'($sscanf(line, "reset_est %d", level));
        @(negedge clk_est) rst_est = 1'b1;
        stream_reset = '1;
        repeat (6) @(negedge clk_ctl);
        if (level != 0) arm_pulse();
        repeat (6) @(negedge clk_ctl);
        @(negedge clk_est) rst_est = 1'b0;
        repeat (4) @(negedge clk_est);
        stream_reset = '0;
        repeat (20) @(negedge clk_ctl);

      end else begin
        error($sformatf("unknown command: %s", line));
        break;
      end
    end

    if (errors == 0 && checks > 0) $display("TB PASS %0d checks", checks);
    else $display("TB FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

  // =========================================================================
  // Watchdog
  // =========================================================================

  initial begin
    #20_000_000_000;
    $display("TB FAIL watchdog");
    $finish;
  end

endmodule
