// ===========================================================================
// host_top.sv  Host port, register bus and register bank
// ===========================================================================

module host_top
  import host_pkg::*;
(
  input  logic                clk_ctl,
  input  logic                rst_ctl,

  // QSPI pins
  input  logic                qspi_sck,
  // CS_N is both the front end's asynchronous reset and a level that
  // clk_ctl synchronizes.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                qspi_cs_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]          qspi_io_in,
  output logic [3:0]          qspi_io_out,
  output logic                qspi_io_oe,
  output logic                irq_n,

  // result queue read side
  input  logic [14:0]         level,
  output logic                peek_restart,
  input  logic                peek_valid,
  input  logic [31:0]         peek_data,
  output logic                peek_next,
  output logic                commit_valid,
  output logic [14:0]         commit_count,
  input  logic [15:0]         pings_dropped,
  input  logic                ping_complete,
  input  logic                ping_dropped,
  input  logic                queue_in_reset,

  // beam capture
  output logic                capture_arm,
  input  logic                capture_done,
  input  logic [31:0]         capture_ping,
  input  logic [31:0]         capture_commit,
  output logic [10:0]         capture_address,
  input  logic [31:0]         capture_data,

  // snapshot tables
  output logic                cal_wr_en,
  output logic                cal_wr_bank,
  output logic [6:0]          cal_wr_element,
  output logic [31:0]         cal_wr_data,
  output logic                wgt_wr_en,
  output logic                wgt_wr_bank,
  output logic [8:0]          wgt_wr_addr,
  output logic [15:0]         wgt_wr_data,

  // configuration
  input  logic                cfg_req,
  output logic                cfg_send,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                cfg_busy,
  input  logic                apply_done,
  input  logic [1:0]          apply_tag,
  input  logic                start_late,
  output logic                run,
  output logic [29:0]         start_index,
  output logic                run_send,

  // status
  input  logic [31:0]         timebase,
  input  logic                pll_locked,
  input  logic [7:0]          cards_locked,
  input  logic [7:0]          cards_dropped,
  input  logic [7:0]          card_drop_toggle,
  input  logic [8*32-1:0]     card_counters,
  input  logic                tag_error,
  input  logic [3:0]          domain_in_reset,
  output logic [3:0]          soft_reset
);

  // ---- front end ---------------------------------------------------------
  logic                     start_toggle, start_write, word_toggle;
  logic [31:0]              start_addr, word_data;
  logic [14:0]              sent_gray;
  logic [7:0]               delivered_gray;
  logic [2:0]               stray_toggle;
  logic                     fifo_empty, fifo_pop, fifo_clear, fifo_write;
  logic [PREFETCH_BITS-1:0] fifo_read_data, fifo_write_data;
  logic [$clog2(PREFETCH_DEPTH):0] fifo_used;

  qspi_front front (
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .rst(rst_ctl),
    .start_toggle, .start_write, .start_addr, .word_toggle, .word_data, .sent_gray,
    .delivered_gray, .stray_toggle,
    .fifo_empty, .fifo_data(fifo_read_data), .fifo_pop
  );

  prefetch_fifo #(.WIDTH(PREFETCH_BITS), .DEPTH(PREFETCH_DEPTH)) prefetch (
    .wr_clk(clk_ctl), .wr_rst(rst_ctl), .wr_clear(fifo_clear), .wr_en(fifo_write),
    .wr_data(fifo_write_data), .wr_used(fifo_used),
    .rd_clk(qspi_sck), .rd_rst(qspi_cs_n), .rd_en(fifo_pop),
    .rd_data(fifo_read_data), .rd_empty(fifo_empty)
  );

  // ---- transaction engine ------------------------------------------------
  logic        bus_req, bus_write, bus_ahead, bus_ack, bus_counted;
  logic [31:0] bus_addr, bus_wdata, bus_rdata;
  logic [7:0]  bus_error, bus_status;

  host_port port (
    .clk_ctl, .rst_ctl,
    .qspi_cs_n, .start_toggle, .start_write, .start_addr, .word_toggle, .word_data,
    .sent_gray, .delivered_gray, .stray_toggle,
    .fifo_clear, .fifo_write, .fifo_data(fifo_write_data), .fifo_used,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ahead, .bus_error,
    .bus_ack, .bus_rdata, .bus_status, .bus_counted,
    .peek_restart, .commit_valid, .commit_count, .queue_in_reset
  );

  // ---- registers ---------------------------------------------------------
  reg_bank registers (
    .clk_ctl, .rst_ctl,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ahead, .bus_error,
    .bus_ack, .bus_rdata, .bus_status, .bus_counted,
    .level, .peek_restart, .peek_valid, .peek_data, .peek_next, .queue_in_reset,
    .pings_dropped, .ping_complete, .ping_dropped,
    .capture_arm, .capture_done, .capture_ping, .capture_commit,
    .capture_address, .capture_data,
    .cal_wr_en, .cal_wr_bank, .cal_wr_element, .cal_wr_data,
    .wgt_wr_en, .wgt_wr_bank, .wgt_wr_addr, .wgt_wr_data,
    .cfg_req, .cfg_send, .cfg_data, .cfg_busy, .apply_done, .apply_tag, .start_late,
    .run, .start_index, .run_send,
    .timebase, .pll_locked, .cards_locked, .cards_dropped, .card_drop_toggle, .card_counters,
    .tag_error, .domain_in_reset, .soft_reset, .irq_n
  );

endmodule
