name,figure,value
mca_slice,bench_copies_per_kcycle,800
mca_slice,bench_cycles,21465
mca_slice,bench_first_copy_cycles,7
mca_slice,cell_area_um2,5486.63
mca_slice,core_area_um2,11602.7
mca_slice,die_area_um2,12100.4
mca_slice,excepted_endpoints,164
mca_slice,exceptions,6
mca_slice,hold_slack_ns,0.014897
mca_slice,max_delays_ns,1.65
mca_slice,period_ns,1.25
mca_slice,power_mw,20.6151
mca_slice,setup_slack_ns,0.012538
mca_slice,synth_cells,40213
mca_slice,timed_endpoints,17564
mca_slice,wire_length_um,482042
mca_slice_eco,bench_copies_per_kcycle,800
mca_slice_eco,bench_cycles,21461
mca_slice_eco,bench_first_copy_cycles,7
mca_slice_eco,cell_area_um2,5161.66
mca_slice_eco,core_area_um2,11602.7
mca_slice_eco,die_area_um2,12100.4
mca_slice_eco,excepted_endpoints,164
mca_slice_eco,exceptions,6
mca_slice_eco,hold_slack_ns,0.008084
mca_slice_eco,max_delays_ns,1.65
mca_slice_eco,period_ns,1.25
mca_slice_eco,power_mw,20.2902
mca_slice_eco,setup_slack_ns,0.005025
mca_slice_eco,synth_cells,38412
mca_slice_eco,timed_endpoints,16540
mca_slice_eco,wire_length_um,480756
mca_top,bench_copies_per_kcycle,800
mca_top,bench_cycles,21465
mca_top,bench_first_copy_cycles,7
mca_top,cell_area_um2,2507.5
mca_top,core_area_um2,116546
mca_top,die_area_um2,117452
mca_top,excepted_endpoints,68
mca_top,exceptions,4
mca_top,hold_slack_ns,0.012889
mca_top,max_delays_ns,1.25
mca_top,period_ns,1.25
mca_top,power_mw,173.557
mca_top,setup_slack_ns,0.029692
mca_top,synth_cells,9406
mca_top,timed_endpoints,20896
mca_top,wire_length_um,252335
mca_top_eco,bench_copies_per_kcycle,800
mca_top_eco,bench_cycles,21461
mca_top_eco,bench_first_copy_cycles,7
mca_top_eco,cell_area_um2,2546.19
mca_top_eco,core_area_um2,116546
mca_top_eco,die_area_um2,117452
mca_top_eco,excepted_endpoints,68
mca_top_eco,exceptions,4
mca_top_eco,hold_slack_ns,0.008525
mca_top_eco,max_delays_ns,1.25
mca_top_eco,period_ns,1.25
mca_top_eco,power_mw,171.04
mca_top_eco,setup_slack_ns,0.071938
mca_top_eco,synth_cells,9318
mca_top_eco,timed_endpoints,20896
mca_top_eco,wire_length_um,271947
