# The placed or final tile and its flow settings against the floorplan and scan targets

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# The placed layout has no tree, repair or signal wires yet, so its
# utilization is held to a wider band than the final one.
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : ""}]
if {$stage ni {placed final}} {
  puts "FAIL  stage                  FLOW_STAGE is \"$stage\", not placed or final"
  exit 1
}

foreach variable {FLOW_DEF FLOW_LEFS FLOW_SETUP FLOW_LIMITS} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  inputs                 $variable is not set"
    exit 1
  }
}
foreach path [list $::env(FLOW_DEF) {*}$::env(FLOW_LEFS) $::env(FLOW_SETUP) $::env(FLOW_LIMITS)] {
  if {![file exists $path]} {
    puts "FAIL  inputs                 no $path"
    exit 1
  }
}

# settings of the flow and the sign-off limits
set ::env(FLOW_BUILD) [file dirname $::env(FLOW_DEF)]
source $::env(FLOW_SETUP)
source scripts/limits.tcl
set limits [read_limits $::env(FLOW_LIMITS)]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# targets of the specification
set target_utilization 0.48
set utilization_band [dict get {placed 0.06 final 0.01} $stage]
set aspect_band 0.1
set slvt_max 0.32
set top_layer [limit $limits routing.top_layer]
set die_area_limit [limit $limits goal.die_area_um2.max]
set chains_expected 2

# flow settings
result settings_utilization [expr {$utilization == $target_utilization}] "flow sizes for $utilization"
result settings_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer && \
  [lindex [split $clock_layers -] end] eq $top_layer && $supply_pin_layer eq $top_layer}] \
  "signals $signal_layers, clock $clock_layers, supply pins $supply_pin_layer"
result settings_chains [expr {$scan_chains == $chains_expected}] "$scan_chains chains"
result settings_die_area [expr {[info exists die_area_max] && $die_area_max == $die_area_limit}] \
  "flow holds the die to [expr {[info exists die_area_max] ? "$die_area_max um2" : "no limit"}]"

# cells by kind
# Cells are the standard cells other than taps (WELLTAP), fill and decap
# (SPACER). Tie cells count.
set macros {}
set cells {}
set physical 0
set slvt 0
set slvt_physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  set low_vt [string match *_SL [$master getName]]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    incr slvt_physical $low_vt
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    incr slvt $low_vt
  }
}
if {![llength $cells]} {
  puts "FAIL  cells                  no standard cells in $::env(FLOW_DEF)"
  exit 1
}

# utilization: cells over the core less the SRAMs
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
set measured [expr {$cell_area / $free_area}]
set planned [expr {$final_cell_area / $free_area}]
result utilization [expr {abs($measured - $target_utilization) <= $utilization_band}] \
  [format "%.1f%% of %.0f um2, %s (target %.0f%% +- %.0f; planned final %.1f%% of %.0f um2)" \
    [expr {100 * $measured}] $free_area $stage [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_band}] [expr {100 * $planned}] $final_cell_area]

# outline
set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
result die_area [expr {$die_area <= $die_area_limit}] [format "die %.2f x %.2f um = %.1f um2 (at most %.1f)" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_area $die_area_limit]
set aspect [expr {double([$core dy]) / [$core dx]}]
result outline [expr {abs($aspect - 1) < $aspect_band}] [format "core %.2f x %.2f um, height over width %.3f" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

# SLVT share, taps, fill and decap aside
set slvt_share [expr {double($slvt) / [llength $cells]}]
set slvt_share_all [expr {double($slvt + $slvt_physical) / ([llength $cells] + $physical)}]
result slvt_share [expr {$slvt_share <= $slvt_max}] \
  [format "%.1f%% of %d cells (at most %.0f%%); %.1f%% with %d taps, fill and decap" \
    [expr {100 * $slvt_share}] [llength $cells] [expr {100 * $slvt_max}] [expr {100 * $slvt_share_all}] $physical]

# SRAM columns
# Every SRAM is R0 (pins west) or MY (pins east), and looks across a channel
# at a partner of the other orientation at the same height.
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    lappend bad "[$macro getName] $orientation"
    continue
  }
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {$orientation eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax]} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$orientation eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin]} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$partner eq "" || $gap < $partner} {
      set partner $gap
    }
  }
  if {$partner eq "" || $partner / $dbu < 14.0} {
    lappend bad "[$macro getName] has no partner across a channel"
  }
}
result macro_orientation [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [lindex $bad 0] : "[llength $macros] SRAMs in facing pairs"}]

# The middle pair leaves its southern slots to the read arbiter.
set columns {}
foreach macro $macros {
  dict incr columns [[$macro getBBox] xMin]
}
set counts [lmap x [lsort -integer [dict keys $columns]] { dict get $columns $x }]
result macro_columns [expr {$counts eq {3 3 2 2 3 3}}] "SRAMs per column, west to east: $counts"

