# ===========================================================================
# flow.mk  Synthesis, place and route and reports for the LFE5U-85F
# ===========================================================================

PYTHON          ?= python3
YOSYS           ?= yosys
NEXTPNR         ?= nextpnr-ecp5
ECPPACK         ?= ecppack
export TMPDIR   ?= /tmp

# ---- design ---------------------------------------------------------------
FLOW_TOP        ?= bf_top
FLOW_FILES      ?= flow/rtl_files.f
FLOW_LPF        ?= constraints/bf_top.lpf
FLOW_CLOCKS     ?= flow/clocks.txt
FLOW_OUT        ?= build
FLOW_RUNS       ?= runs/full_device

# ---- synthesis ------------------------------------------------------------
SYNTH_OPTS      ?= -nowidelut

# ---- place and route ------------------------------------------------------
DEVICE          := --85k --package CABGA554 --speed 8
# The static placer keeps the logic of each beam unit beside its block RAMs
# and multipliers. HeAP spread it up to 35 columns away into the readout
# logic, which doubled the router's overuse (runs/full_device, round 11).
PLACER          ?= static
# nextpnr 0.11.1 computes HeAP's attempt limit per cell as cells^2 / 8 in a
# 32-bit int, which wraps above 46,340 cells and leaves 10,000 attempts.
# Seed 1 of the netlist of 07b5d50 (53,131 cells) failed on that limit with
# one flip-flop unplaced. 0 removes the limit; the search itself is the same.
PLACER_OPTS     ?= $(if $(filter heap,$(PLACER)),--placer-heap-cell-placement-timeout 0)
ROUTER          ?= router1
FLOORPLAN       ?= flow/floorplan.py
# Sites of the block RAMs and multipliers, read by the floorplan script and
# the region check. none leaves them to the placer.
MACRO_SITES     ?= flow/macro_sites.txt
export MACRO_SITES
# Held cells that the placer left outside their box are moved back before
# routing (flow/region_repair.py), which matters when MACRO_SITES is none.
REPAIR_FILES    := $(if $(FLOORPLAN),flow/region_repair.py flow/region_check.py)
FLOW_SEED       ?= 2
FLOW_SEEDS      ?= 1 3 4
FLOW_JOBS       ?= 4
PNR_TIMEOUT     ?= 7200
# Further nextpnr options for a trial run, for example a router2 heat map.
PNR_EXTRA       ?=

# ---- out of context -------------------------------------------------------
# A unit alone has no macros in regions, so HeAP stays the placer here.
OOC_PLACER      ?= heap
UNIT            ?=
FREQ            ?=
OOC_RUNS        ?= runs/ooc_$(UNIT)

SYNTH_DIR       := $(FLOW_OUT)/synth/$(FLOW_TOP)
NETLIST         := $(SYNTH_DIR)/$(FLOW_TOP).json
PACK_DIR        := $(FLOW_OUT)/pack/$(FLOW_TOP)
# The committed seed is placed and routed once, in its seed folder, for both
# make full and make seeds.
FULL_DIR        ?= $(FLOW_OUT)/seeds/seed_$(FLOW_SEED)
SEED_DIRS       := $(foreach s,$(FLOW_SEED) $(FLOW_SEEDS),$(FLOW_OUT)/seeds/seed_$(s))
OOC_DIR         := $(FLOW_OUT)/ooc/$(UNIT)
OOC_LPF         := $(wildcard flow/ooc/$(UNIT).lpf)
FLOW_MAKE       := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

YOSYS_VERSION    = $(shell $(YOSYS) -V 2>&1)
NEXTPNR_VERSION  = $(shell $(NEXTPNR) --version 2>&1)
ECPPACK_VERSION  = $(shell $(ECPPACK) --version 2>&1)

.PHONY: synth input-depth pack full seeds seeds-report ooc congestion pinout-check hold-selftest flow-always

flow-always:

# ===========================================================================
# Synthesis
# ===========================================================================

$(SYNTH_DIR)/inputs.sha256: flow-always
	@$(PYTHON) flow/check_filelist.py $(FLOW_FILES) \
	  $(if $(filter flow/rtl_files.f,$(FLOW_FILES)),flow/io_check_files.f --complete)
	@$(PYTHON) flow/stamp.py $@ --list $(FLOW_FILES) flow/synth.tcl \
	  --text "$(FLOW_TOP) $(SYNTH_OPTS)" --text "$(YOSYS_VERSION)"

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	FLOW_TOP=$(FLOW_TOP) FLOW_FILES=$(FLOW_FILES) FLOW_SYNTH_DIR=$(SYNTH_DIR) SYNTH_OPTS="$(SYNTH_OPTS)" \
	  $(YOSYS) -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

