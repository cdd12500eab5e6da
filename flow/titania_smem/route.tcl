# titania_smem routing: global route and repair, detailed route, fill,
# extraction and the final views

source flow/titania_smem/setup.tcl
open_corners $build/5_cts.odb
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again with the
# tree's mean arrival, as after the tree. The timer must have seen the
# design once before, or the tiles' tied scan inputs stop the reading.
estimate_parasitics -placement
puts "slack before the stage: [worst_slack -corner slow -max]"
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
budget_tile_resets
set_propagated_clock [all_clocks]

# Router settings that no OpenROAD command carries stand in tools/ and come
# in by FLOW_TOOL_SETTINGS. Without them the repair at global route buffers
# 7,870 nets over the tiles against coupling that no limit asks for, which
# took 17,000 buffers and 560 ps of setup.
if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# global route and repair on its wires
route_globally -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold on the operand ports waits for extracted wires in the ECO: on the
# global route's estimates it took 2,000 buffers that the routed top did
# not need.
repair_hold_ports $hold_margin [get_ports $operand_ports]
detailed_placement
check_placement -verbose
set overflow [route_globally -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt]
if {$overflow} {
  fail_stage "global route left $overflow tracks of overflow"
}

# detailed route
# M8 and M9 carry only the supply mesh, so signals stop at M7.
set signal_bottom [lindex [split $signal_layers -] 0]
set signal_top [lindex [split $signal_layers -] end]
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc $reports/route_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]]
}

# fill
# Fill and decap go into every free site but the PLL halo and the
# channels, which the floorplan's blockages keep empty.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_route
write_def $build/final.def
write_verilog $build/final.v

# extracted timing at both corners
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/route_latency.rpt

set summary [open $reports/route_summary.rpt w]
puts $summary [format "setup WNS, slow     %8.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS, slow     %8.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS, fast      %8.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold WNS, slow      %8.1f ps" [worst_slack -corner slow -min]]
puts $summary [format "router markers      %8d" $markers]
close $summary

record_run 6_route slow $overflow $markers
