# ===========================================================================
# host_top.lpf  Out-of-context clocks of host_top, a third above nominal
# ===========================================================================

FREQUENCY NET "qspi_sck" 66.7 MHz;
FREQUENCY NET "clk_ctl"  53.3 MHz;
