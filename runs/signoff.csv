name,figure,value
fse,bench_slot_cycles,13247
fse,bench_stream_end_ns,789620
fse,bench_stream_start_ns,12723
fse,cell_area_um2,919560
fse,core_area_um2,2.5655e+06
fse,die_area_um2,2.63552e+06
fse,excepted_endpoints,5636
fse,exceptions,19
fse,hold_slack_ns,-0.200774
fse,max_delays_ns,47.14
fse,multicycles,3
fse,period_ns,7.14
fse,power_mw,56.7331
fse,setup_slack_ns,-1.50671
fse,synth_cells,96643
fse,timed_endpoints,25627
fse,wire_length_um,3.51356e+06
