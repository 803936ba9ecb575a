FSE_TRIAL_VIEWS ?= $(FSE_WORK)/views/$(FSE_VARIANT)
FSE_TRIAL_OUT ?= $(CURDIR)/build/integration/trial
FSE_TRIAL_BAD_DIR ?= $(CURDIR)/build/integration/bad
FSE_TRIAL_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FSE_TRIAL_THREADS ?= 4
# Channel between the two instances in um, the narrowest that integration-channel found
FSE_TRIAL_CHANNEL ?= 10.56
TRIAL_CASES = tests/cases/integration_bad
TRIAL_CHECKS = pin_order abstract bus_alignment supply_pins chip_routes views_unchanged/layout \
  channel_routes views_unchanged/channel \
  bus_chain/slow port_budgets/slow views_unchanged/slow bus_chain/fast port_budgets/fast views_unchanged/fast

.PHONY: integration-trial integration-trial-bad integration-channel

# INTEGRATION TRIAL
# Four sessions on the hand-off views and the kit alone: the layout, the channel between the
# instances, and timing at each corner. The shell variables views, out and channel name the
# views, the output folder and the channel width. A check that printed no line stopped with its
# session and counts as failed.
define trial_run
rm -rf $$out && mkdir -p $$out; \
for session in layout channel slow fast; do \
  FSE_TRIAL_VIEWS=$$views FSE_TRIAL_SESSION=$$session FSE_TRIAL_OUT=$$out FSE_TRIAL_KIT=$(FSE_TRIAL_KIT) \
    FSE_TRIAL_CHANNEL=$$channel timeout 3600 openroad -no_init -exit -threads $(FSE_TRIAL_THREADS) $(CURDIR)/scripts/integration_trial.tcl \
    > $$out/$$session.log 2>&1; \
  echo "integration trial: $$session session exit $$?"; \
done; \
cat $$out/layout.log $$out/channel.log $$out/slow.log $$out/fast.log | grep -E '^(PASS|FAIL) ' > $$out/trial.txt; \
for name in $(TRIAL_CHECKS); do \
  grep -q "^[A-Z]* $$name:" $$out/trial.txt || echo "FAIL $$name: no result" >> $$out/trial.txt; \
done; \
cat $$out/trial.txt; \
! grep -q '^FAIL ' $$out/trial.txt
endef

integration-trial:
	@views=$(abspath $(FSE_TRIAL_VIEWS)); out=$(abspath $(FSE_TRIAL_OUT)); channel=$(FSE_TRIAL_CHANNEL); $(trial_run)

# Each case damages a copy of the views, and the trial must refuse it with the lines that
# expected.txt gives for that case. channel.txt gives a case its own channel width.
integration-trial-bad:
	rm -rf $(FSE_TRIAL_BAD_DIR) && mkdir -p $(FSE_TRIAL_BAD_DIR)
	@for case in $$(cut -d ' ' -f 1 $(TRIAL_CASES)/expected.txt | uniq); do \
	  views=$(abspath $(FSE_TRIAL_BAD_DIR))/$$case/views; out=$(abspath $(FSE_TRIAL_BAD_DIR))/$$case/trial; \
	  channel=$$(awk -v name=$$case '$$1 == name { print $$2 }' $(TRIAL_CASES)/channel.txt); \
	  channel=$${channel:-$(FSE_TRIAL_CHANNEL)}; \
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

# CHANNEL SEARCH
# Bisection on the channel in Metal4 pitches (0.48 um) with the channel session alone, between
# abutment, which must fail, and FSE_CHANNEL_MAX pitches, which must pass. It takes a wider
# channel never to route worse, so the result is checked by the runs on either side of it.
FSE_CHANNEL_OUT ?= $(CURDIR)/build/integration/channel
FSE_CHANNEL_MAX ?= 64

integration-channel:
	@views=$(abspath $(FSE_TRIAL_VIEWS)); base=$(abspath $(FSE_CHANNEL_OUT)); rm -rf $$base; \
	route() { \
	  out=$$base/pitches_$$1; mkdir -p $$out; \
	  FSE_TRIAL_VIEWS=$$views FSE_TRIAL_SESSION=channel FSE_TRIAL_OUT=$$out FSE_TRIAL_KIT=$(FSE_TRIAL_KIT) \
	    FSE_TRIAL_CHANNEL=$$(printf '%.2f' $$(echo "$$1 * 0.48" | bc)) timeout 3600 \
	    openroad -no_init -exit -threads $(FSE_TRIAL_THREADS) $(CURDIR)/scripts/integration_trial.tcl > $$out/channel.log 2>&1; \
	  line=$$(grep -E '^(PASS|FAIL) channel_routes:' $$out/channel.log || echo "FAIL channel_routes: no result"); \
	  echo "$$1 pitches: $$line" | cut -c 1-240 | tee -a $$base/search.txt; \
	  case "$$line" in PASS*) return 0;; *) return 1;; esac; \
	}; \
	low=0; high=$(FSE_CHANNEL_MAX); \
	! route $$low || { echo "integration-channel: the abutted instances route"; exit 1; }; \
	route $$high || { echo "integration-channel: $$high pitches do not route"; exit 1; }; \
	while [ $$((high - low)) -gt 1 ]; do \
	  middle=$$(((low + high) / 2)); \
	  if route $$middle; then high=$$middle; else low=$$middle; fi; \
	done; \
	echo "integration-channel: narrowest channel $$high pitches, $$(printf '%.2f' $$(echo "$$high * 0.48" | bc)) um;" \
	  "$$low pitches fail" | tee -a $$base/search.txt
