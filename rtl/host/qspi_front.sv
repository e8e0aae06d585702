// ===========================================================================
// qspi_front.sv  QSPI shifter and protocol front end
// ===========================================================================

module qspi_front
  import bf_pkg::*;
  import host_pkg::*;
(
  input  logic                     qspi_sck,
  input  logic                     qspi_cs_n,
  input  logic [3:0]               qspi_io_in,
  output logic [3:0]               qspi_io_out,
  output logic                     qspi_io_oe,
  input  logic                     rst,

  output logic                     start_toggle,
  output logic                     start_write,
  output logic [31:0]              start_addr,
  output logic                     word_toggle,
  output logic [31:0]              word_data,
  output logic [14:0]              sent_gray,
  output logic [7:0]               delivered_gray,
  output logic [2:0]               stray_toggle,

  input  logic                     fifo_empty,
  input  logic [PREFETCH_BITS-1:0] fifo_data,
  output logic                     fifo_pop
);

  // =========================================================================
  // Transaction state, cleared while CS_N is high
  // =========================================================================
  // CS_N resets and releases these flops without a synchronizer. SCK only
  // runs inside a transaction, so the release is covered by the host's
  // CS_N setup to the first rising edge.

  typedef enum logic [2:0] {COMMAND, ADDRESS, DUMMY, READ, WRITE, IGNORE} phase_t;

  phase_t      phase;
  logic [4:0]  step;
  logic [27:0] shift_in;
  logic        is_read;
  logic [27:0] shift_out;
  logic [3:0]  status_low;
  logic        word_counted;
  logic        word_fetched;
  logic        stopped;
  logic        low_next;
  logic        high_read;
  logic        high_write;

  logic [31:0] word_in;
  logic [7:0]  command;
  logic        command_known;
  logic [7:0]  head_status;
  logic        head_counted;
  logic [31:0] head_word;
  logic        word_start;

  assign word_in = {shift_in, qspi_io_in};

  // Both command nibbles are in the shifter from edge 3 on
  assign command       = shift_in[7:0];
  assign command_known = command == CMD_READ || command == CMD_WRITE;

  assign {head_status, head_counted, head_word} = fifo_data;

  // First nibble of every response word, on rising edge 28 + 8w
  assign word_start = phase == READ && step[2:0] == 3'd0;
  assign fifo_pop   = word_start && !stopped && !fifo_empty;

  always_ff @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      phase        <= COMMAND;
      step         <= '0;
      shift_in     <= '0;
      is_read      <= 1'b0;
      shift_out    <= '0;
      status_low   <= '0;
      word_counted <= 1'b0;
      word_fetched <= 1'b0;
      stopped      <= 1'b0;
      low_next     <= 1'b0;
      high_read    <= 1'b0;
      high_write   <= 1'b0;
      qspi_io_out  <= '0;
      qspi_io_oe   <= 1'b0;
    end else begin
      shift_in <= word_in[27:0];
      step     <= step + 1'b1;

      // first nibble flags for edge 2
      low_next <= phase == COMMAND && step == 5'd0;
      if (phase == COMMAND && step == 5'd0) begin
        high_read  <= qspi_io_in == CMD_READ[7:4];
        high_write <= qspi_io_in == CMD_WRITE[7:4];
      end

      case (phase)
        // ---- edges 1 and 2 ----
        COMMAND:
          if (step == 5'd1) begin
            step  <= '0;
            phase <= ADDRESS;
          end

        // ---- edges 3 to 10 ----
        // The command byte is decoded from the shifter on edge 3, not from
        // the pins on edge 2, to keep logic off the pad to flip-flop path.
        // Nothing is driven or handed over before edge 10.
        ADDRESS:
          if (step == 5'd0) begin
            is_read <= command == CMD_READ;
            if (!command_known) phase <= IGNORE;
          end else if (step == 5'd7) begin
            step <= '0;
            if (is_read) phase <= DUMMY;
            else         phase <= WRITE;
          end

        // ---- edges 11 to 27, status launched on 26 and 27 ----
        DUMMY:
          if (step == 5'd15) begin
            qspi_io_oe <= 1'b1;
            if (fifo_empty) begin
              stopped     <= 1'b1;
              qspi_io_out <= ST_REFUSED[7:4];
              status_low  <= ST_REFUSED[3:0];
            end else begin
              qspi_io_out <= head_status[7:4];
              status_low  <= head_status[3:0];
            end
          end else if (step == 5'd16) begin
            qspi_io_out <= status_low;
            step        <= '0;
            phase       <= READ;
          end

        // ---- edges 28 and on, one word per 8 edges ----
        READ:
          if (word_start) begin
            if (fifo_pop) begin
              qspi_io_out  <= head_word[31:28];
              shift_out    <= head_word[27:0];
              word_counted <= head_counted;
              word_fetched <= 1'b1;
            end else begin
              // An empty prefetch here means the fetch fell behind. The
              // rest of the read is sent as zero words that do not count.
              stopped      <= 1'b1;
              qspi_io_out  <= '0;
              shift_out    <= '0;
              word_counted <= 1'b0;
              word_fetched <= 1'b0;
            end
          end else begin
            qspi_io_out <= shift_out[27:24];
            shift_out   <= {shift_out[23:0], 4'h0};
          end

        default: ;
      endcase
    end

  // =========================================================================
  // Hand-over registers, kept across transactions
  // =========================================================================
  // These change only on SCK edges and are read in clk_ctl after their
  // toggle has been synchronized. rst is the power-on reset of clk_ctl,
  // which is released before the host starts a transaction.

  logic [14:0] sent;
  logic [7:0]  delivered;

  always_ff @(posedge qspi_sck or posedge rst)
    if (rst) begin
      start_toggle <= 1'b0;
      start_write  <= 1'b0;
      start_addr   <= '0;
      word_toggle  <= 1'b0;
      word_data    <= '0;
      sent           <= '0;
      sent_gray      <= '0;
      delivered      <= '0;
      delivered_gray <= '0;
      stray_toggle   <= '0;
    end else begin
      // An unknown command must count even if CS_N rises right after edge
      // 2, so the toggles take it from the pins there. The low nibble only
      // enables a toggle and the rest of the condition goes into its data
      // input, because the whole condition as one enable would not fit a
      // single LUT4. Each class of first nibble has a toggle of its own.
      if (qspi_io_in != CMD_READ[3:0])
        stray_toggle[0] <= stray_toggle[0] ^ (low_next && high_read);
      if (qspi_io_in != CMD_WRITE[3:0])
        stray_toggle[1] <= stray_toggle[1] ^ (low_next && high_write);
      stray_toggle[2] <= stray_toggle[2] ^ (low_next && !high_read && !high_write);

      // address complete on edge 10
      if (phase == ADDRESS && step == 5'd7) begin
        start_toggle <= ~start_toggle;
        start_write  <= !is_read;
        start_addr   <= word_in;
      end

      // write word complete on its 8th nibble
      if (phase == WRITE && step[2:0] == 3'd7) begin
        word_toggle <= ~word_toggle;
        word_data   <= word_in;
      end

      // The host samples the last nibble of a word on the edge that
      // launches the next word, so a queue word counts there.
      if (word_start && word_counted) begin
        sent      <= sent + 1'b1;
        sent_gray <= (sent + 1'b1) ^ ((sent + 1'b1) >> 1);
      end

      // every prefetched word that the host received, for the error log
      if (word_start && word_fetched) begin
        delivered      <= delivered + 1'b1;
        delivered_gray <= (delivered + 1'b1) ^ ((delivered + 1'b1) >> 1);
      end
    end

endmodule