synth: $(NETLIST)
	@sed -n '/cells$$/,/^$$/p' $(SYNTH_DIR)/stat.txt

# QSPI data pins reach the SCK flip-flops through one LUT at most
input-depth: $(NETLIST)
	$(PYTHON) flow/input_depth.py $(NETLIST) --top bf_top --inputs qspi_io --clock sck --limit 1

# ===========================================================================
# Pack-only fit check
# ===========================================================================

$(PACK_DIR)/inputs.sha256: $(NETLIST) flow-always
	@$(PYTHON) flow/stamp.py $@ $(NETLIST) $(FLOW_LPF) --text "$(DEVICE)" --text "$(NEXTPNR_VERSION)"

$(PACK_DIR)/pack.log: $(PACK_DIR)/inputs.sha256
	rm -f $@
	$(NEXTPNR) $(DEVICE) --json $(NETLIST) --lpf $(FLOW_LPF) --pack-only --log $@.tmp > /dev/null 2>&1 \
	  || { grep -E "^(ERROR|Warning)" $@.tmp; exit 1; }
	mv $@.tmp $@

pack: $(PACK_DIR)/pack.log
	$(PYTHON) flow/pin_table.py check --lpf $(FLOW_LPF) > $(PACK_DIR)/pins.txt
	$(PYTHON) flow/pin_table.py doc --lpf $(FLOW_LPF) > /dev/null
	$(PYTHON) flow/pack_check.py --log $< --netlist $(NETLIST) --lpf $(FLOW_LPF)

# ===========================================================================
# Place and route, one folder per seed
# ===========================================================================

# nextpnr writes its results even when a clock fails, and its exit status is
# kept so that the reports still run and then fail.
define place_and_route
$(1)/inputs.sha256: $(NETLIST) flow-always
	@$(PYTHON) flow/stamp.py $$@ $(NETLIST) $(FLOW_LPF) $(FLOORPLAN) $(filter-out none,$(MACRO_SITES)) $(REPAIR_FILES) \
	  --text "MACRO_SITES=$(MACRO_SITES)" --text "$(DEVICE) --placer $(strip $(PLACER) $(PLACER_OPTS)) --router $(ROUTER) --seed $(2) $(PNR_EXTRA)" --text "$$(NEXTPNR_VERSION)"

$(1)/routed.json: $(1)/inputs.sha256
	rm -f $$@ $(1)/nextpnr.status $(1)/report.json $(1)/$(FLOW_TOP).config $(1)/$(FLOW_TOP).bit
	FLOORPLAN=$(FLOORPLAN) REGION_REPAIR_OUT=$(1)/repair.txt timeout $(PNR_TIMEOUT) $(NEXTPNR) $(DEVICE) --json $(NETLIST) --lpf $(FLOW_LPF) \
	  $(if $(FLOORPLAN),--pre-place $(FLOORPLAN) --pre-route flow/region_repair.py) --placer $(strip $(PLACER) $(PLACER_OPTS)) --router $(ROUTER) --seed $(2) $(PNR_EXTRA) \
	  --report $(1)/report.json --detailed-timing-report \
	  --textcfg $(1)/$(FLOW_TOP).config --write $(1)/routed.tmp.json --log $(1)/nextpnr.log \
	  > /dev/null 2>&1; echo $$$$? > $(1)/nextpnr.status
	@test -s $(1)/routed.tmp.json || { grep -E "^ERROR" $(1)/nextpnr.log; \
	  echo "nextpnr status $$$$(cat $(1)/nextpnr.status), no routed design"; exit 1; }
	mv $(1)/routed.tmp.json $$@

$(1)/bit.sha256: $(1)/routed.json flow-always
	@$(PYTHON) flow/stamp.py $$@ $(1)/$(FLOW_TOP).config --text "$$(ECPPACK_VERSION)"

$(1)/$(FLOW_TOP).bit: $(1)/bit.sha256
	$(ECPPACK) --compress --input $(1)/$(FLOW_TOP).config --bit $$@.tmp
	mv $$@.tmp $$@
endef

$(if $(filter $(FULL_DIR),$(SEED_DIRS)),,$(eval $(call place_and_route,$(FULL_DIR),$(FLOW_SEED))))
$(foreach s,$(FLOW_SEED) $(FLOW_SEEDS),$(eval $(call place_and_route,$(FLOW_OUT)/seeds/seed_$(s),$(s))))

