# smem_tile routing: global route, repair on its wires, fill, detailed route

source flow/smem_tile/setup.tcl
source flow/smem_tile/clocks.tcl
set ::clock_tree_built 1
open_stage $build/5_cts.odb $corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch clk_mac

# global route
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/route_global_setup.rpt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_false_path -hold -to [get_ports $operand_outputs]
repair_hold $hold_margin
unset_path_exceptions -hold -to [get_ports $operand_outputs]
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
check_placement -verbose
record_stage groute 0

# fill
# Every row is filled, with decap where it fits, before detailed routing,
# so that the router sees the fill's rails.
filler_placement $fill_cells
global_connect
check_supplies

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer
set drc [open $reports/route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
if {$violations} {
  fail_stage "$violations routing violations left, see $reports/route_drc.rpt"
}
set opens [check_wiring]
if {$opens} {
  fail_stage "$opens wiring faults"
}

# The database and DEF are written before extraction, which drops the
# router's patches. The database takes its stage's name once the checks
# below have passed.
write_db $build/6_route.unchecked.odb
write_def $build/6_route.def

# routed timing
set_extraction_rules_file $::env(FLOW_RCX)
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_tree_latency $corners $reports/route_latency.rpt $port_register_limit
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
record_stage route 0 $violations

file rename -force $build/6_route.unchecked.odb $build/6_route.odb
