# The top's final layout and its flow settings against the floorplan and scan targets

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# inputs
foreach variable {FLOW_DEF FLOW_LEFS FLOW_SETUP FLOW_LIMITS FLOW_TILE_LIMITS FLOW_TILE_DEF
                  FLOW_CHAINS FLOW_TILE_CHAINS} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  inputs                 $variable is not set"
    exit 1
  }
}
foreach path [list $::env(FLOW_DEF) {*}$::env(FLOW_LEFS) $::env(FLOW_SETUP) $::env(FLOW_LIMITS) $::env(FLOW_TILE_LIMITS) \
                $::env(FLOW_TILE_DEF) $::env(FLOW_CHAINS) $::env(FLOW_TILE_CHAINS)] {
  if {![file exists $path]} {
    puts "FAIL  inputs                 no $path"
    exit 1
  }
}

# settings of the flow and the sign-off limits of both levels
set ::env(FLOW_BUILD) [file dirname $::env(FLOW_DEF)]
source $::env(FLOW_SETUP)
source scripts/limits.tcl
set limits [read_limits $::env(FLOW_LIMITS)]
set tile_limits [read_limits $::env(FLOW_TILE_LIMITS)]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::dbu} }

# targets of the specification
set tiles_expected 8
set tile_orientation R0
set channel_limit 12.0
# The plan's operand buffer strip under the tiles is about 6 um.
set south_gap_limit 6.0
set halo_least 10.0
set pll_size 45.0
set slvt_max 0.32
set chains_expected 20
set tile_chains_expected 2
set port_offset_limit 2.0
set cluster_cells_estimate 216000
set top_layer [limit $limits routing.top_layer]
set supply_layer [limit $limits routing.top_supply_layer]
set tile_top_layer [limit $tile_limits routing.top_layer]
set tile_supply_pin_layer [limit $tile_limits routing.top_supply_layer]
set die_area_limit [limit $limits goal.die_area_um2.max]
# the configuration's own goal, where it is tighter
if {[info exists ::env(FLOW_GOALS)]} {
  set goals [read_goals $::env(FLOW_GOALS)]
  if {[dict exists $goals goal.die_area_um2.max]} {
    set die_area_limit [expr {min($die_area_limit, [dict get $goals goal.die_area_um2.max])}]
  }
}
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}

# flow settings
result settings_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer && \
  [lindex [split $clock_layers -] end] eq $top_layer && $tile_supply_layer eq $tile_supply_pin_layer}] \
  "signals $signal_layers, clock $clock_layers, tile supply pins $tile_supply_layer"
result settings_channel [expr {$max_channel <= $channel_limit && $channel <= $max_channel}] \
  "channel $channel um, at most $max_channel um"
result settings_pll_halo [expr {$pll_halo >= $halo_least}] "PLL halo $pll_halo um"
result settings_chains [expr {$tile_count * $tile_chains_expected + [dict size $scan_domains] == $chains_expected}] \
  "$tile_count tiles of $tile_chains_expected chains and [dict size $scan_domains] spine chains"

