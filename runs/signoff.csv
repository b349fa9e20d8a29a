name,figure,value
rrm_merger,bench_beats_per_kcycle,1000
rrm_merger,bench_beats_per_kcycle_n1,1000
rrm_merger,bench_beats_per_kcycle_n2,1000
rrm_merger,bench_beats_per_kcycle_n3,1000
rrm_merger,bench_beats_per_kcycle_n511,1000
rrm_merger,bench_beats_per_kcycle_n512,1000
rrm_merger,bench_beats_per_kcycle_n7,1000
rrm_merger,bench_rel_latency_max_cycles,4
rrm_merger,bench_short_beats_per_kcycle,1000
rrm_merger,bench_workload_peak_from_ns,4059
rrm_merger,bench_workload_peak_to_ns,4570
rrm_merger,cell_area_um2,3185.15
rrm_merger,core_area_um2,15554.2
rrm_merger,die_area_um2,15826.7
rrm_merger,excepted_endpoints,0
rrm_merger,exceptions,4
rrm_merger,hold_slack_ns,0.008954
rrm_merger,period_ns,1
rrm_merger,power_mw,47.3315
rrm_merger,setup_slack_ns,0.01918
rrm_merger,synth_cells,19235
rrm_merger,timed_endpoints,14398
rrm_merger,wire_length_um,189261
rrm_top,bench_beats_per_kcycle,1000
rrm_top,bench_release_latency_cycles,10
rrm_top,cell_area_um2,7637.15
rrm_top,core_area_um2,183777
rrm_top,die_area_um2,193900
rrm_top,excepted_endpoints,20
rrm_top,exceptions,22
rrm_top,hold_slack_ns,0.002525
rrm_top,max_delays_ns,7
rrm_top,period_ns,1
rrm_top,power_mw,398.006
rrm_top,setup_slack_ns,-0.114531
rrm_top,synth_cells,33687
rrm_top,timed_endpoints,43077
rrm_top,wire_length_um,1.01548e+06
