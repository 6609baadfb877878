name,figure,value
allanite_dsc,bench_cycles,13718
allanite_dsc,bench_mpixel_per_s,1674.2
allanite_dsc,cell_area_um2,36394.2
allanite_dsc,core_area_um2,95249.4
allanite_dsc,die_area_um2,97050.3
allanite_dsc,excepted_endpoints,5060
allanite_dsc,exceptions,12
allanite_dsc,hold_slack_ns,-0.061246
allanite_dsc,max_delays_ns,0.7
allanite_dsc,period_ns,1.176
allanite_dsc,power_mw,267.367
allanite_dsc,setup_slack_ns,-0.158815
allanite_dsc,synth_cells,202938
allanite_dsc,timed_endpoints,179446
allanite_dsc,wire_length_um,2.43285e+06
