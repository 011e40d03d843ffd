name,figure,value
omb_slice,bench_cycles,104088
omb_slice,bench_peak_mtri_per_cycle,7.92
omb_slice,bench_sustained_mtri_per_cycle,5.361
omb_slice,cell_area_um2,10251.3
omb_slice,core_area_um2,21864.4
omb_slice,die_area_um2,22111.2
omb_slice,excepted_endpoints,0
omb_slice,exceptions,4
omb_slice,hold_slack_ns,0.004165
omb_slice,period_ns,1
omb_slice,power_mw,92.7212
omb_slice,setup_slack_ns,0.011806
omb_slice,synth_cells,69257
omb_slice,timed_endpoints,30604
omb_slice,wire_length_um,471140
omb_top,bench_cycles,104088
omb_top,bench_peak_mtri_per_cycle,7.92
omb_top,bench_sustained_mtri_per_cycle,5.361
omb_top,cell_area_um2,7356.56
omb_top,core_area_um2,111905
omb_top,die_area_um2,112117
omb_top,excepted_endpoints,1748
omb_top,exceptions,18
omb_top,hold_slack_ns,0.002652
omb_top,max_delays_ns,16
omb_top,period_ns,1
omb_top,power_mw,378.58
omb_top,setup_slack_ns,0.001191
omb_top,synth_cells,37944
omb_top,timed_endpoints,38856
omb_top,wire_length_um,574546
