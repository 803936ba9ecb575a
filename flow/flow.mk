FSE_WORK ?= $(CURDIR)/build/flow
FSE_VARIANT ?= base
FSE_RESULTS = $(FSE_WORK)/results/ihp-sg13g2/fse/$(FSE_VARIANT)
FSE_LOGS = $(FSE_WORK)/logs/ihp-sg13g2/fse/$(FSE_VARIANT)
FSE_REPORTS = $(FSE_WORK)/reports/ihp-sg13g2/fse/$(FSE_VARIANT)
FSE_OUTLINE = $(FSE_WORK)/outline-$(FSE_VARIANT).mk
FSE_EARLY_OUT ?= build/signoff/fse.early
FSE_PLACED ?= $(FSE_RESULTS)/3_5_place_dp.odb
FSE_PLACE_REPAIR ?= 1
FSE_THREADS ?= 8
FSE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FSE_WORK) FLOW_VARIANT=$(FSE_VARIANT) \
  NUM_CORES=$(FSE_THREADS) FSE_OUTLINE=$(FSE_OUTLINE) FSE_ROOT=$(CURDIR) FSE_PLACE_REPAIR=$(FSE_PLACE_REPAIR)
FSE_RUN = $(FSE_ORFS) run

.PHONY: flow-synth flow-outline flow-floorplan flow-global-place flow-place flow-image
.PHONY: flow-checks flow-ci flow-early check-placed check-placed-bad flow-clean

# SRAM VIEWS
# The kit's SRAM views give data out a max_capacitance of 6.4e-14 in pF units, a figure in
# farads, and repair_design stops on it (RSZ-0169). The flow reads copies at 0.064 pF.
FSE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
FSE_SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FSE_WORK)/kit/$(FSE_SRAM)_$(corner).lib)

$(FSE_WORK)/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# FastRoute counts no Metal5 over an SRAM whose abstract has Metal4 obstructions, which left the
# bus no Metal5 across the column. The flow reads a copy of the abstract without them, and
# the floorplan lays the same rectangles as routing blockages of the block.
FSE_SRAM_LEF = $(FSE_WORK)/kit/$(FSE_SRAM).lef

$(FSE_SRAM_LEF): $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(FSE_SRAM).lef
	mkdir -p $(@D)
	awk '/^ *OBS/ { obs = 1 } obs && /^ *LAYER / { drop = ($$2 == "Metal4") } \
	  obs && /^ *END *$$/ { obs = 0; drop = 0 } !drop' $< > $@
	grep -q '^ *OBS' $@
	awk '/^ *OBS/ { obs = 1 } obs && /LAYER Metal4/ { exit 1 } /^ *END *$$/ { obs = 0 }' $@

# STAGES
flow-synth: $(FSE_SRAM_VIEWS) $(FSE_SRAM_LEF)
	$(FSE_ORFS) synth

flow-outline: flow-synth
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=1_9_outline

flow-floorplan: flow-outline
	$(FSE_ORFS) floorplan

flow-global-place: flow-floorplan
	$(FSE_ORFS) $(FSE_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(FSE_ORFS) place

flow-image:
	QT_QPA_PLATFORM=offscreen $(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_9_image \
	  FSE_IMAGE_DB=$(FSE_PLACED) FSE_IMAGE=$(FSE_REPORTS)/fse_placed.png

# CHECKS
flow-checks:
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_8_checks_func \
	  FSE_CHECK_DB=$(FSE_PLACED) FSE_CHECK_SDC=$(CURDIR)/flow/fse_func.sdc
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_8_checks_shift \
	  FSE_CHECK_DB=$(FSE_PLACED) FSE_CHECK_SDC=$(CURDIR)/flow/fse_shift.sdc

check-placed:
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_9_check_placed \
	  FSE_CHECK_DB=$(FSE_PLACED)

# The damaged copy of the placed design must be refused, with the fault named.
check-placed-bad:
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/check_placed_bad/damage.tcl RUN_LOG_NAME_STEM=3_9_damage \
	  FSE_CHECK_DB=$(FSE_PLACED) FSE_DAMAGED_DB=$(FSE_WORK)/check_placed_bad.odb
	! $(FSE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_9_check_placed_bad \
	  FSE_CHECK_DB=$(FSE_WORK)/check_placed_bad.odb > $(FSE_WORK)/check_placed_bad.log 2>&1
	@while read -r pattern; do \
	  grep -q -e "$$pattern" $(FSE_WORK)/check_placed_bad.log || { echo "not caught: $$pattern"; exit 1; }; \
	done < tests/cases/check_placed_bad/expected.txt
	@echo "check_placed refused the damaged placement"

flow-early:
	signoff run signoff/fse.toml --early $(FSE_PLACED) --out $(FSE_EARLY_OUT)

# CI places without the setup repair, which none of its checks need and which takes about half
# the run. Every check runs, and any failure fails the target.
flow-ci:
	$(MAKE) --no-print-directory flow-place FSE_VARIANT=ci FSE_PLACE_REPAIR=0
	$(MAKE) --no-print-directory -k flow-checks check-placed check-placed-bad flow-early FSE_VARIANT=ci

flow-clean:
	rm -rf $(FSE_WORK)/results $(FSE_WORK)/logs $(FSE_WORK)/reports $(FSE_WORK)/objects $(FSE_OUTLINE)

# STAGE TIMES
# Each stage log of the variant in the order written, with the flow's own elapsed time
.PHONY: stage-times
stage-times:
	python3 scripts/stage_times.py $(FSE_LOGS)
