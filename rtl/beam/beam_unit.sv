// ===========================================================================
// beam_unit.sv  Beam history, weighted sum and beam stream
// ===========================================================================

module beam_unit
  import bf_pkg::*;
#(
  // BEAM names the instance only, the top level decodes coef_wr_beam
  /* verilator lint_off UNUSEDPARAM */
  parameter int BEAM        = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter     INTERP_FILE = "rtl/tables/interp.hex"
) (
  input  logic         clk_dp,
  input  logic         rst_dp,

  input  logic         bus_valid,
  input  logic [6:0]   bus_element,
  input  logic [7:0]   bus_m,
  input  logic [15:0]  bus_i,
  input  logic [15:0]  bus_q,

  input  logic [31:0]  n_local,
  input  logic         desc_word_valid,
  input  logic [2:0]   desc_word_index,
  input  logic [31:0]  desc_word,

  input  logic         coef_wr_en,
  input  logic         coef_wr_bank,
  input  logic [6:0]   coef_wr_element,
  input  logic [40:0]  coef_wr_data,

  input  logic         trailer_word_valid,
  input  logic [2:0]   trailer_word_index,
  input  logic [31:0]  trailer_word,

  output logic         stream_wr_en,
  output logic [35:0]  stream_wr_data,
  input  logic         stream_full,
  input  logic         stream_in_reset,

  output logic         tag_error
);

  // =========================================================================
  // Element bus into the history
  // =========================================================================

  // Every input that the four units share is registered in a copy of the
  // unit's own. keep stops Yosys merging the copies of the four units,
  // because one merged register pulled the control of every unit into one
  // area, the most congested of the die.
  logic        bus_valid_r;
  logic [6:0]  bus_element_r;
  logic [7:0]  bus_m_r;
  logic [15:0] bus_i_r, bus_q_r;
  logic [3:0]  hist_wr_en;
  logic [8:0]  hist_wr_addr;
  logic [35:0] hist_wr_data;

  (* keep *)
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) bus_valid_r <= 1'b0;
    else        bus_valid_r <= bus_valid;

  (* keep *)
  always_ff @(posedge clk_dp) begin
    bus_element_r <= bus_element;
    bus_m_r       <= bus_m;
    bus_i_r       <= bus_i;
    bus_q_r       <= bus_q;
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) hist_wr_en <= 4'd0;
    else        hist_wr_en <= bus_valid_r ? 4'd1 << bus_m_r[1:0] : 4'd0;

  always_ff @(posedge clk_dp) begin
    hist_wr_addr <= {bus_element_r, bus_m_r[3:2]};
    hist_wr_data <= {bus_m_r[7:4], bus_i_r, bus_q_r};
  end

  // =========================================================================
  // Descriptors
  // =========================================================================

  // The header and trailer arrive as trains of seven 32-bit words (word
  // index 0 first) and are kept in LUT RAM, so that no wide word is shared
  // between the units. A train that is cut short by a reset of the unit or
  // started again at word 0 is not taken.
  logic        desc_valid_r, trailer_valid_r;
  logic [2:0]  desc_index_r, trailer_index_r;
  logic [31:0] desc_word_r, trailer_word_r;

  (* keep *)
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      desc_valid_r    <= 1'b0;
      trailer_valid_r <= 1'b0;
    end else begin
      desc_valid_r    <= desc_word_valid;
      trailer_valid_r <= trailer_word_valid;
    end

  (* keep *)
  always_ff @(posedge clk_dp) begin
    desc_index_r    <= desc_word_index;
    desc_word_r     <= desc_word;
    trailer_index_r <= trailer_word_index;
    trailer_word_r  <= trailer_word;
  end

  // A descriptor waits until the previous window has closed. Within the
  // limits on PERIOD the next one arrives only after that, so one entry is
  // enough, and a later arrival replaces a waiting one. The header RAM has
  // two slots, the one of the running ping (run_slot) and the other, which
  // a new descriptor is written into.
  logic        pending_valid;
  logic        take_desc;
  logic        desc_loading, desc_first, desc_last, desc_break;
  logic [2:0]  desc_expect;
  logic        run_slot, desc_slot;
  logic        header_wr_en;
  logic [3:0]  header_wr_addr;
  logic [31:0] header_wr_data;
  logic [31:0] header_ram [16];
  logic [31:0] header_next;

  // A train is taken only if words 0 to 6 arrive in consecutive cycles in
  // order. Any other word or a gap ends the train without a pending entry.
  assign desc_first = desc_valid_r && desc_index_r == 3'd0;
  assign desc_break = desc_loading && !desc_first && !(desc_valid_r && desc_index_r == desc_expect);
  assign desc_last  = desc_valid_r && desc_index_r == 3'd6 && desc_loading && !desc_break;

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      pending_valid <= 1'b0;
      desc_loading  <= 1'b0;
      desc_expect   <= 3'd0;
      desc_slot     <= 1'b0;
      run_slot      <= 1'b0;
      header_wr_en  <= 1'b0;
    end else begin
      header_wr_en <= desc_first || (desc_valid_r && desc_loading);

      if (take_desc) run_slot <= !run_slot;

      if (desc_first) begin
        desc_loading <= 1'b1;
        desc_expect  <= 3'd1;
        desc_slot    <= take_desc ? run_slot : !run_slot;
      end else if (desc_last || desc_break) begin
        desc_loading <= 1'b0;
      end else if (desc_loading) begin
        desc_expect  <= desc_expect + 3'd1;
      end

      if (desc_first)     pending_valid <= 1'b0;
      else if (desc_last) pending_valid <= 1'b1;
      else if (take_desc) pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_dp) begin
    header_wr_addr <= {desc_first ? (take_desc ? run_slot : !run_slot) : desc_slot, desc_index_r};
    header_wr_data <= desc_word_r;
    if (header_wr_en) header_ram[header_wr_addr] <= header_wr_data;
  end

  // Fields of the waiting descriptor
  logic [15:0]  pend_ping_number;
  logic [7:0]   pend_cells_minus1;
  logic [31:0]  pend_ping_start;
  logic [15:0]  pend_tx_length, pend_blanking;
  logic [7:0]   pend_cell_length;

  always_ff @(posedge clk_dp)
    if (desc_first || (desc_valid_r && desc_loading))
      case (desc_index_r)
        3'd0: {pend_cells_minus1, pend_ping_number} <= desc_word_r[23:0];
        3'd2: pend_ping_start                       <= desc_word_r;
        3'd3: {pend_tx_length, pend_blanking}       <= desc_word_r;
        3'd4: pend_cell_length                      <= desc_word_r[31:24];
        default: ;
      endcase

  // Fields of the descriptor that runs
  logic [15:0]  ping_number;
  logic [7:0]   cells_minus1;
  logic [31:0]  ping_start;
  logic [15:0]  tx_length, blanking;
  logic [7:0]   cell_length;

  // =========================================================================
  // Read timing
  // =========================================================================

  // due_n is 4 * (j + READ_LAG) for the next output j. The comparison is
  // registered, so due is ignored for one cycle after due_n moves.
  logic [31:0] n_local_r;
  logic [31:0] due_n;
  logic        due_r, due_fresh, due;

  assign due = due_r && due_fresh;

  (* keep *)
  always_ff @(posedge clk_dp)
    n_local_r <= n_local;

  always_ff @(posedge clk_dp)
    due_r <= $signed(n_local_r - due_n) >= 0;

  // =========================================================================
  // Window sequencer
  // =========================================================================

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_LOAD,
    ST_WAIT,
    ST_HEADER,
    ST_SAMPLES,
    ST_TRAILER
  } state_t;

  state_t       state;
  logic [1:0]   load_step;
  logic [2:0]   word_count;
  logic [31:0]  out_index;
  logic [7:0]   cells_left, samples_left;
  logic         last_issued;
  logic         in_flight;
  logic         issuing;
  logic [6:0]   issue_element;
  logic [7:0]   issue_index;
  logic         trailer_have, trailer_loading, trailer_aborted;
  logic [2:0]   trailer_expect;
  logic         trailer_wr_en;
  logic [2:0]   trailer_wr_addr;
  logic [31:0]  trailer_wr_data;
  logic [31:0]  trailer_ram [8];
  logic [31:0]  trailer_next;

  logic         out_valid;
  logic [35:0]  out_data;
  logic         out_accept, out_free;
  logic         out_load;
  logic [35:0]  out_next;

  logic         result_valid, result_clamp;
  logic [15:0]  result_i, result_q;
  logic         sample_hold;
  logic [35:0]  sample_word;
  logic         tag_mismatch;
  logic         start_output;
  logic         trailer_match, trailer_abort;
  logic         trailer_first, trailer_last, trailer_break;

  assign out_accept = out_valid && (!stream_full || stream_in_reset);
  assign out_free   = !out_valid || out_accept;

  // Only the trailer of the running ping is taken, once. Its word 0 is
  // matched, words 1 to 6 follow in consecutive cycles while trailer_loading
  // is set, and trailer_have is set with the last one. A gap or a word out
  // of order ends the train untaken. The RAM write is registered, so
  // that the compare drives no write enable. An aborted trailer is not
  // stored but selected at the output.
  assign take_desc     = state == ST_IDLE && pending_valid;
  assign trailer_match = trailer_valid_r && trailer_index_r == 3'd0 && state != ST_IDLE &&
                         !trailer_have && trailer_word_r[15:0] == ping_number;
  assign start_output  = state == ST_SAMPLES && due && !in_flight && !last_issued;

  assign trailer_first = trailer_valid_r && trailer_index_r == 3'd0;
  assign trailer_break = trailer_loading && !trailer_first &&
                         !(trailer_valid_r && trailer_index_r == trailer_expect);
  assign trailer_last  = trailer_valid_r && trailer_index_r == 3'd6 && trailer_loading && !trailer_break;

  // The trailer normally arrives before the last output of the window. If
  // it is still missing at the window end, the next descriptor closes the
  // ping with the aborted trailer, so the unit never waits for a clk_dp reset.
  assign trailer_abort = state == ST_TRAILER && !trailer_have && !trailer_loading && !trailer_match &&
                         pending_valid;

  // Next stream word, read from the RAM at the word count, so that the
  // stream handshake enables only the output register
  assign header_next  = header_ram[{run_slot, word_count}];
  assign trailer_next = !trailer_aborted   ? trailer_ram[word_count] :
                        word_count == 3'd0 ? {TYPE_TRAILER, 3'b000, 1'b1, 8'h00, ping_number} :
                                             32'hFFFF_FFFF;

  always_comb begin
    out_load = 1'b0;
    out_next = sample_word;
    case (state)
      ST_HEADER: begin
        out_load = out_free;
        out_next = {KIND_HEADER, 2'b00, header_next};
      end
      ST_SAMPLES: begin
        out_load = out_free && sample_hold;
      end
      ST_TRAILER: begin
        out_load = out_free && trailer_have;
        out_next = {KIND_TRAILER, 2'b00, trailer_next};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      state           <= ST_IDLE;
      load_step       <= 2'd0;
      word_count      <= 3'd0;
      due_fresh       <= 1'b0;
      last_issued     <= 1'b0;
      in_flight       <= 1'b0;
      issuing         <= 1'b0;
      issue_element   <= 7'd0;
      sample_hold     <= 1'b0;
      trailer_have    <= 1'b0;
      trailer_loading <= 1'b0;
      trailer_expect  <= 3'd0;
      trailer_aborted <= 1'b0;
      trailer_wr_en   <= 1'b0;
      out_valid       <= 1'b0;
      tag_error       <= 1'b0;
    end else begin
      due_fresh <= 1'b1;

      // Stream output register
      if (out_load)        out_valid <= 1'b1;
      else if (out_accept) out_valid <= 1'b0;

      // Element issue, 128 cycles per output
      if (issuing) begin
        issue_element <= issue_element + 7'd1;
        if (issue_element == 7'd127) issuing <= 1'b0;
      end

      // Finished outputs
      if (result_valid) sample_hold <= 1'b1;
      else if (state == ST_SAMPLES && out_load) begin
        sample_hold <= 1'b0;
        in_flight   <= 1'b0;
      end

      // Trailer words
      trailer_wr_en <= trailer_match || (trailer_valid_r && trailer_loading && trailer_index_r != 3'd0);
      if (trailer_first) begin
        trailer_loading <= trailer_match;
        trailer_expect  <= 3'd1;
      end else if (trailer_last) begin
        trailer_loading <= 1'b0;
        trailer_have    <= 1'b1;
        trailer_aborted <= 1'b0;
      end else if (trailer_break) begin
        trailer_loading <= 1'b0;
      end else if (trailer_loading) begin
        trailer_expect  <= trailer_expect + 3'd1;
      end
      if (trailer_abort) begin
        trailer_have    <= 1'b1;
        trailer_aborted <= 1'b1;
      end

      if (tag_mismatch) tag_error <= 1'b1;

      case (state)
        ST_IDLE: begin
          if (pending_valid) begin
            state     <= ST_LOAD;
            load_step <= 2'd0;
          end
        end

        ST_LOAD: begin
          load_step <= load_step + 2'd1;
          if (load_step == 2'd2) begin
            due_fresh   <= 1'b0;
            last_issued <= 1'b0;
            state       <= ST_WAIT;
          end
        end

        ST_WAIT: begin
          if (due) begin
            state      <= ST_HEADER;
            word_count <= 3'd0;
          end
        end

        ST_HEADER: begin
          if (out_load) begin
            word_count <= word_count + 3'd1;
            if (word_count == 3'd6) state <= ST_SAMPLES;
          end
        end

        ST_SAMPLES: begin
          if (start_output) begin
            issuing       <= 1'b1;
            issue_element <= 7'd0;
            in_flight     <= 1'b1;
            due_fresh     <= 1'b0;
            if (samples_left == 8'd0 && cells_left == 8'd0) last_issued <= 1'b1;
          end
          if (last_issued && !in_flight) begin
            state      <= ST_TRAILER;
            word_count <= 3'd0;
          end
        end

        ST_TRAILER: begin
          if (out_load) begin
            word_count <= word_count + 3'd1;
            if (word_count == 3'd6) begin
              state        <= ST_IDLE;
              trailer_have <= 1'b0;
            end
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  // Window arithmetic
  always_ff @(posedge clk_dp) begin
    if (take_desc) begin
      ping_number  <= pend_ping_number;
      cells_minus1 <= pend_cells_minus1;
      ping_start   <= pend_ping_start;
      tx_length    <= pend_tx_length;
      blanking     <= pend_blanking;
      cell_length  <= pend_cell_length;
    end

    trailer_wr_addr <= trailer_index_r;
    trailer_wr_data <= trailer_word_r;
    if (trailer_wr_en) trailer_ram[trailer_wr_addr] <= trailer_wr_data;

    if (state == ST_LOAD) begin
      case (load_step)
        2'd0:    out_index <= ping_start + 32'(tx_length);
        2'd1:    out_index <= out_index + 32'(blanking);
        default: due_n     <= (out_index + 32'(READ_LAG)) << 2;
      endcase
      cells_left   <= cells_minus1;
      samples_left <= cell_length - 8'd1;
    end

    if (start_output) begin
      issue_index <= out_index[7:0];
      out_index   <= out_index + 32'd1;
      due_n       <= due_n + 32'd4;
      if (samples_left == 8'd0) begin
        cells_left   <= cells_left - 8'd1;
        samples_left <= cell_length - 8'd1;
      end else begin
        samples_left <= samples_left - 8'd1;
      end
    end

    if (result_valid) sample_word <= {KIND_SAMPLE, result_clamp, 1'b0, result_i, result_q};


    if (out_load) out_data <= out_next;
  end

  assign stream_wr_en   = out_valid && !stream_full && !stream_in_reset;
  assign stream_wr_data = out_data;

  // =========================================================================
  // Datapath
  // =========================================================================

  beam_datapath #(.INTERP_FILE(INTERP_FILE)) u_datapath (
    .clk           (clk_dp),
    .rst           (rst_dp),
    .hist_wr_en    (hist_wr_en),
    .hist_wr_addr  (hist_wr_addr),
    .hist_wr_data  (hist_wr_data),
    .coef_wr_en    (coef_wr_en),
    .coef_wr_addr  ({coef_wr_bank, coef_wr_element}),
    .coef_wr_data  (coef_wr_data),
    .issue_valid   (issuing),
    .issue_bank    (ping_number[0]),
    .issue_element (issue_element),
    .issue_index   (issue_index),
    .result_valid  (result_valid),
    .result_clamp  (result_clamp),
    .result_i      (result_i),
    .result_q      (result_q),
    .tag_mismatch  (tag_mismatch)
  );

endmodule
