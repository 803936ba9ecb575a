# Brioude-FSE: make rebuilds every result from the committed files

SHELL := /bin/bash
TAPS ?= 24
SIGNOFF_OUT ?= build/signoff

.PHONY: all ci lint bench mutants signoff-function bench-long-stall clean

all: flow-place

include model/model.mk
include flow/flow.mk
include formal/formal.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include scripts/scripts.mk
include scripts/breakdown.mk
include scripts/integration.mk
include flow/signoff.mk

# RTL LINT
# Kit cells and the SRAM enter lint as black boxes read from their Liberty, so only our RTL is judged.
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES = $(shell grep -v '^\s*\#' rtl/files.f)
LINT_DIR = build/lint

$(LINT_DIR)/kit_cells.v:
	mkdir -p $(LINT_DIR)
	yosys -q -p "read_liberty -lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib; \
	  write_verilog -blackboxes $@"
	printf '`verilator_config\nlint_off -file "*kit_cells.v"\n' > $(LINT_DIR)/waiver.vlt

lint: $(LINT_DIR)/kit_cells.v
	@test -n "$(RTL_FILES)" || { echo "lint: rtl/files.f lists no file"; exit 1; }
	verilator --lint-only -Wall -Wno-MULTITOP --top-module fse $(LINT_DIR)/waiver.vlt $(LINT_DIR)/kit_cells.v $(RTL_FILES)
	@echo "lint: clean"

# SIGN-OFF FUNCTION CHECKS
bench:
	signoff run signoff/fse.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/fse.toml --only mutants --out $(SIGNOFF_OUT)/mutants

signoff-function:
	signoff run signoff/fse.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# LONG STALL AT 24 AND 36 TAPS
# The sign-off bench is built at the RTL's default TAPS, so this target builds it at both ends of
# the allowed range and runs test=long_stall at each. The second run goes ahead when the first fails.
LONG_STALL_DIR ?= build/long_stall
LONG_STALL_RTL ?= $(RTL_FILES)
LONG_STALL_JOBS = 4
LONG_STALL_MODELS = tests/scan/sg13g2_slgcp_1.v $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# The bench's tests compile into one very large function, which takes minutes to optimize, so the
# build is not optimized: about 20 s to build and 7 s to run at each tap count.
LONG_STALL_VERILATOR = verilator --binary --timing -j $(LONG_STALL_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module fse_tb -o bench $(LONG_STALL_MODELS) $(LONG_STALL_RTL) tb/fse_tb_bus.sv tb/fse_tb.sv

bench-long-stall:
	@failed=0; \
	for taps in 24 36; do \
	  folder=$(LONG_STALL_DIR)/taps$$taps; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if ! $(LONG_STALL_VERILATOR) -DFSE_TB_TAPS=$$taps --Mdir $$folder/obj > $$folder/build.log 2>&1; then \
	    echo "TAPS $$taps: the build failed, see $$folder/build.log"; failed=1; continue; \
	  fi; \
	  $$folder/obj/bench +test=long_stall +period_ns=7.14 +verilator+quiet > $$folder/run.log 2>&1; \
	  grep -v '^- ' $$folder/run.log | sed "s/^/TAPS $$taps: /"; \
	  [ "$$(grep -v '^- ' $$folder/run.log | tail -n 1)" = "BENCH PASS" ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

ci:
	bash .ci/run

clean:
	rm -rf build/*
