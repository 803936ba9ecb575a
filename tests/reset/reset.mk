# FOUR-STATE RESET SIMULATION

RESET_DIR = build/reset
RESET_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/reset/sg13g2_slgcp_1.v
RESET_COMPILE = iverilog -g2012 -DFUNCTIONAL -s fse_reset_tb tests/reset/fse_reset_tb.sv $(RESET_MODELS)

.PHONY: reset-sim reset-sim-bad

reset-sim:
	mkdir -p $(RESET_DIR)
	$(RESET_COMPILE) -o $(RESET_DIR)/fse_reset $(RTL_FILES) 2> $(RESET_DIR)/compile.log
	vvp -n $(RESET_DIR)/fse_reset | tee $(RESET_DIR)/reset.log
	grep -q "RESET PASS" $(RESET_DIR)/reset.log

# A copy whose FIFO count survives the reset must be refused.
reset-sim-bad:
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	cp -r rtl $(RESET_DIR)/bad/rtl
	sed -i -f tests/cases/reset_bad/fifo_count_not_reset.sed $(RESET_DIR)/bad/rtl/fse_soft_output.sv
	! cmp -s rtl/fse_soft_output.sv $(RESET_DIR)/bad/rtl/fse_soft_output.sv
	$(RESET_COMPILE) -o $(RESET_DIR)/bad/fse_reset $(addprefix $(RESET_DIR)/bad/,$(RTL_FILES)) 2> $(RESET_DIR)/bad/compile.log
	vvp -n $(RESET_DIR)/bad/fse_reset > $(RESET_DIR)/bad/reset.log
	grep "RESET FAIL" $(RESET_DIR)/bad/reset.log
	@echo "reset-sim refused the damaged copy"
