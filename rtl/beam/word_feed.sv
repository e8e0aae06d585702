// ===========================================================================
// word_feed.sv  Wide word sent as a train of 32-bit words
// ===========================================================================

module word_feed #(
  parameter int WORDS = 7,
  // HOLD keeps a copy of data at load, for a source that may change it
  parameter bit HOLD  = 1'b1,
  // A feed without a copy reads its source until word WORDS-1 leaves, so its
  // source must not change before then. MIN_LOAD_GAP > 0 states that a load
  // comes at least that many cycles after the last one, and simulation
  // fails on a closer load. 0 allows a load during a train.
  parameter int MIN_LOAD_GAP = 0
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

`ifndef SYNTHESIS
  // The sequencer keeps the descriptor strobes one ping period apart
  // (RTL structure, section 2.4); this checks it in every simulation that
  // holds the feed. Checked only once a reset has been seen, because a
  // simulator with a random initial state may clock the feed before.
  if (MIN_LOAD_GAP > 0) begin : load_gap_check
    bit reset_seen;
    int since_load;

    initial reset_seen = 1'b0;

    always @(posedge clk or posedge rst)
      if (rst) begin
        reset_seen <= 1'b1;
        since_load <= MIN_LOAD_GAP;
      end else if (reset_seen) begin
        assert (!(load && since_load < MIN_LOAD_GAP))
          else $fatal(1, "word_feed: load %0d cycles after the last one, at least %0d needed",
                      since_load, MIN_LOAD_GAP);
        if (load)                          since_load <= 1;
        else if (since_load < MIN_LOAD_GAP) since_load <= since_load + 1;
      end
  end
`endif

endmodule
