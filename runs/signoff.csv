name,figure,value
mca_slice,bench_copies_per_kcycle,800
mca_slice,bench_cycles,21461
mca_slice,bench_first_copy_cycles,7
mca_slice,cell_area_um2,5141.43
mca_slice,core_area_um2,11602.7
mca_slice,die_area_um2,12100.4
mca_slice,excepted_endpoints,164
mca_slice,exceptions,6
mca_slice,hold_slack_ns,0.003837
mca_slice,max_delays_ns,1.65
mca_slice,period_ns,1.25
mca_slice,power_mw,20.381
mca_slice,setup_slack_ns,0.00773
mca_slice,synth_cells,38331
mca_slice,timed_endpoints,16456
mca_slice,wire_length_um,510685
