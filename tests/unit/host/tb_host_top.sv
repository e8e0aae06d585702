// ===========================================================================
// tb_host_top.sv  Host port and register bank unit testbench
// ===========================================================================

`timescale 1ns / 1ps

module tb_host_top;
  import bf_pkg::*;
  import host_pkg::*;

  // VERSION as the register map gives it, release 1.2
  localparam logic [31:0] VERSION_ADDRESS = 32'h0000_0038;
  localparam logic [31:0] VERSION_RELEASE = 32'h0001_0004;

  // QSPI command bytes as the interface gives them
  localparam logic [7:0] QSPI_READ  = 8'hEB;
  localparam logic [7:0] QSPI_WRITE = 8'h02;

  // =========================================================================
  // Clock, reset and DUT
  // =========================================================================
  logic clk_ctl = 1'b0;
  logic rst_ctl = 1'b0;


  always #12.5 clk_ctl = ~clk_ctl;   // 40 MHz

  logic        sck = 1'b0, cs_n = 1'b0;
  logic [3:0]  host_out = 4'h0;
  logic        host_oe = 1'b0;
  logic [3:0]  dut_out;
  logic        dut_oe;
  wire  [3:0]  pad = dut_oe ? dut_out : (host_oe ? host_out : 4'hF);

  // The SCK-side registers see no clock during reset, so a four-state
  // simulation needs a rising edge of rst_ctl, and of CS_N or rst_ctl for
  // the front end.
  initial begin
    #1 rst_ctl = 1'b1;
    #1 cs_n    = 1'b1;
  end

  logic        irq_n;

  logic [14:0] level;
  logic        peek_restart, peek_valid, peek_next;
  logic [31:0] peek_data;
  logic        commit_valid;
  logic [14:0] commit_count;
  logic [15:0] pings_dropped = 16'd0;
  logic        ping_complete = 1'b0, ping_dropped = 1'b0, queue_in_reset = 1'b0;

  logic        cal_wr_en, cal_wr_bank, wgt_wr_en, wgt_wr_bank;
  logic [6:0]  cal_wr_element;
  logic [31:0] cal_wr_data;
  logic [8:0]  wgt_wr_addr;
  logic [15:0] wgt_wr_data;

  logic        cfg_req = 1'b0, cfg_send, cfg_busy, apply_done = 1'b0, start_late = 1'b0;
  logic [1:0]  apply_tag = 2'd0;
  cfg_t        cfg_data;
  logic        run, run_send;
  logic [29:0] start_index;

  logic [31:0]  timebase = 32'h0123_4567;
  logic         pll_locked = 1'b1, tag_error = 1'b0;
  logic [7:0]   cards_locked = 8'hFF, cards_dropped = 8'h00, card_drop_toggle = 8'h00;
  logic [255:0] card_counters;
  logic [3:0]   domain_in_reset = 4'h0, soft_reset;

  // capture window with the one-cycle read latency of its EBR
  logic         capture_arm, capture_done = 1'b0;
  logic [31:0]  capture_ping = 32'h0, capture_commit = 32'h0;
  logic [10:0]  capture_address;
  logic [31:0]  capture_data;
  int           capture_armings = 0;

  always @(posedge clk_ctl) begin
    capture_data <= {5'b0, capture_address, 16'hC0DE};
    if (capture_arm) capture_armings++;
  end

  for (genvar k = 0; k < 8; k++) begin : counters
    assign card_counters[32*k +: 32] = 32'h1000_0000 * (k + 1) + 32'h0001_0203 * k;
  end

  host_top dut (
    .clk_ctl, .rst_ctl,
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io_in(pad), .qspi_io_out(dut_out),
    .qspi_io_oe(dut_oe), .irq_n,
    .level, .peek_restart, .peek_valid, .peek_data, .peek_next,
    .commit_valid, .commit_count, .pings_dropped, .ping_complete, .ping_dropped,
    .queue_in_reset,
    .capture_arm, .capture_done, .capture_ping, .capture_commit,
    .capture_address, .capture_data,
    .cal_wr_en, .cal_wr_bank, .cal_wr_element, .cal_wr_data,
    .wgt_wr_en, .wgt_wr_bank, .wgt_wr_addr, .wgt_wr_data,
    .cfg_req, .cfg_send, .cfg_data, .cfg_busy, .apply_done, .apply_tag, .start_late,
    .run, .start_index, .run_send,
    .timebase, .pll_locked, .cards_locked, .cards_dropped, .card_drop_toggle, .card_counters,
    .tag_error, .domain_in_reset, .soft_reset
  );

  // =========================================================================
  // Bookkeeping
  // =========================================================================
  int    errors = 0, passed = 0, failed = 0, scenario_errors;
  string scenario;

  task automatic error(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns [%s] %s", $time, scenario, text);
  endtask

  task automatic expect_equal(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) error($sformatf("%s: %08h, expected %08h", what, got, want));
  endtask

  task automatic begin_scenario(input string name);
    scenario        = name;
    scenario_errors = errors;
  endtask

  task automatic end_scenario();
    if (errors == scenario_errors) begin
      passed++;
      $display("PASS %s", scenario);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", scenario, errors - scenario_errors);
    end
  endtask

  // ---- no unknown control output after reset ----
  // An XOR reduction is unknown when any bit is, and Icarus gets $isunknown
  // of a concatenation wrong.
  always @(posedge clk_ctl)
    if (!rst_ctl && (^{dut_oe, irq_n, peek_restart, peek_next, commit_valid,
                                cal_wr_en, wgt_wr_en, cfg_send, run, run_send, soft_reset}) === 1'bx)
      error($sformatf("unknown control output %b", {dut_oe, irq_n, peek_restart, peek_next, commit_valid, cal_wr_en, wgt_wr_en, cfg_send, run, run_send, soft_reset}));

  always @(posedge sck)
    if (!cs_n && dut_oe && (^dut_out) === 1'bx) error("unknown data on IO");

  // =========================================================================
  // Result queue model
  // =========================================================================
  // After peek_restart or peek_next the model shows junk on peek_valid and
  // peek_data until the PEEK_SETTLE-th edge, so a word taken early fails.
  logic [31:0] queue_mem [65536];
  int          queue_written = 0, queue_committed = 0, queue_peek = 0;
  int          junk_left = 0;
  logic [31:0] junk = 32'h0;

  function automatic logic [31:0] queue_word(input int index);
    return 32'hA500_0000 ^ (index * 32'h0001_0193) ^ (index << 20);
  endfunction

  task automatic queue_push(input int count);
    for (int i = 0; i < count; i++) begin
      queue_mem[queue_written % 65536] = queue_word(queue_written);
      queue_written++;
    end
  endtask

  assign level = 15'(queue_written - queue_committed);

  always @(posedge clk_ctl) begin
    junk = $urandom;
    if (queue_in_reset) begin
      queue_committed = queue_written;
      queue_peek      = queue_written;
    end else begin
      if (peek_next) begin
        if (junk_left != 0 || queue_peek >= queue_written) error("peek_next with no word shown");
        queue_peek++;
      end
      if (peek_restart) queue_peek = queue_committed;
      if (commit_valid) begin
        queue_committed += commit_count;
        if (queue_committed > queue_peek && !peek_restart)
          error("commit passed the peek pointer");
      end
    end
    if (peek_restart || peek_next) junk_left = PEEK_SETTLE - 1;
    else if (junk_left != 0) junk_left--;
    if (junk_left != 0) begin
      peek_valid <= junk[0];
      peek_data  <= junk ^ 32'hDEAD_0000;
    end else begin
      peek_valid <= queue_peek < queue_written && !queue_in_reset;
      peek_data  <= queue_mem[queue_peek % 65536];
    end
  end

  // =========================================================================
  // Snapshot tables and cut-off handshake
  // =========================================================================
  logic [31:0] cal_bank [2][128];
  logic [15:0] weight_bank [2][512];
  int          cal_writes = 0, weight_writes = 0;
  logic        last_cal_bank, last_weight_bank;

  always @(posedge clk_ctl) begin
    if (cal_wr_en) begin
      cal_bank[cal_wr_bank][cal_wr_element] = cal_wr_data;
      cal_writes++;
      last_cal_bank = cal_wr_bank;
    end
    if (wgt_wr_en) begin
      weight_bank[wgt_wr_bank][wgt_wr_addr] = wgt_wr_data;
      weight_writes++;
      last_weight_bank = wgt_wr_bank;
    end
    if (cal_wr_en && wgt_wr_en && cal_wr_bank !== wgt_wr_bank)
      error("calibration and weight copies go to different banks");
  end

  // cdc_word stand-in: busy from the send until the acknowledge returns
  int   busy_cycles = 0;
  int   answers = 0;
  cfg_t last_answer;
  logic [1:0] last_tag = 2'd0;

  assign cfg_busy = busy_cycles != 0;

  // Every answer carries the tag after the one before.
  always @(posedge clk_ctl) begin
    if (rst_ctl) last_tag = 2'd0;
    if (busy_cycles != 0) busy_cycles--;
    if (cfg_send) begin
      if (busy_cycles != 0) error("cfg_send while busy");
      if (cfg_data.tag !== last_tag + 2'd1)
        error($sformatf("answer tag %0d after %0d", cfg_data.tag, last_tag));
      busy_cycles = 6;
      last_answer = cfg_data;
      last_tag    = cfg_data.tag;
      answers++;
    end
  end

  // soft reset and run monitors
  int   run_sends = 0;
  logic [3:0] soft_seen = 4'h0;
  int   soft_pulses = 0;

  always @(posedge clk_ctl) begin
    if (run_send) run_sends++;
    if (soft_reset != 4'h0) begin
      soft_seen |= soft_reset;
      soft_pulses++;
    end
  end

  // =========================================================================
  // QSPI host
  // =========================================================================
  // Timing as the interface document states it: mode 0, nibble k of the
  // response launched on rising edge 26 + k and sampled on 27 + k. Samples
  // are taken 0.5 ns before the rising edge.
  real         sck_period = 20.0;
  real         cs_setup_min = 10.0;
  real         cs_hold = 5.0;
  real         cs_high = 20.0;
  real         last_rise = -1000.0;
  int          setup_choice = 0;
  logic [31:0] write_buffer [1024];
  logic [31:0] read_buffer [1024];
  logic [3:0]  sampled [8300];
  logic [3:0]  nibbles [8300];
  int          transactions = 0;
  realtime     edge26_time;
  bit          aborting = 1'b0;   // clk_ctl reset during the transaction
  bit          drive_forbidden = 1'b0;

  // The target drives IO only from edge 26 of a read until CS_N rises, so
  // any output enable during a write or a stray command is an error.
  always @(posedge dut_oe or posedge drive_forbidden)
    if (dut_oe && drive_forbidden) error("target drives IO during a write or an unknown command");

  // A negative extra_nibbles ends the transaction that many edges early.
  task automatic transaction(input logic [7:0] command, input logic [31:0] address,
                             input int words, input int extra_nibbles,
                             input bit min_setup, output logic [7:0] status);
    bit  is_read, known;
    int  count, edges;
    real setup, half, wait_high;

    is_read = command == QSPI_READ;
    known   = command == QSPI_READ || command == QSPI_WRITE;
    count   = 0;
    nibbles[count++] = command[7:4];
    nibbles[count++] = command[3:0];
    for (int i = 7; i >= 0; i--) nibbles[count++] = address[4*i +: 4];
    if (!is_read)
      for (int w = 0; w < words; w++)
        for (int i = 7; i >= 0; i--) nibbles[count++] = write_buffer[w][4*i +: 4];
    for (int i = 0; i < extra_nibbles && !is_read; i++) nibbles[count++] = 4'(i + 1);
    edges = is_read ? 28 + 8 * words + extra_nibbles
                    : count + (extra_nibbles < 0 ? extra_nibbles : 0);

    // every third access at the minimum CS_N setup
    case (setup_choice % 3)
      0:       setup = cs_setup_min;
      1:       setup = 0.75 * sck_period;
      default: setup = 1.25 * sck_period;
    endcase
    if (min_setup) setup = cs_setup_min;
    setup_choice++;
    half = sck_period / 2.0;

    wait_high = last_rise + cs_high - $realtime;
    if (wait_high > 0.0) #(wait_high);

    cs_n            = 1'b0;
    drive_forbidden = !is_read;
    host_oe         = 1'b1;
    host_out        = nibbles[0];
    #(setup - 0.5);
    for (int e = 1; e <= edges; e++) begin
      if (is_read && known && e >= 12 && e <= 26 && dut_oe)
        error($sformatf("target drives IO before edge 26 (edge %0d)", e));
      if (is_read && known && e >= 27 && !dut_oe && !aborting)
        error($sformatf("target does not drive IO at edge %0d", e));
      if (is_read && e >= 27) sampled[e - 27] = pad;
      if (e == 26) edge26_time = $realtime + 0.5;
      #0.5 sck = 1'b1;
      #(half) sck = 1'b0;
      if (e < count && (!is_read || e < 10)) host_out = nibbles[e];
      else host_oe = 1'b0;
      if (e < edges) #(half - 0.5);
    end
    #(cs_hold);
    cs_n      = 1'b1;
    host_oe   = 1'b0;
    last_rise = $realtime;
    #0.5;
    if (dut_oe) error("target still drives IO after CS_N rose");
    drive_forbidden = 1'b0;

    transactions++;
    status = is_read && edges >= 28 ? {sampled[0], sampled[1]} : 8'hXX;
    if (is_read)
      for (int w = 0; w < words; w++)
        for (int i = 0; i < 8; i++)
          read_buffer[w][31 - 4*i -: 4] = sampled[2 + 8*w + i];
  endtask

  // ---- register helpers --------------------------------------------------
  task automatic read_words(input logic [31:0] address, input int words,
                            input logic [7:0] want_status);
    logic [7:0] status;
    transaction(CMD_READ, address, words, 0, 1'b0, status);
    if (status !== want_status)
      error($sformatf("read of %08h: status %02h, expected %02h", address, status, want_status));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    read_words(address, 1, ST_OK);
    value = read_buffer[0];
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] want);
    logic [31:0] value;
    read_register(address, value);
    expect_equal(value, want, $sformatf("register %03h", address));
  endtask

  task automatic write_words(input logic [31:0] address, input int words);
    logic [7:0] status;
    transaction(CMD_WRITE, address, words, 0, 1'b0, status);
  endtask

  // A write word reaches the register bank about 150 ns after its last
  // edge, so the task waits that long before it returns.
  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    write_buffer[0] = value;
    write_words(address, 1);
    wait_ctl(8);
  endtask

  logic [31:0] error_base;

  task automatic expect_errors(input int added, input logic [31:0] last_address,
                             input logic [8:0] last_error = 9'h1FF);
    logic [31:0] count, last;
    read_register(REG_ERROR_COUNT, count);
    expect_equal(count, error_base + 32'(added), "ERROR_COUNT");
    if (added != 0) begin
      read_register(REG_LAST_ERROR_ADDR, last);
      expect_equal(last, last_address, "LAST_ERROR_ADDR");
      if (last_error != 9'h1FF) begin
        read_register(REG_LAST_ERROR, last);
        expect_equal(last, 32'(last_error), "LAST_ERROR");
      end
    end
    error_base = count;
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(posedge clk_ctl);
  endtask

  // ---- command decode helpers --------------------------------------------
  task automatic expect_access_error(input logic want, input string when);
    logic [31:0] flags;
    read_register(REG_IRQ_STATUS, flags);
    if (flags[5] !== want) error($sformatf("IRQ_STATUS bit 5 %b %s", flags[5], when));
  endtask

  // Log an error unlike that of a stray command, so that the stray one
  // must rewrite LAST_ERROR_ADDR and LAST_ERROR, then clear IRQ_STATUS bit 5.
  task automatic prepare_error_log();
    write_register(VERSION_ADDRESS, 32'h0);
    expect_errors(1, VERSION_ADDRESS, 9'h101);
    write_register(REG_IRQ_STATUS, 32'h20);
    expect_access_error(1'b0, "after its write-one-to-clear");
  endtask

  // A transaction that CS_N ends right after the given rising edge
  task automatic cut_transaction(input logic [7:0] command, input logic [31:0] address,
                                 input int last_edge, input bit min_setup);
    logic [7:0] status;
    if (command == QSPI_READ) transaction(command, address, 0, last_edge - 28, min_setup, status);
    else                      transaction(command, address, 0, last_edge - 10, min_setup, status);
  endtask

  // A command other than 0xEB or 0x02, followed by an address and four
  // words that would make a valid write of four registers, and long enough
  // for a read to have driven IO. Nothing may change, and the command is
  // counted with status 0x01 and address 0.
  task automatic stray_command(input logic [7:0] command, input logic [31:0] address,
                               input bit min_setup);
    logic [31:0] original [4];
    logic [7:0]  status;
    read_words(address, 4, ST_OK);
    for (int w = 0; w < 4; w++) begin
      original[w]     = read_buffer[w];
      write_buffer[w] = ~read_buffer[w];
    end
    prepare_error_log();

    transaction(command, address, 4, 0, min_setup, status);
    wait_ctl(8);

    read_words(address, 4, ST_OK);
    for (int w = 0; w < 4; w++)
      expect_equal(read_buffer[w], original[w],
                   $sformatf("word %08h after command %02h", address + 32'(4 * w), command));
    expect_errors(1, 32'h0, 9'h001);
    expect_access_error(1'b1, $sformatf("after command %02h", command));
  endtask

  // ---- queue helpers -----------------------------------------------------
  int queue_expected = 0;   // words the host has received and committed

  task automatic read_queue(input int words, input int cut, input bit min_setup);
    logic [7:0] status;
    int         available, counted;
    available = queue_written - queue_expected;
    transaction(CMD_READ, WIN_QUEUE, words, cut, min_setup, status);
    if (status !== ST_OK) error($sformatf("queue read status %02h", status));
    counted = words < available ? words : available;
    for (int w = 0; w < words; w++)
      expect_equal(read_buffer[w], w < counted ? queue_word(queue_expected + w) : 32'h0,
                   $sformatf("queue word %0d of %0d", w, words));
    queue_expected += counted;
  endtask

  task automatic check_committed();
    wait_ctl(8);
    if (queue_committed != queue_expected)
      error($sformatf("queue committed %0d words, host received %0d",
                      queue_committed, queue_expected));
  endtask

  // ---- late count of sent words ------------------------------------------
  // A copy of the count that reaches clk_ctl sent_delay after its SCK edge,
  // forced onto the port in one scenario as a long SCK insertion delay.
  real         sent_delay = 0.0;
  logic [14:0] sent_gray_late = '0;

  always @(dut.front.sent)
    sent_gray_late <= #(sent_delay) dut.front.sent ^ (dut.front.sent >> 1);

  // ---- fetch latency monitor ---------------------------------------------
  // Time from the first prefetch write of a read to rising edge 26.
  realtime first_write_time, worst_margin = 1.0e9, worst_margin_late = 1.0e9;
  bit      first_write_seen, read_opened, late_close;
  int      late_closes = 0;

  always @(posedge clk_ctl) begin
    if (dut.prefetch.wr_en && read_opened && !first_write_seen) begin
      first_write_seen = 1'b1;
      first_write_time = $realtime;
    end
    if (dut.port.open && !dut.port.start_is_write) begin
      read_opened      = 1'b1;
      first_write_seen = 1'b0;
    end
    // a read closed by the next start, CS_N high having been too short
    if (dut.port.close && !dut.port.cs_n_seen) begin
      late_close = 1'b1;
      late_closes++;
    end
  end

  always @(posedge sck)
    if (dut.front.phase == 3'd2 && dut.front.step == 5'd15 && first_write_seen) begin
      if (edge26_time - first_write_time < worst_margin)
        worst_margin = edge26_time - first_write_time;
      if (late_close && edge26_time - first_write_time < worst_margin_late)
        worst_margin_late = edge26_time - first_write_time;
      late_close = 1'b0;
    end

  // =========================================================================
  // Shadow model
  // =========================================================================
  logic [31:0] cal_shadow [128];
  logic [15:0] weight_shadow [512];
  logic [31:0] shadow [12];
  logic [31:0] commit_number = 0;
  logic        inactive = 1'b1;
  cfg_t        applied;

  // field widths of the shadow registers
  function automatic logic [31:0] shadow_mask(input int i);
    case (i)
      0:       return 32'h00FF_FFFF;
      1, 2:    return 32'h0000_0FFF;
      3, 5:    return 32'h0000_01FF;
      4, 6:    return 32'h0000_007F;
      7:       return 32'h0000_0003;
      10:      return 32'h0000_000F;
      11:      return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic set_shadow(input int period, tx, blank, cells, cell_length, window,
                            code_length, lag_ratio, input logic [63:0] code,
                            input int gain, sound);
    shadow[0]  = period;       shadow[1]  = tx;          shadow[2]  = blank;
    shadow[3]  = cells;        shadow[4]  = cell_length; shadow[5]  = window;
    shadow[6]  = code_length;  shadow[7]  = lag_ratio;   shadow[8]  = code[31:0];
    shadow[9]  = code[63:32];  shadow[10] = gain;        shadow[11] = sound;
    for (int i = 0; i < 12; i++) write_buffer[i] = shadow[i];
    write_words(REG_PERIOD, 12);
    for (int i = 0; i < 12; i++) shadow[i] &= shadow_mask(i);
  endtask

  function automatic cfg_t shadow_cfg(input logic [31:0] count, input logic bank);
    cfg_t c;
    c.rx_length   = 15'(shadow[3] * shadow[4]);
    c.sound_speed = shadow[11][15:0];
    c.gain        = shadow[10][3:0];
    c.code        = {shadow[9], shadow[8]};
    c.lag_ratio   = shadow[7][1:0];
    c.code_length = shadow[6][6:0];
    c.window      = shadow[5][8:0];
    c.cell_length = shadow[4][6:0];
    c.cells_m1    = 8'(shadow[3] - 1);
    c.blanking    = shadow[2][11:0];
    c.tx_length   = shadow[1][11:0];
    c.period      = shadow[0][23:0];
    c.count       = count;
    c.tag         = 2'd0;
    c.bank        = bank;
    return c;
  endfunction

  function automatic bit shadow_in_limits();
    longint n_total;
    n_total = longint'(shadow[1]) + shadow[2] + longint'(shadow[3]) * shadow[4] + 64;
    return shadow[6] >= 1 && shadow[6] <= 64 && shadow[7] <= 3 &&
           shadow[5] >= 1 && shadow[5] <= 256 && shadow[4] >= 4 && shadow[4] <= 64 &&
           shadow[3] >= 1 && shadow[3] <= 256 && shadow[1] >= 1 && shadow[1] <= 4095 &&
           shadow[2] >= 16 && shadow[2] <= 4095 &&
           longint'(shadow[0]) >= n_total && shadow[0] < 32'h0100_0000;
  endfunction

  // ---- commit helpers ----------------------------------------------------
  task automatic wait_commit_idle();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while (status[1] && tries < 200);
    if (status[1]) error("COMMIT_BUSY does not clear");
  endtask

  task automatic check_snapshot(input logic bank);
    for (int e = 0; e < 128; e++)
      if (cal_bank[bank][e] !== cal_shadow[e]) begin
        error($sformatf("calibration bank %0d element %0d: %08h, expected %08h",
                        bank, e, cal_bank[bank][e], cal_shadow[e]));
        break;
      end
    for (int a = 0; a < 512; a++)
      if (weight_bank[bank][a] !== weight_shadow[a]) begin
        error($sformatf("weight bank %0d word %0d: %04h, expected %04h", bank, a,
                        weight_bank[bank][a], weight_shadow[a]));
        break;
      end
  endtask

  // Commit, wait for the copy and check what it wrote.
  task automatic commit_and_copy();
    int cal_before, weight_before;
    cal_before    = cal_writes;
    weight_before = weight_writes;
    write_register(REG_COMMIT, 32'h1);
    commit_number++;
    wait_commit_idle();
    if (cal_writes - cal_before != 128 || weight_writes - weight_before != 512)
      error($sformatf("copy wrote %0d calibration and %0d weight words",
                      cal_writes - cal_before, weight_writes - weight_before));
    if (last_cal_bank !== inactive) error("copy went to the active calibration bank");
    if (last_weight_bank !== inactive) error("copy went to the active weight bank");
    check_snapshot(inactive);
    expect_register(REG_COMMIT, commit_number);
  endtask

  // Raise a cut-off and check the answer.
  task automatic cutoff(input cfg_t want);
    int answers_before;
    answers_before = answers;
    @(posedge clk_ctl);
    cfg_req <= 1'b1;
    @(posedge clk_ctl);
    cfg_req <= 1'b0;
    wait_ctl(12);
    if (answers != answers_before + 1)
      error($sformatf("%0d answers to one cut-off", answers - answers_before));
    else if (untagged(last_answer) !== untagged(want))
      error($sformatf("answer %h, expected %h", untagged(last_answer), untagged(want)));
  endtask

  function automatic cfg_t untagged(input cfg_t c);
    c.tag = 2'd0;
    return c;
  endfunction

  // apply_done of the latest answer, or of an earlier one
  task automatic apply(input int back = 0);
    @(posedge clk_ctl);
    apply_done <= 1'b1;
    apply_tag  <= last_tag - 2'(back);
    @(posedge clk_ctl);
    apply_done <= 1'b0;
    wait_ctl(2);
  endtask

  task automatic raise_cutoff();
    @(posedge clk_ctl);
    cfg_req <= 1'b1;
    @(posedge clk_ctl);
    cfg_req <= 1'b0;
  endtask

  task automatic dp_reset(input int cycles);
    @(negedge clk_ctl) domain_in_reset = 4'b0001;
    wait_ctl(cycles);
    @(negedge clk_ctl) domain_in_reset = 4'b0000;
  endtask

  task automatic dl_reset(input int cycles);
    @(negedge clk_ctl) domain_in_reset = 4'b0100;
    wait_ctl(cycles);
    @(negedge clk_ctl) domain_in_reset = 4'b0000;
  endtask

  task automatic expect_commit_busy(input logic want, input string when);
    logic [31:0] flags;
    read_register(REG_STATUS, flags);
    if (flags[1] !== want) error($sformatf("COMMIT_BUSY %b %s", flags[1], when));
  endtask

  task automatic expect_table_bank(input logic bank);
    if (cal_wr_bank !== bank || wgt_wr_bank !== bank)
      error($sformatf("copy banks %b and %b, inactive bank is %b", cal_wr_bank, wgt_wr_bank, bank));
  endtask

  // The answered snapshot is now active, in the bank that was inactive.
  task automatic note_applied();
    applied  = shadow_cfg(commit_number, inactive);
    inactive = !inactive;
  endtask

  // =========================================================================
  // Scenarios
  // =========================================================================
  logic [31:0] value;
  logic [7:0]  status;

  initial begin
    for (int i = 0; i < 128; i++) cal_shadow[i] = 32'h4000_0000;
    for (int i = 0; i < 512; i++) weight_shadow[i] = 16'h7FFF;
    set_shadow_reset();
    #100;

    // ---- an access during the power-on reset ----
    begin_scenario("read during the power-on reset");
    read_words(REG_ID, 2, ST_REFUSED);
    expect_equal(read_buffer[0], 32'h0, "data during the power-on reset");
    end_scenario();

    @(posedge clk_ctl);
    rst_ctl <= 1'b0;
    wait_ctl(4);

    // ---- the first access after reset ----
    begin_scenario("ID and status after reset");
    expect_register(REG_ID, ID_VALUE);
    expect_register(VERSION_ADDRESS, VERSION_RELEASE);
    expect_register(REG_STATUS, 32'h00FF_0001);
    expect_register(REG_COMMIT, 32'h0);
    read_register(REG_ERROR_COUNT, error_base);
    expect_equal(error_base, 32'h0, "ERROR_COUNT after reset");
    expect_register(REG_PERIOD, RESET_PERIOD);
    expect_register(REG_SOUND_SPEED, 32'(RESET_SOUND_SPEED));
    expect_register(WIN_CAL + 32'h1FC, 32'h4000_0000);
    expect_register(WIN_WEIGHT, 32'h0000_7FFF);
    if (irq_n !== 1'b1) error("IRQ_N low after reset");
    end_scenario();

    // ---- capture arming and CAPTURE_DONE ----
    begin_scenario("capture arming and CAPTURE_DONE");
    write_register(REG_CONTROL, 32'h2);
    expect_equal(32'(capture_armings), 32'd1, "armings after CONTROL bit 1");
    write_register(REG_CONTROL, 32'h0);
    expect_equal(32'(capture_armings), 32'd1, "armings after CONTROL 0");
    @(negedge clk_ctl) capture_done = 1'b1;
    capture_ping   = 32'h0200_A5C3;
    capture_commit = 32'h8000_0007;
    expect_register(REG_STATUS, 32'h00FF_0041);
    read_words(REG_CAPTURE_PING, 2, ST_OK);
    expect_equal(read_buffer[0], 32'h0200_A5C3, "CAPTURE_PING");
    expect_equal(read_buffer[1], 32'h8000_0007, "CAPTURE_COMMIT");
    write_register(REG_CAPTURE_PING, 32'h0);
    expect_errors(1, REG_CAPTURE_PING, 9'h101);
    expect_register(REG_CAPTURE_PING, 32'h0200_A5C3);
    @(negedge clk_ctl) capture_done = 1'b0;
    expect_register(REG_STATUS, 32'h00FF_0001);
    end_scenario();

    // ---- cut-off before any commit ----
    begin_scenario("cut-off before any commit");
    applied = RESET_CFG;
    cutoff(applied);
    read_register(REG_STATUS, value);
    if (!value[1]) error("COMMIT_BUSY clear between cut-off and apply");
    write_register(REG_COMMIT, 32'h1);
    expect_errors(1, REG_COMMIT);
    apply();
    read_register(REG_STATUS, value);
    if (value[1]) error("COMMIT_BUSY set after apply_done");
    end_scenario();

    // ---- shadow registers ----
    begin_scenario("shadow registers, burst write and read");
    set_shadow(32'hFF00_01F4, 32'hF00A, 32'h1014, 32'h203, 32'h88, 32'h204, 32'hC5, 32'h5,
               64'h0123_4567_89AB_CDEF, 32'hFFFF_FFF7, 32'h1234_5678);
    read_words(REG_PERIOD, 12, ST_OK);
    for (int i = 0; i < 12; i++)
      expect_equal(read_buffer[i], shadow[i], $sformatf("shadow register %0d", i));
    for (int i = 11; i >= 0; i -= 3) expect_register(REG_PERIOD + 8'(4 * i), shadow[i]);
    expect_errors(0, 0);
    end_scenario();

    // ---- queue read lengths ----
    begin_scenario("queue reads of 1, 7 and odd lengths");
    queue_push(300);
    read_queue(1, 0, 1'b0);
    read_queue(7, 0, 1'b0);
    read_queue(3, 0, 1'b0);
    read_queue(5, 0, 1'b1);
    read_queue(13, 0, 1'b0);
    read_queue(1, 0, 1'b1);
    read_queue(9, 0, 1'b0);
    read_queue(64, 0, 1'b0);
    check_committed();
    expect_register(REG_QUEUE_LEVEL, 32'(queue_written - queue_expected));
    end_scenario();

    // ---- cut words ----
    begin_scenario("word cut by CS_N after 3 nibbles");
    read_queue(4, 3, 1'b0);
    check_committed();
    read_queue(0, 3, 1'b0);
    check_committed();
    read_queue(2, 7, 1'b1);
    check_committed();
    read_queue(7, 0, 1'b0);
    check_committed();
    // CS_N during the status byte and during the address
    transaction(CMD_READ, WIN_QUEUE, 0, -1, 1'b0, status);
    transaction(CMD_READ, WIN_QUEUE, 0, -20, 1'b0, status);
    check_committed();
    read_queue(3, 0, 1'b0);
    check_committed();
    end_scenario();

    // ---- minimum setup and short CS_N high ----
    begin_scenario("minimum CS_N setup, 20 ns CS_N high");
    cs_high = 20.0;
    for (int i = 0; i < 12; i++) begin
      read_queue(1 + (i % 4) * 3, 0, 1'b1);
      read_words(REG_ID, 1 + i % 2, ST_OK);
      expect_equal(read_buffer[0], ID_VALUE, "ID");
      write_buffer[0] = 32'(100 + i);
      transaction(CMD_WRITE, REG_CELLS, 1, 0, 1'b1, status);
      shadow[3] = 32'(100 + i);
    end
    expect_register(REG_CELLS, shadow[3]);
    check_committed();
    // queue reads back to back, each closed by the next start
    for (int i = 0; i < 40; i++) begin
      cs_high = 20.0 + 0.5 * ($urandom % 16);
      read_queue(1 + i % 3, i % 2, i % 3 == 0);
    end
    check_committed();
    cs_high = 60.0;
    end_scenario();

    // ---- count of sent words behind CS_N ----
    // The last step of the count reaches clk_ctl 24 ns after CS_N, and the
    // queue must have taken every word 7 clk_ctl cycles after CS_N rises.
    begin_scenario("sent count 24 ns behind CS_N");
    begin
      real saved_hold, saved_high;
      saved_hold = cs_hold;
      saved_high = cs_high;
      cs_hold    = 10.0;
      sent_delay = cs_hold + 24.0;
      force dut.port.sent_gray = sent_gray_late;
      queue_push(150);
      for (int i = 0; i < 24; i++) begin
        cs_high = 50.0 + 1.5 * i;
        read_queue(1 + i % 9, 0, i % 2 == 0);
        #(7 * 25.0 - 0.5);
        if (queue_committed != queue_expected)
          error($sformatf("read %0d: %0d words committed 7 cycles after CS_N, %0d received",
                          i, queue_committed, queue_expected));
      end
      check_committed();
      release dut.port.sent_gray;
      sent_delay = 0.0;
      cs_hold    = saved_hold;
      cs_high    = saved_high;
    end
    end_scenario();

    // ---- slower clocks ----
    begin_scenario("reads and writes at 10 MHz SCK");
    sck_period = 100.0;
    read_queue(5, 0, 1'b1);
    write_register(REG_CELLS, 32'd7);
    shadow[3] = 32'd7;
    expect_register(REG_CELLS, 32'd7);
    read_queue(3, 5, 1'b0);
    check_committed();
    sck_period = 20.0;
    end_scenario();

    // ---- errors ----
    begin_scenario("unmapped, misaligned and read-only accesses");
    read_words(32'h0000_003C, 1, ST_UNMAPPED);
    expect_equal(read_buffer[0], 32'h0, "data of an unmapped read");
    expect_errors(1, 32'h0000_003C, 9'h001);
    read_words(32'h0000_0042, 1, ST_UNMAPPED);
    expect_errors(1, 32'h0000_0042);
    read_words(WIN_CAPTURE + 32'h1FF8, 3, ST_OK);
    expect_equal(read_buffer[0], {5'b0, 11'h7FE, 16'hC0DE}, "capture word 2046");
    expect_equal(read_buffer[1], {5'b0, 11'h7FF, 16'hC0DE}, "capture word 2047");
    expect_equal(read_buffer[2], 32'h0, "word after the capture window");
    expect_errors(1, WIN_CAPTURE + 32'h2000, 9'h001);
    write_register(WIN_CAPTURE + 32'h10, 32'h5);
    expect_errors(1, WIN_CAPTURE + 32'h10, 9'h101);
    // a later word of a burst is counted once the host has received it
    read_words(32'h0100_0000, 2, ST_UNMAPPED);
    expect_errors(2, 32'h0100_0004, 9'h001);
    read_words(WIN_CAL + 32'h200, 1, ST_UNMAPPED);
    expect_errors(1, WIN_CAL + 32'h200);
    write_register(32'h0000_0078, 32'h5);
    expect_errors(1, 32'h0000_0078, 9'h101);
    write_register(WIN_QUEUE + 32'h10, 32'h5);
    expect_errors(1, WIN_QUEUE + 32'h10);
    // a burst that runs through a hole answers zero there, and each hole
    // word that the host receives is counted
    read_words(REG_LAST_ERROR_ADDR, 5, ST_OK);
    expect_equal(read_buffer[0], WIN_QUEUE + 32'h10, "LAST_ERROR_ADDR in a burst");
    expect_equal(read_buffer[1], 32'h101, "LAST_ERROR in a burst");
    expect_equal(read_buffer[2], VERSION_RELEASE, "VERSION in a burst");
    expect_equal(read_buffer[3], 32'h0, "hole in a burst");
    expect_equal(read_buffer[4], shadow[0], "PERIOD after the hole");
    expect_errors(1, 32'h0000_003C, 9'h001);
    read_words(32'h0000_009C, 3, ST_OK);
    expect_errors(2, 32'h0000_00A4);
    // words fetched ahead but never received are not counted
    read_words(32'h0000_0030, 1, ST_OK);
    read_words(32'h0000_009C, 1, ST_OK);
    transaction(CMD_READ, 32'h0000_0098, 1, 3, 1'b0, status);
    expect_errors(0, 0);
    // writes to read-only registers are answered unmapped
    write_register(REG_ID, 32'h0);
    write_register(REG_TIMEBASE, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    expect_errors(2, REG_TIMEBASE, 9'h101);
    write_register(VERSION_ADDRESS, 32'h0);
    expect_register(VERSION_ADDRESS, VERSION_RELEASE);
    expect_errors(1, VERSION_ADDRESS, 9'h101);
    // an unknown command is counted with address 0
    transaction(8'h03, REG_CELLS, 1, 0, 1'b0, status);
    wait_ctl(8);
    expect_register(REG_CELLS, shadow[3]);
    expect_errors(1, 32'h0, 9'h001);
    // a partial write word is discarded
    write_buffer[0] = 32'd44;
    transaction(CMD_WRITE, REG_CELLS, 1, 5, 1'b0, status);
    expect_register(REG_CELLS, 32'd44);
    expect_register(REG_WINDOW, shadow[5]);
    shadow[3] = 32'd44;
    end_scenario();

    // ---- command decode ----
    begin_scenario("commands 0x02 and 0xEB");
    write_register(REG_IRQ_STATUS, 32'h20);
    read_register(REG_ERROR_COUNT, error_base);
    write_buffer[0] = 32'h5AC3_0F96;
    write_buffer[1] = 32'hA53C_F069;
    transaction(QSPI_WRITE, REG_CODE_LO, 2, 0, 1'b1, status);
    wait_ctl(8);
    shadow[8] = 32'h5AC3_0F96;
    shadow[9] = 32'hA53C_F069;
    transaction(QSPI_READ, REG_CODE_LO, 2, 0, 1'b1, status);
    expect_equal(32'(status), 32'(ST_OK), "status of the 0xEB read");
    expect_equal(read_buffer[0], shadow[8], "CODE_LO by 0xEB");
    expect_equal(read_buffer[1], shadow[9], "CODE_HI by 0xEB");
    expect_errors(0, 0);
    expect_access_error(1'b0, "after a valid write and read");
    end_scenario();

    begin
      logic [7:0] strays [10];
      strays = '{8'hE2, 8'h0B, 8'hEA, 8'h03, 8'h0E, 8'hE0, 8'h00, 8'hFF, 8'hBE, 8'h20};
      for (int i = 0; i < 10; i++) begin
        begin_scenario($sformatf("command 0x%02h ignored and counted", strays[i]));
        stray_command(strays[i], i % 2 == 0 ? 32'(REG_CODE_LO) : WIN_CAL + 32'h40, i % 2 == 0);
        end_scenario();
      end

      // The transaction ends on the edge that completes the command.
      begin_scenario("stray commands cut after edge 2");
      for (int i = 0; i < 10; i++) begin
        prepare_error_log();
        cut_transaction(strays[i], 32'h0, 2, i % 2 == 1);
        wait_ctl(8);
        expect_errors(1, 32'h0, 9'h001);
        expect_access_error(1'b1, $sformatf("after command %02h cut after edge 2", strays[i]));
      end
      // two in a row at the shortest CS_N high time
      prepare_error_log();
      cs_high = 50.0;
      cut_transaction(8'hE2, 32'h0, 2, 1'b1);
      cut_transaction(8'h0B, 32'h0, 2, 1'b1);
      cs_high = 60.0;
      wait_ctl(8);
      expect_errors(2, 32'h0, 9'h001);
      end_scenario();
    end

    // A valid command cut before its address is complete is no access, and
    // a write cut before its first data nibble writes no word. The address
    // is unmapped in every prefix, so an access started on part of it
    // would be counted.
    begin_scenario("valid commands cut after edge 2 and in the address");
    write_register(REG_IRQ_STATUS, 32'h20);
    read_register(REG_ERROR_COUNT, error_base);
    begin
      int last_edges [4];
      last_edges = '{2, 3, 6, 9};
      for (int k = 0; k < 4; k++) begin
        cut_transaction(QSPI_READ, 32'hFFFF_FFFC, last_edges[k], k % 2 == 0);
        cut_transaction(QSPI_WRITE, 32'hFFFF_FFFC, last_edges[k], k % 2 == 1);
        cut_transaction(QSPI_WRITE, REG_CODE_LO, last_edges[k], 1'b1);
      end
    end
    cut_transaction(QSPI_WRITE, REG_CODE_LO, 10, 1'b1);
    cut_transaction(QSPI_WRITE, 32'hFFFF_FFFC, 10, 1'b0);
    wait_ctl(8);
    expect_errors(0, 0);
    expect_access_error(1'b0, "after valid commands cut short");
    expect_register(REG_CODE_LO, shadow[8]);
    expect_register(REG_CODE_HI, shadow[9]);
    end_scenario();

    // ---- interrupts ----
    begin_scenario("interrupt status, enable and IRQ_N");
    write_register(REG_IRQ_STATUS, 32'h3F);
    write_register(REG_QUEUE_THRESHOLD, 32'd30000);
    write_register(REG_IRQ_STATUS, 32'h3F);
    expect_register(REG_IRQ_STATUS, 32'h0);
    write_register(REG_IRQ_ENABLE, 32'h3F);
    wait_ctl(4);
    if (irq_n !== 1'b1) error("IRQ_N low with nothing pending");
    read_words(32'h0000_003C, 1, ST_UNMAPPED);
    error_base++;
    wait_ctl(4);
    if (irq_n !== 1'b0) error("IRQ_N high with an access error pending");
    expect_register(REG_IRQ_STATUS, 32'h20);
    write_register(REG_IRQ_STATUS, 32'h20);
    wait_ctl(4);
    if (irq_n !== 1'b1) error("IRQ_N stays low after the write-one-to-clear");
    @(posedge clk_ctl) ping_complete <= 1'b1;
    @(posedge clk_ctl) ping_complete <= 1'b0;
    @(posedge clk_ctl) ping_dropped <= 1'b1;
    @(posedge clk_ctl) ping_dropped <= 1'b0;
    @(negedge clk_ctl) begin
      cards_dropped    = 8'h04;
      card_drop_toggle = 8'h04;
    end
    expect_register(REG_IRQ_STATUS, 32'h0E);
    write_register(REG_IRQ_STATUS, 32'h0A);
    expect_register(REG_IRQ_STATUS, 32'h04);
    write_register(REG_IRQ_ENABLE, 32'h01);
    wait_ctl(4);
    if (irq_n !== 1'b1) error("IRQ_N low for a disabled bit");
    write_register(REG_QUEUE_THRESHOLD, 32'(level));
    expect_register(REG_IRQ_STATUS, 32'h05);
    if (irq_n !== 1'b0) error("IRQ_N high at the queue threshold");
    // bit 0 follows the condition and a write of 1 does not clear it
    write_register(REG_IRQ_STATUS, 32'h01);
    expect_register(REG_IRQ_STATUS, 32'h05);
    write_register(REG_QUEUE_THRESHOLD, 32'(level) + 1);
    expect_register(REG_IRQ_STATUS, 32'h04);
    write_register(REG_QUEUE_THRESHOLD, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h04);
    write_register(REG_IRQ_STATUS, 32'h05);
    expect_register(REG_IRQ_STATUS, 32'h00);

    // card 2 dropped again at the first sample of the next ping, so its
    // dropped flag never falls and only its toggle shows the drop
    write_register(REG_IRQ_ENABLE, 32'h08);
    wait_ctl(4);
    if (irq_n !== 1'b1) error("IRQ_N low before the second drop of a card");
    @(negedge clk_ctl) card_drop_toggle = 8'h00;
    wait_ctl(4);
    if (irq_n !== 1'b0) error("IRQ_N high after a drop with the dropped flag held high");
    expect_register(REG_IRQ_STATUS, 32'h08);
    write_register(REG_IRQ_STATUS, 32'h08);
    expect_register(REG_IRQ_STATUS, 32'h00);
    write_register(REG_IRQ_ENABLE, 32'h00);
    @(negedge clk_ctl) cards_dropped = 8'h00;
    end_scenario();

    // ---- status registers ----
    begin_scenario("status and counter registers");
    @(negedge clk_ctl) cards_locked  = 8'h5A;
    @(negedge clk_ctl) cards_dropped = 8'h81;
    @(negedge clk_ctl) tag_error     = 1'b1;
    @(negedge clk_ctl) pings_dropped = 16'd517;
    @(negedge clk_ctl) timebase      = 32'h89AB_CDEF;
    expect_register(REG_STATUS, 32'h815A_0011);
    expect_register(REG_TIMEBASE, 32'h89AB_CDEF);
    expect_register(REG_PINGS_DROPPED, 32'd517);
    read_words(REG_CARD_COUNTERS, 8, ST_OK);
    for (int k = 0; k < 8; k++)
      expect_equal(read_buffer[k], card_counters[32*k +: 32], $sformatf("CARD_COUNTERS[%0d]", k));
    // reads refused while the domain behind them is in reset
    @(negedge clk_ctl) pll_locked = 1'b0;
    @(negedge clk_ctl) domain_in_reset = 4'b0111;
    expect_register(REG_STATUS, 32'h815A_0710);
    read_words(REG_TIMEBASE, 1, ST_REFUSED);
    read_words(REG_CARD_COUNTERS + 32'h8, 1, ST_REFUSED);
    read_words(REG_PINGS_DROPPED, 1, ST_REFUSED);
    read_words(REG_QUEUE_LEVEL, 1, ST_REFUSED);
    read_words(WIN_QUEUE, 1, ST_REFUSED);
    read_words(REG_CAPTURE_PING, 1, ST_REFUSED);
    read_words(REG_CAPTURE_COMMIT, 1, ST_REFUSED);
    read_words(WIN_CAPTURE, 1, ST_REFUSED);
    expect_errors(8, WIN_CAPTURE, 9'h002);
    @(negedge clk_ctl) pll_locked = 1'b1;
    @(negedge clk_ctl) domain_in_reset = 4'b0000;
    expect_register(REG_TIMEBASE, 32'h89AB_CDEF);
    expect_register(REG_PINGS_DROPPED, 32'd517);
    expect_register(REG_CAPTURE_COMMIT, 32'h8000_0007);
    @(negedge clk_ctl) cards_locked  = 8'hFF;
    @(negedge clk_ctl) cards_dropped = 8'h00;
    @(negedge clk_ctl) tag_error     = 1'b0;
    write_register(REG_IRQ_STATUS, 32'h3F);
    end_scenario();

    // ---- control ----
    begin_scenario("CONTROL, START_INDEX and soft resets");
    begin
      int sends;
      sends = run_sends;
      write_register(REG_START_INDEX, 32'hFFFF_FFFF);
      expect_register(REG_START_INDEX, 32'h3FFF_FFFF);
      write_register(REG_CONTROL, 32'h1);
      wait_ctl(3);
      if (run !== 1'b1 || start_index !== 30'h3FFF_FFFF) error("RUN or START_INDEX not out");
      if (run_sends - sends != 2) error($sformatf("%0d run sends for two changes", run_sends - sends));
      soft_seen   = 4'h0;
      soft_pulses = 0;
      write_register(REG_CONTROL, 32'hF1);
      expect_register(REG_CONTROL, 32'h1);
      if (soft_seen !== 4'hF || soft_pulses != 1) error("soft reset pulses wrong");
      write_register(REG_CONTROL, 32'h41);
      if (soft_seen !== 4'hF || soft_pulses != 2) error("clk_dl soft reset pulse missing");
      // RUN stays through a clk_dl reset and is sent again after it. A
      // reset bit of a domain that is in reset already is ignored.
      sends = run_sends;
      @(negedge clk_ctl) domain_in_reset = 4'b0100;
      wait_ctl(3);
      if (run !== 1'b1) error("RUN cleared by a clk_dl reset");
      write_register(REG_CONTROL, 32'h51);
      if (soft_seen !== 4'hF || soft_pulses != 3) error("soft reset pulses during a reset");
      expect_register(REG_CONTROL, 32'h1);
      expect_register(REG_STATUS, 32'h00FF_0401);
      @(negedge clk_ctl) domain_in_reset = 4'b0000;
      wait_ctl(3);
      expect_register(REG_STATUS, 32'h00FF_0005);
      if (run_sends - sends != 1) error("RUN not sent again after the clk_dl reset");
      write_register(REG_CONTROL, 32'h0);
    end
    end_scenario();

    // ---- tables ----
    begin_scenario("calibration and weight tables");
    for (int e = 0; e < 128; e++) begin
      cal_shadow[e]   = $urandom;
      write_buffer[e] = cal_shadow[e];
    end
    write_words(WIN_CAL, 128);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 128; i++) begin
        weight_shadow[128*b + i] = $urandom;
        write_buffer[i]          = {$urandom} & 32'hFFFF_0000 | 32'(weight_shadow[128*b + i]);
      end
      write_words(WIN_WEIGHT + 32'(512 * b), 128);
    end
    read_words(WIN_CAL, 128, ST_OK);
    for (int e = 0; e < 128; e++) expect_equal(read_buffer[e], cal_shadow[e], "calibration word");
    read_words(WIN_WEIGHT + 32'h3F8, 300, ST_OK);
    for (int i = 0; i < 300; i++)
      expect_equal(read_buffer[i], 254 + i < 512 ? 32'(weight_shadow[254 + i]) : 32'h0,
                   "weight word");
    read_words(WIN_WEIGHT + 32'h7FC, 2, ST_OK);
    expect_equal(read_buffer[0], 32'(weight_shadow[511]), "last weight word");
    expect_equal(read_buffer[1], 32'h0, "word after the weight table");
    // the 42 + 1 words past the end of the table were received
    expect_errors(43, WIN_WEIGHT + 32'h800, 9'h001);
    end_scenario();

    // ---- commit ----
    begin_scenario("commit copies the tables");
    set_shadow(200, 12, 30, 4, 10, 16, 13, 2, 64'h0000_1F35_0000_0000, 6, 23456);
    commit_and_copy();
    cutoff(shadow_cfg(commit_number, inactive));
    apply();
    note_applied();
    end_scenario();

    begin_scenario("commit while busy and table writes during the copy");
    set_shadow(300, 1, 16, 1, 4, 1, 1, 0, 64'h1, 15, 22222);
    write_register(REG_COMMIT, 32'h1);
    commit_number++;
    write_register(REG_COMMIT, 32'h1);
    write_register(WIN_CAL + 32'h20, 32'hDEAD_BEEF);
    write_register(WIN_WEIGHT + 32'h20, 32'hBEEF);
    read_words(WIN_CAL + 32'h1F8, 2, ST_OK);
    expect_equal(read_buffer[0], cal_shadow[126], "table read during the copy");
    expect_errors(3, WIN_WEIGHT + 32'h20);
    wait_commit_idle();
    check_snapshot(inactive);
    expect_register(REG_COMMIT, commit_number);
    expect_register(WIN_CAL + 32'h20, cal_shadow[8]);
    end_scenario();

    begin_scenario("cut-off during a copy and a commit while applying");
    cutoff(shadow_cfg(commit_number, inactive));
    write_register(REG_COMMIT, 32'h1);
    expect_errors(1, REG_COMMIT);
    apply();
    note_applied();
    cal_shadow[3] = 32'h1357_9BDF;
    write_register(WIN_CAL + 32'hC, cal_shadow[3]);
    set_shadow(400, 2, 17, 2, 5, 3, 2, 1, 64'h2, 1, 21111);
    write_register(REG_COMMIT, 32'h1);
    commit_number++;
    cutoff(applied);
    apply();
    wait_commit_idle();
    check_snapshot(inactive);
    cutoff(shadow_cfg(commit_number, inactive));
    apply();
    note_applied();
    end_scenario();

    // ---- limits ----
    begin_scenario("commit limits and a late START_INDEX");
    // a late START_INDEX raises the config error
    write_register(REG_IRQ_STATUS, 32'h3F);
    @(posedge clk_ctl) start_late <= 1'b1;
    @(posedge clk_ctl) start_late <= 1'b0;
    expect_register(REG_IRQ_STATUS, 32'h10);
    read_register(REG_STATUS, value);
    if (!value[3]) error("no CONFIG_ERROR for a late START_INDEX");
    write_register(REG_IRQ_STATUS, 32'h10);
    begin
      // field index, value (PERIOD: -1 is the minimum, -2 one below it),
      // inside the limits
      int cases [19][3];
      cases = '{
        '{6, 0, 0}, '{6, 65, 0}, '{6, 64, 1}, '{7, 4, 1}, '{5, 0, 0}, '{5, 257, 0},
        '{5, 256, 1}, '{4, 3, 0}, '{4, 65, 0}, '{3, 0, 0}, '{3, 257, 0}, '{1, 0, 0},
        '{1, 4096, 0}, '{2, 15, 0}, '{2, 4096, 0}, '{0, 32'h0100_0000, 0}, '{0, -2, 0},
        '{0, -1, 1}, '{3, 256, 1}};
      for (int k = 0; k < 19; k++) begin
        // start from a configuration just inside every limit
        shadow[1] = 4095; shadow[2] = 16; shadow[3] = 1; shadow[4] = 4; shadow[5] = 1;
        shadow[6] = 1; shadow[7] = 3; shadow[8] = 32'h0; shadow[9] = 32'h0;
        shadow[10] = 2; shadow[11] = 25000;
        shadow[0] = shadow[1] + shadow[2] + 4 + 64;
        if (k == 18) begin
          // the largest frame: every length at its maximum
          shadow[4] = 64; shadow[2] = 4095;
        end
        if (cases[k][0] != 0)
          shadow[cases[k][0]] = cases[k][1];
        else if (cases[k][1] < 0)
          shadow[0] = shadow[1] + shadow[2] + shadow[3] * shadow[4] + 64 + cases[k][1] + 1;
        else
          shadow[0] = cases[k][1];
        if (cases[k][0] != 0 && cases[k][2])
          shadow[0] = shadow[1] + shadow[2] + shadow[3] * shadow[4] + 64;
        for (int i = 0; i < 12; i++) begin
          write_buffer[i] = shadow[i];
          shadow[i] &= shadow_mask(i);
        end
        if (shadow_in_limits() != cases[k][2])
          error($sformatf("limit case %0d is not what it claims", k));
        write_words(REG_PERIOD, 12);
        commit_and_copy();
        if (cases[k][2]) begin
          cutoff(shadow_cfg(commit_number, inactive));
          apply();
          note_applied();
          read_register(REG_STATUS, value);
          if (value[3]) error("CONFIG_ERROR after a commit inside the limits");
        end else begin
          write_register(REG_IRQ_STATUS, 32'h10);
          cutoff(applied);
          apply();
          read_register(REG_STATUS, value);
          if (!value[3]) error($sformatf("no CONFIG_ERROR for limit case %0d", k));
          read_register(REG_IRQ_STATUS, value);
          if (!value[4]) error($sformatf("no config error interrupt for limit case %0d", k));
          // the refused snapshot is not offered again
          write_register(REG_IRQ_STATUS, 32'h10);
          cutoff(applied);
          apply();
          read_register(REG_IRQ_STATUS, value);
          if (value[4]) error("config error raised twice for one commit");
        end
      end
    end
    end_scenario();

    // ---- resets ----
    begin_scenario("COMMIT refused while clk_dp or clk_dl is in reset");
    for (int d = 0; d < 2; d++) begin
      @(negedge clk_ctl) domain_in_reset = d == 0 ? 4'b0001 : 4'b0100;
      wait_ctl(3);
      write_register(REG_COMMIT, 32'h1);
      expect_errors(1, REG_COMMIT);
      expect_register(REG_COMMIT, commit_number);
      // The reset ends in the cycle in which the register bank takes the
      // next COMMIT, which must be accepted.
      fork
        begin
          @(posedge dut.port.bus_req);
          @(negedge clk_ctl) domain_in_reset = 4'b0000;
          if (!dut.registers.take) error("COMMIT not taken in the cycle the reset ended");
        end
        commit_and_copy();
      join
    end
    end_scenario();

    // The next cut-off names the applied bank, so clk_dp runs the applied
    // weights and not those of the discarded snapshot.
    begin_scenario("clk_dp reset between a snapshot answer and apply");
    cutoff(shadow_cfg(commit_number, inactive));
    dp_reset(20);
    expect_commit_busy(1'b0, "after a clk_dp reset");
    expect_table_bank(inactive);
    cutoff(applied);
    apply();
    commit_and_copy();
    cutoff(shadow_cfg(commit_number, inactive));
    apply();
    note_applied();
    end_scenario();

    begin_scenario("clk_dp reset with the applied tables in bank 1");
    if (inactive !== 1'b0) begin
      commit_and_copy();
      cutoff(shadow_cfg(commit_number, inactive));
      apply();
      note_applied();
    end
    dp_reset(20);
    expect_table_bank(1'b0);
    cutoff(applied);
    if (last_answer.bank !== 1'b1) error("answer after a clk_dp reset names bank 0");
    apply();
    expect_table_bank(1'b0);
    commit_and_copy();
    end_scenario();

    begin_scenario("cut-off during a clk_dp reset is answered after it");
    begin
      int answers_before;
      @(negedge clk_ctl) domain_in_reset = 4'b0001;
      wait_ctl(3);
      answers_before = answers;
      raise_cutoff();
      wait_ctl(30);
      if (answers != answers_before) error("cut-off answered during the clk_dp reset");
      write_register(REG_COMMIT, 32'h1);
      expect_errors(1, REG_COMMIT, 9'h102);
      // A COMMIT taken in the first cycle after the reset meets the held
      // cut-off and is refused busy.
      fork
        begin
          @(posedge dut.port.bus_req);
          @(negedge clk_ctl) domain_in_reset = 4'b0000;
          if (!dut.registers.take) error("COMMIT not taken in the cycle the reset ended");
          #1;
          if (!dut.registers.cutoff) error("held cut-off not taken in the cycle the reset ended");
        end
        write_register(REG_COMMIT, 32'h1);
      join
      expect_errors(1, REG_COMMIT, 9'h104);
      if (answers != answers_before + 1)
        error($sformatf("%0d answers to a held cut-off", answers - answers_before));
      else if (untagged(last_answer) !== untagged(applied))
        error($sformatf("answer %h, expected %h", untagged(last_answer), untagged(applied)));
      expect_commit_busy(1'b1, "between a held cut-off and its apply_done");
      apply();
      expect_commit_busy(1'b0, "after apply_done");

      // A clk_dl reset drops a held cut-off with the sequencer that asked,
      // whether it ends before or after the clk_dp reset.
      for (int order = 0; order < 2; order++) begin
        @(negedge clk_ctl) domain_in_reset = 4'b0001;
        wait_ctl(3);
        answers_before = answers;
        raise_cutoff();
        wait_ctl(3);
        @(negedge clk_ctl) domain_in_reset = 4'b0101;
        wait_ctl(5);
        @(negedge clk_ctl) domain_in_reset = order == 0 ? 4'b0001 : 4'b0100;
        wait_ctl(10);
        @(negedge clk_ctl) domain_in_reset = 4'b0000;
        wait_ctl(10);
        if (answers != answers_before) error("cut-off held over a clk_dl reset was answered");
        expect_commit_busy(1'b0, "after a clk_dl reset dropped a held cut-off");
      end
    end
    end_scenario();

    // The descriptor of the first answer is lost, and the restarted
    // schedule's cut-off finds the first one open.
    begin_scenario("clk_dl reset loses a snapshot answer");
    commit_and_copy();
    cutoff(shadow_cfg(commit_number, inactive));
    dl_reset(20);
    cutoff(shadow_cfg(commit_number, inactive));
    write_register(REG_COMMIT, 32'h1);
    expect_errors(1, REG_COMMIT, 9'h104);
    apply();
    note_applied();
    expect_commit_busy(1'b0, "after the apply_done of the repeated answer");
    expect_table_bank(inactive);
    commit_and_copy();
    cutoff(shadow_cfg(commit_number, inactive));
    apply();
    note_applied();
    end_scenario();

    // The first descriptor reached clk_dp, so both pings report. The first
    // apply_done applies, and only the second one closes.
    begin_scenario("both pings of a repeated answer report");
    commit_and_copy();
    cutoff(shadow_cfg(commit_number, inactive));
    dl_reset(20);
    cutoff(shadow_cfg(commit_number, inactive));
    apply(1);
    expect_table_bank(!inactive);
    expect_commit_busy(1'b1, "after the apply_done of the earlier answer");
    write_register(REG_COMMIT, 32'h1);
    expect_errors(1, REG_COMMIT, 9'h104);
    apply();
    note_applied();
    expect_table_bank(inactive);
    expect_commit_busy(1'b0, "after the apply_done of the latest answer");
    cutoff(applied);
    apply();
    end_scenario();

    begin_scenario("apply_done that never comes");
    cutoff(applied);
    wait_ctl(3800);
    expect_commit_busy(1'b1, "before the timeout");
    wait_ctl(300);
    expect_commit_busy(1'b0, "after the timeout");
    cutoff(applied);
    apply();
    end_scenario();

    begin_scenario("a repeated cut-off restarts the apply timer");
    cutoff(applied);
    wait_ctl(3000);
    cutoff(applied);
    wait_ctl(1300);
    expect_commit_busy(1'b1, "past the first cut-off's timeout");
    apply(1);
    expect_commit_busy(1'b1, "after the apply_done of the earlier answer");
    wait_ctl(2900);
    expect_commit_busy(1'b0, "after the timeout of the repeated cut-off");
    cutoff(applied);
    apply();
    end_scenario();

    begin_scenario("queue reset during a read and the first read after it");
    begin
      logic [31:0] errors_before;
      queue_push(100);
      fork
        begin
          wait (transactions > 0 && dut.front.phase == 3'd3 && dut.front.step == 5'd20);
          @(posedge clk_ctl) queue_in_reset = 1'b1;
          wait_ctl(6);
          @(posedge clk_ctl) queue_in_reset = 1'b0;
        end
        transaction(CMD_READ, WIN_QUEUE, 40, 0, 1'b0, status);
      join
      if (status !== ST_OK) error("status of a read that a queue reset cut");
      for (int w = 0; w < 3; w++)
        expect_equal(read_buffer[w], queue_word(queue_expected + w), "word before the queue reset");
      for (int w = 8; w < 40; w++)
        expect_equal(read_buffer[w], 32'h0, "word after the queue reset");
      queue_expected = queue_committed;
      check_committed();
      // the one refused word of that read reached the host
      expect_errors(1, WIN_QUEUE, 9'h002);
      // a read while the queue is in reset is refused
      @(negedge clk_ctl) queue_in_reset = 1'b1;
      read_words(WIN_QUEUE, 2, ST_REFUSED);
      expect_errors(1, WIN_QUEUE);
      // The reset ends in the cycle in which the first word is fetched. The
      // queue is empty then, so the read is served with zero words.
      queue_expected = queue_written;
      fork
        begin
          @(posedge dut.port.bus_req);
          @(negedge clk_ctl) queue_in_reset = 1'b0;
          if (!dut.registers.take) error("queue read not taken in the cycle the reset ended");
        end
        read_queue(3, 0, 1'b1);
      join
      check_committed();
      queue_push(20);
      read_queue(20, 0, 1'b1);
      check_committed();
      read_register(REG_ERROR_COUNT, errors_before);
      error_base = errors_before;
    end
    end_scenario();

    begin_scenario("empty queue reads zero and commits nothing");
    read_queue(queue_written - queue_expected + 5, 0, 1'b0);
    check_committed();
    queue_push(3);
    read_queue(3, 0, 1'b0);
    check_committed();
    end_scenario();

    begin_scenario("clk_ctl reset during a read and the first access after it");
    queue_push(50);
    fork
      begin
        wait (dut.front.phase == 3'd3 && dut.front.step == 5'd12);
        @(posedge clk_ctl) rst_ctl <= 1'b1;
        aborting = 1'b1;
      end
      transaction(CMD_READ, WIN_QUEUE, 20, 0, 1'b0, status);
    join
    aborting = 1'b0;
    @(negedge clk_ctl) queue_in_reset = 1'b1;
    wait_ctl(4);
    @(negedge clk_ctl) queue_in_reset = 1'b0;
    @(posedge clk_ctl) rst_ctl <= 1'b0;
    queue_expected = queue_written;
    set_shadow_reset();
    commit_number = 0;
    inactive      = 1'b1;
    read_register(REG_ERROR_COUNT, error_base);
    expect_equal(error_base, 32'h0, "ERROR_COUNT after a reset");
    expect_register(REG_PERIOD, RESET_PERIOD);
    queue_push(10);
    read_queue(10, 0, 1'b1);
    check_committed();
    end_scenario();

    $display("%0d QSPI transactions, worst prefetch margin before edge 26: %0.1f ns",
             transactions, worst_margin);
    $display("%0d reads closed by the next start, worst margin after one: %0.1f ns",
             late_closes, worst_margin_late);
    if (late_closes < 3) error("too few reads closed by the next start");
    if (transactions < 200) error("fewer transactions than planned");
    if (errors != 0 && failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic set_shadow_reset();
    shadow[0] = RESET_PERIOD;       shadow[1] = RESET_TX_LENGTH;   shadow[2] = RESET_BLANKING;
    shadow[3] = RESET_CELLS;        shadow[4] = RESET_CELL_LENGTH; shadow[5] = RESET_WINDOW;
    shadow[6] = RESET_CODE_LENGTH;  shadow[7] = RESET_LAG_RATIO;   shadow[8] = RESET_CODE[31:0];
    shadow[9] = RESET_CODE[63:32];  shadow[10] = 32'(RESET_GAIN);  shadow[11] = 32'(RESET_SOUND_SPEED);
  endtask

  initial begin
    #200ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
