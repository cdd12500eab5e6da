# smem_tile ECO on the routed database: clk_mac's buffer, hold and slew

source flow/smem_tile/setup.tcl
source flow/smem_tile/clocks.tcl
set ::clock_tree_built 1

read_kit_corners $corners
read_db $build/6_route.odb
source $::env(FLOW_RC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(FLOW_RCX)
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $build/6_route.spef
read_spef $build/6_route.spef
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_before_hold.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# clk_mac's buffer
# Each corner's table gives the setup and hold slack at clk_mac for every
# buffer size, timed with that corner alone. The size whose worst slack
# over the corners is largest is taken.
set worst {}
foreach corner $corners {
  set table [open $reports/forward_$corner.txt]
  foreach line [split [string trim [read $table]] "\n"] {
    lassign $line master setup hold
    set slack [expr {min($setup, $hold)}]
    if {![dict exists $worst $master] || $slack < [dict get $worst $master]} {
      dict set worst $master $slack
    }
  }
  close $table
}
set best_master [lindex [lsort -real -decreasing -stride 2 -index 1 $worst] 0]
puts "clk_mac: $best_master, worst slack [dict get $worst $best_master] ps over the corners"
set mac_buffer [[lindex [[[$block findBTerm clk_mac] getNet] getITerms] 0] getInst]

# ECO round
remove_fillers
global_route -start_incremental
unset_dont_touch [$mac_buffer getName]
$mac_buffer swapMaster [$db findMaster $best_master]
set_dont_touch [$mac_buffer getName]
set_dont_touch clk_mac

# Repair leaves nets under case analysis alone, and the scan enables are
# held by it in both modes, so the case analysis is lifted while slew and
# load are repaired. The ICGs' test enables hang on scan_en.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_hold_ports $eco_hold_margin [get_ports $port_pins] $port_hold_margin

# reset synchronizer clears
# In shift mode rst_core_n is timed from the mean clock arrival, and its
# release at the synchronizer's clears missed removal by 6.6 ps at the fast
# corner. The flow repairs the functional mode only, where the reset has no
# hold check, so fixed buffers go in front of the clears alone.
set clear_pins [get_pins u_reset_sync.stage_n*/RESETN]
if {[llength $clear_pins] != 2} {
  fail_stage "[llength $clear_pins] clear pins of the reset synchronizer, expected 2"
}
set clear_nets {}
foreach pin $clear_pins {
  dict lappend clear_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set group 0
dict for {net pins} $clear_nets {
  for {set step 0} {$step < $reset_delay_count} {incr step} {
    insert_buffer -buffer_cell $reset_delay_buffer -load_pins $pins \
      -buffer_name reset_clear_delay${group}_$step -net_name reset_clear_delay${group}_$step
  }
  incr group
}
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer
set drc [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
if {$violations} {
  fail_stage "$violations routing violations left, see $reports/eco_drc.rpt"
}
set opens [check_wiring]
if {$opens} {
  fail_stage "$opens wiring faults"
}

# The database and the hand-off files are written before extraction, which
# drops the router's patches. The database takes its stage's name once the
# checks below have passed.
write_db $build/7_eco.unchecked.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final.v

# routed timing
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $build/final.spef
read_spef $build/final.spef
report_tree_latency $corners $reports/eco_latency.rpt $port_register_limit
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage eco 0 $violations

file rename -force $build/7_eco.unchecked.odb $build/7_eco.odb
