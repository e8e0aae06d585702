# ===========================================================================
# capture_buffer.lpf  Out-of-context clocks, a third above nominal
# ===========================================================================

FREQUENCY NET "clk_est"  106.7 MHz;
FREQUENCY NET "clk_ctl"  53.3 MHz;
