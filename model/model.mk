# REFERENCE MODEL AND BENCH VECTORS

TAPS ?= 24
PYTHON ?= python3
MODEL_RUN = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model $(PYTHON)
MODEL_FAULTS = unstable-step large-step phase-clear aligned misaligned stale-pilot wrong-slot stale-vectors

.PHONY: vectors model-test model-check model-faults

rtl/fse_sine_table.sv: model/fse_tables.py
	$(MODEL_RUN) model/fse_tables.py --sv $@

vectors: rtl/fse_sine_table.sv
	$(MODEL_RUN) model/fse_cases.py --taps $(TAPS) --out tests/cases

model-test: model-check model-faults

model-check:
	$(MODEL_RUN) model/fse_check.py --taps $(TAPS)

# Every fault must trip its check with exit code 3; any other code is a crash and fails the rule.
model-faults:
	@for fault in $(MODEL_FAULTS); do \
	  output=$$($(MODEL_RUN) model/fse_check.py --taps $(TAPS) --fault $$fault 2>&1); \
	  code=$$?; \
	  if [ $$code -eq 3 ]; then echo "fault $$fault: check failed as expected"; \
	  else echo "$$output"; echo "fault $$fault: expected exit 3, got $$code"; exit 1; fi; \
	done
