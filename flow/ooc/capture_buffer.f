# ===========================================================================
# capture_buffer.f  Sources of capture_buffer alone
# ===========================================================================

rtl/bf_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/cdc_word.sv
rtl/est/capture_buffer.sv
