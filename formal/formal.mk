# READ SPACING PROOF
# The sequencer alone, with free inputs, at every allowed TAPS. Each proof must pass.
FORMAL_OUT ?= build/formal
FORMAL_DIR = $(abspath $(FORMAL_OUT))
FORMAL_TAPS := 24 28 32 36

.PHONY: formal formal-proofs formal-fault

formal: formal-proofs formal-fault

formal-proofs:
	@mkdir -p $(FORMAL_DIR)
	@for taps in $(FORMAL_TAPS); do \
	  if (cd formal && sby -f -d $(FORMAL_DIR)/taps$$taps fse_read_spacing.sby taps$$taps) > $(FORMAL_DIR)/taps$$taps.log 2>&1; then \
	    echo "formal: read spacing at TAPS $$taps PASS"; \
	  else \
	    echo "formal: read spacing at TAPS $$taps FAIL, see $(FORMAL_DIR)/taps$$taps.log"; exit 1; \
	  fi; \
	done

# BAD INPUT
# A sequencer that reads word 0 of every window, which the word-0 register exists to avoid, must
# fail at TAPS 28, where the window boundary step 2 - N stays in one macro.
FORMAL_FAULT = $(FORMAL_DIR)/fault

formal-fault:
	@rm -rf $(FORMAL_FAULT) && mkdir -p $(FORMAL_FAULT)
	@sed 's/^  assign jump_next = .*/  assign jump_next = symbol_window_next;/' rtl/fse_sequencer.sv > $(FORMAL_FAULT)/fse_sequencer.sv
	@cmp -s rtl/fse_sequencer.sv $(FORMAL_FAULT)/fse_sequencer.sv && { echo "formal: fault not inserted"; exit 1; } || true
	@cp formal/fse_read_spacing.sv $(FORMAL_FAULT)/
	@sed 's|^\.\./rtl/fse_sequencer.sv|fse_sequencer.sv|' formal/fse_read_spacing.sby > $(FORMAL_FAULT)/fse_read_spacing.sby
	@if (cd $(FORMAL_FAULT) && sby -f -d $(FORMAL_FAULT)/run fse_read_spacing.sby fault28) > $(FORMAL_FAULT)/run.log 2>&1; then \
	  echo "formal: the faulty sequencer passed, so the proof checks nothing"; exit 1; \
	elif grep -q "DONE (FAIL" $(FORMAL_FAULT)/run.log; then \
	  echo "formal: faulty sequencer fails at TAPS 28 as it must"; \
	else \
	  echo "formal: fault run ended without a verdict, see $(FORMAL_FAULT)/run.log"; exit 1; \
	fi
