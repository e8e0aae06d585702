// ===========================================================================
// beam_datapath.sv  Element history, interpolator, rotation and sum
// ===========================================================================

module beam_datapath #(
  parameter INTERP_FILE = "rtl/tables/interp.hex"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  hist_wr_en,
  input  logic [8:0]  hist_wr_addr,
  input  logic [35:0] hist_wr_data,

  input  logic        coef_wr_en,
  input  logic [7:0]  coef_wr_addr,
  input  logic [40:0] coef_wr_data,

  input  logic        issue_valid,
  input  logic        issue_bank,
  input  logic [6:0]  issue_element,
  input  logic [7:0]  issue_index,

  output logic        result_valid,
  output logic        result_clamp,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic        tag_mismatch
);

  // Stage k of valid, first and last belongs to the data registers named _k
  localparam int STAGES = 17;

  // ---------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------

  function automatic logic [17:0] sat18(input logic [20:0] value);
    if (value[20:17] == {4{value[20]}}) return value[17:0];
    return value[20] ? 18'h20000 : 18'h1FFFF;
  endfunction

  function automatic logic [15:0] sat16(input logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) return value[15:0];
    return value[20] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic clamps16(input logic [20:15] value);
    return value != {6{value[20]}};
  endfunction

  // ---------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------

  logic [STAGES:1]   valid_p, last_p;
  logic [STAGES-1:1] first_p;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_p <= '0;
      first_p <= '0;
      last_p  <= '0;
    end else begin
      valid_p <= {valid_p[STAGES-1:1], issue_valid};
      first_p <= {first_p[STAGES-2:1], issue_valid && issue_element == 7'd0};
      last_p  <= {last_p[STAGES-1:1],  issue_valid && issue_element == 7'd127};
    end
  end

  // ---------------------------------------------------------------------
  // Coefficient RAM, bank in the top address bit
  // ---------------------------------------------------------------------

  logic        coef_wr_en_r;
  logic [7:0]  coef_wr_addr_r;
  logic [40:0] coef_wr_data_r;
  logic [40:0] coef_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) coef_wr_en_r <= 1'b0;
    else     coef_wr_en_r <= coef_wr_en;
  end

  // keep stops Yosys merging this copy with those of the other units
  (* keep *)
  always_ff @(posedge clk) begin
    coef_wr_addr_r <= coef_wr_addr;
    coef_wr_data_r <= coef_wr_data;
  end

  beam_ram #(.WIDTH(41), .DEPTH(256)) u_coef (
    .wr_clk  (clk),
    .wr_en   (coef_wr_en_r),
    .wr_addr (coef_wr_addr_r),
    .wr_data (coef_wr_data_r),
    .rd_clk  (clk),
    .rd_addr ({issue_bank, issue_element}),
    .rd_data (coef_2)
  );

  // ---------------------------------------------------------------------
  // Tap addresses
  // ---------------------------------------------------------------------

  // Tap t of output j is sample j - D_int + 1 - t. Bank k holds the tap
  // whose sample index is k modulo 4: from the block of base = j - D_int + 1
  // when k <= base[1:0], otherwise from the block before it.
  logic [6:0]  element_1, element_2, element_3;
  logic [7:0]  index_next_1, index_back_1, index_next_2, index_back_2;
  logic [7:0]  base_3;
  logic [7:2]  base_back_3;
  logic [5:0]  phase_3, phase_4, phase_5, phase_6, phase_7;
  logic [8:0]  hist_rd_addr_4 [4];
  logic [3:0]  tag_4 [4];
  logic [1:0]  rotate_4;

  always_ff @(posedge clk) begin
    element_1    <= issue_element;
    index_next_1 <= issue_index + 8'd1;
    index_back_1 <= issue_index - 8'd3;

    element_2    <= element_1;
    index_next_2 <= index_next_1;
    index_back_2 <= index_back_1;

    element_3    <= element_2;
    base_3       <= index_next_2 - {5'd0, coef_2[40:38]};
    base_back_3  <= 6'((index_back_2 - {5'd0, coef_2[40:38]}) >> 2);
    phase_3      <= coef_2[37:32];

    for (int k = 0; k < 4; k++) begin
      if (k > int'(base_3[1:0])) begin
        hist_rd_addr_4[k] <= {element_3, base_back_3[3:2]};
        tag_4[k]          <= base_back_3[7:4];
      end else begin
        hist_rd_addr_4[k] <= {element_3, base_3[3:2]};
        tag_4[k]          <= base_3[7:4];
      end
    end
    rotate_4 <= base_3[1:0];
    phase_4  <= phase_3;
  end

  // ---------------------------------------------------------------------
  // History banks
  // ---------------------------------------------------------------------

  logic [35:0] hist_6 [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    beam_ram #(.WIDTH(36), .DEPTH(512)) u_hist (
      .wr_clk  (clk),
      .wr_en   (hist_wr_en[k]),
      .wr_addr (hist_wr_addr),
      .wr_data (hist_wr_data),
      .rd_clk  (clk),
      .rd_addr (hist_rd_addr_4[k]),
      .rd_data (hist_6[k])
    );
  end

  // ---------------------------------------------------------------------
  // Interpolator phases
  // ---------------------------------------------------------------------

  // 64 x 4 taps in LUTs, a few hundred LUT4 that spare two EBR per beam
  logic [15:0] interp_table [256];
  logic [15:0] interp_8 [4];

  // The path is relative to the working directory of the tool, which is
  // the repository root for every flow and testbench of the project.
  initial $readmemh(INTERP_FILE, interp_table);

  always_ff @(posedge clk) begin
    phase_5 <= phase_4;
    phase_6 <= phase_5;
    phase_7 <= phase_6;
    for (int t = 0; t < 4; t++) interp_8[t] <= interp_table[{phase_7, 2'(t)}];
  end

  // ---------------------------------------------------------------------
  // Wc and ws delay line
  // ---------------------------------------------------------------------

  // Consumed at stage 13 together with u
  localparam int WEIGHT_DELAY = 11;
  logic [15:0] wc_line [WEIGHT_DELAY];
  logic [15:0] ws_line [WEIGHT_DELAY];

  always_ff @(posedge clk) begin
    wc_line[0] <= coef_2[31:16];
    ws_line[0] <= coef_2[15:0];
    for (int k = 1; k < WEIGHT_DELAY; k++) begin
      wc_line[k] <= wc_line[k-1];
      ws_line[k] <= ws_line[k-1];
    end
  end

  // ---------------------------------------------------------------------
  // Tag check and tap order
  // ---------------------------------------------------------------------

  logic [3:0]  tag_5 [4], tag_6 [4];
  logic [1:0]  rotate_5, rotate_6, rotate_7;
  logic [3:0]  match_7;
  logic [31:0] data_7 [4], tap_8 [4];
  logic        mismatch_8;

  always_ff @(posedge clk) begin
    rotate_5 <= rotate_4;
    rotate_6 <= rotate_5;
    rotate_7 <= rotate_6;
    for (int k = 0; k < 4; k++) begin
      tag_5[k]   <= tag_4[k];
      tag_6[k]   <= tag_5[k];
      match_7[k] <= hist_6[k][35:32] == tag_6[k];
    end

    // Tap t sits in bank (j - D_int + 1 - t) modulo 4, zero on a stale tag
    for (int t = 0; t < 4; t++) begin
      data_7[t] <= hist_6[rotate_6 - 2'(t)][31:0];
      tap_8[t]  <= match_7[rotate_7 - 2'(t)] ? data_7[t] : 32'd0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) mismatch_8 <= 1'b0;
    else     mismatch_8 <= valid_p[7] && match_7 != 4'hF;
  end

  assign tag_mismatch = mismatch_8;

  // ---------------------------------------------------------------------
  // Interpolator
  // ---------------------------------------------------------------------

  // Products are below 2**31 in magnitude, so the DSP's upper bits are copies
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_i_10 [4], product_q_10 [4];
  logic signed [33:0] sum_i_12, sum_q_12;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [32:0] pair_i_11 [2], pair_q_11 [2];
  logic [17:0]        u_i_13, u_q_13;

  for (genvar t = 0; t < 4; t++) begin : g_interp_mult
    beam_mult u_mult_i (
      .clk (clk),
      .a   (18'($signed(interp_8[t]))),
      .b   (18'($signed(tap_8[t][31:16]))),
      .p   (product_i_10[t])
    );

    beam_mult u_mult_q (
      .clk (clk),
      .a   (18'($signed(interp_8[t]))),
      .b   (18'($signed(tap_8[t][15:0]))),
      .p   (product_q_10[t])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pair_i_11[k] <= product_i_10[2*k][32:0] + product_i_10[2*k+1][32:0];
      pair_q_11[k] <= product_q_10[2*k][32:0] + product_q_10[2*k+1][32:0];
    end

    sum_i_12 <= 34'(pair_i_11[0]) + 34'(pair_i_11[1]);
    sum_q_12 <= 34'(pair_q_11[0]) + 34'(pair_q_11[1]);

    u_i_13 <= sat18({sum_i_12[33], sum_i_12[33:14]} + 21'(sum_i_12[13]));
    u_q_13 <= sat18({sum_q_12[33], sum_q_12[33:14]} + 21'(sum_q_12[13]));
  end

  // ---------------------------------------------------------------------
  // Rotation and weight
  // ---------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] ui_wc_15, uq_ws_15, ui_ws_15, uq_wc_15;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [34:0] v_i_16, v_q_16;
  logic signed [17:0] wc_13, ws_13;

  assign wc_13 = 18'($signed(wc_line[WEIGHT_DELAY-1]));
  assign ws_13 = 18'($signed(ws_line[WEIGHT_DELAY-1]));

  beam_mult u_mult_iwc (.clk (clk), .a (u_i_13), .b (wc_13), .p (ui_wc_15));
  beam_mult u_mult_qws (.clk (clk), .a (u_q_13), .b (ws_13), .p (uq_ws_15));
  beam_mult u_mult_iws (.clk (clk), .a (u_i_13), .b (ws_13), .p (ui_ws_15));
  beam_mult u_mult_qwc (.clk (clk), .a (u_q_13), .b (wc_13), .p (uq_wc_15));

  always_ff @(posedge clk) begin
    v_i_16 <= ui_wc_15[34:0] - uq_ws_15[34:0];
    v_q_16 <= ui_ws_15[34:0] + uq_wc_15[34:0];
  end

  // ---------------------------------------------------------------------
  // Sum over the elements and output rounding
  // ---------------------------------------------------------------------

  logic signed [41:0] acc_i_17, acc_q_17;
  logic [20:0]        round_i_18, round_q_18;
  logic               total_18;

  always_ff @(posedge clk) begin
    acc_i_17 <= (first_p[16] ? 42'sd0 : acc_i_17) + 42'(v_i_16);
    acc_q_17 <= (first_p[16] ? 42'sd0 : acc_q_17) + 42'(v_q_16);
  end

  always_ff @(posedge clk) begin
    if (valid_p[17] && last_p[17]) begin
      round_i_18 <= {acc_i_17[41], acc_i_17[41:22]} + 21'(acc_i_17[21]);
      round_q_18 <= {acc_q_17[41], acc_q_17[41:22]} + 21'(acc_q_17[21]);
    end
    if (total_18) begin
      result_i     <= sat16(round_i_18);
      result_q     <= sat16(round_q_18);
      result_clamp <= clamps16(round_i_18[20:15]) || clamps16(round_q_18[20:15]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      total_18     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      total_18     <= valid_p[17] && last_p[17];
      result_valid <= total_18;
    end
  end

endmodule
