// ===========================================================================
// host_port.sv  QSPI transaction engine and read prefetch
// ===========================================================================

module host_port
  import bf_pkg::*;
  import host_pkg::*;
(
  input  logic                     clk_ctl,
  input  logic                     rst_ctl,

  // front end, SCK domain
  input  logic                     qspi_cs_n,
  input  logic                     start_toggle,
  input  logic                     start_write,
  input  logic [31:0]              start_addr,
  input  logic                     word_toggle,
  input  logic [31:0]              word_data,
  input  logic [14:0]              sent_gray,
  input  logic [7:0]               delivered_gray,
  input  logic [2:0]               stray_toggle,

  // prefetch write side
  output logic                     fifo_clear,
  output logic                     fifo_write,
  output logic [PREFETCH_BITS-1:0] fifo_data,
  input  logic [$clog2(PREFETCH_DEPTH):0] fifo_used,

  // register bus
  output logic                     bus_req,
  output logic                     bus_write,
  output logic [31:0]              bus_addr,
  output logic [31:0]              bus_wdata,
  output logic                     bus_ahead,
  output logic [7:0]               bus_error,
  input  logic                     bus_ack,
  input  logic [31:0]              bus_rdata,
  input  logic [7:0]               bus_status,
  input  logic                     bus_counted,

  // result queue
  output logic                     peek_restart,
  output logic                     commit_valid,
  output logic [14:0]              commit_count,
  input  logic                     queue_in_reset
);

  // Fetch latency. The address is complete on rising edge 10, and the write
  // pointer of the first word must be stable in the SCK domain before edge
  // 24, 14 SCK periods (280 ns at 50 MHz) later. In clk_ctl cycles of 25 ns
  // a register read takes at most 3 to synchronize the start toggle, 1 to
  // open and request, 1 in the register bank and 1 to write the prefetch,
  // so 6 cycles (150 ns). The worst case is a queue read that follows a
  // read whose CS_N high time was too short to be seen: 1 more to close the
  // previous read, and 2 more for the peek restart to settle, so 9 cycles
  // (225 ns), still 55 ns before edge 24.

  // =========================================================================
  // Synchronizers
  // =========================================================================
  logic start_seen, start_last, start_event;
  logic word_seen, word_last, word_event;
  logic [2:0] stray_seen, stray_last;
  logic stray_event;
  logic cs_n_seen;
  logic [14:0] sent_gray_seen, sent;
  logic [7:0]  delivered_gray_seen, delivered;

  sync_bit start_sync (.clk(clk_ctl), .rst(rst_ctl), .d(start_toggle), .q(start_seen));
  sync_bit word_sync  (.clk(clk_ctl), .rst(rst_ctl), .d(word_toggle),  .q(word_seen));

  // CS_N passes one stage more than the word counts, so a count that
  // reaches clk_ctl up to one clk_ctl period after CS_N is still in the
  // commit. The count moves on an SCK edge at least 10 ns before CS_N
  // rises, but its path includes the SCK insertion delay and CS_N has a
  // route of its own, so their order at the synchronizers is not known.
  sync_bit #(.STAGES(3)) cs_sync (.clk(clk_ctl), .rst(rst_ctl), .d(qspi_cs_n), .q(cs_n_seen));

  // One toggle per class of unknown command. At most one moves in a
  // transaction, and the edges 2 of two transactions are at least 90 ns
  // apart, so two toggles never move in the same clk_ctl cycle.
  for (genvar i = 0; i < 3; i++) begin : stray_sync
    sync_bit bit_sync (.clk(clk_ctl), .rst(rst_ctl), .d(stray_toggle[i]), .q(stray_seen[i]));
  end

  for (genvar i = 0; i < 15; i++) begin : sent_sync
    sync_bit bit_sync (.clk(clk_ctl), .rst(rst_ctl), .d(sent_gray[i]), .q(sent_gray_seen[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : delivered_sync
    sync_bit bit_sync (.clk(clk_ctl), .rst(rst_ctl), .d(delivered_gray[i]),
                       .q(delivered_gray_seen[i]));
  end

  always_comb begin
    for (int i = 0; i < 15; i++) sent[i] = ^(sent_gray_seen >> i);
    for (int i = 0; i < 8; i++)  delivered[i] = ^(delivered_gray_seen >> i);
  end

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      start_last <= 1'b0;
      word_last  <= 1'b0;
      stray_last <= '0;
    end else begin
      start_last <= start_seen;
      word_last  <= word_seen;
      stray_last <= stray_seen;
    end

  assign start_event = start_seen != start_last;
  assign word_event  = word_seen != word_last;
  assign stray_event = stray_seen != stray_last;

  // =========================================================================
  // Error log of later burst words
  // =========================================================================
  // The status byte only reports the first word. An error of a later word
  // is logged once the host has received that word, which the delivered
  // counter tells. Until then the word's address and status wait in a ring
  // that covers the prefetch, the word on the pins and the counter's delay.
  // Every prefetch write fills its slot, the first word and zero fills with
  // ST_OK, so a slot is always written before the host can receive it.
  localparam int RING = 8;

  logic [7:0]  ring_status  [RING];
  logic [31:0] ring_address [RING];
  logic [7:0]  fetched, logged, delivered_base;
  logic        logs_pending;

  assign logs_pending = logged != delivered - delivered_base;

  // =========================================================================
  // Transactions
  // =========================================================================
  logic        reading;        // a read transaction is open
  logic        writing;        // write words go to address
  logic [31:0] address;
  logic        first;          // next access carries the status byte
  logic        stop;           // queue gave out, rest of the read is zero
  logic        queue_lost;     // queue reset during the read, no commit
  logic        discard;        // drop the answer of an abandoned access
  logic [14:0] sent_last;
  logic        restart_pending;
  logic        write_pending;
  logic [31:0] write_word;
  logic        start_pending;
  logic        pending_write;
  logic [31:0] pending_address;
  logic        stray_pending;

  logic        starting, start_is_write, bus_free, close, open, in_queue, space;
  logic        log_now, push, fill;
  logic [31:0] start_address;
  logic [2:0]  held;

  // start_addr and start_write hold until edge 10 of the next transaction,
  // so they are read here without a synchronizer.
  assign starting       = start_event || start_pending;
  assign start_is_write = start_event ? start_write : pending_write;
  assign start_address  = start_event ? start_addr : pending_address;
  assign bus_free       = !bus_req || bus_ack;

  // A read ends when CS_N is seen high, or at the next start when CS_N was
  // high for too short a time to be seen.
  assign close = reading && (cs_n_seen || starting);
  assign open  = starting && !reading && !write_pending && !logs_pending && bus_free;

  assign in_queue = address[31:16] == WIN_QUEUE[31:16];

  // words in the prefetch, written this cycle, or being fetched
  assign held  = 3'(fifo_used) + 3'(fifo_write) + 3'(bus_req && !bus_write && bus_error == '0);
  assign space = held < 3'(PREFETCH_DEPTH);

  // a ring entry whose word the host has received
  assign log_now = logs_pending && !bus_req;

  assign push = bus_ack && !discard && !bus_write && bus_error == '0 && reading && !close;

  // zero words after the queue gave out, when no branch before it in the
  // bus choice below is taken
  assign fill = reading && !close && stop && space && !bus_ack && !log_now &&
                !(!bus_req && stray_pending);

  always_ff @(posedge clk_ctl)
    if (push || fill) begin
      ring_address[fetched[2:0]] <= address;
      ring_status[fetched[2:0]]  <= (push && !first) ? bus_status : ST_OK;
    end

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      reading         <= 1'b0;
      writing         <= 1'b0;
      address         <= '0;
      first           <= 1'b0;
      stop            <= 1'b0;
      queue_lost      <= 1'b0;
      discard         <= 1'b0;
      sent_last       <= '0;
      restart_pending <= 1'b0;
      write_pending   <= 1'b0;
      write_word      <= '0;
      start_pending   <= 1'b0;
      pending_write   <= 1'b0;
      pending_address <= '0;
      stray_pending   <= 1'b0;
      fetched         <= '0;
      logged          <= '0;
      delivered_base  <= '0;
      fifo_clear      <= 1'b0;
      fifo_write      <= 1'b0;
      fifo_data       <= '0;
      bus_req         <= 1'b0;
      bus_write       <= 1'b0;
      bus_addr        <= '0;
      bus_wdata       <= '0;
      bus_ahead       <= 1'b0;
      bus_error       <= '0;
      peek_restart    <= 1'b0;
      commit_valid    <= 1'b0;
      commit_count    <= '0;
    end else begin
      fifo_clear   <= 1'b0;
      fifo_write   <= 1'b0;
      peek_restart <= 1'b0;
      commit_valid <= 1'b0;

      if (start_event) begin
        start_pending   <= 1'b1;
        pending_write   <= start_write;
        pending_address <= start_addr;
      end

      if (stray_event) stray_pending <= 1'b1;

      if (reading && queue_in_reset) queue_lost <= 1'b1;

      // ---- write words ----
      // A word arrives at most every 8 SCK periods (160 ns), well after the
      // previous bus write has finished.
      if (word_event) begin
        write_pending <= 1'b1;
        write_word    <= word_data;
      end

      // ---- register bus ----
      if (bus_ack) begin
        bus_req   <= 1'b0;
        bus_error <= '0;
        discard   <= 1'b0;
        if (push) begin
          fifo_write <= 1'b1;
          fifo_data  <= {bus_status, bus_counted, bus_rdata};
          fetched    <= fetched + 1'b1;
          first      <= 1'b0;
          if (in_queue && !bus_counted) stop <= 1'b1;
        end
        if (!discard && bus_error == '0 && !in_queue) address <= address + 32'd4;
      end else if (log_now && ring_status[logged[2:0]] == ST_OK) begin
        logged <= logged + 1'b1;
      end else if (log_now) begin
        logged                   <= logged + 1'b1;
        bus_req                  <= 1'b1;
        bus_write                <= 1'b0;
        bus_addr                 <= ring_address[logged[2:0]];
        bus_ahead                <= 1'b0;
        bus_error                <= ring_status[logged[2:0]];
      end else if (!bus_req && stray_pending) begin
        // an unknown command is logged with address 0
        stray_pending <= stray_event;
        bus_req       <= 1'b1;
        bus_write     <= 1'b0;
        bus_addr      <= '0;
        bus_ahead     <= 1'b0;
        bus_error     <= ST_UNMAPPED;
      end else if (!bus_req && writing && write_pending) begin
        bus_req       <= 1'b1;
        bus_write     <= 1'b1;
        bus_addr      <= address;
        bus_wdata     <= write_word;
        bus_ahead     <= 1'b0;
        write_pending <= word_event;
      end else if (!bus_req && reading && !close && !stop && space) begin
        bus_req   <= 1'b1;
        bus_write <= 1'b0;
        bus_addr  <= address;
        bus_ahead <= !first;
      end else if (fill) begin
        fifo_write <= 1'b1;
        fifo_data  <= {ST_OK, 1'b0, 32'h0};
        fetched    <= fetched + 1'b1;
      end

      // ---- end of a read ----
      // The peek restart follows the commit by one cycle, after the queue
      // has moved its committed pointer.
      if (close) begin
        reading         <= 1'b0;
        fifo_clear      <= 1'b1;
        discard         <= bus_req && !bus_ack && bus_error == '0;
        sent_last       <= sent;
        restart_pending <= 1'b1;
        if (sent != sent_last && !queue_lost) begin
          commit_valid <= 1'b1;
          commit_count <= sent - sent_last;
        end
      end

      if (restart_pending) begin
        restart_pending <= 1'b0;
        peek_restart    <= 1'b1;
      end

      // ---- start of a transaction ----
      // A read requests at once. The register bank holds a queue read that
      // comes with the peek restart until the queue has settled.
      if (open) begin
        start_pending  <= 1'b0;
        address        <= start_address;
        writing        <= start_is_write;
        reading        <= !start_is_write;
        first          <= 1'b1;
        stop           <= 1'b0;
        queue_lost     <= queue_in_reset;
        fifo_clear     <= 1'b1;
        fetched        <= '0;
        logged         <= '0;
        delivered_base <= delivered;
        if (!start_is_write) begin
          bus_req   <= 1'b1;
          bus_write <= 1'b0;
          bus_addr  <= start_address;
          bus_ahead <= 1'b0;
          bus_error <= '0;
        end
      end
    end

endmodule
