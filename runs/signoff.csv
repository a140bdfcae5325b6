name,figure,value
dmm_slice,bench_cycles,9914
dmm_slice,bench_vertices_per_cycle,4
dmm_slice,cell_area_um2,6309.58
dmm_slice,core_area_um2,12672.9
dmm_slice,die_area_um2,13164
dmm_slice,excepted_endpoints,0
dmm_slice,exceptions,4
dmm_slice,hold_slack_ns,0.010646
dmm_slice,period_ns,0.889
dmm_slice,power_mw,28.2717
dmm_slice,setup_slack_ns,0.003132
dmm_slice,synth_cells,39737
dmm_slice,timed_endpoints,25700
dmm_slice,wire_length_um,272523
kiamara_dmm,bench_cycles,9914
kiamara_dmm,bench_vertices_per_cycle,4
kiamara_dmm,cell_area_um2,10079.5
kiamara_dmm,core_area_um2,79783.9
kiamara_dmm,die_area_um2,79783.9
kiamara_dmm,excepted_endpoints,826
kiamara_dmm,exceptions,11
kiamara_dmm,hold_slack_ns,0.002032
kiamara_dmm,max_delays_ns,16.447
kiamara_dmm,period_ns,0.889
kiamara_dmm,power_mw,147.487
kiamara_dmm,setup_slack_ns,0.012111
kiamara_dmm,synth_cells,47717
kiamara_dmm,timed_endpoints,69704
kiamara_dmm,wire_length_um,623598
kiamara_dmm-eco1,bench_cycles,9914
kiamara_dmm-eco1,bench_vertices_per_cycle,4
kiamara_dmm-eco1,cell_area_um2,10195.6
kiamara_dmm-eco1,core_area_um2,79783.9
kiamara_dmm-eco1,die_area_um2,79783.9
kiamara_dmm-eco1,excepted_endpoints,826
kiamara_dmm-eco1,exceptions,11
kiamara_dmm-eco1,hold_slack_ns,0.000774
kiamara_dmm-eco1,max_delays_ns,16.447
kiamara_dmm-eco1,period_ns,0.889
kiamara_dmm-eco1,power_mw,148.341
kiamara_dmm-eco1,setup_slack_ns,0.008014
kiamara_dmm-eco1,synth_cells,47592
kiamara_dmm-eco1,timed_endpoints,69704
kiamara_dmm-eco1,wire_length_um,630521
