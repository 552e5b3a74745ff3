name,figure,value
pfc,bench_accesses_per_kcycle,993.9
pfc,bench_coverage_board_latency_ns,140
pfc,bench_coverage_fill_mem_cycles_per_frame,16
pfc,bench_cycles,31384
pfc,bench_fence_fill_mem_cycles_per_frame,16
pfc,bench_fill_mem_cycles_per_frame,16
pfc,bench_hit_phase_begin_ns,1994
pfc,bench_hit_phase_end_ns,17994
pfc,bench_merge_fill_mem_cycles_per_frame,16
pfc,bench_merge_writes_per_kcycle,330
pfc,bench_prefetch_hit_pct,100
pfc,cell_area_um2,10786.9
pfc,core_area_um2,41440.8
pfc,die_area_um2,43737.2
pfc,excepted_endpoints,53074
pfc,exceptions,26
pfc,hold_slack_ns,0.009923
pfc,max_delays_ns,16
pfc,period_ns,1
pfc,power_mw,103.522
pfc,setup_slack_ns,0.000327
pfc,synth_cells,62583
pfc,timed_endpoints,94274
pfc,wire_length_um,677171
