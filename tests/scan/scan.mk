# SCAN SHIFT SIMULATION

SCAN_DIR = build/scan/sim
SCAN_DB ?= $(FSE_PLACED)
SCAN_CHAINS = $(FSE_REPORTS)/fse_scan_chains.txt
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS = tests/scan/sg13g2_slgcp_1.v $(SCAN_DIR)/kit_cells.v $(SCAN_DIR)/kit_sram.v
SCAN_JOBS = 4
SCAN_VERILATOR = verilator --binary --timing -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module fse_scan_tb -o fse_scan tests/scan/fse_scan_tb.sv $(SCAN_MODELS)

.PHONY: scan-sim scan-sim-bad

# Cells come from the slow Liberty, which has no function for the clock gate, so that cell has
# its own model. The SRAMs are black boxes, which scan_mode holds disabled.
$(SCAN_DIR)/kit_cells.v $(SCAN_DIR)/kit_sram.v &:
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib; \
	  write_verilog -noattr $(SCAN_DIR)/kit_cells.v; write_verilog -noattr -blackboxes $(SCAN_DIR)/kit_sram.v"

# $(1): folder, $(2): script that writes the netlist from the database
define scan_run
	test -s $(SCAN_CHAINS)
	rm -rf $(1)
	mkdir -p $(1)
	$(FSE_RUN) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=3_9_$(notdir $(1))_netlist \
	  FSE_SCAN_DB=$(SCAN_DB) FSE_SCAN_NETLIST=$(CURDIR)/$(1)/fse.v > $(1)/netlist.log
	$(SCAN_VERILATOR) $(1)/fse.v --Mdir $(1)/obj > $(1)/build.log 2>&1
	$(1)/obj/fse_scan $(shell awk 'NR > 1 { printf "+length%s=%s ", $$1, $$3 }' $(SCAN_CHAINS)) | tee $(1)/scan.log
endef

scan-sim: $(SCAN_MODELS)
	$(call scan_run,$(SCAN_DIR)/good,tests/scan/write_netlist.tcl)
	grep -q "^scan: 8 passed, 0 failed" $(SCAN_DIR)/good/scan.log

# A netlist with two links of chain 3 swapped must fail on that chain alone.
scan-sim-bad: $(SCAN_MODELS)
	$(call scan_run,$(SCAN_DIR)/bad,tests/cases/scan_bad/swap_links.tcl)
	grep -q "^chain 3 .*FAIL" $(SCAN_DIR)/bad/scan.log
	grep -q "^scan: 7 passed, 1 failed" $(SCAN_DIR)/bad/scan.log
	@echo "scan-sim refused the netlist with two links swapped"
