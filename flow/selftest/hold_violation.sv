// ===========================================================================
// hold_violation.sv  Capture clock delayed through fabric routing
// ===========================================================================

// A LUT4 kept as a cell, so that each clock has its own buffer that the
// placer can be told where to put.
(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule

module hold_violation (
  input  logic       clk,
  input  logic       d,
  output logic       q,
  output logic       toggle
);
  logic launch_clk, capture_clk;
  logic launch, capture;
  logic launch_toggle, capture_toggle;

  // Clock buffers
  (* keep *) LUT4 #(.INIT(16'hAAAA)) launch_buffer  (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(launch_clk));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) capture_buffer (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(capture_clk));

  // One-flop path between the two clocks
  always_ff @(posedge launch_clk) launch <= d;
  always_ff @(posedge capture_clk) capture <= launch;

  // A path inside each clock, so that both report a frequency. Each clock
  // drives two flops only, because nextpnr puts a clock with more loads on
  // a global line, whose tree hides the placement of the buffer.
  always_ff @(posedge launch_clk) launch_toggle <= ~launch_toggle;
  always_ff @(posedge capture_clk) capture_toggle <= ~capture_toggle;

  assign q      = capture;
  assign toggle = launch_toggle ^ capture_toggle;
endmodule
