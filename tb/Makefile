# ===========================================================================
# Makefile  Verilator build of the top-level testbench
# ===========================================================================

ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB           := $(ROOT)/tb
BUILD        ?= $(ROOT)/build/tb/obj
JOBS         ?= 3
TRAIN_FRAMES ?= 16
TRACE        ?= 0
COVERAGE     ?= 0

# The flow's file list when there is one, otherwise packages first, then
# the library, then every other RTL file
FILE_LIST    := $(ROOT)/flow/rtl_files.f
ALL_RTL      := $(sort $(shell find $(ROOT)/rtl -name '*.sv'))
PACKAGES     := $(ROOT)/rtl/bf_pkg.sv $(filter-out $(ROOT)/rtl/bf_pkg.sv,$(filter %_pkg.sv,$(ALL_RTL)))
ifneq ($(wildcard $(FILE_LIST)),)
RTL_FILES    ?= $(addprefix $(ROOT)/,$(shell grep -v '^\s*\#' $(FILE_LIST)))
else
RTL_FILES    ?= $(PACKAGES) $(filter $(ROOT)/rtl/common/%,$(ALL_RTL)) \
                $(filter-out $(PACKAGES) $(ROOT)/rtl/common/%,$(ALL_RTL))
endif
MODEL_FILES  := $(sort $(wildcard $(TB)/models/*.sv))
TB_FILES     := $(TB)/tb_top.sv
CPP_FILES    := $(TB)/main.cpp $(TB)/card.cpp $(TB)/host.cpp $(TB)/case_files.cpp \
                $(TB)/drain_monitor.cpp

VFLAGS       := --cc --exe --build --timing -j $(JOBS) \
                --top-module tb_top -Mdir $(BUILD) -o Vtb_top \
                --timescale 1ps/1ps \
                --x-assign unique --x-initial unique \
                -Wno-fatal -Wno-lint -Wno-style \
                +define+SIMULATION -GTRAIN_FRAMES=$(TRAIN_FRAMES) \
                -I$(ROOT)/rtl -I$(TB) \
                -CFLAGS "-O2 -std=c++20 -I$(TB)" -LDFLAGS -pthread \
                -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

ifeq ($(TRACE),1)
VFLAGS       += --trace-fst --trace-structs
endif
ifeq ($(COVERAGE),1)
VFLAGS       += --coverage-line
endif

.PHONY: all clean

all:
	verilator $(VFLAGS) $(RTL_FILES) $(MODEL_FILES) $(TB_FILES) $(CPP_FILES)

clean:
	rm -rf $(BUILD)