# cells by kind
# Cells are the standard cells other than taps (WELLTAP), fill and decap
# (SPACER). Tie cells count.
set tiles {}
set pll NULL
set others {}
set cells {}
set physical {}
set slvt 0
set slvt_physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set low_vt [string match *_SL [$master getName]]
  if {[$master getName] eq $tile_master} {
    lappend tiles $inst
  } elseif {[$inst getName] eq $pll_instance} {
    set pll $inst
  } elseif {[$master isBlock]} {
    lappend others [$inst getName]
  } elseif {$type in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical $inst
    incr slvt_physical $low_vt
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
    incr slvt $low_vt
  } else {
    lappend others [$inst getName]
  }
}
if {![llength $cells] || ![llength $tiles] || $pll eq "NULL"} {
  puts "FAIL  design                 [llength $cells] cells, [llength $tiles] tiles, PLL $pll in $::env(FLOW_DEF)"
  exit 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# outline
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
result die_area [expr {$die_area <= $die_area_limit}] [format "die %.3f x %.3f um = %.0f um2 (at most %.0f)" \
  [um [$die dx]] [um [$die dy]] $die_area $die_area_limit]

# tile row
# Tiles west to east must be u_tile0 to u_tile7, side by side on the south
# edge of the core at one height.
set tiles [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $tiles]
set names [lmap inst $tiles { $inst getName }]
set expected {}
for {set index 0} {$index < $tiles_expected} {incr index} {
  lappend expected u_tile$index
}
set bottoms [lsort -unique [lmap inst $tiles { [$inst getBBox] yMin }]]
set turned [lmap inst $tiles {
  if {[$inst getOrient] eq $tile_orientation} continue
  list [$inst getName] [$inst getOrient]
}]
set south_gap [um [expr {[tcl::mathfunc::max {*}$bottoms] - [$core yMin]}]]
set row_faults {}
if {$names ne $expected} {
  lappend row_faults "west to east: $names"
}
if {[llength $turned]} {
  lappend row_faults "[llength $turned] not $tile_orientation, first [lindex $turned 0]"
}
if {[llength $bottoms] != 1} {
  lappend row_faults "bottoms at [lmap y $bottoms { um $y }] um"
}
if {$south_gap > $south_gap_limit} {
  lappend row_faults [format "%.2f um above the core's south edge (at most %.1f)" $south_gap $south_gap_limit]
}
result tile_row [expr {![llength $row_faults]}] [expr {[llength $row_faults] ? [join $row_faults {; }] : \
  [format "%s to %s west to east, %s, %.2f um above the core's south edge" \
    [lindex $names 0] [lindex $names end] $tile_orientation $south_gap]}]

set channels {}
for {set index 1} {$index < [llength $tiles]} {incr index} {
  set west [[lindex $tiles $index-1] getBBox]
  set east [[lindex $tiles $index] getBBox]
  lappend channels [um [expr {[$east xMin] - [$west xMax]}]]
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
result channels [expr {[llength $channels] == $tiles_expected - 1 && $widest <= $channel_limit && $narrowest > 0}] \
  [format "%d channels of %.3f to %.3f um (at most %.1f)" [llength $channels] $narrowest $widest $channel_limit]

# south ports
# Each operand port and forwarded clock lies on the south edge, within a
# few um of x of the tile pin that it serves.
proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2.0} }
set tile_by_index {}
foreach inst $tiles {
  dict set tile_by_index [regsub -all {\D} [$inst getName] ""] $inst
}
set south_pins 0
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
  if {[string match op_* [$mterm getName]] || [$mterm getName] eq "clk_mac"} {
    incr south_pins
  }
}
set matched 0
set offset_worst 0.0
set south_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^op_t(\d+)_(.+)$} $name -> index pin]} {
    set pin op_$pin
  } elseif {[regexp {^clk_mac_t(\d+)$} $name -> index]} {
    set pin clk_mac
  } else {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend south_faults "$name off the south edge"
    continue
  }
  if {![dict exists $tile_by_index $index]} {
    lappend south_faults "$name has no tile"
    continue
  }
  set iterm [[dict get $tile_by_index $index] findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend south_faults "$name has no tile pin $pin"
    continue
  }
  set offset [um [expr {abs([centre_x $box] - [centre_x [$iterm getBBox]])}]]
  set offset_worst [expr {max($offset_worst, $offset)}]
  if {$offset > $port_offset_limit} {
    lappend south_faults [format "%s %.2f um from its tile pin" $name $offset]
    continue
  }
  incr matched
}
set south_expected [expr {$south_pins * [llength $tiles]}]
if {$matched + [llength $south_faults] != $south_expected} {
  lappend south_faults "[expr {$matched + [llength $south_faults]}] ports for $south_expected tile pins"
}
result south_ports [expr {![llength $south_faults]}] [expr {[llength $south_faults] ? \
  "[llength $south_faults] faults, first [lindex $south_faults 0]" : \
  [format "%d operand ports and forwarded clocks on the south edge, at most %.3f um from their tile pins" \
    $matched $offset_worst]}]

