#!/usr/bin/env bash
# ===========================================================================
# run.sh  Out-of-context place and route of est_top
# ===========================================================================
#
# Usage: runs/ooc_est/run.sh [SEED], from the repository root.
# Results go to build/est/ooc/sSEED.

set -euo pipefail

seed=${1:-1}
out=build/est/ooc/s${seed}
mkdir -p "$out"
export TMPDIR=/tmp

files="rtl/bf_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
       rtl/common/gray_count_sync.sv rtl/common/cdc_word.sv rtl/est/phase_cordic.sv
       rtl/est/acorr.sv rtl/est/result_writer.sv rtl/est/result_queue.sv
       rtl/est/capture_buffer.sv rtl/est/est_top.sv"

# ---- synthesis -----------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "read_slang $(echo $files) --top est_top; \
  synth_ecp5 -top est_top -nowidelut -json $out/est_top.json"

# ---- clocks at a third above 80 and 40 MHz --------------------------------
cat > "$out/clocks.py" <<'EOF'
ctx.addClock("clk_est", 107)
ctx.addClock("clk_ctl", 53)
EOF

# ---- place and route -----------------------------------------------------
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/est_top.json" --pre-pack "$out/clocks.py" --seed "$seed" \
  --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|ERROR" "$out/nextpnr.log" || true
grep -A30 "Device utilisation" "$out/nextpnr.log" |
  grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D" || true
exit $status
