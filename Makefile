# Brioude-FSE: make rebuilds every result from the committed files

SHELL := /bin/bash
TAPS ?= 32
SIGNOFF_OUT ?= build/signoff

.PHONY: all ci lint bench mutants signoff-function clean

all: flow-place

include model/model.mk
include flow/flow.mk

# RTL LINT
RTL_FILES = $(shell grep -v '^\s*\#' rtl/files.f 2>/dev/null)

lint:
	@test -n "$(RTL_FILES)" || { echo "lint: rtl/files.f lists no file"; exit 1; }
	verilator --lint-only -Wall -Wno-MULTITOP --top-module fse $(RTL_FILES)

# SIGN-OFF FUNCTION CHECKS
bench:
	signoff run signoff/fse.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/fse.toml --only mutants --out $(SIGNOFF_OUT)/mutants

signoff-function:
	signoff run signoff/fse.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

ci:
	bash .ci/run

clean:
	rm -rf build/*
