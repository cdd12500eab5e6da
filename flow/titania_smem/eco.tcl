# titania_smem ECO on the routed database: hold, slew and setup misses left
# after routing, mended on extracted parasitics and routed again

source flow/titania_smem/setup.tcl
source flow/titania_smem/tile_clock.tcl
open_corners $build/6_route.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers

# router settings, as in route.tcl
if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
  source $::env(FLOW_TOOL_SETTINGS)
}

set block [ord::get_db_block]

# extracted timing before the ECO
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set before [list [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" {*}$before]

# Every net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# repair
remove_fillers
set pins_before [net_pins]
global_route -start_incremental

# tile clock pins on extracted wires
# The tree stage set each tile's pin its Liberty insertion ahead of the
# middle of the spine's span on estimated wires. On extracted wires the
# tiles came out late against it, and the cluster's skew failed by the
# tiles' last registers, so each tile's target is taken again from the
# spine's span here, and the delay buffers next to a late tile's pin are
# taken out, as many as bring it nearest its target. The buffer at the pin
# drives its wire and adds about 50 ps, the ones ahead of it about 33, so
# they are taken from the far end of the chain, and the pin keeps its
# driver.
lassign [tile_liberty_insertion $tile_master] insertion_min insertion_max
set tile_insertion [expr {($insertion_min + $insertion_max) / 2.0}]
set root [[[$block findInst $test_clock_mux] findITerm Y] getNet]
lassign [spine_clock_span $block $tile_master $root] first last mean count
set target [expr {($first + $last) / 2.0 - $tile_insertion}]
set balance [open $reports/eco_tile_pins.rpt w]
puts $balance [format "spine %.1f to %.1f ps (mean %.1f) over %d registers, tile insertion %.1f ps, tile pin target %.1f ps" \
  $first $last $mean $count $tile_insertion $target]
# the tiles are listed first, since the loop takes buffers out
set tiles [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  $inst getName
}]]
foreach tile $tiles {
  set error [expr {[get_property [get_pins $tile/clk_core] arrival_max_rise] - $target}]
  # the chain of delay buffers from the pin's own, each with its delay
  set chain {}
  set delays {}
  set delay [tile_clock_delay $block $tile]
  while {$delay ne ""} {
    set name [$delay getName]
    lappend chain $delay
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set delay ""
    foreach iterm [[[[lindex $chain end] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ${tile}_clock_delay* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
      }
    }
  }
  set chain [lreverse $chain]
  set delays [lreverse $delays]
  set take 0
  set left $error
  foreach step $delays {
    if {abs($left - $step) >= abs($left)} break
    set left [expr {$left - $step}]
    incr take
  }
  puts $balance [format "  %-8s pin %+6.1f ps from target, delay buffers %d (%s ps from the far end), %d taken out, %+6.1f ps expected" \
    $tile $error [llength $chain] [join [lmap step $delays {format %.1f $step}] /] $take $left]
  foreach delay [lrange $chain 0 [expr {$take - 1}]] {
    remove_clock_delay $delay
  }
}
close $balance
estimate_parasitics -placement
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Both modes hold scan_en, scan_mode and scan_in constant, so the timer
# sees no slew on their nets and the flow left them unbuffered, while
# sign-off found pins over the slew limit there (20 in shift mode, and 8 on
# the inverted scan_mode at the reset synchronizers' bypass). The case
# analysis is lifted for repair_design alone.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]

# The tile pins take their budgets at the slow corner through setup repair
# and the hold passes below, which keep setup, so that the top's side of
# each pin stays within the tile's budget (flow/titania_smem/tile_budgets.tcl).
source flow/titania_smem/tile_budgets.tcl
set budget_pins [assign_tile_budgets $tile_master [get_property [get_clocks clk_core] period] \
  $::env(FLOW_TILE_BUDGETS) $::env(FLOW_TILE_REFERENCE)]
puts "tile pins timed by their budgets: $budget_pins"
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold_ports $hold_margin [get_ports $operand_ports] $hold_margin

# tile north inputs
# The tile's view holds each input pin to the tile's own registers, which
# have hold margin of their own, so repair against it leaves the spine's
# data arriving before the tile's budget at the tiles next to the middle.
# The tile pins get a larger margin in a pass of their own.
proc objects_except {objects excluded} {
  set skip [dict create]
  foreach object $excluded {
    dict set skip $object 1
  }
  lmap object $objects {
    if {[dict exists $skip $object]} continue
    set object
  }
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "direction == input"]
set tile_north_pins [lmap pin $tile_pins {
  if {[string match */op_* [get_full_name $pin]]} continue
  set pin
}]
set others [objects_except [concat [all_registers -data_pins] [all_outputs] $tile_pins] $tile_north_pins]
set_false_path -hold -to $others
repair_timing -hold -hold_margin $tile_input_hold_margin
unset_path_exceptions -hold -to $others

# North inputs with setup to spare take a larger margin in a pass of their
# own. These are the placements next to the middle, where the spine's
# registers fire first and 40 ps against the view still left the data a
# few ps ahead of the tile's budget; the far tiles keep the smaller margin.
set roomy_pins [lmap pin $tile_north_pins {
  if {[get_property $pin slack_max] < $tile_input_roomy_setup} continue
  set pin
}]
puts "tile north inputs with $tile_input_roomy_setup ps of setup or more: [llength $roomy_pins]"
if {[llength $roomy_pins]} {
  set others [objects_except [concat [all_registers -data_pins] [all_outputs] $tile_pins] $roomy_pins]
  set_false_path -hold -to $others
  repair_timing -hold -hold_margin $tile_input_roomy_hold_margin
  unset_path_exceptions -hold -to $others
}
# The view's margins stand for the tile's hold budgets only roughly: with
# the tile clocks balanced on extracted wires, tile 4 lost a delay buffer
# and its fill bus came out 2.3 ps ahead of its hold budget. A last pass
# holds every
# tile input to its budget itself, with the top's hold uncertainty and a
# margin on top: with the uncertainty alone (8 ps at the flow's estimate),
# the fill bus at tile 4 came out of routing and extraction 1.5 ps inside
# its budget.
set tile_input_budget_hold_margin 8
set hold_budget_pins [assign_tile_hold_budgets $tile_master $::env(FLOW_TILE_BUDGETS) \
  $::env(FLOW_TILE_REFERENCE_FAST)]
puts "tile inputs held by their budgets: $hold_budget_pins"
set others [objects_except [concat [all_registers -data_pins] [all_outputs] $tile_pins] $tile_pins]
set_false_path -hold -to $others
repair_timing -hold -hold_margin $tile_input_budget_hold_margin
unset_path_exceptions -hold -to $others
puts [format "hold with the tile inputs at their budgets: %.1f ps" [worst_slack -corner fast -min]]
set budget_setup [worst_slack -corner slow -max]
sta::remove_delay_slew_annotations
puts [format "setup with the tile pins at their budgets: %.1f ps; by the view: %.1f ps" $budget_setup \
  [worst_slack -corner slow -max]]

# scan inputs
# Shift mode is never repaired by the flow, whose constraints hold scan_in
# constant. With only a port buffer between a scan port and a tile's scan
# input, the chain's first register missed hold at sign-off by up to 38 ps
# at the fast corner, so eight buffers (about 7 ps each there) go in front
# of the first input of every chain, the spine's too.
set scan_delay_buffer BUFx2_ASAP7_75t_R
set scan_delay_count 8
set dbu [$block getDbUnitsPerMicron]
proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}
for {set bit 0} {$bit < 20} {incr bit} {
  set loads [input_loads [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  if {[llength $loads] == 1 && [string match *port_buffer* [[[lindex $loads 0] getInst] getName]]} {
    set loads [input_loads [[[[lindex $loads 0] getInst] findITerm Y] getNet]]
  }
  if {[llength $loads] != 1} {
    fail_stage "scan_in\[$bit\] reaches [llength $loads] inputs behind its port buffer"
  }
  set head [lindex $loads 0]
  set inst [$head getInst]
  set pin_name [[$head getMTerm] getName]
  set box [$head getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[[$inst getMaster] getName] eq $tile_master} {
    set y [expr {double([[$inst getBBox] yMax]) / $dbu + 1.0}]
  }
  # Each buffer goes in right after the port buffer, ahead of the last.
  set net_name [[$head getNet] getName]
  for {set step 0} {$step < $scan_delay_count} {incr step} {
    insert_buffer -buffer_cell $scan_delay_buffer -net $net_name -location [list $x $y] \
      -buffer_name scan_in_${bit}_delay$step -net_name scan_in_${bit}_delay$step
  }
  puts "scan input delayed: [$inst getName]/$pin_name"
}
# lock synchronizer clock
# The lock synchronizer hangs on the clock mux's output beside the core
# clock gate, some 70 um from the mux round the PLL's halo, and that wire
# left its clock pins at 89 ps of slew at TT against 60. A clock buffer
# next to the synchronizer drives them.
set sync_clock_pins [get_pins -hierarchical *u_lock_sync.stage_n*/CLK]
if {[llength $sync_clock_pins] != 2} {
  fail_stage "[llength $sync_clock_pins] clock pins of the lock synchronizer, expected 2"
}
set sync_box [[$block findInst [get_full_name [get_cells -of_objects [lindex $sync_clock_pins 0]]]] getBBox]
insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $sync_clock_pins \
  -location [list [expr {double([$sync_box xMin]) / $dbu}] [expr {double([$sync_box yMax]) / $dbu}]] \
  -buffer_name lock_sync_clock_buffer -net_name lock_sync_clock

# reference registers' clock
# The last buffer of the reference registers' delay chain (cts.tcl) also
# drives the PLL's reference pin, round the PLL's halo. With the 75.6 um
# spine that wire left the registers' clock pins at 60.8 ps of slew at TT
# against 60, so clock buffers among the registers drive them alone and the
# chain's last buffer keeps the PLL's pin. The registers are gathered in
# groups within 20 um of each other, a buffer to each group: the lock
# registers move towards the tiles' reset distribution, and one buffer at
# the centroid of all left them 70 um away at 77.5 ps.
set ref_register_clock_pin [get_pins {u_pll_control.lock_release_q$_SDFF_PP0_/CLK}]
if {[llength $ref_register_clock_pin] != 1} {
  fail_stage "clock pin of the PLL control's lock release register not found"
}
set ref_register_groups {}
set ref_register_count 0
foreach pin [get_pins -of_objects [get_nets -of_objects $ref_register_clock_pin]] {
  if {[get_property $pin direction] ne "input"} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set placed 0
  for {set index 0} {$index < [llength $ref_register_groups]} {incr index} {
    lassign [lindex $ref_register_groups $index] seed_x seed_y pins sum_x sum_y
    if {abs($x - $seed_x) + abs($y - $seed_y) > 20.0} continue
    lset ref_register_groups $index [list $seed_x $seed_y [concat $pins [list $pin]] \
      [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    set placed 1
    break
  }
  if {!$placed} {
    lappend ref_register_groups [list $x $y [list $pin] $x $y]
  }
  incr ref_register_count
}
if {$ref_register_count < 2} {
  fail_stage "$ref_register_count register clock pins beside the lock release register, expected more"
}
set group_index 0
foreach group $ref_register_groups {
  lassign $group seed_x seed_y pins sum_x sum_y
  set count [llength $pins]
  set suffix [expr {$group_index ? "_$group_index" : ""}]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name ref_register_clock_buffer$suffix -net_name ref_register_clock$suffix
  puts [format "reference registers on clock buffer %s: %d at (%.1f, %.1f)" \
    ref_register_clock_buffer$suffix $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  incr group_index
}

# lock synchronizer clears
# In shift mode the lock register and the lock synchronizer share clk_ref.
# The synchronizer hangs on the cluster root, 62 ps after the lock register,
# and its clear's release missed removal by up to 69 ps at the slow corner,
# so eight buffers go in front of its clear pins alone.
set clear_pins [get_pins -hierarchical *u_lock_sync.stage_n*/RESETN]
if {[llength $clear_pins] != 2} {
  fail_stage "[llength $clear_pins] clear pins of the lock synchronizer, expected 2"
}
# Hold repair may have split the clears' net, so each net gets its own.
set clear_nets {}
foreach pin $clear_pins {
  dict lappend clear_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set group 0
dict for {net pins} $clear_nets {
  for {set step 0} {$step < $scan_delay_count} {incr step} {
    insert_buffer -buffer_cell $scan_delay_buffer -load_pins $pins \
      -buffer_name lock_clear_delay${group}_$step -net_name lock_clear_delay${group}_$step
  }
  incr group
}

# The hold buffers at the tile pins and the scan delay chains can leave
# long wires behind small buffers, so slew and load are repaired once more,
# with a margin, since the routed wires come out slower than the estimate.
# At 10% sign-off still found the first delay buffer of a scan input's
# chain at 325 ps against 320 ps, so the margin is 20%.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]

# The slew repair buffers without regard to the tile budgets: after it,
# tile 3's request tag came out 42.6 ps past its budget at the slow corner.
# Setup is repaired once more with every tile pin at its budget.
assign_tile_budgets $tile_master [get_property [get_clocks clk_core] period] \
  $::env(FLOW_TILE_BUDGETS) $::env(FLOW_TILE_REFERENCE)
repair_timing -setup -setup_margin $eco_setup_margin
puts [format "setup with the tile pins at their budgets after the slew repair: %.1f ps" \
  [worst_slack -corner slow -max]]
sta::remove_delay_slew_annotations

detailed_placement
check_placement -verbose

# The router keeps the wires of a net whose pins have moved, so the wires
# of every touched net are removed ahead of the incremental route.
set touched 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets touched by the ECO: $touched"
global_route -end_incremental

set signal_bottom [lindex [split $signal_layers -] 0]
set signal_top [lindex [split $signal_layers -] end]
# Hold buffers can crowd the tile north pins, where one call may stop with
# markers left; a further call goes on from its wires.
set markers 0
for {set call 1} {$call <= 3} {incr call} {
  file delete -force $reports/eco_drc.rpt
  detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -output_drc $reports/eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]]
  }
  puts "detailed route call $call: $markers markers"
  if {$markers == 0} {
    break
  }
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage 7_eco
write_def $build/7_eco.def
write_verilog $build/7_eco.v

# extracted timing after the ECO
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_hold.rpt
# Limits are reported with the scan ports free, as sign-off's shift mode sees them.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]

set summary [open $reports/eco_summary.rpt w]
puts $summary [format "%-20s %9s %9s" "" before after]
puts $summary [format "%-20s %9.1f %9.1f" "setup WNS, slow ps" [lindex $before 0] [worst_slack -corner slow -max]]
puts $summary [format "%-20s %9.1f %9.1f" "hold WNS, fast ps" [lindex $before 1] [worst_slack -corner fast -min]]
puts $summary [format "%-20s %9s %9d" "nets touched" - $touched]
puts $summary [format "%-20s %9s %9d" "router markers" - $markers]
close $summary

record_run 7_eco slow - $markers
