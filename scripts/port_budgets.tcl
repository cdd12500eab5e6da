# Port budgets of a level in one mode: for every port, the clock it is timed
# against, the outside delay that the constraints give it, and the slack
# left inside, setup at the slow corner and hold at the fast one, on the
# final layout with extracted wires.
#
# Inputs: FLOW_LEFS, FLOW_LIBS (slow), FLOW_FAST_LIBS, FLOW_DEF, FLOW_SPEF,
# FLOW_SDC, FLOW_MODE, FLOW_BUDGETS (the CSV written).

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(FLOW_DEF)
read_spef -corner slow $::env(FLOW_SPEF)
read_spef -corner fast $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# One port's worst path in one direction: {clock external slack}, or
# {- - -} where no path is timed
proc port_path {port kind corner} {
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $from_to $port -path_delay $kind -corner $corner -format full -digits 1
  }
  if {[string match "*No paths found*" $text]} {
    return {- - -}
  }
  if {![regexp {clocked by (\S+)\)} $text -> clock]} {
    set clock -
  }
  # A report shows an output's external delay with its sign turned.
  if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]?\s*(input|output) external delay} $text -> external side]} {
    set external -
  } elseif {$side eq "output"} {
    set external [format %.1f [expr {0.0 - $external}]]
  }
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
    error "no slack for [get_full_name $port] ($kind, $corner)"
  }
  list $clock $external $slack
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows 0
set missing 0
set out [open $::env(FLOW_BUDGETS).new w]
puts $out "port,direction,mode,clock,max_external_ps,setup_slack_ps,min_external_ps,hold_slack_ps"
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
                [concat [all_inputs] [all_outputs]]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  lassign [port_path $port max slow] clock max_external setup
  lassign [port_path $port min fast] min_clock min_external hold
  if {$clock eq "-"} {
    set clock $min_clock
  }
  if {$setup eq "-" && $hold eq "-"} {
    incr missing
  }
  puts $out [join [list $name [get_property $port direction] $::env(FLOW_MODE) $clock \
    $max_external $setup $min_external $hold] ,]
  incr rows
}
close $out
file rename -force $::env(FLOW_BUDGETS).new $::env(FLOW_BUDGETS)
puts "port budgets: $rows ports in $::env(FLOW_MODE) mode, $missing with no timed path"
