# The PLL region of a placed or routed top: clearance, wires, the reference
# domain's paths at the PLL's pins and the synchronization of lock

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# targets of the specification
set pll_instance u_pll
set clearance_um 10.0
set reference_clock clk_ref

# design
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
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pll [$block findInst $pll_instance]
if {$pll eq "NULL"} {
  puts "FAIL  design                   no instance $pll_instance"
  exit 1
}
set pll_box [$pll getBBox]
set pll_x0 [$pll_box xMin]
set pll_y0 [$pll_box yMin]
set pll_x1 [$pll_box xMax]
set pll_y1 [$pll_box yMax]

# clearance
# Every other instance, taps, fill and blocks included, keeps its distance
# from the PLL's outline.
set nearest 1e9
set nearest_name ""
set crowding 0
foreach inst [$block getInsts] {
  if {$inst eq $pll} continue
  set box [$inst getBBox]
  set dx [expr {max(0, max($pll_x0 - [$box xMax], [$box xMin] - $pll_x1))}]
  set dy [expr {max(0, max($pll_y0 - [$box yMax], [$box yMin] - $pll_y1))}]
  set distance [expr {hypot($dx, $dy) / $dbu}]
  if {$distance < $nearest} {
    set nearest $distance
    set nearest_name [$inst getName]
  }
  if {$distance < $clearance_um} {
    incr crowding
  }
}
result clearance [expr {$crowding == 0}] \
  [format "%d cells within %.1f um; nearest %s at %.2f um" $crowding $clearance_um $nearest_name $nearest]

# signal wires
# A signal wire may touch the PLL's outline only where it meets one of the
# PLL's own pins. Before routing, the top's obstructions must close M1 to M7
# over the PLL above its pin row.
set pin_boxes {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set location [$pll getLocation]
      lappend pin_boxes [list [$net getName] \
        [expr {[$box xMin] + [lindex $location 0]}] [expr {[$box yMin] + [lindex $location 1]}] \
        [expr {[$box xMax] + [lindex $location 0]}] [expr {[$box yMax] + [lindex $location 1]}]]
    }
  }
}
set pin_row_top [expr {max($pll_y0, [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 4 }]])}]
set routed 0
set over {}
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 <= $pll_x0 || $x0 >= $pll_x1 || $y1 <= $pll_y0 || $y0 >= $pll_y1} continue
    set at_pin 0
    foreach box $pin_boxes {
      lassign $box pin_net px0 py0 px1 py1
      if {$pin_net eq [$net getName] && $y1 <= $pin_row_top + 0.1 * $dbu && $x0 >= $px0 - 0.1 * $dbu && $x1 <= $px1 + 0.1 * $dbu} {
        set at_pin 1
      }
    }
    if {!$at_pin} {
      lappend over [$net getName]
      break
    }
  }
}
if {$routed} {
  result wires [expr {![llength $over]}] \
    "[llength $over] signal nets cross the PLL[expr {[llength $over] ? ", first [lindex $over 0]" : ""}]"
} else {
  set open_layers {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set closed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} continue
      if {[$box xMin] <= $pll_x0 && [$box xMax] >= $pll_x1 &&
          [$box yMin] <= $pin_row_top + 1.0 * $dbu && [$box yMax] >= $pll_y1} {
        set closed 1
      }
    }
    if {!$closed} {
      lappend open_layers $layer_name
    }
  }
  result wires [expr {![llength $open_layers]}] \
    "not routed; obstructions over the PLL open on: [expr {[llength $open_layers] ? $open_layers : "none"}]"
}

