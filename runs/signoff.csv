name,figure,value
smem_tile,bench_cycles,3333
smem_tile,bench_operand_issue_pct,100
smem_tile,bench_operand_latency_cycles,6
smem_tile,cell_area_um2,5035.79
smem_tile,core_area_um2,21881.6
smem_tile,die_area_um2,22525.4
smem_tile,excepted_endpoints,6
smem_tile,exceptions,6
smem_tile,hold_slack_ns,0.010443
smem_tile,max_delays_ns,0.909
smem_tile,period_ns,0.909
smem_tile,power_mw,114.491
smem_tile,setup_slack_ns,0.011847
smem_tile,synth_cells,21899
smem_tile,timed_endpoints,38017
smem_tile,wire_length_um,326690
