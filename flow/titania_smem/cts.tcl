# titania_smem clock tree, then repair at the slow and fast corners

source flow/titania_smem/setup.tcl
source flow/titania_smem/tile_clock.tcl
open_corners $build/4_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# test clock
# The test clock mux joins clk_ref to the cluster tree. Left in place, the
# tree builder grows one tree from clk_ref through the mux over every core
# register, with the PLL's output as a side branch. The mux's test input is
# taken off clk_ref while the trees are built and then joined to the leaf of
# the reference tree that clocks the PLL, which lies beside it.
set mux [$block findInst $test_clock_mux]
if {$mux eq "NULL"} {
  fail_stage "no test clock mux $test_clock_mux"
}
set test_input [$mux findITerm $test_clock_pin]
$test_input disconnect

# lock synchronizer
# The registers beside the cluster clock gate, ahead of it, only feed its
# enable. Balanced with the tree they would launch into the gate's check
# from its far end, so they are taken off the root while the trees are built
# and then clocked from it directly, like the gate.
set root [[$mux findITerm Y] getNet]
set root_registers {}
foreach iterm [$root getITerms] {
  if {[$iterm getInst] eq $mux || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  lappend root_registers $iterm
  $iterm disconnect
}

# trees
# The cluster clock runs from the PLL through the test clock mux and the
# lock gate to the spine's registers and the eight tile pins. The tree
# builder takes each tile's insertion delay from its Liberty and clocks the
# tile pin that much earlier than the spine's registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

set pll_reference [[[$block findInst $pll_instance] findITerm ref_clk] getNet]
$test_input connect $pll_reference
foreach iterm $root_registers {
  $iterm connect $root
}
puts "registers clocked from the root: [llength $root_registers]"
set_propagated_clock [all_clocks]

# Port budgets follow the tree: the constraints are read again now that the
# mean arrival at the registers is known.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
budget_tile_resets
set_propagated_clock [all_clocks]
check_top_constrained

# tile leaves
# Each tile is clocked its own insertion delay ahead of the spine's
# registers, the midpoint of the earliest and latest clock paths that its
# Liberty gives. The tree builder leaves some tiles up to 100 ps earlier
# than that, so delay buffers go in front of those tiles' clock pins, one
# a round until each tile is within half a buffer of its target. A buffer
# adds more than the step it is chosen by (tile 3 went from 18.2 ps early
# to 30.2 ps late), so one that leaves its tile further from the target
# than before is taken out again in the next round, and that tile is done.
estimate_parasitics -placement
lassign [tile_liberty_insertion $tile_master] insertion_min insertion_max
set tile_insertion [expr {($insertion_min + $insertion_max) / 2.0}]
set tiles [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  $inst getName
}]]
set balance [open $reports/cts_tile_pins.rpt w]
puts $balance [format "tile insertion %.1f ps (Liberty, %.1f to %.1f)" $tile_insertion $insertion_min $insertion_max]
set balance_before [dict create]
set balance_done [dict create]
for {set round 1} {$round <= $tile_balance_rounds} {incr round} {
  lassign [spine_clock_span $block $tile_master $root] first last mean count
  # The cluster's skew runs from the earliest to the latest register of both
  # levels, so the middle of each tile's span (its Liberty's insertion) is
  # set on the middle of the spine's span rather than on its mean.
  set target [expr {($first + $last) / 2.0 - $tile_insertion}]
  puts $balance [format "round %d: spine %.1f to %.1f ps (mean %.1f) over %d registers, tile pin target %.1f ps" \
    $round $first $last $mean $count $target]
  set added 0
  set removed 0
  foreach tile $tiles {
    set arrival [get_property [get_pins $tile/clk_core] arrival_max_rise]
    set buffer ""
    if {[dict exists $balance_before $tile]} {
      set before [dict get $balance_before $tile]
      dict unset balance_before $tile
      if {abs($arrival - $target) > abs($before)} {
        remove_clock_delay [tile_clock_delay $block $tile]
        dict set balance_done $tile 1
        puts $balance [format "  %-8s pin %7.1f ps, %+6.1f ps from target, %+.1f ps before its last buffer: buffer taken out" \
          $tile $arrival [expr {$arrival - $target}] $before]
        incr removed
        continue
      }
    }
    if {![dict exists $balance_done $tile] && $target - $arrival > $tile_balance_step / 2} {
      dict set balance_before $tile [expr {$arrival - $target}]
      set box [[[$block findInst $tile] findITerm clk_core] getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
      set y [expr {double([[[$block findInst $tile] getBBox] yMax]) / [$block getDbUnitsPerMicron] + 1.0}]
      insert_buffer -buffer_cell $tile_balance_buffer -load_pins [list $tile/clk_core] -location [list $x $y] \
        -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay
      set buffer "delay buffer added"
      incr added
    }
    puts $balance [format "  %-8s pin %7.1f ps, %+6.1f ps from target %s" $tile $arrival [expr {$arrival - $target}] $buffer]
  }
  if {!$added && !$removed} break
  detailed_placement
  estimate_parasitics -placement
}
close $balance

# reference domain
# In shift mode clk_ref also drives the cluster tree through the test clock
# mux, so its mean arrival there follows that tree, about 0.7 ns after the
# reference domain's own short tree, and sign-off holds port registers to
# 5% of the period from that mean. A chain of buffers in front of the
# reference registers' clock pins brings them to the cluster tree's
# insertion. The PLL's reference pin and the mux stay on the short tree,
# and the domain's own paths keep their balance.
estimate_parasitics -placement
set core_names {}
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend core_names [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} continue
  lappend core_pins $pin
}
set ref_pins {}
foreach pin [all_registers -clock clk_ref -clock_pins] {
  if {[get_full_name $pin] in $core_names} continue
  lappend ref_pins $pin
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set cluster_insertion [expr {[mean_arrival $core_pins] - [get_property [get_pins $test_clock_mux/Y] arrival_max_rise]}]
set shift_target [expr {[get_property [get_pins $test_clock_mux/$test_clock_pin] arrival_max_rise] + $cluster_insertion}]
set ref_before [mean_arrival $ref_pins]
set ref_buffers [expr {max(0, round(($shift_target - $ref_before) / $tile_balance_step))}]
for {set step 0} {$step < $ref_buffers} {incr step} {
  insert_buffer -buffer_cell $tile_balance_buffer -load_pins $ref_pins -load_pins_on_diff_nets \
    -buffer_name ref_clock_delay$step -net_name ref_clock_delay$step
}
detailed_placement
estimate_parasitics -placement
set balance [open $reports/cts_tile_pins.rpt a]
puts $balance [format "reference registers: %d, %.1f ps before, %d delay buffers, %.1f ps after, shift-mode target %.1f ps" \
  [llength $ref_pins] $ref_before $ref_buffers [mean_arrival $ref_pins] $shift_target]
close $balance

# tree as built
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/cts_latency.rpt

# scan chains in clock order
# Each domain's chain is stitched again leaf by leaf, so that few links
# need hold repair. In shift mode the core domain runs on clk_ref.
source flow/scan/chains.tcl
source flow/titania_smem/scan.tcl
set chains [domain_chains]
set link_buffers [scan_link_buffers [concat {*}[dict values $chains]]]
set chain_rows {}
foreach {clock port} $scan_domains {
  set order [scan_settle_ends [scan_order [scan_clock_groups [dict get $chains $port]] $scan_leaf_band] \
    $scan_end_window]
  set order [scan_link $order $port]
  set shift_clock [expr {$clock eq "clk_core" ? "clk_ref" : $clock}]
  lappend chain_rows [list $port $shift_clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
scan_remove_unloaded $link_buffers
scan_write_list $build/spine_chains.tsv $chain_rows

# repair
# Setup at the slow corner, hold at both, with a small hold margin for the
# difference between estimated and extracted wires.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_ports $hold_margin [get_ports $operand_ports] $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# timing after repair
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set summary [open $reports/cts_summary.rpt w]
puts $summary [format "setup WNS, slow     %8.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS, slow     %8.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS, fast      %8.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold WNS, slow      %8.1f ps" [worst_slack -corner slow -min]]
close $summary

save_stage 5_cts
record_run 5_cts slow - -
