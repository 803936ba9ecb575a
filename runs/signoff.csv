name,figure,value
fse,bench_slot_cycles,13247
fse,bench_stream_end_ns,789620
fse,bench_stream_start_ns,12723
fse,cell_area_um2,953215
fse,core_area_um2,2.5655e+06
fse,die_area_um2,2.63552e+06
fse,excepted_endpoints,15788
fse,exceptions,19
fse,hold_slack_ns,0.006035
fse,max_delays_ns,47.14
fse,multicycles,3
fse,period_ns,7.14
fse,power_mw,55.9443
fse,setup_slack_ns,-0.446578
fse,synth_cells,98492
fse,timed_endpoints,26671
fse,wire_length_um,3.46831e+06