# ===========================================================================
# Full device on the committed seed
# ===========================================================================

# Every report runs and is copied, and the target fails afterwards if any
# of them failed, so a failing run is recorded as well. The crossing table
# and the QSPI budget are those of bf_top, so the I/O-only top of the
# pinout proof skips them. The SCK route to its DCCA is read from the routed
# design, because the timing report leaves out nets that end on a clock input.
CROSSING_TOP    := $(filter bf_top,$(FLOW_TOP))
QSPI_TOP        := $(filter bf_top,$(FLOW_TOP))
full: $(FULL_DIR)/routed.json $(FULL_DIR)/$(FLOW_TOP).bit
	@status=0; \
	$(PYTHON) flow/timing_report.py $(FULL_DIR) --clocks $(FLOW_CLOCKS) > $(FULL_DIR)/timing.txt || status=1; \
	$(PYTHON) flow/route_check.py $(FULL_DIR)/routed.json > $(FULL_DIR)/route_check.txt 2>&1 || status=1; \
	$(if $(CROSSING_TOP),$(PYTHON) flow/crossing_check.py $(FULL_DIR)/report.json --routed $(FULL_DIR)/routed.json > $(FULL_DIR)/crossings.txt 2>&1 || status=1, \
	  echo "crossing_check: not run, the crossing table is that of bf_top" > $(FULL_DIR)/crossings.txt); \
	$(if $(FLOORPLAN),$(PYTHON) flow/region_check.py $(FLOORPLAN) $(FULL_DIR)/routed.json > $(FULL_DIR)/regions.txt 2>&1 || status=1, \
	  echo "region_check: not run, no floorplan" > $(FULL_DIR)/regions.txt); \
	$(PYTHON) flow/pin_table.py placed --lpf $(FLOW_LPF) --routed $(FULL_DIR)/routed.json \
	  --config $(FULL_DIR)/$(FLOW_TOP).config > $(FULL_DIR)/pins.txt || status=1; \
	$(PYTHON) flow/placement_png.py $(FULL_DIR)/routed.json $(FULL_DIR)/placement.png --title $(FLOW_TOP) || status=1; \
	$(if $(QSPI_TOP),rm -f $(FULL_DIR)/sck_route.json; \
	  SCK_ROUTE_OUT=$(FULL_DIR)/sck_route.json $(NEXTPNR) $(DEVICE) --json $(FULL_DIR)/routed.json --no-place --no-route \
	    --run flow/sck_route.py --log $(FULL_DIR)/sck_route.log > $(FULL_DIR)/sck_route.err 2>&1 \
	    || { status=1; grep -v "^Info" $(FULL_DIR)/sck_route.err; }; \
	  $(PYTHON) flow/qspi_figures.py $(FULL_DIR)/report.json --sck $(FULL_DIR)/sck_route.json > $(FULL_DIR)/qspi.txt || status=1, \
	  echo "qspi_figures: not run, the QSPI budget is that of bf_top" > $(FULL_DIR)/qspi.txt); \
	{ echo "$(YOSYS_VERSION)"; echo "$(NEXTPNR_VERSION)"; echo "$(ECPPACK_VERSION)"; \
	  echo "synth_ecp5 $(SYNTH_OPTS)"; echo "MACRO_SITES=$(MACRO_SITES)"; echo "nextpnr-ecp5 $(DEVICE) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN) --pre-route flow/region_repair.py) --placer $(strip $(PLACER) $(PLACER_OPTS)) --router $(ROUTER) --seed $(FLOW_SEED) $(PNR_EXTRA)"; \
	  echo "nextpnr exit status $$(cat $(FULL_DIR)/nextpnr.status)"; } > $(FULL_DIR)/versions.txt; \
	mkdir -p $(FLOW_RUNS); \
	cp $(FULL_DIR)/timing.txt $(FULL_DIR)/route_check.txt $(FULL_DIR)/crossings.txt $(FULL_DIR)/pins.txt \
	  $(FULL_DIR)/regions.txt $(FULL_DIR)/versions.txt $(FULL_DIR)/qspi.txt $(SYNTH_DIR)/stat.txt $(FLOW_RUNS)/; \
	$(if $(FLOORPLAN),cp $(FULL_DIR)/repair.txt $(FLOW_RUNS)/ || status=1;) \
	test -f $(FULL_DIR)/placement.png && cp $(FULL_DIR)/placement.png $(FLOW_RUNS)/; \
	cat $(FULL_DIR)/timing.txt $(FULL_DIR)/route_check.txt; tail -n 1 $(FULL_DIR)/crossings.txt; \
	exit $$status