# north ports
# AXI west of the PLL and AHB east of it, the rest on the north edge too,
# and none over the PLL.
set pll_box [$pll getBBox]
set counts {axi 0 ahb 0 other 0}
set north_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(op_t\d+_|clk_mac_t\d+$)} $name]} continue
  set box [$bterm getBBox]
  set group [expr {[string match axi_* $name] ? "axi" : [string match ahb_* $name] ? "ahb" : "other"}]
  if {[$box yMax] != [$die yMax]} {
    lappend north_faults "$name off the north edge"
  } elseif {$group eq "axi" && [$box xMax] > [$pll_box xMin]} {
    lappend north_faults "$name not west of the PLL"
  } elseif {$group eq "ahb" && [$box xMin] < [$pll_box xMax]} {
    lappend north_faults "$name not east of the PLL"
  } elseif {[$box xMax] > [$pll_box xMin] && [$box xMin] < [$pll_box xMax]} {
    lappend north_faults "$name over the PLL"
  } else {
    dict incr counts $group
  }
}
result north_ports [expr {![llength $north_faults] && [dict get $counts axi] && [dict get $counts ahb]}] \
  [expr {[llength $north_faults] ? "[llength $north_faults] faults, first [lindex $north_faults 0]" : \
    "[dict get $counts axi] AXI ports west of the PLL, [dict get $counts ahb] AHB ports east of it, [dict get $counts other] others north"}]

# PLL
# Unturned, against the north edge of the core within a row height, and in
# the middle third of its width
set pll_width [um [$pll_box getDX]]
set pll_height [um [$pll_box getDY]]
set north_gap [expr {[$core yMax] - [$pll_box yMax]}]
set middle [expr {([centre_x $pll_box] - [$core xMin]) / [$core dx]}]
result pll_place [expr {[[$pll getMaster] getName] eq $pll_master && [$pll getOrient] eq "R0" && \
  abs($pll_width - $pll_size) < 0.01 && abs($pll_height - $pll_size) < 0.01 && \
  $north_gap >= 0 && $north_gap < $row_height && $middle > 1 / 3.0 && $middle < 2 / 3.0}] \
  [format "%s %s %.1f x %.1f um, %.3f um under the core's north edge, centre at %.1f%% of the core's width" \
    [[$pll getMaster] getName] [$pll getOrient] $pll_width $pll_height [um $north_gap] [expr {100 * $middle}]]

# No standard cell, taps and fill included, within the halo's rectangle
set nearest inf
set nearest_name ""
set crowding 0
foreach inst [concat $cells $physical] {
  set box [$inst getBBox]
  set dx [expr {max(0, [$pll_box xMin] - [$box xMax], [$box xMin] - [$pll_box xMax])}]
  set dy [expr {max(0, [$pll_box yMin] - [$box yMax], [$box yMin] - [$pll_box yMax])}]
  set distance [um [expr {max($dx, $dy)}]]
  if {$distance < $nearest} {
    set nearest $distance
    set nearest_name [$inst getName]
  }
  if {$distance < $halo_least} {
    incr crowding
  }
}
result pll_halo [expr {!$crowding}] [format "%d cells within %.1f um of the PLL, nearest %s at %.2f um" \
  $crowding $halo_least $nearest_name $nearest]

# Every signal layer up to M7 is obstructed over the PLL above its pin row.
set pin_row_top [$pll_box yMin]
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set pin_row_top [expr {max($pin_row_top, [[$iterm getBBox] yMax])}]
}
set open_layers {}
for {set routing_level 1} {$routing_level <= [level $top_layer]} {incr routing_level} {
  set layer [$tech findRoutingLayer $routing_level]
  set closed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax] &&
        [$box yMin] <= $pin_row_top + $dbu && [$box yMax] >= [$pll_box yMax]} {
      set closed 1
    }
  }
  if {!$closed} {
    lappend open_layers [$layer getName]
  }
}
result pll_blockage [expr {![llength $open_layers]}] [expr {[llength $open_layers] ? \
  "open over the PLL on [join $open_layers {, }]" : "M1 to $top_layer obstructed over the PLL above its pin row"}]

