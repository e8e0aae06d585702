// ===========================================================================
// tb_phase_cordic.sv  Phase CORDIC against reference vectors
// ===========================================================================

`timescale 1ps / 1ps

module tb_phase_cordic;

  logic clk = 1'b0, rst = 1'b1;

  always #6250 clk = ~clk;

  logic               load_x = 1'b0, load_y = 1'b0, start = 1'b0, done;
  logic signed [47:0] value = '0;
  logic signed [15:0] phase;

  phase_cordic dut (
    .clk, .rst, .clear(1'b0), .load_x, .load_y, .value, .start, .done, .phase
  );

  initial begin
    string       case_dir, line;
    int          fd, errors, vectors, cycles, longest;
    logic [47:0] x, y;
    logic [15:0] expected;

    errors  = 0;
    vectors = 0;
    longest = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TB FAIL no +case");
      $finish;
    end
    fd = $fopen({case_dir, "/vectors.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL cannot open vectors.txt");
      $finish;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h %h", x, y, expected) != 3) begin
        $display("TB FAIL bad line %s", line);
        $finish;
      end

      @(negedge clk);
      value  = x;
      load_x = 1'b1;
      @(negedge clk);
      value  = y;
      load_x = 1'b0;
      load_y = 1'b1;
      start  = 1'b1;
      @(negedge clk);
      load_y = 1'b0;
      start  = 1'b0;

      cycles = 0;
      while (!done && cycles < 200) begin
        @(negedge clk);
        cycles++;
      end
      vectors++;
      if (cycles > longest) longest = cycles;
      if (!done || phase !== expected) begin
        errors++;
        if (errors <= 10)
          $display("ERROR x %012h y %012h phase %04h expected %04h after %0d cycles",
                   x, y, phase, expected, cycles);
      end
    end
    $fclose(fd);

    if (vectors == 0)     $display("TB FAIL no vectors");
    else if (errors == 0) $display("TB PASS %0d vectors, at most %0d cycles", vectors, longest);
    else                  $display("TB FAIL %0d errors", errors);
    $finish;
  end

endmodule
