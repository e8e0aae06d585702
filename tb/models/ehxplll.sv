// ===========================================================================
// ehxplll.sv  Behavioural EHXPLLL for simulation
// ===========================================================================

// Every parameter and pin of the primitive is accepted, and only those that
// set the frequencies, phases and enables are modelled.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  // ---- configuration ------------------------------------------------------
  localparam integer LOCK_CYCLES = 20;

  /* verilator lint_off WIDTHEXPAND */
  function automatic integer feedback_div();
    if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") return CLKOP_DIV;
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return 0;
  endfunction
  /* verilator lint_on WIDTHEXPAND */

  bit [3:0] enabled;
  int       divider [4];
  real      phase   [4];      // VCO periods after the zero-phase edge

  initial begin
    enabled = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
               CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
    divider[0] = CLKOP_DIV;
    divider[1] = CLKOS_DIV;
    divider[2] = CLKOS2_DIV;
    divider[3] = CLKOS3_DIV;
    phase[0] = real'(CLKOP_CPHASE - CLKOP_DIV + 1) + real'(CLKOP_FPHASE) / 8.0;
    phase[1] = real'(CLKOS_CPHASE - CLKOS_DIV + 1) + real'(CLKOS_FPHASE) / 8.0;
    phase[2] = real'(CLKOS2_CPHASE - CLKOS2_DIV + 1) + real'(CLKOS2_FPHASE) / 8.0;
    phase[3] = real'(CLKOS3_CPHASE - CLKOS3_DIV + 1) + real'(CLKOS3_FPHASE) / 8.0;
    if (feedback_div() == 0) $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
  end

  // ---- outputs ------------------------------------------------------------
  logic [3:0] clk_out;
  logic       locked;

  assign CLKOP    = clk_out[0];
  assign CLKOS    = clk_out[1];
  assign CLKOS2   = clk_out[2];
  assign CLKOS3   = clk_out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clk_out[0];

  wire held = (RST === 1'b1) || (STDBY === 1'b1);

  // ---- lock loss ----------------------------------------------------------
  // The harness can make the loop lose lock while CLKI runs on. LOCK falls at
  // once, the VCO runs on slow for a few reference cycles, the outputs then
  // stop low, and the loop relocks once the harness lets it.
  localparam integer DRIFT_CYCLES = 4;
  localparam real    DRIFT_SLOW   = 1.0625;

  bit lost;

`ifdef VERILATOR
  import "DPI-C" function int tb_pll_lost();

  /* verilator lint_off BLKSEQ */
  always @(posedge CLKI) lost = tb_pll_lost() != 0;
  /* verilator lint_on BLKSEQ */
`else
  initial lost = 1'b0;
`endif

  // ---- edge generator -----------------------------------------------------
  // Every edge is placed at its exact real time from the lock instant, so the
  // outputs keep their ratios and phases with no drift in any time unit.
  real input_period, vco_period, lock_time, first_rise, earliest, tolerance, drift_end;
  real half_period [4];
  real offset [4];
  real next_time [4];
  longint edge_count [4];

  always begin
    clk_out = '0;
    locked  = 1'b0;
    while (held) @(RST or STDBY);

    @(posedge CLKI);
    first_rise = $realtime;
    @(posedge CLKI);
    input_period = $realtime - first_rise;
    vco_period   = input_period * CLKI_DIV / (CLKFB_DIV * feedback_div());
    tolerance    = vco_period * 1.0e-3;

    repeat (LOCK_CYCLES) @(posedge CLKI);
    lock_time = $realtime;

    for (int k = 0; k < 4; k++) begin
      half_period[k] = vco_period * divider[k] / 2.0;
      offset[k]      = phase[k] - phase[0];
      while (offset[k] < 0.0) offset[k] += divider[k];
      edge_count[k]  = 0;
      next_time[k]   = lock_time + offset[k] * vco_period;
    end
    for (int k = 0; k < 4; k++)
      if (enabled[k])
        $display("EHXPLLL %m: output %0d at %0.4f times CLKI, %0.1f degrees", k,
                 input_period / (2.0 * half_period[k]), 360.0 * offset[k] / divider[k]);
    locked = 1'b1;

    while (!held && !lost) begin
      earliest = next_time[0];
      for (int k = 1; k < 4; k++) if (next_time[k] < earliest) earliest = next_time[k];
      // Edges that coincide in exact arithmetic differ in the last bits of a
      // real, so they are taken together. A delay of a fraction of a time
      // step would resume the process in the same slot, where Verilator does
      // not propagate the new clock value until the next slot.
      /* verilator lint_off ZERODLY */
      if (earliest - $realtime > tolerance) #(earliest - $realtime);
      /* verilator lint_on ZERODLY */
      if (held || lost) break;
      for (int k = 0; k < 4; k++)
        if (next_time[k] <= earliest + tolerance) begin
          if (enabled[k]) clk_out[k] = ~clk_out[k];
          edge_count[k] += 1;
          next_time[k] = lock_time + offset[k] * vco_period
                         + real'(edge_count[k]) * half_period[k];
        end
    end

    if (lost && !held) begin
      locked = 1'b0;
      drift_end = $realtime + DRIFT_CYCLES * input_period;
      for (int k = 0; k < 4; k++) next_time[k] = $realtime + half_period[k] * DRIFT_SLOW;
      forever begin
        earliest = next_time[0];
        for (int k = 1; k < 4; k++) if (next_time[k] < earliest) earliest = next_time[k];
        if (earliest >= drift_end || held) break;
        /* verilator lint_off ZERODLY */
        #(earliest - $realtime);
        /* verilator lint_on ZERODLY */
        for (int k = 0; k < 4; k++)
          if (next_time[k] <= earliest + tolerance) begin
            if (enabled[k]) clk_out[k] = ~clk_out[k];
            next_time[k] += half_period[k] * DRIFT_SLOW;
          end
      end
      clk_out = '0;
      while (lost && !held) @(posedge CLKI);
    end
  end

endmodule