# keep-outs
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keeps [lmap macro $macros {
  set keep [$macro getBBox]
  list [expr {[$keep xMin] - $halo_x}] [expr {[$keep yMin] - $halo_y}] \
    [expr {[$keep xMax] + $halo_x}] [expr {[$keep yMax] + $halo_y}] [$macro getName]
}]
set intruders 0
set first ""
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keep $keeps {
    lassign $keep kx0 ky0 kx1 ky1 macro
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      incr intruders
      if {$first eq ""} {
        set first "[$inst getName] in the halo of $macro"
      }
    }
  }
}
result keep_out [expr {!$intruders}] [expr {$intruders ? "$intruders cells, first $first" : \
  "no cell within $macro_halo_x x $macro_halo_y um of an SRAM"}]

# pin sides and layers
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set south [expr {[string match op_* $name] || $name eq "clk_mac"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend high "$name on $layer"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          lappend high "$name on $layer"
        }
        continue
      }
      if {$south && [$box yMin] != [$die yMin]} {
        lappend wrong "$name off the south edge"
      }
      if {!$south && [$box yMax] != [$die yMax]} {
        lappend wrong "$name off the north edge"
      }
    }
  }
}
result pin_sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] pins, first [lindex $wrong 0]" : "operand ports and clk_mac south, the rest north"}]
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] - [$die xMin]) / double([$die dx])}]
result clock_pin [expr {$clock_x > 0.45 && $clock_x < 0.55}] [format "clk_core at %.0f%% of the north edge" \
  [expr {100 * $clock_x}]]

# routing layers
# Supply shapes and signal wires up to M6. The placed layout has no signal
# wires, and the final one must have them.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
set routed 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high "[$net getName] on [$layer getName]"
      break
    }
  }
}
if {[llength $high]} {
  set detail "[llength $high] nets or shapes, first [lindex $high 0]"
} elseif {($routed > 0) != ($stage eq "final")} {
  set detail "$routed signal nets routed in the $stage layout"
} else {
  set detail "nothing above $top_layer, $routed signal nets routed"
}
result routing_layers [expr {![llength $high] && ($routed > 0) == ($stage eq "final")}] $detail

# scan chains
# Follow each chain from scan_in[i] through buffers and inverters to
# scan_out[i], and see that every scan flop is on exactly one chain.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *BUF* $master] || [string match *INV* $master] || [string match HB* $master]}
}

# The next flop (or the port) behind a net, through repeaters
proc next_stage {net out_net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq $out_net} {
      return [list port $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match $::scan_flops [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

set scan_all {}
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    dict set scan_all [$inst getName] 0
  }
}
set chain_report {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set stage [next_stage $net $out_net]
    if {![llength $stage]} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} break
    set name [$object getName]
    dict incr scan_all $name
    if {[dict get $scan_all $name] > 1} {
      lappend chain_faults "chain $chain loops at $name"
      break
    }
    incr length
    set last $name
    set net [[$object findITerm QN] getNet]
  }
  # matched without the escapes of bracketed names, as the stitcher does
  foreach pattern $synchronizer_first_stages {
    if {[string first ".$pattern" [string map {\\ {}} $last]] >= 0} {
      lappend chain_faults "chain $chain ends on $last"
    }
  }
  lappend chain_report $length
}
set missing 0
dict for {name count} $scan_all {
  if {$count == 0} { incr missing }
}
if {$missing} { lappend chain_faults "$missing scan flops on no chain" }
set shortest [tcl::mathfunc::min {*}$chain_report]
set longest [tcl::mathfunc::max {*}$chain_report]
if {$longest - $shortest > 1} { lappend chain_faults "chains of $chain_report flops" }
result scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "[llength $chain_report] chains of $chain_report flops"}]

# Every scan enable pin hangs on the scan_en port through a tree of
# repeaters with an even number of inversions.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loose 0
set deepest 0
foreach name [dict keys $scan_all] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  set depth 0
  set inversions 0
  while {$net ne "NULL" && $net ne $enable_net && $depth < 40} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      set net "NULL"
      break
    }
    if {[string match *INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  if {$net ne $enable_net || $inversions % 2} {
    incr loose
  }
  set deepest [expr {max($deepest, $depth)}]
}
result scan_enable [expr {!$loose && $deepest > 0}] \
  [expr {$loose ? "$loose scan flops not on $scan_enable_port" : "repeater tree of up to $deepest levels"}]

# figures
puts [format "FIGURE utilization_pct %.2f" [expr {100 * $measured}]]
puts [format "FIGURE planned_utilization_pct %.2f" [expr {100 * $planned}]]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE die_area_um2 %.1f" $die_area]
puts [format "FIGURE core_aspect %.3f" $aspect]
puts [format "FIGURE slvt_pct %.2f" [expr {100 * $slvt_share}]]
puts [format "FIGURE slvt_pct_with_physical %.2f" [expr {100 * $slvt_share_all}]]
puts "FIGURE cells [llength $cells]"
puts "FIGURE cells_with_physical [expr {[llength $cells] + $physical}]"
puts "FIGURE scan_chains [llength $chain_report]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
