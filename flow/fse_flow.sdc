# Flow constraints: the functional mode of flow/fse_func.sdc with the scan enable's setup bound
# relaxed. Sign-off reads flow/fse_func.sdc and flow/fse_shift.sdc, not this file.
source $::env(FSE_FLOW)/fse_func.sdc
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en is freed again and timed on clk and ring_clk in the flow, so that the shift paths get
# hold repair.
# Sign-off holds it low in the functional mode and times it only in shift, against the 40 ns
# shift period. At the core period the flow chased its paths into the clock gates' test enables and,
# across the clk-to-ring_clk bound, into the ring flops (setup -0.567 ns after the clock tree,
# run cts-current), so here its setup is bounded by the shift period instead.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]

# TRANSITION
# The flow's repairs hold every net to a transition of 0.8 ns at the slow corner, a ninth of the
# clock period, where the library allows up to about 2.5 ns; sign-off reads the library's limits.
# Against those alone the repairs after placement only sized cells, and a driver without a larger
# size kept its long net: in run r14 a sg13g2_nand3_1 drove 140 fF to the phase tracker with a
# 1.90 ns transition, and two sg13g2_buf_1 drove 130 and 232 fF, on the worst setup paths. With
# this limit repair_design buffers such nets at placement, on the global routes and in the ECO.
set_max_transition 0.8 [current_design]
