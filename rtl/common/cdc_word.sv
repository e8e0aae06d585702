// ===========================================================================
// cdc_word.sv  Toggle handshake for a quasi-static word
// ===========================================================================

module cdc_word #(
  parameter int WIDTH      = 32,
  // DATA_RESET = 0 keeps dst_data through a reset of either side
  parameter bit DATA_RESET = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // Either reset clears both sides, so a request is never replayed or lost
  // half way. Each side releases in its own clock.
  logic src_side_rst, dst_side_rst;

  reset_sync src_reset (.clk(src_clk), .rst_in(src_rst | dst_rst), .rst_out(src_side_rst));
  reset_sync dst_reset (.clk(dst_clk), .rst_in(src_rst | dst_rst), .rst_out(dst_side_rst));

  logic             req_toggle, ack_seen;
  logic             req_seen, ack_toggle;

  // source side
  logic [WIDTH-1:0] hold;

  always_ff @(posedge src_clk or posedge src_side_rst)
    if (src_side_rst) begin
      req_toggle <= 1'b0;
      hold       <= '0;
    end else if (src_send && !src_busy) begin
      req_toggle <= ~req_toggle;
      hold       <= src_data;
    end

  sync_bit ack_sync (.clk(src_clk), .rst(src_side_rst), .d(ack_toggle), .q(ack_seen));

  assign src_busy = (req_toggle != ack_seen) || src_side_rst;

  // destination side
  // hold is stable from the toggle until the acknowledge returns, so it is
  // sampled here without a synchronizer.
  sync_bit req_sync (.clk(dst_clk), .rst(dst_side_rst), .d(req_toggle), .q(req_seen));

  always_ff @(posedge dst_clk or posedge dst_side_rst)
    if (dst_side_rst) begin
      ack_toggle <= 1'b0;
      dst_valid  <= 1'b0;
    end else begin
      dst_valid <= 1'b0;
      if (req_seen != ack_toggle) begin
        ack_toggle <= req_seen;
        dst_valid  <= 1'b1;
      end
    end

  // Both toggles are held at 0 in reset, so no word is loaded there.
  if (DATA_RESET) begin : data_reset
    always_ff @(posedge dst_clk or posedge dst_side_rst)
      if (dst_side_rst)                 dst_data <= '0;
      else if (req_seen != ack_toggle)  dst_data <= hold;
  end else begin : data_kept
    always_ff @(posedge dst_clk)
      if (req_seen != ack_toggle) dst_data <= hold;
  end

endmodule
