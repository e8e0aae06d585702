# ===========================================================================
# hold_violation.lpf  Pins and clock of the hold self-test
# ===========================================================================

LOCATE COMP "clk"      SITE "A12";
FREQUENCY NET "launch_clk"  100 MHz;
FREQUENCY NET "capture_clk" 100 MHz;
LOCATE COMP "d"        SITE "A13";
LOCATE COMP "q"        SITE "A14";
LOCATE COMP "toggle"   SITE "A15";
IOBUF PORT "clk"       IO_TYPE=LVCMOS33;
IOBUF PORT "d"         IO_TYPE=LVCMOS33;
IOBUF PORT "q"         IO_TYPE=LVCMOS33;
IOBUF PORT "toggle"    IO_TYPE=LVCMOS33;
