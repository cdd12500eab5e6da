# smem_tile clock tree, then repair at the slow and fast corners

source flow/smem_tile/setup.tcl
source flow/smem_tile/clocks.tcl
open_stage $build/4_place.odb $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set db [ord::get_db]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. They are left off it and hung on the register
# tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  [$inst findITerm $sram_clock_pin] disconnect
  lappend srams $inst
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# ungated leaf buffers
# A leaf buffer drives register clock pins, and only buffers stand
# between it and clk_core.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
    }
  }
  if {!$drives_registers} continue
  set above [driver_of [[$inst findITerm A] getNet]]
  while {$above ne "" && [string match BUF* [[$above getMaster] getName]]} {
    set above [driver_of [[$above findITerm A] getNet]]
  }
  if {$above eq ""} {
    lappend leaves $inst
  }
}
puts "clock tree: [llength $leaves] ungated leaf buffers"

proc nearest_leaf {x y} {
  set best ""
  set best_distance inf
  foreach leaf $::leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# SRAMs on the register tree
# Each SRAM gets a buffer beside the nearest ungated leaf buffer, fed from
# the same net, so its clock pin sees about the registers' arrival. The
# strongest tree buffer drives the SRAM's clock pin, which loads it like
# forty registers. The buffer stands just outside the SRAM's pin edge and
# is legalized below.
set index 0
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [center [$pin getBBox]] x y
  set leaf [nearest_leaf $x $y]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - 2000}]
  } else {
    set x [expr {[$box xMax] + 2000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# forwarded clock
# clk_mac leaves through one buffer, fed from the net above the leaf buffer
# nearest the pin. Its size is chosen so that its edges at the pin come
# closest to the registers' mean arrival over all corners.
set clock_out [$block findBTerm clk_mac]
set mac_buffer [[lindex [[$clock_out getNet] getITerms] 0] getInst]
lassign [center [$clock_out getBBox]] x y
set leaf [nearest_leaf $x $y]
[$mac_buffer findITerm A] disconnect
[$mac_buffer findITerm A] connect [[$leaf findITerm A] getNet]
$mac_buffer setLocation $x [expr {$y + 2000}]
$mac_buffer setPlacementStatus PLACED
detailed_placement
global_connect
estimate_parasitics -placement

# late branches
# The tree builder balances gated and deep branches only coarsely. Where
# registers on port paths come out late, the buffer above their leaf (or
# their clock gate) moves one level up the tree, ahead of the buffer that
# drove it, which speeds up every leaf of that branch alike.
set static [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $static_inputs} continue
  set port
}]
set arrivals [pin_arrivals [tree_sinks] $corners]
set means [dict map {corner times} $arrivals { mean_of [dict values $times] }]
set operand_registers [lmap pin [port_registers [get_ports $operand_inputs] {}] { get_full_name $pin }]
set late_branches {}
foreach pin [port_registers $static [all_outputs]] {
  set limit [expr {[get_full_name $pin] in $operand_registers ? $operand_lift_limit : $branch_lift_limit}]
  set late 0
  dict for {corner mean} $means {
    if {[dict get $arrivals $corner [get_full_name $pin]] - $mean > $limit} {
      set late 1
    }
  }
  if {!$late} continue
  set net [[[$block findInst [get_full_name [get_property $pin instance]]] findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set parent [driver_of [[$driver findITerm A] getNet]]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      set driver $parent
    }
  }
  if {[regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} {
    dict set late_branches [$driver getName] 1
  }
}
foreach name [dict keys $late_branches] {
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set driver [driver_of [$input getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  $input connect [[$driver findITerm A] getNet]
  puts "clock tree: $name moved ahead of [$driver getName]"
}
estimate_parasitics -placement

set ::clock_tree_built 1
set means [mean_arrivals $corners]
set best_offset inf
foreach master $forwarded_clock_buffers {
  $mac_buffer swapMaster [$db findMaster $master]
  set offset [forwarded_offset $means]
  if {$offset < $best_offset} {
    set best_offset $offset
    set best_master $master
  }
}
$mac_buffer swapMaster [$db findMaster $best_master]
puts "clk_mac: $best_master, [format %.1f $best_offset] ps from the mean arrival"

# The forwarded clock's balance is set by hand above. Repair would judge it
# with the corners mixed, so its buffer and wire are kept as they are.
set_dont_touch [$mac_buffer getName]
set_dont_touch clk_mac

# Port budgets follow the tree: the constraints are read again now that the
# mean arrival at the registers is known.
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# scan chains in clock order
# A link between two registers of one leaf needs no hold repair, so each
# chain is stitched again leaf by leaf over the slice it had.
source flow/scan/chains.tcl
set slices [scan_slices $scan_chains]
set link_buffers [scan_link_buffers [concat {*}$slices]]
set chain_rows {}
set chain 0
foreach slice $slices {
  set order [scan_settle_ends [scan_order [scan_clock_groups $slice] $scan_leaf_band] $scan_end_window]
  set order [scan_link $order $chain]
  lappend chain_rows [list $chain clk_core [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
scan_remove_unloaded $link_buffers
scan_write_list $build/scan_chains.tsv $chain_rows

# repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold_ports $hold_margin [get_ports $port_pins] $port_hold_margin [get_ports $operand_outputs]
detailed_placement
global_connect

# checks
estimate_parasitics -placement
check_placement -verbose
check_supplies
check_constrained
report_tree_latency $corners $reports/cts_latency.rpt $port_register_limit
report_clock_skew -digits 1 > $reports/cts_skew.rpt
foreach corner $corners {
  report_clock_skew -corner $corner -digits 1 >> $reports/cts_skew.rpt
}
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
record_stage cts

save_stage 5_cts