# ===========================================================================
# Committed seed and three others, side by side
# ===========================================================================

# A seed that ends without a routed design does not stop the others or the
# summary, which reports it as failed with its cause.
seeds: $(NETLIST)
	-$(FLOW_MAKE) -k -j$(FLOW_JOBS) $(addsuffix /routed.json,$(SEED_DIRS))
	@$(FLOW_MAKE) seeds-report

seeds-report:
	@status=0; \
	for dir in $(SEED_DIRS); do \
	  if [ -s $$dir/routed.json ]; then \
	    $(PYTHON) flow/route_check.py $$dir/routed.json > $$dir/route_check.txt 2>&1 || status=1; \
	    $(PYTHON) flow/crossing_check.py $$dir/report.json --routed $$dir/routed.json > $$dir/crossings.txt 2>&1 || status=1; \
	    $(PYTHON) flow/region_check.py $(FLOORPLAN) $$dir/routed.json > $$dir/regions.txt 2>&1 || status=1; \
	  else \
	    echo "crossing_check: not run, no routed design" > $$dir/crossings.txt; status=1; \
	    echo "region_check: not run, no routed design" > $$dir/regions.txt; \
	  fi; \
	done; \
	$(PYTHON) flow/timing_report.py --seeds --clocks $(FLOW_CLOCKS) $(SEED_DIRS) \
	  > $(FLOW_OUT)/seeds/summary.txt 2>&1 || status=1; \
	for dir in $(SEED_DIRS); do \
	  echo "$$(basename $$dir): $$(tail -n 1 $$dir/crossings.txt)"; \
	  echo "$$(basename $$dir): region_check: $$(tail -n 1 $$dir/regions.txt | sed 's/.*: //')"; \
	  $(if $(FLOORPLAN),echo "$$(basename $$dir): $$(head -n 1 $$dir/repair.txt 2>/dev/null || echo 'region_repair: no report')";) \
	done >> $(FLOW_OUT)/seeds/summary.txt; \
	mkdir -p $(FLOW_RUNS); cp $(FLOW_OUT)/seeds/summary.txt $(FLOW_RUNS)/seeds.txt; \
	cat $(FLOW_OUT)/seeds/summary.txt; \
	exit $$status

# ===========================================================================
# Out-of-context unit timing
# ===========================================================================

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "usage: make ooc UNIT=module FREQ=MHz"; exit 1; }
	$(FLOW_MAKE) $(OOC_DIR)/synth/$(UNIT)/$(UNIT).json FLOW_TOP=$(UNIT) FLOW_OUT=$(OOC_DIR)
	$(FLOW_MAKE) $(OOC_DIR)/pnr/report.json
	@status=0; \
	$(PYTHON) flow/timing_report.py $(OOC_DIR)/pnr > $(OOC_DIR)/pnr/timing.txt || status=1; \
	{ echo "$(YOSYS_VERSION)"; echo "$(NEXTPNR_VERSION)"; echo "synth_ecp5 $(SYNTH_OPTS)"; \
	  echo "nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(FREQ)" \
	  "$(if $(OOC_LPF),--lpf $(OOC_LPF) --lpf-allow-unconstrained) --placer $(OOC_PLACER) --router $(ROUTER)" \
	  "--seed $(FLOW_SEED)"; } > $(OOC_DIR)/pnr/versions.txt; \
	mkdir -p $(OOC_RUNS); cp $(OOC_DIR)/pnr/timing.txt $(OOC_DIR)/pnr/versions.txt $(OOC_RUNS)/; \
	cp $(OOC_DIR)/synth/$(UNIT)/stat.txt $(OOC_RUNS)/; \
	cat $(OOC_DIR)/pnr/timing.txt; \
	exit $$status

$(OOC_DIR)/pnr/inputs.sha256: flow-always
	@$(PYTHON) flow/stamp.py $@ $(OOC_DIR)/synth/$(UNIT)/$(UNIT).json $(OOC_LPF) \
	  --text "$(DEVICE) --out-of-context --freq $(FREQ) --placer $(OOC_PLACER) --router $(ROUTER) --seed $(FLOW_SEED)" \
	  --text "$(NEXTPNR_VERSION)"

