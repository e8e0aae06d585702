// ===========================================================================
// drop_tracker.sv  Per-ping card dropout flags and trailer
// ===========================================================================

module drop_tracker
  import bf_pkg::*;
(
  input  logic         clk_dp,
  input  logic         rst_dp,
  input  logic [7:0]   rel_valid,
  input  logic [7:0]   rel_good,
  input  logic [31:0]  rel_n,
  input  logic         desc_valid,
  input  logic [224:0] desc_data,
  output logic [7:0]   zero,
  output logic [7:0]   dropped,
  output logic [7:0]   drop_toggle,
  output logic         trailer_valid,
  output logic [223:0] trailer_data
);

  localparam logic [23:0] NOT_DROPPED = 24'hFF_FFFF;

  // Every card releases in the same cycle, so card 0 stands for all.
  logic strobe;

  assign strobe = rel_valid[0];

  // =========================================================================
  // Descriptor decode
  // =========================================================================

  // The next descriptor comes while the current ping still owns samples,
  // so it waits here as the pending ping until its first sample is released.
  // N = CELLS * CELL_LENGTH is formed by shift and add over eight cycles.
  logic        pend_valid, decoding, pend_taken;
  logic [31:0] pend_ns, pend_end, pend_window_end;
  logic [29:0] pend_period;
  logic [15:0] pend_number, pend_lead;
  logic [8:0]  cells;
  logic [7:0]  cell_length;
  logic [3:0]  decode_step;
  logic [16:0] window_length;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      pend_valid      <= 1'b0;
      decoding        <= 1'b0;
      pend_ns         <= '0;
      pend_end        <= '0;
      pend_window_end <= '0;
      pend_period     <= '0;
      pend_number     <= '0;
      pend_lead       <= '0;
      cells           <= '0;
      cell_length     <= '0;
      decode_step     <= '0;
      window_length   <= '0;
    end else if (desc_valid) begin
      pend_valid    <= 1'b0;
      decoding      <= 1'b1;
      pend_ns       <= {desc_data[93:64], 2'b00};
      pend_period   <= desc_data[221:192];
      pend_number   <= desc_data[15:0];
      pend_lead     <= desc_data[127:112] + desc_data[111:96];
      cells         <= {1'b0, desc_data[23:16]} + 9'd1;
      cell_length   <= desc_data[159:152];
      decode_step   <= '0;
      window_length <= '0;
    end else if (decoding) begin
      decode_step <= decode_step + 1'b1;
      if (!decode_step[3] && cell_length[decode_step[2:0]])
        window_length <= window_length + (17'(cells) << decode_step[2:0]);

      // ping end 4 * (ms + PERIOD), window end 4 * (mw + N) in two steps
      if (decode_step == 4'd8) begin
        pend_end        <= pend_ns + {pend_period, 2'b00};
        pend_window_end <= pend_ns + {14'd0, pend_lead, 2'b00};
      end
      if (decode_step == 4'd9) begin
        pend_window_end <= pend_window_end + {13'd0, window_length, 2'b00};
        decoding        <= 1'b0;
        pend_valid      <= 1'b1;
      end
    end else if (pend_taken) begin
      pend_valid <= 1'b0;
    end

  // =========================================================================
  // Tests for the next release
  // =========================================================================

  // rel_n steps by one at every release after the first, so the ping tests
  // for the next index are made in the cycles between releases. zero then
  // depends on rel_good through one gate, which matters because the cards
  // sit at both sides of the die.
  logic        cur_valid, trailer_sent;
  logic [31:0] cur_ns, cur_end, cur_window_end, n_next;
  logic [15:0] cur_number;
  logic [31:0] to_pend, to_cur_end, to_cur, to_pend_window, to_cur_window;
  logic        start_next, end_next, in_window_next, last_next;
  logic [23:0] index_next;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      to_pend        <= '0;
      to_cur_end     <= '0;
      to_cur         <= '0;
      to_pend_window <= '0;
      to_cur_window  <= '0;
      start_next     <= 1'b0;
      end_next       <= 1'b0;
      in_window_next <= 1'b0;
      last_next      <= 1'b0;
      index_next     <= '0;
    end else begin
      to_pend        <= n_next - pend_ns;
      to_cur_end     <= n_next - cur_end;
      to_cur         <= n_next - cur_ns;
      to_pend_window <= n_next - pend_window_end;
      to_cur_window  <= n_next - cur_window_end;

      start_next <= pend_valid && !to_pend[31];
      end_next   <= cur_valid && !to_cur_end[31] && !(pend_valid && !to_pend[31]);
      if (pend_valid && !to_pend[31]) begin
        in_window_next <= to_pend_window[31];
        last_next      <= to_pend_window == 32'hFFFF_FFFF;
        index_next     <= to_pend[23:0];
      end else begin
        in_window_next <= to_cur_window[31];
        last_next      <= to_cur_window == 32'hFFFF_FFFF;
        index_next     <= to_cur[23:0];
      end
    end

  // =========================================================================
  // Current ping
  // =========================================================================

  logic [7:0]  recorded, dropped_before, new_drop;
  logic [23:0] drop_index [8];
  logic        active;

  assign active         = start_next || (cur_valid && !end_next);
  assign dropped_before = (start_next || end_next) ? 8'd0 : dropped;
  assign new_drop       = active ? ~rel_good & ~dropped_before : 8'd0;
  assign zero           = ~rel_good | dropped_before;
  assign pend_taken     = strobe && start_next;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      n_next         <= '0;
      cur_valid      <= 1'b0;
      cur_ns         <= '0;
      cur_end        <= '0;
      cur_window_end <= '0;
      cur_number     <= '0;
      trailer_sent   <= 1'b0;
      dropped        <= '0;
      recorded       <= '0;
      trailer_valid  <= 1'b0;
      for (int k = 0; k < 8; k++) drop_index[k] <= NOT_DROPPED;
    end else begin
      trailer_valid <= 1'b0;

      if (strobe) begin
        n_next <= rel_n + 1'b1;

        if (start_next) begin
          cur_valid      <= 1'b1;
          cur_ns         <= pend_ns;
          cur_end        <= pend_end;
          cur_window_end <= pend_window_end;
          cur_number     <= pend_number;
          trailer_sent   <= 1'b0;
        end else if (end_next) begin
          cur_valid <= 1'b0;
        end

        dropped <= active ? dropped_before | ~rel_good : 8'd0;

        for (int k = 0; k < 8; k++)
          if (new_drop[k] && in_window_next && (start_next || !trailer_sent)) begin
            recorded[k]   <= 1'b1;
            drop_index[k] <= index_next;
          end else if (start_next) begin
            recorded[k]   <= 1'b0;
            drop_index[k] <= NOT_DROPPED;
          end

        // the trailer follows the release of frame 4 * (mw + N) - 1
        if (active && last_next && (start_next || !trailer_sent)) begin
          trailer_sent  <= 1'b1;
          trailer_valid <= 1'b1;
        end
      end
    end

  // One toggle per card flips on each new drop, the first sample of a ping
  // included, where the dropped flag can stay high across the boundary.
  // The toggles have no reset, because a clk_dp reset that cleared them
  // would look like a drop in clk_ctl. Each flips from one reset flop of
  // its own, so a reset can suppress an event but never make one.
  logic [7:0] drop_event;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) drop_event <= '0;
    else        drop_event <= strobe ? new_drop : 8'd0;

  /* verilator lint_off PROCASSINIT */
  logic [7:0] card_toggle = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_dp)
    card_toggle <= card_toggle ^ drop_event;

  assign drop_toggle = card_toggle;

  // =========================================================================
  // Trailer words
  // =========================================================================

  always_comb begin
    trailer_data[31:0] = {TYPE_TRAILER, 3'd0, 1'b0, recorded, cur_number};
    for (int k = 0; k < 8; k++)
      trailer_data[32 + 24 * k +: 24] = drop_index[k];
  end

endmodule
