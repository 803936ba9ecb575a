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
