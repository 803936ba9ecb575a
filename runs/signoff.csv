name,figure,value
fse,bench_slot_cycles,13247
fse,bench_stream_end_ns,789620
fse,bench_stream_start_ns,12723
fse,cell_area_um2,922399
fse,core_area_um2,2.5655e+06
fse,die_area_um2,2.63552e+06
fse,excepted_endpoints,6226
fse,exceptions,19
fse,hold_slack_ns,-0.077202
fse,max_delays_ns,47.14
fse,multicycles,3
fse,period_ns,7.14
fse,power_mw,54.4502
fse,setup_slack_ns,-1.23525
fse,synth_cells,97380
fse,timed_endpoints,26393
fse,wire_length_um,3.28147e+06
