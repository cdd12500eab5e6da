# Abstract and timing view of a hardened block at one corner

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_VIEW_DB)
set design [[ord::get_db_block] getName]

# The view is timed from an SDC without set_driving_cell. The timer would
# otherwise count the slow buffer at clk_core into every arc of the model,
# which makes hold at the top look better than it is.
set work $::env(FLOW_VIEW_WORK)
file mkdir $work
set view_name [file rootname [file tail $::env(FLOW_VIEW_LIB)]]
set view_sdc $work/$view_name.sdc
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set target [open $view_sdc w]
foreach line $lines {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  puts $target $line
}
close $target

# parasitics
source $::env(FLOW_RC)
if {$::env(FLOW_VIEW_ROUTED)} {
  set spef $work/$view_name.spef
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Port budgets follow the tree once it is built, measured with the wires
# known.
set ::clock_tree_built $::env(FLOW_VIEW_TREE)
read_sdc $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# forwarded clock, as the top will see it
if {[llength [get_ports -quiet clk_mac]]} {
  report_checks -to [get_ports clk_mac] -path_delay min_max -format full_clock_expanded -digits 1
}

write_timing_model -library_name $view_name -cell_name $design $::env(FLOW_VIEW_LIB)
if {[info exists ::env(FLOW_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW_LEF)
}