# SLVT share, taps, fill and decap aside
set slvt_share [expr {double($slvt) / [llength $cells]}]
set slvt_share_all [expr {double($slvt + $slvt_physical) / ([llength $cells] + [llength $physical])}]
result slvt_share [expr {$slvt_share <= $slvt_max}] \
  [format "%.1f%% of the top's %d cells (at most %.0f%%); %.1f%% with %d taps, fill and decap" \
    [expr {100 * $slvt_share}] [llength $cells] [expr {100 * $slvt_max}] [expr {100 * $slvt_share_all}] \
    [llength $physical]]

# routing layers
# Signal wires and pins up to M7, the supply up to M9, and the tile's
# abstract with its pins and obstructions on its own layers, its supply
# pins on M6.
set high {}
foreach net [$block getNets] {
  set limit [level [expr {[$net getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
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
    if {[$layer getRoutingLevel] > [level $top_layer]} {
      lappend high "[$net getName] on [$layer getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [expr {![llength $high] && $routed}] [expr {[llength $high] ? \
  "[llength $high] nets or pins, first [lindex $high 0]" : \
  "signals up to $top_layer ($routed nets routed), supply up to $supply_layer"}]

set tile [[lindex $tiles 0] getMaster]
set tile_faults {}
foreach mterm [$tile getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {$supply ? [$layer getName] ne $tile_supply_pin_layer : [$layer getRoutingLevel] > [level $tile_top_layer]} {
        lappend tile_faults "pin [$mterm getName] on [$layer getName]"
      }
    }
  }
}
foreach box [$tile getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level $tile_top_layer]} {
    lappend tile_faults "obstruction on [$layer getName]"
  }
}
result tile_layers [expr {![llength $tile_faults]}] [expr {[llength $tile_faults] ? \
  "[llength $tile_faults] shapes, first [lindex $tile_faults 0]" : \
  "tile pins and obstructions up to $tile_top_layer, supply pins on $tile_supply_pin_layer"}]

# scan chains
# Every chain must match its line in the chain lists. Chain k of tile i
# runs from scan_in[2i+k] to the tile's pin scan_in[k], and from its
# scan_out[k] back to scan_out[2i+k]. The spine's chains are traced flop by
# flop, and each spine scan flop must be on exactly one.
proc read_chains {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[lindex $lines 0] ne "port\tclock\tflops\tfirst\tlast"} {
    error "$path: unexpected header \"[lindex $lines 0]\""
  }
  set chains {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] ||
        ![string is integer -strict [lindex $fields 2]] || [dict exists $chains [lindex $fields 0]]} {
      error "$path: cannot read \"$line\""
    }
    dict set chains [lindex $fields 0] [lrange $fields 1 end]
  }
  return $chains
}
set chains [read_chains $::env(FLOW_CHAINS)]
set tile_chains [read_chains $::env(FLOW_TILE_CHAINS)]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *BUF* $master] || [string match *INV* $master] || [string match HB* $master]}
}

