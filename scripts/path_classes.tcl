# Worst setup or hold path of each class of the top at one stage and corner
#
# Environment: FLOW_LEFS, FLOW_LIBS (this corner's), FLOW_DB, FLOW_SDC,
# FLOW_RC, FLOW_SPEF (routed stages; else placement estimates),
# FLOW_PROPAGATED (1 once the tree is built), FLOW_CHECK (setup or hold),
# FLOW_REPORT.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Port budgets follow the tree, so once it is built the constraints are read
# again with its mean arrival, as the flow does.
if {$::env(FLOW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
  report_worst_slack > /dev/null
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# classes
# A path belongs to the first class whose test it meets: ports and tile pins
# first, then resets, then paths between clocks, then each clock's own.
proc path_class {start end start_clock end_clock check} {
  foreach {name pattern} {operand op_* axi axi_* ahb ahb_*} {
    if {[string match $pattern $start] || [string match $pattern $end]} {
      return $name
    }
  }
  if {[regexp {^u_tile\d+/op_} $start] || [regexp {^u_tile\d+/op_} $end]} {
    return operand
  }
  if {[string match rst_* $start] || [string match *reset* $check] || $check in {recovery removal}} {
    return reset
  }
  if {[regexp {^u_tile\d+/} $start] || [regexp {^u_tile\d+/} $end]} {
    return tile_north
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  return $end_clock
}

proc clock_name {clock} {
  expr {$clock eq "" ? "none" : [get_property $clock full_name]}
}

set check $::env(FLOW_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e6 -unique_paths_to_endpoint]

set worst [dict create]
set counts [dict create]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set type [expr {[lindex [split $end /] end] in {RESETN SETN} ? "recovery" : ""}]
  set class [path_class $start $end $start_clock $end_clock $type]
  set slack [get_property $path slack]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end $start_clock $end_clock]
  }
}

set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-11s %9s %8s  %s" class "$check ps" endpoints "worst path"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end start_clock end_clock
  puts $report [format "%-11s %9.1f %8d  %s (%s) -> %s (%s)" $class $slack \
    [dict get $counts $class] $start $start_clock $end $end_clock]
}
close $report
if {![dict size $worst]} {
  puts "Error: no timed paths"
  exit 1
}
