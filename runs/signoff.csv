name,figure,value
smem_tile,bench_cycles,3338
smem_tile,bench_operand_issue_pct,100
smem_tile,bench_operand_latency_cycles,6
smem_tile,cell_area_um2,5114.31
smem_tile,core_area_um2,21720.1
smem_tile,die_area_um2,22361.6
smem_tile,excepted_endpoints,6
smem_tile,exceptions,6
smem_tile,hold_slack_ns,0.008828
smem_tile,max_delays_ns,0.909
smem_tile,period_ns,0.909
smem_tile,power_mw,114.482
smem_tile,setup_slack_ns,0.00157
smem_tile,synth_cells,22352
smem_tile,timed_endpoints,38017
smem_tile,wire_length_um,322888
titania_smem,bench_cycles,3338
titania_smem,bench_operand_issue_pct,100
titania_smem,bench_operand_latency_cycles,6
titania_smem,cell_area_um2,5274.18
titania_smem,core_area_um2,295805
titania_smem,die_area_um2,299095
titania_smem,excepted_endpoints,4080
titania_smem,exceptions,37
titania_smem,hold_slack_ns,0.009029
titania_smem,max_delays_ns,4.242
titania_smem,period_ns,10
titania_smem,power_mw,928.178
titania_smem,setup_slack_ns,0.035306
titania_smem,synth_cells,15966
titania_smem,timed_endpoints,39491
titania_smem,wire_length_um,832323
