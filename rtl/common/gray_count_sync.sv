// ===========================================================================
// gray_count_sync.sv  Counter carried across clocks as Gray code
// ===========================================================================

module gray_count_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  // source register
  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);

  // The routed skew between bits of src_gray must stay below one src_clk
  // period, so that the destination never samples two steps at once.
  (* async_reg = "true" *) logic [WIDTH-1:0] meta, gray;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      meta <= '0;
      gray <= '0;
    end else begin
      meta <= src_gray;
      gray <= meta;
    end

  // Gray to binary as a suffix XOR, four bits per level. The plain form
  // ^(gray >> i) was mapped as one XOR chain, 10 LUTs deep for the 32-bit
  // timebase, and the kept levels stop the mapper from chaining them again.
  localparam int LEVELS = (WIDTH <= 4) ? 1 : (WIDTH <= 16) ? 2 : (WIDTH <= 64) ? 3 : 4;

  (* keep *) logic [WIDTH-1:0] suffix [LEVELS+1];
  logic [WIDTH-1:0] binary;

  always_comb begin
    suffix[0] = gray;
    for (int level = 0; level < LEVELS; level++)
      for (int i = 0; i < WIDTH; i++) begin
        suffix[level+1][i] = suffix[level][i];
        for (int k = 1; k < 4; k++)
          if (i + k * (1 << (2 * level)) < WIDTH)
            suffix[level+1][i] = suffix[level+1][i] ^ suffix[level][i + k * (1 << (2 * level))];
      end
    binary = suffix[LEVELS];
  end

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_count <= '0;
    else         dst_count <= binary;

endmodule