# A unit has no pins, but nextpnr asks for one for every port as soon as an
# LPF is given, so the unit's clock file comes with --lpf-allow-unconstrained.
$(OOC_DIR)/pnr/report.json: $(OOC_DIR)/pnr/inputs.sha256
	rm -f $@ $(OOC_DIR)/pnr/nextpnr.status
	timeout $(PNR_TIMEOUT) $(NEXTPNR) $(DEVICE) --out-of-context --freq $(FREQ) \
	  $(if $(OOC_LPF),--lpf $(OOC_LPF) --lpf-allow-unconstrained) --json $(OOC_DIR)/synth/$(UNIT)/$(UNIT).json --placer $(OOC_PLACER) --seed $(FLOW_SEED) \
	  --report $@.tmp --log $(OOC_DIR)/pnr/nextpnr.log > /dev/null 2>&1; echo $$? > $(OOC_DIR)/pnr/nextpnr.status
	@test -s $@.tmp || { grep -E "^ERROR" $(OOC_DIR)/pnr/nextpnr.log; exit 1; }
	mv $@.tmp $@

# ===========================================================================
# Congestion map of one seed
# ===========================================================================

# router2 writes its heat map after every iteration. The run is stopped by
# CONGESTION_TIME, and the summary reads iteration CONGESTION_ITER, with
# the tile counts that flow/density.py writes before routing.
CONGESTION_SEED ?= 1
CONGESTION_TIME ?= 1800
CONGESTION_ITER ?= 5
CONGESTION_DIR  := $(FLOW_OUT)/congestion/seed_$(CONGESTION_SEED)

congestion: $(NETLIST)
	rm -rf $(CONGESTION_DIR); mkdir -p $(CONGESTION_DIR)
	-DENSITY_OUT=$(CONGESTION_DIR)/density.csv FLOORPLAN=$(FLOORPLAN) REGION_REPAIR_OUT=$(CONGESTION_DIR)/repair.txt \
	  timeout $(CONGESTION_TIME) $(NEXTPNR) $(DEVICE) \
	  --json $(NETLIST) --lpf $(FLOW_LPF) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN) --pre-route flow/region_repair.py) \
	  --pre-route flow/density.py --placer $(strip $(PLACER) $(PLACER_OPTS)) --router router2 --seed $(CONGESTION_SEED) \
	  --router2-heatmap $(CONGESTION_DIR)/heat --log $(CONGESTION_DIR)/nextpnr.log > /dev/null 2>&1
	$(PYTHON) flow/heat_summary.py $(CONGESTION_DIR)/heat $(CONGESTION_ITER) \
	  --density $(CONGESTION_DIR)/density.csv > $(CONGESTION_DIR)/summary.txt
	cat $(CONGESTION_DIR)/summary.txt

# ===========================================================================
# Pinout proof on the I/O-only top
# ===========================================================================

pinout-check:
	$(FLOW_MAKE) full FLOW_TOP=bf_io_check FLOW_FILES=flow/io_check_files.f FLOORPLAN= \
	  FLOW_OUT=$(FLOW_OUT)/pinout FLOW_RUNS=runs/pinout

# ===========================================================================
# Hold check self-test
# ===========================================================================

# The same two flops and clock buffers are placed twice. With the capture
# clock buffer beside the flops the report must pass. With it 80 rows away
# nextpnr must report the hold violation and the report must fail on it and
# on nothing else. A copy of the passing log cut before its routed timing
# report must fail as well, because its hold analysis is not shown.
HOLD_DIR        := $(FLOW_OUT)/hold_selftest
HOLD_CLOCKS     := flow/selftest/hold_clocks.txt

