name,figure,value
gkr_partition,bench_copy_round_cycles,1045
gkr_partition,bench_copy_round_cycles_wide,1813
gkr_partition,bench_peak_from_ns,2671.55
gkr_partition,bench_peak_to_ns,3257.63
gkr_partition,bench_shift_from_ns,983.742
gkr_partition,bench_shift_period_from_ns,983.742
gkr_partition,bench_shift_period_to_ns,993.742
gkr_partition,bench_shift_to_ns,986.242
gkr_partition,cell_area_um2,6829.33
gkr_partition,core_area_um2,32055
gkr_partition,die_area_um2,32218.3
gkr_partition,excepted_endpoints,0
gkr_partition,exceptions,6
gkr_partition,hold_slack_ns,0.009152
gkr_partition,period_ns,0.888889
gkr_partition,power_mw,50.812
gkr_partition,setup_slack_ns,0.067137
gkr_partition,synth_cells,37348
gkr_partition,timed_endpoints,51775
gkr_partition,wire_length_um,439741
gkr_tile,bench_copy_round_cycles,1045
gkr_tile,bench_copy_round_cycles_wide,1813
gkr_tile,bench_peak_from_ns,2671.55
gkr_tile,bench_peak_to_ns,3257.63
gkr_tile,bench_shift_from_ns,983.742
gkr_tile,bench_shift_period_from_ns,983.742
gkr_tile,bench_shift_period_to_ns,993.742
gkr_tile,bench_shift_to_ns,986.242
gkr_tile,cell_area_um2,7633.45
gkr_tile,core_area_um2,166151
gkr_tile,die_area_um2,166151
gkr_tile,excepted_endpoints,1
gkr_tile,exceptions,6
gkr_tile,hold_slack_ns,0.009993
gkr_tile,period_ns,0.888889
gkr_tile,power_mw,237.411
gkr_tile,setup_slack_ns,0.02237
gkr_tile,synth_cells,36468
gkr_tile,timed_endpoints,67690
gkr_tile,wire_length_um,697196
