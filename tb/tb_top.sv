// ===========================================================================
// tb_top.sv  Pin wrapper of bf_top for the Verilator harness
// ===========================================================================

module tb_top #(
  parameter int TRAIN_FRAMES = 16
) (
  input  logic        osc_40m,
  input  logic [7:0]  card_clk_p,
  input  logic [15:0] card_data_p,
  output logic [7:0]  card_dl_p,
  output logic [1:0]  dl_clk_p,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  host_io_out,
  input  logic [3:0]  host_io_en,
  output logic [3:0]  qspi_io_pad,
  output logic        irq_n,
  output logic [3:0]  probe_in_reset,
  output logic        probe_rst_ctl,
  output logic        probe_locked_ctl,
  output logic [7:0]  probe_capture_reset,

  // Taps for the IRQ_N monitor, since the pins do not show when a word is
  // counted in QUEUE_LEVEL
  output logic [14:0] queue_level,
  output logic [14:0] queue_committed
);

  // Board pull-ups on the QSPI data lines
  tri1 [3:0] qspi_io;

  for (genvar i = 0; i < 4; i++) begin : g_host_io
    assign qspi_io[i] = host_io_en[i] ? host_io_out[i] : 1'bz;
  end

  assign qspi_io_pad = qspi_io;

  // ---- reset probes -------------------------------------------------------
  // The harness times the first access after a reset from these, so the
  // check does not depend on the host's own STATUS reads.
  assign probe_in_reset   = dut.resets.domain_in_reset;
  assign probe_rst_ctl    = dut.resets.rst_ctl;
  assign probe_locked_ctl = dut.pll_locked_ctl;

  for (genvar k = 0; k < 8; k++) begin : g_capture_probe
    assign probe_capture_reset[k] = dut.card[k].link.rst_capture || dut.card[k].link.capture_hold;
  end

  bf_top #(
    .TRAIN_FRAMES (TRAIN_FRAMES)
  ) dut (
    .osc_40m     (osc_40m),
    .card_clk_p  (card_clk_p),
    .card_data_p (card_data_p),
    .card_dl_p   (card_dl_p),
    .dl_clk_p    (dl_clk_p),
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io     (qspi_io),
    .irq_n       (irq_n)
  );

  assign queue_level     = dut.level;
  assign queue_committed = dut.estimator.queue.commit_ptr;

endmodule
