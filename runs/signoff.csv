name,figure,value
smem_tile,bench_cycles,3333
smem_tile,bench_operand_issue_pct,100
smem_tile,bench_operand_latency_cycles,6
smem_tile,cell_area_um2,5078.37
smem_tile,core_area_um2,21720.1
smem_tile,die_area_um2,22361.6
smem_tile,excepted_endpoints,6
smem_tile,exceptions,6
smem_tile,hold_slack_ns,0.010437
smem_tile,max_delays_ns,0.909
smem_tile,period_ns,0.909
smem_tile,power_mw,114.568
smem_tile,setup_slack_ns,0.004277
smem_tile,synth_cells,21912
smem_tile,timed_endpoints,38017
smem_tile,wire_length_um,323297
titania_smem,bench_cycles,3333
titania_smem,bench_operand_issue_pct,100
titania_smem,bench_operand_latency_cycles,6
titania_smem,cell_area_um2,5082.09
titania_smem,core_area_um2,295805
titania_smem,die_area_um2,299095
titania_smem,excepted_endpoints,3772
titania_smem,exceptions,37
titania_smem,hold_slack_ns,0.010185
titania_smem,max_delays_ns,4.242
titania_smem,period_ns,10
titania_smem,power_mw,928.775
titania_smem,setup_slack_ns,0.033148
titania_smem,synth_cells,15478
titania_smem,timed_endpoints,38963
titania_smem,wire_length_um,812756
