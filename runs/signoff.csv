name,figure,value
dmm_slice,bench_cycles,9902
dmm_slice,bench_vertices_per_cycle,4
dmm_slice,cell_area_um2,6302.66
dmm_slice,core_area_um2,12672.9
dmm_slice,die_area_um2,13164
dmm_slice,excepted_endpoints,0
dmm_slice,exceptions,4
dmm_slice,hold_slack_ns,0.009569
dmm_slice,period_ns,0.889
dmm_slice,power_mw,28.1129
dmm_slice,setup_slack_ns,0.004962
dmm_slice,synth_cells,39737
dmm_slice,timed_endpoints,25700
dmm_slice,wire_length_um,270484
