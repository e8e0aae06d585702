// ===========================================================================
// est_top.sv  Autocorrelators, result queue and beam capture
// ===========================================================================

module est_top
  import bf_pkg::*;
(
  input  logic           clk_est,
  input  logic           rst_est,

  input  logic [4*36-1:0] stream_rd_data,
  input  logic [3:0]     stream_empty,
  input  logic [3:0]     stream_in_reset,
  output logic [3:0]     stream_rd_en,

  input  logic           clk_ctl,
  input  logic           rst_ctl,
  input  logic           queue_reset,

  output logic [14:0]    level,
  input  logic           peek_restart,
  output logic           peek_valid,
  output logic [31:0]    peek_data,
  input  logic           peek_next,
  input  logic           commit_valid,
  input  logic [14:0]    commit_count,

  output logic [15:0]    pings_dropped,
  output logic           ping_complete,
  output logic           ping_dropped,
  output logic           queue_in_reset,

  input  logic           capture_arm,
  output logic           capture_done,
  output logic [31:0]    capture_ping,
  output logic [31:0]    capture_commit,
  input  logic [10:0]    capture_address,
  output logic [31:0]    capture_data
);

  // =========================================================================
  // Autocorrelators
  // =========================================================================

  logic [3:0]   rec_valid, rec_last, stream_reset;
  logic [11:0]  rec_ready;
  logic [7:0]   rec_kind;
  logic [127:0] rec_data;
  logic         flush;

  // The in-reset flag of a beam stream is asserted asynchronously.
  for (genvar b = 0; b < BEAMS; b++) begin : stream_reset_sync
    sync_bit in_reset (.clk(clk_est), .rst(rst_est), .d(stream_in_reset[b]), .q(stream_reset[b]));
  end

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    acorr #(.BEAM(b)) correlator (
      .clk(clk_est), .rst(rst_est),
      .stream_data(stream_rd_data[36*b +: 36]), .stream_empty(stream_empty[b]),
      .stream_reset(stream_reset[b]), .stream_rd_en(stream_rd_en[b]), .flush,
      .rec_valid(rec_valid[b]), .rec_kind(rec_kind[2*b +: 2]),
      .rec_data(rec_data[32*b +: 32]), .rec_last(rec_last[b]), .rec_ready(rec_ready[3*b +: 3])
    );
  end

  // =========================================================================
  // Record writer
  // =========================================================================

  logic        queue_wr_en, queue_wr_last, queue_wr_in_reset, ping_written, ping_refused;
  logic [31:0] queue_wr_data;
  logic [14:0] queue_room;

  result_writer writer (
    .clk(clk_est), .rst(rst_est),
    .rec_valid, .rec_kind, .rec_data, .rec_last, .rec_ready, .flush, .stream_reset,
    .queue_wr_en, .queue_wr_last, .queue_wr_data, .queue_room,
    .queue_in_reset(queue_wr_in_reset),
    .ping_written, .ping_dropped(ping_refused)
  );

  // =========================================================================
  // Result queue
  // =========================================================================

  result_queue queue (
    .clk_est, .rst_est,
    .wr_en(queue_wr_en), .wr_last(queue_wr_last), .wr_data(queue_wr_data),
    .wr_room(queue_room),
    .wr_in_reset(queue_wr_in_reset),
    .wr_ping_written(ping_written), .wr_ping_dropped(ping_refused),
    .clk_ctl, .rst_ctl, .queue_reset,
    .level, .peek_restart, .peek_valid, .peek_data, .peek_next,
    .commit_valid, .commit_count,
    .rd_in_reset(queue_in_reset),
    .ping_complete, .ping_dropped, .pings_dropped
  );

  // =========================================================================
  // Beam capture
  // =========================================================================

  capture_buffer capture (
    .clk_est, .rst_est,
    .stream_data(stream_rd_data), .stream_pop(stream_rd_en), .stream_reset,
    .clk_ctl, .rst_ctl,
    .arm(capture_arm), .done(capture_done),
    .done_ping(capture_ping), .done_commit(capture_commit),
    .read_address(capture_address), .read_data(capture_data)
  );

endmodule
