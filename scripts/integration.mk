FSE_TRIAL_VIEWS ?= $(FSE_WORK)/views/$(FSE_VARIANT)
FSE_TRIAL_OUT ?= $(CURDIR)/build/integration/trial
FSE_TRIAL_BAD_DIR ?= $(CURDIR)/build/integration/bad
FSE_TRIAL_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FSE_TRIAL_THREADS ?= 4
TRIAL_CASES = tests/cases/integration_bad
TRIAL_CHECKS = pin_order abstract bus_alignment supply_pins chip_routes views_unchanged/layout \
  bus_chain/slow port_budgets/slow views_unchanged/slow bus_chain/fast port_budgets/fast views_unchanged/fast

.PHONY: integration-trial integration-trial-bad

# INTEGRATION TRIAL
# Three sessions on the hand-off views and the kit alone: the layout, and timing at each corner.
# The shell variables views and out name the views and the output folder. A check that printed
# no line stopped with its session and counts as failed.
define trial_run
rm -rf $$out && mkdir -p $$out; \
for session in layout slow fast; do \
  FSE_TRIAL_VIEWS=$$views FSE_TRIAL_SESSION=$$session FSE_TRIAL_OUT=$$out FSE_TRIAL_KIT=$(FSE_TRIAL_KIT) \
    timeout 3600 openroad -no_init -exit -threads $(FSE_TRIAL_THREADS) $(CURDIR)/scripts/integration_trial.tcl \
    > $$out/$$session.log 2>&1; \
  echo "integration trial: $$session session exit $$?"; \
done; \
cat $$out/layout.log $$out/slow.log $$out/fast.log | grep -E '^(PASS|FAIL) ' > $$out/trial.txt; \
for name in $(TRIAL_CHECKS); do \
  grep -q "^[A-Z]* $$name:" $$out/trial.txt || echo "FAIL $$name: no result" >> $$out/trial.txt; \
done; \
cat $$out/trial.txt; \
! grep -q '^FAIL ' $$out/trial.txt
endef

integration-trial:
	@views=$(abspath $(FSE_TRIAL_VIEWS)); out=$(abspath $(FSE_TRIAL_OUT)); $(trial_run)

# Each case damages a copy of the views, and the trial must refuse it with the lines that
# expected.txt gives for that case.
integration-trial-bad:
	rm -rf $(FSE_TRIAL_BAD_DIR) && mkdir -p $(FSE_TRIAL_BAD_DIR)
	@for case in $$(cut -d ' ' -f 1 $(TRIAL_CASES)/expected.txt | uniq); do \
	  views=$(abspath $(FSE_TRIAL_BAD_DIR))/$$case/views; out=$(abspath $(FSE_TRIAL_BAD_DIR))/$$case/trial; \
	  mkdir -p $$views; \
	  cp $(addprefix $(FSE_TRIAL_VIEWS)/,fse.lef fse_slow.lib fse_fast.lib fse_pins.csv fse.sha256) $$views/ || exit 1; \
	  tclsh $(TRIAL_CASES)/damage.tcl $$case $$views || exit 1; \
	  if ( $(trial_run) ) > $(FSE_TRIAL_BAD_DIR)/$$case/trial.log 2>&1; then \
	    echo "$$case: accepted"; exit 1; \
	  fi; \
	  grep "^$$case " $(TRIAL_CASES)/expected.txt | cut -d ' ' -f 2- | while read -r pattern; do \
	    grep -q -e "$$pattern" $$out/trial.txt || { echo "$$case: not caught: $$pattern"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: refused, $$(grep -c '^FAIL ' $$out/trial.txt) checks failed"; \
	  grep '^FAIL ' $$out/trial.txt | cut -c 1-200 | sed 's/^/  /'; \
	done
	@echo "integration trial refused every damaged copy"
