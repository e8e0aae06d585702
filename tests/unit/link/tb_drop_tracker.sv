// ===========================================================================
// tb_drop_tracker.sv  Dropout rule and trailer against a reference
// ===========================================================================

`timescale 1ns / 1ps

module tb_drop_tracker;

  import bf_pkg::*;

  localparam int PINGS      = 60;
  localparam int GAP        = 6;                 // clk_dp cycles between releases
  localparam logic [31:0] N0 = 32'hFFFF_F000;    // crosses the index wrap

  integer seed = 1, mutant = 0, errors = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mutant=%d", mutant));
    $display("seed %0d mutant %0d", seed, mutant);
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, text);
  endtask

  function automatic integer pick(input integer lo, input integer hi);
    return lo + {$random(seed)} % (hi - lo + 1);
  endfunction

  // =========================================================================
  // Device
  // =========================================================================

  logic         clk_dp = 1'b0, rst_dp = 1'b0;
  logic [7:0]   rel_valid = '0, rel_good = '0;
  logic [31:0]  rel_n = '0;
  logic         desc_valid = 1'b0;
  logic [224:0] desc_data = '0;
  logic [7:0]   zero, dropped, drop_toggle;
  logic         trailer_valid;
  logic [223:0] trailer_data;

  always #4.167 clk_dp = !clk_dp;

  // The reset rises 1 ps in, so that the flops with an asynchronous reset
  // are cleared before the first clock edge, as configuration clears them
  // in the device. The drop toggles have no reset and sample drop_event
  // from the first edge.
  initial #0.001 rst_dp = 1'b1;

  drop_tracker dut (.*);

  // =========================================================================
  // Ping schedule
  // =========================================================================

  logic [31:0] ping_ns [PINGS], ping_end [PINGS], ping_wend [PINGS], ping_desc_at [PINGS];
  logic [223:0] ping_words [PINGS];

  initial begin
    logic [31:0] ms;
    integer tx, blanking, cells, cell_length, period, n_cells;
    ms = (N0 >> 2) + 40;
    for (int p = 0; p < PINGS; p++) begin
      tx          = pick(1, 60);
      blanking    = pick(16, 40);
      cells       = pick(1, 8);
      cell_length = pick(4, 12);
      n_cells     = cells * cell_length;
      period      = tx + blanking + n_cells + 64 + pick(0, 30);
      ping_ns[p]      = ms << 2;
      ping_end[p]     = (ms + period) << 2;
      ping_wend[p]    = (ms + tx + blanking + n_cells) << 2;
      ping_desc_at[p] = (ms << 2) - 32'(4 * CUTOFF + LINK_LAG) - 32'(pick(0, 12));
      ping_words[p]   = {32'(period), 32'h0, 8'(cell_length), 8'd1, 16'd1,
                         16'(tx), 16'(blanking), ms, 32'(p * 3), 4'h2, 4'h0, 8'(cells - 1), 16'(p)};
      // an idle stretch now and then, as when RUN is cleared
      ms = ms + period + ((p % 7 == 6) ? pick(50, 120) : 0);
    end
  end

  // =========================================================================
  // Stimulus and reference
  // =========================================================================

  integer      current = -1, next_desc = 0, trailers = 0, trailers_due = 0;
  logic        in_ping = 1'b0;
  integer      drops_recorded = 0, drops_late = 0, zeros = 0, boundary_drops = 0;
  logic [7:0]  want_toggle = '0, dropped_at_end = '0;
  logic [31:0] first_bad [8];
  logic [7:0]  has_bad;
  integer      burst [8];
  logic [31:0] n;
  logic [223:0] expected_trailer;
  logic        trailer_due;

  task automatic release_one();
    logic [7:0] good, want_zero, want_dropped;
    logic       start;

    // descriptor of the next ping, while the current one still owns samples
    if (next_desc < PINGS && $signed(n - ping_desc_at[next_desc]) >= 0) begin
      @(posedge clk_dp);
      desc_valid <= 1'b1;
      desc_data  <= {1'b0, ping_words[next_desc]};
      @(posedge clk_dp);
      desc_valid <= 1'b0;
      next_desc++;
      repeat (12) @(posedge clk_dp);
    end

    // card frames, with bursts of missing ones
    for (int k = 0; k < 8; k++) begin
      if (burst[k] == 0 && {$random(seed)} % 1500 == 0) burst[k] = pick(1, 40);
      good[k] = burst[k] == 0;
      if (burst[k] != 0) burst[k]--;
    end

    // reference
    start = current + 1 < PINGS && n == ping_ns[current + 1];
    if (start) begin
      current++;
      in_ping        = 1'b1;
      dropped_at_end = has_bad;
      has_bad        = '0;
    end else if (in_ping && n == ping_end[current]) begin
      in_ping = 1'b0;
      has_bad = '0;
    end

    for (int k = 0; k < 8; k++) begin
      want_zero[k] = !good[k] || (in_ping && has_bad[k] && mutant != 2);
      if (in_ping && !good[k] && !has_bad[k]) begin
        has_bad[k]   = 1'b1;
        first_bad[k] = n;
        if ($signed(n - ping_wend[current]) >= 0) drops_late++;

        // each new drop flips the card's toggle, also at the first sample
        // of a ping when the card was dropped at the end of the one before
        if (start && dropped_at_end[k]) boundary_drops++;
        if (!(mutant == 3 && start && dropped_at_end[k])) want_toggle[k] = !want_toggle[k];
      end
      want_dropped[k] = in_ping && has_bad[k];
      zeros += want_zero[k];
    end

    trailer_due = in_ping && n == ping_wend[current] - 1;
    if (trailer_due) begin
      expected_trailer = '0;
      expected_trailer[31:0] = {4'h3, 4'h0, 8'h0, ping_words[current][15:0]};
      for (int k = 0; k < 8; k++) begin
        expected_trailer[32 + 24 * k +: 24] = 24'hFF_FFFF;
        if (has_bad[k] && $signed(first_bad[k] - ping_wend[current]) < 0) begin
          expected_trailer[16 + k] = 1'b1;
          expected_trailer[32 + 24 * k +: 24] = 24'(first_bad[k] - ping_ns[current]) + (mutant == 1 ? 24'd1 : 24'd0);
          drops_recorded++;
        end
      end
      trailers_due++;
    end

    // drive one release
    @(posedge clk_dp);
    rel_valid <= '1;
    rel_good  <= good;
    rel_n     <= n;
    #1;
    if (zero !== want_zero) fail($sformatf("n %h zero %b, expected %b", n, zero, want_zero));
    @(posedge clk_dp);
    rel_valid <= '0;
    #1;
    if (dropped !== want_dropped) fail($sformatf("n %h dropped %b, expected %b", n, dropped, want_dropped));
    if (trailer_due) begin
      if (trailer_valid !== 1'b1) fail($sformatf("n %h no trailer", n));
      else if (trailer_data !== expected_trailer)
        fail($sformatf("trailer %h, expected %h", trailer_data, expected_trailer));
    end
    repeat (GAP - 2) @(posedge clk_dp);
    #1;
    if (drop_toggle !== want_toggle)
      fail($sformatf("n %h drop_toggle %b, expected %b", n, drop_toggle, want_toggle));
    n = n + 1;
  endtask

  always @(posedge clk_dp) if (trailer_valid) trailers++;

  initial begin
    for (int k = 0; k < 8; k++) burst[k] = 0;
    has_bad = '0;
    n = N0;
    #100;
    @(posedge clk_dp) rst_dp <= 1'b0;
    repeat (4) @(posedge clk_dp);

    // a card missing at a ping start, and one that drops only after the window
    while (1) begin
      if (next_desc == 3 && current == 1 && n == ping_ns[2] - 1) burst[3] = 5;
      if (current == 4 && n == ping_wend[4] + 2) burst[6] = 3;
      release_one();
      if (current == PINGS - 1 && !in_ping) break;
    end

    // a clk_dp reset must not move a toggle, because clk_ctl would take
    // the change for a drop
    if (want_toggle == '0) fail("every toggle at 0 before the reset, which shows nothing");
    @(posedge clk_dp) rst_dp <= 1'b1;
    repeat (3) @(posedge clk_dp);
    rst_dp <= 1'b0;
    repeat (4) @(posedge clk_dp);
    #1;
    if (drop_toggle !== want_toggle)
      fail($sformatf("drop_toggle %b after a clk_dp reset, expected %b", drop_toggle, want_toggle));

    if (trailers != trailers_due || trailers != PINGS)
      fail($sformatf("%0d trailers, expected %0d", trailers, PINGS));
    if (drops_recorded < 20 || drops_late < 1 || boundary_drops < 1)
      fail($sformatf("too few drops exercised: %0d in windows, %0d after, %0d at a start",
                     drops_recorded, drops_late, boundary_drops));
    $display("pings %0d, recorded drops %0d, drops after the window %0d, at a start %0d, zero samples %0d",
             trailers, drops_recorded, drops_late, boundary_drops, zeros);
    if (errors == 0) $display("PASS tb_drop_tracker");
    else             $display("FAIL tb_drop_tracker: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_drop_tracker: time-out");
    $finish;
  end

endmodule
