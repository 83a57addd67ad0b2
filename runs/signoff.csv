name,figure,value
gkr_partition,bench_copy_round_cycles,1047
gkr_partition,bench_peak_from_ns,2616.49
gkr_partition,bench_peak_to_ns,3204.35
gkr_partition,bench_shift_from_ns,983.742
gkr_partition,bench_shift_period_from_ns,983.742
gkr_partition,bench_shift_period_to_ns,993.742
gkr_partition,bench_shift_to_ns,986.242
gkr_partition,cell_area_um2,6683.21
gkr_partition,core_area_um2,31597.1
gkr_partition,die_area_um2,31758
gkr_partition,excepted_endpoints,0
gkr_partition,exceptions,6
gkr_partition,hold_slack_ns,0.008545
gkr_partition,period_ns,0.888889
gkr_partition,power_mw,54.514
gkr_partition,setup_slack_ns,0.052808
gkr_partition,synth_cells,36073
gkr_partition,timed_endpoints,50935
gkr_partition,wire_length_um,432737
gkr_tile,bench_copy_round_cycles,1047
gkr_tile,bench_peak_from_ns,2616.49
gkr_tile,bench_peak_to_ns,3204.35
gkr_tile,bench_shift_from_ns,983.742
gkr_tile,bench_shift_period_from_ns,983.742
gkr_tile,bench_shift_period_to_ns,993.742
gkr_tile,bench_shift_to_ns,986.242
gkr_tile,cell_area_um2,6466.75
gkr_tile,core_area_um2,160774
gkr_tile,die_area_um2,160774
gkr_tile,excepted_endpoints,1
gkr_tile,exceptions,6
gkr_tile,hold_slack_ns,0.009616
gkr_tile,period_ns,0.888889
gkr_tile,power_mw,249.725
gkr_tile,setup_slack_ns,0.037839
gkr_tile,synth_cells,28846
gkr_tile,timed_endpoints,55034
gkr_tile,wire_length_um,644589
