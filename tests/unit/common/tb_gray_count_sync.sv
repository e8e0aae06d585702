// ===========================================================================
// tb_gray_count_sync.sv  Gray count crossing against the source count
// ===========================================================================

module tb_gray_count_sync;
  logic a=0,b=0,ra=1,rb=1; logic [31:0] c=0; logic [31:0] d;
  logic [14:0] c15=0; logic [14:0] d15; logic [3:0] c4=0; logic [3:0] d4;
  gray_count_sync #(.WIDTH(32)) u (.src_clk(a), .src_rst(ra), .src_count(c), .dst_clk(b), .dst_rst(rb), .dst_count(d));
  gray_count_sync #(.WIDTH(15)) u15 (.src_clk(a), .src_rst(ra), .src_count(c15), .dst_clk(b), .dst_rst(rb), .dst_count(d15));
  gray_count_sync #(.WIDTH(4)) u4 (.src_clk(a), .src_rst(ra), .src_count(c4), .dst_clk(b), .dst_rst(rb), .dst_count(d4));
  int errors=0;
  initial begin
    #1 ra=0; rb=0;
    repeat (20000) begin
      c = $urandom; c15 = $urandom; c4 = $urandom;
      #1 a=1; #1 a=0; repeat (3) begin #1 b=1; #1 b=0; end
      if (d !== c || d15 !== c15 || d4 !== c4) begin errors++; if (errors < 4) $display("mismatch %h %h", c, d); end
    end
    if (errors) $display("FAIL %0d", errors); else $display("PASS"); $finish;
  end
endmodule
