BREAKDOWN_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
BREAKDOWN_DIR ?= $(CURDIR)/build/breakdown
BREAKDOWN_THREADS ?= 4
BREAKDOWN_LOGS = $(BREAKDOWN_DIR)/logs/ihp-sg13g2/fse
BREAKDOWN_REPORTS = $(BREAKDOWN_DIR)/reports/ihp-sg13g2/fse
BREAKDOWN_FLOW = $(MAKE) --no-print-directory -f $(CURDIR)/Makefile FSE_WORK=$(BREAKDOWN_DIR) FSE_THREADS=$(BREAKDOWN_THREADS)
BREAKDOWN_TAPS = $(shell sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' $(CURDIR)/rtl/fse.sv)
BREAKDOWN_CHANGED = $(shell git -C $(CURDIR) diff --name-only HEAD -- rtl)
BREAKDOWN_SOURCE ?= TAPS $(BREAKDOWN_TAPS), RTL of $(shell git -C $(CURDIR) rev-parse --short HEAD)$(if $(BREAKDOWN_CHANGED), with local changes in $(BREAKDOWN_CHANGED))
BREAKDOWN_COUNT = sed -n 's/^Cells \([0-9]*\) .*cell area \([0-9]*\) um2.*/\1 \2/p'

.PHONY: unit-breakdown unit-breakdown-sum

# UNIT BREAKDOWN
# The flow's flat synthesis runs first and then ours with the hierarchy kept, which ORFS runs in
# place of flow/synth.tcl, one after the other in a clean folder. flow/outline.tcl counts both
# netlists.
unit-breakdown:
	rm -rf $(BREAKDOWN_DIR)/results $(BREAKDOWN_DIR)/logs $(BREAKDOWN_DIR)/reports $(BREAKDOWN_DIR)/objects
	$(BREAKDOWN_FLOW) flow-outline FSE_VARIANT=flat
	flat=$$($(BREAKDOWN_COUNT) $(BREAKDOWN_LOGS)/flat/1_9_outline.log); \
	flops=$$(awk '$$NF ~ /^sg13g2_s?df/ { sum += $$1 } END { print sum + 0 }' $(BREAKDOWN_REPORTS)/flat/synth_stat.txt); \
	test -n "$$flat" || { echo "unit-breakdown: no count in the flat outline log"; exit 1; }; \
	FSE_BREAKDOWN_FLAT="$$flat $$flops" FSE_BREAKDOWN_SOURCE="$(BREAKDOWN_SOURCE)" FSE_BREAKDOWN_OUT=$(BREAKDOWN_DIR) \
	  $(BREAKDOWN_FLOW) flow-outline FSE_VARIANT=units SYNTH_SCRIPT=$(CURDIR)/scripts/unit_breakdown.tcl
	$(MAKE) --no-print-directory -f $(BREAKDOWN_MAKEFILE) unit-breakdown-sum BREAKDOWN_DIR=$(BREAKDOWN_DIR)
	@cat $(BREAKDOWN_DIR)/unit_breakdown.txt

# The units must add up to the count that flow/outline.tcl makes of the same netlist: the cells
# exactly, the area within 0.01%, because yosys reads Liberty areas and OpenROAD LEF outlines.
unit-breakdown-sum:
	@sum=$$(sed -n 's/^unit sum: \([0-9]*\) cells, \([0-9]*\) um2$$/\1 \2/p' $(BREAKDOWN_LOGS)/units/1_2_yosys.log); \
	outline=$$($(BREAKDOWN_COUNT) $(BREAKDOWN_LOGS)/units/1_9_outline.log); \
	echo "sum of units: $${sum:-none}; outline count of the same netlist: $${outline:-none} (cells, um2)"; \
	test -n "$$sum" && test -n "$$outline" && test "$${sum% *}" = "$${outline% *}" && \
	  awk -v units="$${sum#* }" -v outline="$${outline#* }" \
	    'BEGIN { exit !(units - outline <= outline / 1e4 && outline - units <= outline / 1e4) }' || \
	  { echo "unit-breakdown: the units do not add up to the netlist"; exit 1; }
