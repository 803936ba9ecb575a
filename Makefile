# Brioude-FSE: make rebuilds every result from the committed files

SHELL := /bin/bash
TAPS ?= 24
SIGNOFF_OUT ?= build/signoff

.PHONY: all ci lint bench mutants signoff-function clean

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

ci:
	bash .ci/run

clean:
	rm -rf build/*
