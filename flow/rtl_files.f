# ===========================================================================
# rtl_files.f  Sources of bf_top in compile order
# ===========================================================================

# ---- packages -------------------------------------------------------------
rtl/bf_pkg.sv
rtl/host/host_pkg.sv

# ---- library --------------------------------------------------------------
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/cdc_word.sv
rtl/common/async_fifo.sv
rtl/common/gray_count_sync.sv
rtl/common/pipe_stage.sv

# ---- card links -----------------------------------------------------------
rtl/link/link_lane.sv
rtl/link/link_rx.sv
rtl/link/drop_tracker.sv

# ---- demodulators ---------------------------------------------------------
rtl/demod/demod.sv
rtl/demod/dp_ping.sv
rtl/demod/bus_stage.sv
rtl/demod/element_bus.sv

# ---- beams ----------------------------------------------------------------
rtl/beam/beam_ram.sv
rtl/beam/beam_rom.sv
rtl/beam/beam_mult.sv
rtl/beam/beam_cells.sv
rtl/beam/beam_datapath.sv
rtl/beam/word_feed.sv
rtl/beam/beam_unit.sv
rtl/beam/coef_gen.sv

# ---- estimators -----------------------------------------------------------
rtl/est/phase_cordic.sv
rtl/est/acorr.sv
rtl/est/result_writer.sv
rtl/est/result_queue.sv
rtl/est/capture_buffer.sv
rtl/est/est_top.sv

# ---- host port ------------------------------------------------------------
rtl/host/qspi_front.sv
rtl/host/prefetch_fifo.sv
rtl/host/host_port.sv
rtl/host/reg_bank.sv
rtl/host/host_top.sv

# ---- sequencer ------------------------------------------------------------
rtl/seq/sequencer.sv
rtl/seq/downlink_tx.sv
rtl/seq/seq_top.sv

# ---- top ------------------------------------------------------------------
rtl/top/bf_clocks.sv
rtl/top/bf_resets.sv
rtl/top/bf_top.sv
