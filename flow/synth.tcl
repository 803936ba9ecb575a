source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# READ ADDRESS REGISTERS
# The sequencer's read word (rd_word) is the low ten bits of its word counter, in a register of
# its own in the RTL, and opt_merge made the two one. The counter's bits then also drove the SRAM
# address pins, and the tree stage's hold repair for those pins put delay cells on the counter's
# own paths: in run e5 the worst path, u_sequencer.word[2] to rd_half at -1.235 ns, ran through
# hold22703 (sg13g2_dlygate4sd3_1, 0.676 ns) on the net rd_word[2]. keep on both registers holds
# them apart (with keep on one of two identical registers, opt_merge still merges them).
setattr -set keep 1 {fse_sequencer*/c:$driver$word} {fse_sequencer*/c:$driver$rd_word}
select -assert-count 2 {fse_sequencer*/c:$driver$word} {fse_sequencer*/c:$driver$rd_word}

# COARSE
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$adder_map
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
# With FSE_SYNTH_NOABC the fine step skips its generic ABC pass, which turns the prefix adders
# into near-ripple chains ahead of the Liberty mapping below.
set fine_args $adder_map
if { $::env(FSE_SYNTH_NOABC) } {
  lappend fine_args -noabc
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$fine_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ADDERS AND LATCHES
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# Flops that share an enable get one kit gate. Its test pin goes to scan_en, so that
# shift clocks every flop whatever the enables hold.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(FSE_CLOCK_GATE_MIN_FLOPS)
set inferred_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:*clockgate* %i]
yosys cd $::env(DESIGN_NAME)
foreach gate [split [string trim $inferred_gates] "\n"] {
  if { $gate ne "" } {
    connect -port [lindex [split $gate /] end] SCE scan_en
  }
}
yosys cd ..
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
