// ===========================================================================
// lint.vlt  Verilator waivers for the whole design
// ===========================================================================

`verilator_config

// package constants that the model and the documents share
lint_off -rule UNUSEDPARAM -file "*rtl/bf_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/link/link_rx.sv" -match "*'CARD'*"

// outputs left open on purpose (CFLAG, FIFO flags, handshake data)
lint_off -rule PINCONNECTEMPTY

// descriptor, index and difference bits that a unit does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/drop_tracker.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_rx.sv" -match "*'r3'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod/demod.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod/dp_ping.sv"

// busy flags of one-shot handshakes that are never re-sent before they end
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bf_top.sv" -match "*_busy'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bf_top.sv" -match "*'clock_ok'*"

// a card's capture hold clears the clk_dp side in step and resets the
// capture side at once through its reset_sync
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_rx.sv" -match "*capture_hold*"
