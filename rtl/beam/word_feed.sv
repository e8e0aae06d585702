// ===========================================================================
// word_feed.sv  Wide word sent as a train of 32-bit words
// ===========================================================================

module word_feed #(
  parameter int WORDS = 7,
  // HOLD keeps a copy of data at load, for a source that may change it
  parameter bit HOLD  = 1'b1
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                load,
  input  logic [32*WORDS-1:0] data,

  output logic                word_valid,
  output logic [2:0]          word_index,
  output logic [31:0]         word
);

  logic [32*WORDS-1:0] held;
  logic                active;
  logic [2:0]          count;

  if (HOLD) begin : hold
    always_ff @(posedge clk)
      if (load) held <= data;
  end else begin : direct
    assign held = data;
  end

  // A load during a train starts it again at word 0
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= 1'b0;
      count      <= 3'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= active;
      if (load) begin
        active <= 1'b1;
        count  <= 3'd0;
      end else if (active) begin
        count <= count + 3'd1;
        if (count == 3'(WORDS - 1)) active <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    word_index <= count;
    word       <= held[32 * count +: 32];
  end

endmodule
