name,figure,value
gkr_partition,bench_copy_round_cycles,1047
gkr_partition,bench_peak_from_ns,2616.49
gkr_partition,bench_peak_to_ns,3204.35
gkr_partition,bench_shift_from_ns,983.742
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