hold-selftest:
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)/near $(HOLD_DIR)/far $(HOLD_DIR)/cut
	$(YOSYS) -q -l $(HOLD_DIR)/yosys.log -p "read_slang flow/selftest/hold_violation.sv --top hold_violation; \
	  synth_ecp5 -top hold_violation -json $(HOLD_DIR)/hold_violation.json"
	for placement in near far; do \
	  $(PYTHON) flow/stamp.py $(HOLD_DIR)/$$placement/inputs.sha256 $(HOLD_DIR)/hold_violation.json \
	    flow/selftest/hold_violation.lpf flow/selftest/hold_place.py \
	    --text "$(DEVICE) --seed 1 $$placement" --text "$(NEXTPNR_VERSION)" > /dev/null || exit 1; \
	  HOLD_CAPTURE=$$placement timeout 120 $(NEXTPNR) $(DEVICE) --json $(HOLD_DIR)/hold_violation.json \
	    --lpf flow/selftest/hold_violation.lpf --pre-place flow/selftest/hold_place.py --seed 1 \
	    --report $(HOLD_DIR)/$$placement/report.json --detailed-timing-report --write $(HOLD_DIR)/$$placement/routed.json \
	    --log $(HOLD_DIR)/$$placement/nextpnr.log > /dev/null 2>&1; \
	  echo $$? > $(HOLD_DIR)/$$placement/nextpnr.status; \
	done
	$(PYTHON) flow/timing_report.py $(HOLD_DIR)/near --clocks $(HOLD_CLOCKS) > $(HOLD_DIR)/near/timing.txt 2>&1 \
	  || { cat $(HOLD_DIR)/near/timing.txt; echo "hold-selftest: FAIL, the near placement fails"; exit 1; }
	! $(PYTHON) flow/timing_report.py $(HOLD_DIR)/far --clocks $(HOLD_CLOCKS) > $(HOLD_DIR)/far/timing.txt 2>&1 \
	  || { cat $(HOLD_DIR)/far/timing.txt; echo "hold-selftest: FAIL, the far placement passes"; exit 1; }
	grep -q "^ERROR: hold: posedge launch_clk -> posedge capture_clk at capture_TRELLIS_FF_Q.M, -" $(HOLD_DIR)/far/timing.txt \
	  || { cat $(HOLD_DIR)/far/timing.txt; echo "hold-selftest: FAIL, no hold violation in the far report"; exit 1; }
	! grep "^ERROR:" $(HOLD_DIR)/far/timing.txt | grep -v "^ERROR: hold: \|^ERROR: nextpnr exited with status 1$$" \
	  || { echo "hold-selftest: FAIL, the far report fails for another reason as well"; exit 1; }
	cp $(HOLD_DIR)/near/inputs.sha256 $(HOLD_DIR)/near/report.json $(HOLD_DIR)/near/routed.json \
	  $(HOLD_DIR)/near/nextpnr.status $(HOLD_DIR)/cut/
	sed '/^Info: Routing complete\./q' $(HOLD_DIR)/near/nextpnr.log > $(HOLD_DIR)/cut/nextpnr.log
	! $(PYTHON) flow/timing_report.py $(HOLD_DIR)/cut --clocks $(HOLD_CLOCKS) > $(HOLD_DIR)/cut/timing.txt 2>&1 \
	  || { cat $(HOLD_DIR)/cut/timing.txt; echo "hold-selftest: FAIL, the cut log passes"; exit 1; }
	grep -q "^ERROR: hold: the log ends before the routed timing report" $(HOLD_DIR)/cut/timing.txt \
	  || { cat $(HOLD_DIR)/cut/timing.txt; echo "hold-selftest: FAIL, the cut log fails for another reason"; exit 1; }
	@grep "^ERROR: hold: " $(HOLD_DIR)/far/timing.txt
	@echo "hold-selftest: PASS (near passes, far fails on hold, cut log fails)"

# ===========================================================================
# Hand-off tables from the last full-device run
# ===========================================================================

# Reads the seed folders and run records of make seeds and make full, and
# fails on a run whose sources differ from the checkout unless
# HANDOFF_COMMIT names the commit that the run was made from.
HANDOFF_COMMIT  ?=

.PHONY: handoff

handoff:
	$(PYTHON) flow/handoff_tables.py --build $(FLOW_OUT) --runs $(FLOW_RUNS) --clocks $(FLOW_CLOCKS) \
	  --seeds "$(FLOW_SEED) $(FLOW_SEEDS)" $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) \
	  --output $(FLOW_RUNS)/handoff_tables.rst

# ===========================================================================
# Crossing table of the clock and reset plan
# ===========================================================================

# Rewrites the figure columns of the crossing table (Clocks and resets,
# section 2.2) from the crossing report of make full. The report does not
# hold its commit, so the commit of the run is given here.
CROSSING_COMMIT ?= $(HANDOFF_COMMIT)

.PHONY: crossing-table

crossing-table:
	@test -n "$(CROSSING_COMMIT)" || { echo "usage: make crossing-table CROSSING_COMMIT=<commit of the run>"; exit 1; }
	$(PYTHON) flow/crossing_table.py --crossings $(FLOW_RUNS)/crossings.txt --versions $(FLOW_RUNS)/versions.txt \
	  --commit $(CROSSING_COMMIT)
