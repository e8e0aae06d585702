// ===========================================================================
// tb_fourstate.sv  Four-state run of bf_top through power-on
// ===========================================================================

`timescale 1ps/1ps

module tb_fourstate;

  // ---- timing -------------------------------------------------------------
  localparam time OSC_HALF     = 12_500;
  localparam time CARD_HALF    = 3_255;
  localparam time SCK_HALF     = 10_000;
  localparam time CS_SETUP     = 10_000;
  localparam time CS_HOLD      = 5_000;
  localparam time CS_HIGH      = 50_000;
  localparam time RESET_LIMIT  = 60_000_000;

  localparam logic [31:0] ADDR_ID          = 32'h000;
  localparam logic [31:0] ADDR_STATUS      = 32'h004;
  localparam logic [31:0] ADDR_CONTROL     = 32'h008;
  localparam logic [31:0] ADDR_START_INDEX = 32'h010;
  localparam logic [31:0] ADDR_TIMEBASE    = 32'h014;
  localparam logic [31:0] ADDR_IRQ_ENABLE  = 32'h024;
  localparam logic [31:0] ADDR_QUEUE       = 32'h1_0000;
  localparam logic [31:0] DESIGN_ID        = 32'h4A4E_5331;

  // ---- pins ---------------------------------------------------------------
  logic        osc_40m;
  logic [7:0]  card_clk_p;
  logic [15:0] card_data_p;
  wire  [7:0]  card_dl_p;
  wire  [1:0]  dl_clk_p;
  logic        qspi_sck;
  logic        qspi_cs_n;
  wire         irq_n;

  // Board pull-ups on the QSPI data lines
  tri1  [3:0]  qspi_io;
  logic [3:0]  host_io;
  logic        host_drive;

  assign qspi_io = host_drive ? host_io : 4'bz;

  bf_top dut (
    .osc_40m, .card_clk_p, .card_data_p, .card_dl_p, .dl_clk_p,
    .qspi_sck, .qspi_cs_n, .qspi_io, .irq_n
  );

  // ---- power-on -----------------------------------------------------------
  // The power-on reset is a level from time zero, which gives an event
  // simulator no edge, so a flop whose clock is stopped during the reset
  // (the SCK-side hand-over registers) would never see it. The reset is
  // held low for the first picosecond to give every asynchronous reset its
  // rising edge. +no_reset_edge leaves it out.
  initial
    if (!$test$plusargs("no_reset_edge")) begin
      force dut.resets.rst_ctl = 1'b0;
      #1 release dut.resets.rst_ctl;
    end

  // ---- clocks -------------------------------------------------------------
  initial begin
    osc_40m = 1'b0;
    forever #OSC_HALF osc_40m = ~osc_40m;
  end

  // Card k starts (2347 k) mod 6510 ps late, the phases of the Verilator
  // harness. The lanes stay idle at 0.
  for (genvar k = 0; k < 8; k++) begin : card
    initial begin
      card_clk_p[k] = 1'b0;
      #((2347 * k) % 6510 + 1);
      forever #CARD_HALF card_clk_p[k] = ~card_clk_p[k];
    end
  end

  assign card_data_p = '0;

  // ---- QSPI host ----------------------------------------------------------
  int failures;
  int checks;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("[%0.3f us] FAIL %s", $realtime / 1.0e6, message);
  endtask

  task automatic clock_nibble(input logic [3:0] nibble, input bit drive);
    host_drive = drive;
    host_io    = nibble;
    #SCK_HALF qspi_sck = 1'b1;
    #SCK_HALF qspi_sck = 1'b0;
  endtask

  task automatic select();
    qspi_cs_n = 1'b0;
    #CS_SETUP;
  endtask

  task automatic deselect();
    host_drive = 1'b0;
    #CS_HOLD qspi_cs_n = 1'b1;
    #CS_HIGH;
  endtask

  task automatic send_head(input logic [7:0] command, input logic [31:0] address);
    for (int i = 1; i >= 0; i--) clock_nibble(command[4*i +: 4], 1'b1);
    for (int i = 7; i >= 0; i--) clock_nibble(address[4*i +: 4], 1'b1);
  endtask

  // Each response nibble is taken just before the rising edge that samples it.
  task automatic read_word(input logic [31:0] address, output logic [7:0] status,
                           output logic [31:0] data);
    select();
    send_head(8'hEB, address);
    host_drive = 1'b0;
    repeat (16) clock_nibble(4'h0, 1'b0);
    for (int k = 0; k < 10; k++) begin
      #SCK_HALF;
      if (k < 2) status[7 - 4*k -: 4] = qspi_io;
      else       data[31 - 4*(k - 2) -: 4] = qspi_io;
      qspi_sck = 1'b1;
      #SCK_HALF qspi_sck = 1'b0;
    end
    deselect();
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data);
    select();
    send_head(8'h02, address);
    for (int i = 7; i >= 0; i--) clock_nibble(data[4*i +: 4], 1'b1);
    deselect();
  endtask

  task automatic checked_read(input logic [31:0] address, output logic [31:0] data);
    logic [7:0] status;
    read_word(address, status, data);
    checks++;
    if ($isunknown(status) || $isunknown(data))
      fail($sformatf("read of 0x%05h answers status %b, data %b", address, status, data));
    else if (status != 8'h00)
      fail($sformatf("read of 0x%05h answers status 0x%02h", address, status));
  endtask

  // ---- output monitor -----------------------------------------------------
  // From the end of the reset sequence every output must be 0 or 1, the
  // QSPI output enable included, and a driven data line must be 0 or 1.
  bit   checking;
  logic qspi_oe;

  assign qspi_oe = dut.qspi_io_oe;

  always @(checking, irq_n, card_dl_p, dl_clk_p, qspi_oe, qspi_io)
    if (checking) begin
      if ($isunknown(irq_n))     fail($sformatf("irq_n is %b", irq_n));
      if ($isunknown(card_dl_p)) fail($sformatf("card_dl_p is %b", card_dl_p));
      if ($isunknown(dl_clk_p))  fail($sformatf("dl_clk_p is %b", dl_clk_p));
      if ($isunknown(qspi_oe))   fail($sformatf("qspi_io output enable is %b", qspi_oe));
      if ($isunknown(qspi_io))   fail($sformatf("qspi_io is %b", qspi_io));
      if (qspi_cs_n === 1'b1 && qspi_oe === 1'b1)
        fail("qspi_io is driven while CS_N is high");
    end

  // Every domain reset and the PLL lock, as defined levels
  wire resets_done = dut.pll_locked === 1'b1 &&
                     dut.rst_ctl === 1'b0 && dut.rst_dp === 1'b0 &&
                     dut.rst_est === 1'b0 && dut.rst_dl === 1'b0 &&
                     dut.rst_timebase === 1'b0 && dut.rst_queue === 1'b0;

  // ---- sequence -----------------------------------------------------------
  time         run_after;
  time         reset_end;
  logic [31:0] word;
  logic [31:0] start_index;

  string wave;

  initial begin
    if ($value$plusargs("vcd=%s", wave)) begin
      $dumpfile(wave);
      $dumpvars(1, tb_fourstate);
      $dumpvars(0, dut.host);
    end
    if (!$value$plusargs("run_us=%d", run_after)) run_after = 40;
    run_after *= 1_000_000;
    failures   = 0;
    checks     = 0;
    checking   = 1'b0;
    qspi_sck   = 1'b0;
    host_drive = 1'b0;
    host_io    = 4'h0;

    // CS_N rises once so that the front end's asynchronous reset sees an edge
    qspi_cs_n = 1'b0;
    #100 qspi_cs_n = 1'b1;

    // power-on counter, PLL lock and domain release
    fork
      wait (resets_done);
      #RESET_LIMIT;
    join_any
    disable fork;
    if (!resets_done) begin
      fail("the reset sequence has not ended");
      $display("0 checks, %0d failures", failures);
      $finish;
    end
    reset_end = $time;
    $display("[%0.3f us] reset sequence ended", $realtime / 1.0e6);

    // Two cycles of the slowest PLL clock for the output registers
    #42_000 checking = 1'b1;

    checked_read(ADDR_ID, word);
    if (word !== DESIGN_ID) fail($sformatf("ID reads 0x%08h", word));
    checked_read(ADDR_STATUS, word);
    if (word[0] !== 1'b1 || word[11:8] !== 4'h0) fail($sformatf("STATUS reads 0x%08h", word));

    // The first ping starts 20 baseband samples (33 us) ahead, so its cut-off,
    // descriptor and start fall inside the run
    write_word(ADDR_IRQ_ENABLE, 32'h3F);
    checked_read(ADDR_TIMEBASE, word);
    start_index = word / 4 + 20;
    write_word(ADDR_START_INDEX, start_index);
    write_word(ADDR_CONTROL, 32'h1);

    while ($time < reset_end + run_after) begin
      checked_read(ADDR_STATUS, word);
      checked_read(ADDR_QUEUE, word);
      #1_000_000;
    end
    checked_read(ADDR_TIMEBASE, word);
    $display("[%0.3f us] TIMEBASE %0d, first ping at card sample %0d", $realtime / 1.0e6,
             word, 4 * start_index);
    if (word < 4 * start_index) fail("the run ended before the first ping started");
    checked_read(ADDR_STATUS, word);
    $display("[%0.3f us] STATUS 0x%08h, irq_n %b", $realtime / 1.0e6, word, irq_n);
    if (word[3] !== 1'b0) fail("CONFIG_ERROR is set, so no ping was started");

    if (checks == 0) fail("no register was read");
    if (failures == 0) $display("PASS %0d reads, outputs defined from %0.3f us to %0.3f us",
                                checks, reset_end / 1.0e6, $realtime / 1.0e6);
    $display("%0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