# The next scan flop, tile pin or port behind a net, through repeaters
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
      set pin [[$iterm getMTerm] getName]
      if {[string match $::scan_flops [[$inst getMaster] getName]] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] getName] eq $::tile_master && [string match "$::scan_in_port\\\[*" $pin]} {
        return [list tile $iterm]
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
foreach inst $cells {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    dict set scan_all [$inst getName] 0
  }
}
set chain_faults {}
set lengths {}
if {[dict size $tile_chains] != $tile_chains_expected} {
  lappend chain_faults "the tile lists [dict size $tile_chains] chains"
}
set ports {}
for {set chain 0} {$chain < $chains_expected} {incr chain} {
  lappend ports $chain
}
if {[lsort -integer [dict keys $chains]] ne $ports} {
  lappend chain_faults "the top lists ports [lsort -integer [dict keys $chains]]"
}
dict for {chain entry} $chains {
  lassign $entry clock listed first_listed last_listed
  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL" || [$in_bterm getNet] eq "NULL" || [$out_bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_bterm getNet]
  set out_net [$out_bterm getNet]
  set length 0
  set first ""
  set last ""
  while {1} {
    set stage [next_stage $net $out_net]
    if {![llength $stage]} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} break
    if {$kind eq "tile"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {$length || ![regexp "^$scan_in_port\\\[(\\d+)\\\]$" $pin -> tile_chain] ||
          "[$inst getName]" ne "u_tile[expr {$chain / 2}]" || $tile_chain != $chain % 2} {
        lappend chain_faults "chain $chain enters [$inst getName]/$pin"
        break
      }
      if {![dict exists $tile_chains $tile_chain]} {
        lappend chain_faults "chain $chain: the tile lists no chain $tile_chain"
        break
      }
      set length [lindex [dict get $tile_chains $tile_chain] 1]
      set first "[$inst getName]/[lindex [dict get $tile_chains $tile_chain] 2]"
      set last "[$inst getName]/[lindex [dict get $tile_chains $tile_chain] 3]"
      set net [[$inst findITerm "$scan_out_port\[$tile_chain\]"] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain: [$inst getName]/$scan_out_port\[$tile_chain\] is open"
        break
      }
      continue
    }
    set name [$object getName]
    dict incr scan_all $name
    if {[dict get $scan_all $name] > 1} {
      lappend chain_faults "chain $chain loops at $name"
      break
    }
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length != $listed || $first ne $first_listed || $last ne $last_listed} {
    lappend chain_faults "chain $chain traced as $length flops from $first to $last, listed as $listed"
  }
  foreach pattern $synchronizer_first_stages {
    if {[string first ".$pattern" [string map {\\ {}} $last]] >= 0} {
      lappend chain_faults "chain $chain ends on $last"
    }
  }
}
set missing 0
dict for {name count} $scan_all {
  if {$count == 0} { incr missing }
}
if {$missing} { lappend chain_faults "$missing spine scan flops on no chain" }
result scan_chains [expr {![llength $chain_faults] && [llength $lengths] == $chains_expected}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first [lindex $chain_faults 0]" : \
    "[llength $lengths] chains as listed, [dict size $tile_chains] in each tile, [dict size $scan_all] spine flops"}]

# cell counts
# The tile's cells are counted in its final DEF by their masters' kind.
# Masters that the top does not read (the SRAMs) are counted apart.
set tile_cells 0
set tile_physical 0
set tile_macros 0
set tile_def [open $::env(FLOW_TILE_DEF)]
set listed -1
set found 0
while {[gets $tile_def line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> listed]} break
}
while {$listed >= 0 && [gets $tile_def line] >= 0} {
  if {[string match "END COMPONENTS*" $line]} break
  if {![regexp {^\s*- \S+ (\S+)} $line -> master_name]} continue
  incr found
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$master isBlock]} {
    incr tile_macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr tile_physical
  } else {
    incr tile_cells
  }
}
close $tile_def
if {$found != $listed || !$tile_cells} {
  puts "FAIL  tile_cells             read $found of $listed components in $::env(FLOW_TILE_DEF)"
  exit 1
}
set top_cells [llength $cells]
set top_all [expr {[llength $cells] + [llength $physical]}]
set tile_all [expr {$tile_cells + $tile_physical}]
set cluster_cells [expr {$top_cells + [llength $tiles] * $tile_cells}]
set cluster_all [expr {$top_all + [llength $tiles] * $tile_all}]

# figures
puts [format "FIGURE die_area_um2 %.0f" $die_area]
puts [format "FIGURE channel_max_um %.3f" $widest]
puts [format "FIGURE port_offset_max_um %.3f" $offset_worst]
puts [format "FIGURE pll_clearance_um %.2f" $nearest]
puts [format "FIGURE slvt_pct %.2f" [expr {100 * $slvt_share}]]
puts [format "FIGURE slvt_pct_with_physical %.2f" [expr {100 * $slvt_share_all}]]
puts "FIGURE scan_chains [llength $lengths]"
puts "FIGURE top_cells $top_cells"
puts "FIGURE top_cells_with_physical $top_all"
puts "FIGURE tile_cells $tile_cells"
puts "FIGURE tile_cells_with_physical $tile_all"
puts "FIGURE tile_macros $tile_macros"
puts "FIGURE cluster_cells $cluster_cells"
puts "FIGURE cluster_cells_with_physical $cluster_all"
puts "FIGURE cluster_cells_estimate $cluster_cells_estimate"
puts [format "FIGURE cluster_cells_over_estimate_pct %.1f" \
  [expr {100.0 * ($cluster_cells - $cluster_cells_estimate) / $cluster_cells_estimate}]]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