# timing at the PLL's pins
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
if {[info exists ::env(FLOW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# The divider inputs are checked against the reference edge with the
# Liberty's setup and hold, and lock is taken by a reference-domain register.
proc check_value {pin delay corner} {
  utl::redirectStringBegin
  report_checks -to $pin -path_delay $delay -corner $corner -digits 1
  set text [utl::redirectStringEnd]
  if {[regexp -line {^\s*(-?[\d.]+)\s+[-\d.]+\s+library (setup|hold) time} $text -> value]} {
    return [expr {abs($value)}]
  }
  return ""
}
set liberty [open [lindex [lsearch -all -inline $::env(FLOW_LIBS) *cluster_pll*] 0]]
set liberty_text [read $liberty]
close $liberty
regexp {timing_type : setup_rising ;\s*rise_constraint \(scalar\) \{ values \("([\d.]+)"\)} $liberty_text -> liberty_setup
regexp {timing_type : hold_rising ;\s*rise_constraint \(scalar\) \{ values \("([\d.]+)"\)} $liberty_text -> liberty_hold

set inputs [get_pins -of_objects [get_cells $pll_instance] -filter "direction == input"]
set setup_worst 1e9
set hold_worst 1e9
set unchecked {}
set wrong_value {}
foreach pin $inputs {
  set name [get_full_name $pin]
  if {[get_property $pin is_clock]} continue
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup > 1e6 || $hold > 1e6} {
    lappend unchecked $name
    continue
  }
  set setup_worst [expr {min($setup_worst, $setup)}]
  set hold_worst [expr {min($hold_worst, $hold)}]
  set setup_check [check_value $pin max slow]
  set hold_check [check_value $pin min fast]
  if {$setup_check eq "" || abs($setup_check - $liberty_setup) > 0.5 ||
      $hold_check eq "" || abs($hold_check - $liberty_hold) > 0.5} {
    lappend wrong_value "$name ($setup_check, $hold_check)"
  }
}
result pll_inputs_checked [expr {![llength $unchecked] && ![llength $wrong_value]}] \
  "[llength $inputs] inputs against ${liberty_setup} ps setup and ${liberty_hold} ps hold; unchecked: [llength $unchecked], other values: [llength $wrong_value] [lindex $wrong_value 0]"
result pll_inputs_setup [expr {$setup_worst >= 0}] [format "worst slack %.1f ps" $setup_worst]
result pll_inputs_hold [expr {$hold_worst >= 0}] [format "worst slack %.1f ps" $hold_worst]

set lock [get_pins $pll_instance/lock]
set lock_setup [get_property $lock slack_max]
set lock_hold [get_property $lock slack_min]
result lock_timing [expr {$lock_setup >= 0 && $lock_hold >= 0}] \
  [format "setup slack %.1f ps, hold slack %.1f ps" $lock_setup $lock_hold]

# synchronization of lock
# lock is taken only by registers of the reference domain. From those, and
# from reference registers fed by them in turn, every other domain sees it
# only at the first stage of a two-register synchronizer, at the
# asynchronous clear of a reset synchronizer, at a tile's core reset pin,
# which the tile synchronizes itself, or at the enable of the cluster clock
# gate. Loss of lock closes that gate at once, so the enable is accepted only
# where it also comes from a reset synchronizer that lock clears, through
# which the gate opens again.
proc register_clock {pin} {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks]} {
      return [get_full_name [lindex $clocks 0]]
    }
  }
  return ""
}
proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

set faults {}
set synchronizers 0
set cleared {}
set gate_enables {}
set reference_registers {}
foreach endpoint [get_fanout -from $lock -endpoints_only -trace_arcs all] {
  if {[register_clock $endpoint] eq $reference_clock && [get_property $endpoint lib_pin_name] eq "D"} {
    lappend reference_registers [get_full_name [get_cells -of_objects $endpoint]]
  } else {
    lappend faults "[get_full_name $endpoint] takes lock outside the reference domain"
  }
}
set seen {}
while {[llength $reference_registers]} {
  set register [lindex $reference_registers 0]
  set reference_registers [lrange $reference_registers 1 end]
  if {$register in $seen} continue
  lappend seen $register
  foreach endpoint [get_fanout -from [output_pins [get_cells $register]] -endpoints_only -trace_arcs all] {
    set name [get_full_name $endpoint]
    set cell [get_cells -of_objects $endpoint]
    set pin_name [get_property $endpoint lib_pin_name]
    set clock [register_clock $endpoint]
    if {$pin_name eq "SI"} {
      # scan link, held off by scan_en in this mode
      continue
    } elseif {[get_property $cell ref_name] eq "smem_tile" && $pin_name eq "rst_core_n"} {
      incr synchronizers
    } elseif {$clock eq $reference_clock && $pin_name eq "D"} {
      lappend reference_registers [get_full_name $cell]
    } elseif {$pin_name in {RESETN SETN} && [string match *stage_n* $name]} {
      lappend cleared [get_full_name $cell]
      incr synchronizers
    } elseif {$pin_name eq "ENA" && [string match ICG* [get_property $cell ref_name]]} {
      lappend gate_enables $endpoint
    } elseif {$pin_name eq "D" && $clock ne ""} {
      # first stage: its output goes straight to one register on its clock
      set next [lmap pin [get_fanout -from [output_pins $cell] -endpoints_only -trace_arcs all] {
        if {[get_property $pin lib_pin_name] eq "SI"} continue
        set pin
      }]
      if {[llength $next] == 1 && [get_property [lindex $next 0] lib_pin_name] eq "D" &&
          [register_clock [lindex $next 0]] eq $clock} {
        incr synchronizers
      } else {
        lappend faults "$name on $clock is not the first stage of a synchronizer"
      }
    } else {
      lappend faults "$name takes lock unsynchronized"
    }
  }
}
foreach enable $gate_enables {
  set opened_by {}
  foreach start [get_fanin -to $enable -startpoints_only -trace_arcs all] {
    set register [get_full_name [get_cells -of_objects $start]]
    if {$register in $cleared} {
      lappend opened_by $register
    }
  }
  if {[llength $opened_by]} {
    incr synchronizers
  } else {
    lappend faults "[get_full_name $enable] takes lock without a reset synchronizer"
  }
}
result lock_synchronized [expr {![llength $faults] && $synchronizers}] \
  "[llength $seen] reference registers carry lock, $synchronizers synchronized loads, [llength $faults] faults[expr {[llength $faults] ? ": [lindex $faults 0]" : ""}]"

# figures
puts [format "FIGURE pll_clearance_um %.2f" $nearest]
puts [format "FIGURE pll_wires_over %d" [llength $over]]
puts [format "FIGURE pll_input_setup_slack_ps %.1f" $setup_worst]
puts [format "FIGURE pll_input_hold_slack_ps %.1f" $hold_worst]

if {$failures} {
  puts "PLL region: $failures checks failed"
  exit 1
}
puts "PLL region: all checks passed"
