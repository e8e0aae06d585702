// ===========================================================================
// downlink_tx.sv  Card downlink frames into the ODDRX1F cells
// ===========================================================================

module downlink_tx
  import bf_pkg::*;
(
  input  logic        clk_dl,
  input  logic        rst_dl,
  input  logic        rst_timebase,
  input  logic        frame_load,
  input  logic [23:0] frame_fields,
  output logic [1:0]  dl_d0,
  output logic [1:0]  dl_d1
);

  function automatic logic [7:0] crc8(input logic [31:0] bits);
    logic [7:0] crc;
    crc = CRC_INIT;
    for (int i = 31; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? CRC_POLY : 8'h00);
    return crc;
  endfunction

  logic [31:0] covered;
  logic [39:0] frame, shifter;

  assign covered = {DL_SYNC, frame_fields};
  assign frame   = {covered, crc8(covered)};

  // A clk_dl reset takes effect only at a frame load, so that a frame is
  // sent whole or as 40 low bits and no cut frame can pass the check at a
  // card. The reset begins asynchronously, so it is seen through a
  // synchronizer. Only the timebase reset, which restarts the index, clears
  // the serializer at once.
  logic in_reset, hold;

  always_ff @(posedge clk_dl or posedge rst_dl)
    if (rst_dl) in_reset <= 1'b1;
    else        in_reset <= 1'b0;

  sync_bit reset_view (.clk(clk_dl), .rst(rst_timebase), .d(in_reset), .q(hold));

  // The serializer loads on the edge that enters the last cycle of a card
  // sample period, so that the output registers show bits 39 and 38 in its
  // first cycle.
  always_ff @(posedge clk_dl or posedge rst_timebase)
    if (rst_timebase) begin
      shifter <= '0;
      dl_d0   <= '0;
      dl_d1   <= '0;
    end else begin
      if (frame_load) shifter <= hold ? '0 : frame;
      else            shifter <= {shifter[37:0], 2'b00};
      dl_d0 <= {2{shifter[39]}};
      dl_d1 <= {2{shifter[38]}};
    end

endmodule
