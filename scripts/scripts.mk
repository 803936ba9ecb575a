COUNT_DIR = $(CURDIR)/build/count
FSE_ROUTED ?= $(FSE_RESULTS)/6_final.odb
FSE_COUNT_DB ?= $(FSE_ROUTED)
FSE_COUNT_BAD_SOURCE ?= $(FSE_ROUTED)
FSE_FIGURES_DB ?= $(FSE_ROUTED)
FSE_COUNT_RUN = $(FSE_RUN) NUM_CORES=2 LOG_DIR=$(COUNT_DIR)/logs REPORTS_DIR=$(COUNT_DIR)/reports FSE_COUNT_SDC=$(CURDIR)/flow/fse_func.sdc

.PHONY: count-rules count-rules-bad clock-figures

# MANUFACTURABILITY COUNT
count-rules:
	mkdir -p $(FSE_VIEWS)
	$(FSE_COUNT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/count_rules.tcl RUN_LOG_NAME_STEM=count_rules \
	  FSE_COUNT_DB=$(abspath $(FSE_COUNT_DB)) FSE_RULE_REPORT=$(abspath $(FSE_VIEWS))/fse_rules.txt

# The damaged copy must be refused, and each of the three counts must be above its figure on
# the database that it was made from.
COUNT_NAMES = clock_trunk_below_metal4 reserved_track_wires abutting_padded_cells

count-rules-bad:
	rm -f $(COUNT_DIR)/count_bad.odb $(COUNT_DIR)/logs/count_bad.log $(COUNT_DIR)/logs/count_bad_source.log
	$(FSE_COUNT_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/count_bad/damage.tcl RUN_LOG_NAME_STEM=count_bad_damage \
	  FSE_COUNT_DB=$(abspath $(FSE_COUNT_BAD_SOURCE)) FSE_DAMAGED_DB=$(COUNT_DIR)/count_bad.odb
	-$(FSE_COUNT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/count_rules.tcl RUN_LOG_NAME_STEM=count_bad_source \
	  FSE_COUNT_DB=$(abspath $(FSE_COUNT_BAD_SOURCE)) > /dev/null 2>&1
	! $(FSE_COUNT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/count_rules.tcl RUN_LOG_NAME_STEM=count_bad \
	  FSE_COUNT_DB=$(COUNT_DIR)/count_bad.odb > /dev/null 2>&1
	@while read -r pattern; do \
	  grep -q -e "$$pattern" $(COUNT_DIR)/logs/count_bad.log || { echo "not caught: $$pattern"; exit 1; }; \
	done < tests/cases/count_bad/expected.txt
	@for name in $(COUNT_NAMES); do \
	  before=$$(sed -n "s/^count: $$name \([0-9]*\)$$/\1/p" $(COUNT_DIR)/logs/count_bad_source.log); \
	  after=$$(sed -n "s/^count: $$name \([0-9]*\)$$/\1/p" $(COUNT_DIR)/logs/count_bad.log); \
	  echo "$$name: $${before:-not judged} on the source, $$after on the damaged copy"; \
	  test -n "$$before" && test "$$after" -gt "$$before" || { echo "not caught: $$name"; exit 1; }; \
	done
	@echo "count_rules refused the damaged copy, each count raised"

# CLOCK FIGURES
# One session for each corner, since a session with both mixes their arrivals.
clock-figures:
	$(FSE_COUNT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_figures.tcl RUN_LOG_NAME_STEM=clock_figures_slow \
	  FSE_FIGURES_DB=$(abspath $(FSE_FIGURES_DB)) FSE_FIGURES_SDC=$(CURDIR)/flow/fse_func.sdc \
	  FSE_FIGURES_CORNER=slow FSE_FIGURES_OUT=$(COUNT_DIR)/reports
	$(FSE_COUNT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_figures.tcl RUN_LOG_NAME_STEM=clock_figures_fast \
	  FSE_FIGURES_DB=$(abspath $(FSE_FIGURES_DB)) FSE_FIGURES_SDC=$(CURDIR)/flow/fse_func.sdc \
	  FSE_FIGURES_CORNER=fast FSE_FIGURES_OUT=$(COUNT_DIR)/reports
	@grep -h '^figure:' $(COUNT_DIR)/logs/clock_figures_slow.log $(COUNT_DIR)/logs/clock_figures_fast.log \
	  | awk '!seen[$$0]++' | tee $(COUNT_DIR)/reports/clock_figures.txt
