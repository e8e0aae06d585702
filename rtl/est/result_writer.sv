// ===========================================================================
// result_writer.sv  Ping record order and whole-ping admission
// ===========================================================================

module result_writer
  import bf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   rec_valid,
  input  logic [7:0]   rec_kind,
  input  logic [127:0] rec_data,
  input  logic [3:0]   rec_last,
  output logic [11:0]  rec_ready,
  output logic         flush,
  input  logic [3:0]   stream_reset,

  output logic         queue_wr_en,
  output logic         queue_wr_last,
  output logic [31:0]  queue_wr_data,
  input  logic [14:0]  queue_room,
  input  logic         queue_in_reset,

  output logic         ping_written,
  output logic         ping_dropped
);

  typedef enum logic [3:0] {
    COLLECT_HEADER, ADMIT, WRITE_HEADER, SKIP_HEADERS, CELLS,
    COLLECT_TRAILER, WRITE_TRAILER, SKIP_TRAILERS, ABORT, FLUSH
  } state_t;

  state_t      state;
  logic [1:0]  beam;
  logic [2:0]  count;
  logic [1:0]  settle;
  logic [31:0] record [7];    // shifts in at record[6], out at record[0]
  logic [15:0] ping_number;
  logic [7:0]  cells_m1;
  logic        admitted, discard;

  // selected beam
  logic        valid, last;
  logic [1:0]  kind;
  logic [31:0] data;

  assign valid = rec_valid[beam];
  assign kind  = rec_kind[2*beam +: 2];
  assign data  = rec_data[32*beam +: 32];
  assign last  = rec_last[beam];

  logic any_stream_reset, writing;

  assign any_stream_reset = |stream_reset;
  assign writing          = admitted && !discard && !queue_in_reset;

  // (2 + 4 * CELLS) * 7 words
  logic [14:0] need;

  assign need = ({7'b0, cells_m1} << 5) - ({7'b0, cells_m1} << 2) + 15'd42;

  // Ready follows from the state alone, one bit per record kind, so that it
  // never waits on a record's kind or validity. A word taken in the cycle
  // that starts an abort is dropped with the rest of the ping.
  logic [3:0] accept;
  logic [2:0] accept_kinds;
  logic       take;

  always_comb
    case (state)
      COLLECT_HEADER, SKIP_HEADERS: accept = 4'b0010;
      CELLS:                        accept = 4'b0001;
      COLLECT_TRAILER:              accept = 4'b0100;
      SKIP_TRAILERS:                accept = 4'b0101;
      default:                      accept = 4'b0000;
    endcase

  assign accept_kinds = accept[2:0];

  always_comb begin
    rec_ready = '0;
    rec_ready[3*beam +: 3] = accept_kinds;
  end

  assign take = valid && accept[kind];

  assign flush = state == FLUSH;

  logic [31:0] aborted_word;

  assign aborted_word = count == '0 ? {TYPE_TRAILER, 3'b000, 1'b1, 8'h00, ping_number} : '1;

  // header and trailer buffer
  logic shift;

  assign shift = (take && (state == COLLECT_HEADER || state == COLLECT_TRAILER)) ||
                 state == WRITE_HEADER || state == WRITE_TRAILER;

  always_ff @(posedge clk)
    if (shift) begin
      for (int k = 0; k < 6; k++) record[k] <= record[k+1];
      record[6] <= data;
    end

  // Reset holds the writer in FLUSH, so no autocorrelator takes a stream
  // word while the domain is in reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= FLUSH;
      beam          <= '0;
      count         <= '0;
      settle        <= '0;
      ping_number   <= '0;
      cells_m1      <= '0;
      admitted      <= 1'b0;
      discard       <= 1'b1;
      queue_wr_en   <= 1'b0;
      queue_wr_last <= 1'b0;
      queue_wr_data <= '0;
      ping_written  <= 1'b0;
      ping_dropped  <= 1'b0;
    end else begin
      queue_wr_en   <= 1'b0;
      queue_wr_last <= 1'b0;
      ping_written  <= 1'b0;
      ping_dropped  <= 1'b0;

      if (queue_in_reset) discard <= 1'b1;

      case (state)
        // beam 0 header into the buffer
        COLLECT_HEADER:
          if (any_stream_reset) begin
            state <= FLUSH;
          end else if (take) begin
            if (count == '0) begin
              ping_number <= data[15:0];
              cells_m1    <= data[23:16];
            end
            count <= count + 1'b1;
            if (last) begin
              count  <= '0;
              settle <= '0;
              state  <= ADMIT;
            end
          end

        // Wait for the room of the last trailer's writes before the check.
        ADMIT:
          if (any_stream_reset) begin
            state <= FLUSH;
          end else if (settle != 2'd3) begin
            settle <= settle + 1'b1;
          end else begin
            admitted <= 1'b0;
            if (!queue_in_reset) begin
              discard <= 1'b0;
              if (queue_room >= need) admitted     <= 1'b1;
              else                    ping_dropped <= 1'b1;
            end
            state <= WRITE_HEADER;
          end

        WRITE_HEADER: begin
          queue_wr_en   <= writing;
          queue_wr_last <= count == 3'd6;
          queue_wr_data <= record[0];
          count         <= count + 1'b1;
          if (count == 3'd6) begin
            count <= '0;
            beam  <= 2'd1;
            state <= SKIP_HEADERS;
          end
        end

        // beams 1 to 3 headers
        SKIP_HEADERS:
          if (any_stream_reset || (valid && kind != KIND_HEADER)) begin
            count <= '0;
            state <= ABORT;
          end else if (take && last) begin
            beam <= beam + 1'b1;
            if (beam == 2'd3) state <= CELLS;
          end

        // Records are written whole, so an abort waits for the boundary.
        CELLS:
          if (count == '0 && any_stream_reset) begin
            state <= ABORT;
          end else if (take) begin
            queue_wr_en   <= writing;
            queue_wr_last <= last;
            queue_wr_data <= data;
            count         <= count + 1'b1;
            if (last) begin
              count <= '0;
              beam  <= beam + 1'b1;
            end
          end else if (valid && count == '0) begin
            if (kind == KIND_TRAILER && beam == 2'd0) state <= COLLECT_TRAILER;
            else                                      state <= ABORT;
          end

        COLLECT_TRAILER:
          if (any_stream_reset) begin
            count <= '0;
            state <= ABORT;
          end else if (take) begin
            count         <= count + 1'b1;
            if (last) begin
              count <= '0;
              state <= WRITE_TRAILER;
            end
          end

        WRITE_TRAILER: begin
          queue_wr_en   <= writing;
          queue_wr_last <= count == 3'd6;
          queue_wr_data <= record[0];
          count         <= count + 1'b1;
          if (count == 3'd6) begin
            ping_written <= writing;
            count        <= '0;
            beam         <= 2'd1;
            state        <= SKIP_TRAILERS;
          end
        end

        SKIP_TRAILERS:
          if (any_stream_reset || (valid && kind == KIND_HEADER)) begin
            state <= FLUSH;
          end else if (take && last && kind == KIND_TRAILER) begin
            beam <= beam + 1'b1;
            if (beam == 2'd3) state <= COLLECT_HEADER;
          end

        // trailer with the aborted flag and no drop recorded
        ABORT: begin
          queue_wr_en   <= writing;
          queue_wr_last <= count == 3'd6;
          queue_wr_data <= aborted_word;
          count         <= count + 1'b1;
          if (count == 3'd6) begin
            ping_written <= writing;
            count        <= '0;
            state        <= FLUSH;
          end
        end

        FLUSH:
          if (!any_stream_reset) begin
            beam     <= '0;
            count    <= '0;
            admitted <= 1'b0;
            state    <= COLLECT_HEADER;
          end

        default: state <= FLUSH;
      endcase
    end

endmodule
