// ===========================================================================
// dp16kd.sv  Behavioural DP16KD for netlist simulation
// ===========================================================================

// Yosys ships DP16KD as a black box only. The model covers the modes that
// the netlist of bf_top uses: 1-bit and 18-bit ports with read before
// write, and the 36-bit mode that writes on port A and reads on port B
// (DOA bits 17:0, DOB bits 35:18). The byte enables sit on AD[1:0] in the
// 18-bit mode and on ADA[3:0] in the 36-bit mode. Any other width stops the
// simulation. The block is kept as 1,024 words of 18 bits, and INITVAL_xx
// holds words 16 xx to 16 xx + 15 at a stride of 20 bits.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
/* verilator lint_on UNUSEDPARAM */

  localparam bit WIDE  = DATA_WIDTH_A == 36;
  localparam bit ASYNC = RESETMODE == "ASYNC";

  initial
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 18 ||
          DATA_WIDTH_A == 36)) || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        (!WIDE && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE")))
      $fatal(1, "DP16KD %m: mode not modelled");

  // ---- contents -----------------------------------------------------------
  logic [17:0] memory [1024];

  function automatic logic [319:0] initval(input int j);
    case (j)
       0: initval = INITVAL_00;
       1: initval = INITVAL_01;
       2: initval = INITVAL_02;
       3: initval = INITVAL_03;
       4: initval = INITVAL_04;
       5: initval = INITVAL_05;
       6: initval = INITVAL_06;
       7: initval = INITVAL_07;
       8: initval = INITVAL_08;
       9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = '0;
    endcase
  endfunction

  initial
    for (int j = 0; j < 64; j++) begin
      logic [319:0] line;
      line = initval(j);
      for (int i = 0; i < 16; i++) memory[16 * j + i] = line[20 * i +: 18];
    end

  // ---- pins ---------------------------------------------------------------
  logic [17:0] di_a, di_b, do_a, do_b;
  logic [13:0] ad_a, ad_b;
  logic        select_a, select_b;

  assign di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

  // The last three characters of CSDECODE are the chip select bits.
  assign select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  assign select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  // ---- one port of 1 or 18 bits --------------------------------------------
  function automatic logic [17:0] read_port(input logic [13:0] address);
    if (DATA_WIDTH_A == 1) return 18'(memory[address[13:4]][address[3:0]]);
    return memory[address[13:4]];
  endfunction

  // ---- access -------------------------------------------------------------
  logic [17:0] latch_a, latch_b, out_a, out_b;
  logic        reset_a, reset_b;

  assign reset_a = WIDE ? RSTB : RSTA;
  assign reset_b = RSTB;

  if (WIDE) begin : g_wide
    logic [8:0] address_write, address_read;

    assign address_write = ad_a[13:5];
    assign address_read  = ad_b[13:5];

    always @(posedge CLKA)
      if (CEA && select_a && WEA) begin
        if (ad_a[0]) memory[2 * address_write][8:0]      <= di_a[8:0];
        if (ad_a[1]) memory[2 * address_write][17:9]     <= di_a[17:9];
        if (ad_a[2]) memory[2 * address_write + 1][8:0]  <= di_b[8:0];
        if (ad_a[3]) memory[2 * address_write + 1][17:9] <= di_b[17:9];
      end

    if (ASYNC) begin : g_async
      always @(posedge CLKB or posedge RSTB)
        if (RSTB)                   {latch_b, latch_a} <= '0;
        else if (CEB && select_b)   {latch_b, latch_a} <= {memory[2 * address_read + 1],
                                                            memory[2 * address_read]};
    end else begin : g_sync
      always @(posedge CLKB)
        if (RSTB)                   {latch_b, latch_a} <= '0;
        else if (CEB && select_b)   {latch_b, latch_a} <= {memory[2 * address_read + 1],
                                                            memory[2 * address_read]};
    end
  end else begin : g_ports
    for (genvar p = 0; p < 2; p++) begin : g_port
      logic        clock, enable, write, reset, chosen;
      logic [13:0] address;
      logic [17:0] data;
      logic [17:0] latch;

      assign clock   = p == 0 ? CLKA : CLKB;
      assign enable  = p == 0 ? CEA : CEB;
      assign write   = p == 0 ? WEA : WEB;
      assign reset   = p == 0 ? RSTA : RSTB;
      assign chosen  = p == 0 ? select_a : select_b;
      assign address = p == 0 ? ad_a : ad_b;
      assign data    = p == 0 ? di_a : di_b;

      // Read before write: the output shows the old word of a write.
      if (ASYNC) begin : g_async
        always @(posedge clock or posedge reset)
          if (reset)                  latch <= '0;
          else if (enable && chosen)  latch <= read_port(address);
      end else begin : g_sync
        always @(posedge clock)
          if (reset)                  latch <= '0;
          else if (enable && chosen)  latch <= read_port(address);
      end

      always @(posedge clock)
        if (enable && chosen && write) begin
          if (DATA_WIDTH_A == 1) begin
            memory[address[13:4]][address[3:0]] <= data[0];
          end else begin
            if (address[0]) memory[address[13:4]][8:0]  <= data[8:0];
            if (address[1]) memory[address[13:4]][17:9] <= data[17:9];
          end
        end
    end

    assign latch_a = g_port[0].latch;
    assign latch_b = g_port[1].latch;
  end

  // ---- output registers ----------------------------------------------------
  logic [17:0] register_a, register_b;
  logic        clock_a_out, enable_a_out;

  // In the 36-bit mode both halves leave through the port B read path.
  assign clock_a_out  = WIDE ? CLKB : CLKA;
  assign enable_a_out = WIDE ? OCEB : OCEA;

  always @(posedge clock_a_out)
    if (reset_a)           register_a <= '0;
    else if (enable_a_out) register_a <= latch_a;

  always @(posedge CLKB)
    if (reset_b)   register_b <= '0;
    else if (OCEB) register_b <= latch_b;

  assign do_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign do_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
