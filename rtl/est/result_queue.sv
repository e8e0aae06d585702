// ===========================================================================
// result_queue.sv  Dual-clock result queue with peek and commit
// ===========================================================================

module result_queue
  import bf_pkg::*;
(
  input  logic        clk_est,
  input  logic        rst_est,
  input  logic        wr_en,
  input  logic        wr_last,
  input  logic [31:0] wr_data,
  output logic [14:0] wr_room,
  output logic        wr_in_reset,
  input  logic        wr_ping_written,
  input  logic        wr_ping_dropped,

  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        queue_reset,
  output logic [14:0] level,
  input  logic        peek_restart,
  output logic        peek_valid,
  output logic [31:0] peek_data,
  input  logic        peek_next,
  input  logic        commit_valid,
  input  logic [14:0] commit_count,
  output logic        rd_in_reset,
  output logic        ping_complete,
  output logic        ping_dropped,
  output logic [15:0] pings_dropped
);

  // =========================================================================
  // Resets
  // =========================================================================

  // Any of the three resets puts both sides in reset together, and each side
  // leaves it in its own clock. A side whose clock has stopped therefore
  // holds the queue in reset.
  logic queue_reset_q, reset_any, ctl_side_rst;
  /* verilator lint_off SYNCASYNCNET */
  logic est_side_rst;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) queue_reset_q <= 1'b0;
    else         queue_reset_q <= queue_reset;

  assign reset_any = rst_est | rst_ctl | queue_reset_q;

  reset_sync est_reset (.clk(clk_est), .rst_in(reset_any), .rst_out(est_side_rst));
  reset_sync ctl_reset (.clk(clk_ctl), .rst_in(reset_any), .rst_out(ctl_side_rst));

  // The writer samples its flag through a synchronizer, because the side
  // reset is asserted asynchronously.
  sync_bit in_reset_sync (.clk(clk_est), .rst(rst_est), .d(est_side_rst), .q(wr_in_reset));
  assign rd_in_reset = ctl_side_rst;

  // =========================================================================
  // Storage
  // =========================================================================

  logic [31:0] memory [QUEUE_WORDS];
  logic [14:0] wr_ptr, peek_ptr_next;
  logic        wr_push;

  always_ff @(posedge clk_est)
    if (wr_push) memory[wr_ptr[13:0]] <= wr_data;

  // The RAM is read at the next peek pointer in every cycle. A word is
  // published only after its write, so peek_data is current whenever
  // peek_valid is set.
  always_ff @(posedge clk_ctl)
    peek_data <= memory[peek_ptr_next[13:0]];

  // =========================================================================
  // Write side (clk_est)
  // =========================================================================

  logic [14:0] commit_synced, records;
  logic        full;

  assign full    = wr_ptr == {~commit_synced[14], commit_synced[13:0]};
  assign wr_push = wr_en && !full && !est_side_rst;

  // The read side sees whole records only. It is sent the count of records
  // written, which steps by one at most every 7 cycles, because a word
  // pointer published in steps of 7 would not cross safely as Gray code.
  always_ff @(posedge clk_est or posedge est_side_rst)
    if (est_side_rst) begin
      wr_ptr  <= '0;
      records <= '0;
      wr_room <= '0;
    end else begin
      if (wr_push)            wr_ptr  <= wr_ptr + 1'b1;
      if (wr_push && wr_last) records <= records + 1'b1;
      wr_room <= 15'(QUEUE_WORDS) - (wr_ptr - commit_synced);
    end

  // ping events, counted so that none is lost in the crossing
  logic [3:0] written_count, dropped_count;

  always_ff @(posedge clk_est or posedge est_side_rst)
    if (est_side_rst) begin
      written_count <= '0;
      dropped_count <= '0;
    end else begin
      if (wr_ping_written) written_count <= written_count + 1'b1;
      if (wr_ping_dropped) dropped_count <= dropped_count + 1'b1;
    end

  // =========================================================================
  // Crossings
  // =========================================================================

  logic [14:0] records_synced, commit_sent;
  logic [3:0]  written_synced, dropped_synced;

  gray_count_sync #(.WIDTH(15)) records_to_ctl (
    .src_clk(clk_est), .src_rst(est_side_rst), .src_count(records),
    .dst_clk(clk_ctl), .dst_rst(ctl_side_rst), .dst_count(records_synced)
  );

  gray_count_sync #(.WIDTH(15)) commit_to_est (
    .src_clk(clk_ctl), .src_rst(ctl_side_rst), .src_count(commit_sent),
    .dst_clk(clk_est), .dst_rst(est_side_rst), .dst_count(commit_synced)
  );

  gray_count_sync #(.WIDTH(4)) written_to_ctl (
    .src_clk(clk_est), .src_rst(est_side_rst), .src_count(written_count),
    .dst_clk(clk_ctl), .dst_rst(ctl_side_rst), .dst_count(written_synced)
  );

  gray_count_sync #(.WIDTH(4)) dropped_to_ctl (
    .src_clk(clk_est), .src_rst(est_side_rst), .src_count(dropped_count),
    .dst_clk(clk_ctl), .dst_rst(ctl_side_rst), .dst_count(dropped_synced)
  );

  // =========================================================================
  // Read side (clk_ctl)
  // =========================================================================

  logic [14:0] published, commit_ptr, peek_ptr, available, commit_step, commit_next;
  logic [14:0] peek_advanced, peek_ahead;

  // published words, 7 per record, modulo the 15-bit pointer
  always_ff @(posedge clk_ctl or posedge ctl_side_rst)
    if (ctl_side_rst) published <= '0;
    else              published <= (records_synced << 3) - records_synced;

  assign available     = published - commit_ptr;
  assign commit_step   = !commit_valid ? '0 :
                         (commit_count > available) ? available : commit_count;
  assign commit_next   = commit_ptr + commit_step;
  assign peek_advanced = peek_ptr + {14'b0, peek_next && peek_valid};
  assign peek_ahead    = peek_advanced - commit_ptr;
  assign peek_ptr_next = (peek_restart || commit_step > peek_ahead) ? commit_next : peek_advanced;

  always_ff @(posedge clk_ctl or posedge ctl_side_rst)
    if (ctl_side_rst) begin
      commit_ptr <= '0;
      peek_ptr   <= '0;
      peek_valid <= 1'b0;
      level      <= '0;
    end else begin
      commit_ptr <= commit_next;
      peek_ptr   <= peek_ptr_next;
      peek_valid <= peek_ptr_next != published;
      level      <= published - commit_next;
    end

  // The Gray crossing needs steps of one, so the pointer sent to the write
  // side follows the committed pointer one word per cycle.
  always_ff @(posedge clk_ctl or posedge ctl_side_rst)
    if (ctl_side_rst)                  commit_sent <= '0;
    else if (commit_sent != commit_ptr) commit_sent <= commit_sent + 1'b1;

  // ping events
  // Two extra stages keep ping_complete from leading the level that
  // already counts the trailer, one for the published register and one
  // for a record count that crosses a cycle later than the ping count.
  logic [3:0] written_seen, dropped_seen;
  logic [1:0] complete_early;

  always_ff @(posedge clk_ctl or posedge ctl_side_rst)
    if (ctl_side_rst) begin
      written_seen   <= '0;
      dropped_seen   <= '0;
      complete_early <= '0;
      ping_complete  <= 1'b0;
      ping_dropped   <= 1'b0;
    end else begin
      written_seen   <= written_synced;
      dropped_seen   <= dropped_synced;
      complete_early <= {complete_early[0], written_synced != written_seen};
      ping_complete  <= complete_early[1];
      ping_dropped   <= dropped_synced != dropped_seen;
    end

  logic [15:0] dropped_total;

  assign dropped_total = pings_dropped + {12'b0, dropped_synced - dropped_seen};

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl)                              pings_dropped <= '0;
    else if (dropped_total >= pings_dropped)  pings_dropped <= dropped_total;
    else                                      pings_dropped <= '1;

endmodule
