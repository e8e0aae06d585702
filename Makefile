# ===========================================================================
# Makefile  Lint, tests, synthesis and full-size runs
# ===========================================================================

PYTHON    ?= python3
export PYTHONPATH := $(CURDIR)/model
export TMPDIR     ?= /tmp

BUILD     := build
RTL_FILES := $(shell grep -v '^\s*\#' flow/rtl_files.f 2>/dev/null)
TB_MODELS := $(wildcard tb/models/*.sv)
YOSYS_CELLS = $(shell yosys-config --datdir)/ecp5

.PHONY: ci mutants lint lint-verilator lint-yosys lint-icarus test-common model-test flow-test unit-test tb-test \
        tables-check full seeds model tb-full tb-late-host fourstate coverage netlist-smoke

# ---- CI ------------------------------------------------------------------
# The unit testbenches, the top-level cases and synthesis run side by side.
ci:
	$(MAKE) lint tables-check test-common model-test flow-test hold-selftest fourstate
	$(MAKE) -j3 --output-sync=target unit-test tb-test synth
	$(MAKE) pack mutants input-depth

# ---- lint ----------------------------------------------------------------
lint: lint-verilator lint-yosys lint-icarus

lint-verilator:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module bf_top \
	  rtl/lint.vlt $(RTL_FILES) $(TB_MODELS)

lint-yosys:
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/yosys.log -p "read_slang -v $(YOSYS_CELLS)/cells_bb.v $(RTL_FILES) --top bf_top; hierarchy -check -top bf_top"

lint-icarus:
	mkdir -p $(BUILD)/lint
	iverilog -g2012 -s bf_top -o $(BUILD)/lint/bf_top.vvp $(RTL_FILES) $(TB_MODELS)

# ---- tests ---------------------------------------------------------------
test-common:
	mkdir -p $(BUILD)/common
	iverilog -g2012 -o $(BUILD)/common/tb_async_fifo.vvp tests/unit/common/tb_async_fifo.sv \
	  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv
	vvp -n $(BUILD)/common/tb_async_fifo.vvp
	iverilog -g2012 -o $(BUILD)/common/tb_gray_count_sync.vvp tests/unit/common/tb_gray_count_sync.sv \
	  rtl/common/gray_count_sync.sv
	vvp -n $(BUILD)/common/tb_gray_count_sync.vvp | tee $(BUILD)/common/tb_gray_count_sync.log
	grep -q "^PASS$$" $(BUILD)/common/tb_gray_count_sync.log

tables-check:
	$(PYTHON) -m bfmodel.tables --check
	$(PYTHON) flow/crossing_table.py --check

model-test:
	$(PYTHON) -m pytest -q tests/model

flow-test:
	$(PYTHON) -m pytest -q tests/flow

unit-test:
	$(PYTHON) tests/unit/run_all.py

tb-test:
	$(PYTHON) -m pytest -q tests/tb

# Full-length pings, outside CI (about an hour)
tb-full:
	TB_FULL=1 $(PYTHON) -m pytest -q tests/tb -k test_full_case

# Two full-size pings with the host 680 us late, outside CI (15 to 30 min)
tb-late-host:
	$(PYTHON) tests/tb/late_host.py

fourstate:
	$(PYTHON) tests/fourstate/run.py

# ---- release checks (outside CI) -----------------------------------------
coverage:
	$(PYTHON) tests/tb/coverage.py all --jobs 2 --record runs/coverage

netlist-smoke:
	$(PYTHON) tests/netlist/run.py

# ---- planted faults --------------------------------------------------------
mutants:
	$(PYTHON) tests/mutants/plant.py run
	$(PYTHON) tests/unit/capture/run.py --mutants
	$(PYTHON) tests/unit/est/run.py --mutants

# ---- implementation ------------------------------------------------------
-include flow/flow.mk

# ---- protocol models (outside CI) ----------------------------------------
model:
	$(MAKE) -C model_check
