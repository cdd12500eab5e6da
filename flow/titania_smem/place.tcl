# titania_smem placement: port buffers, global placement, scan chains, repair, placed timing, congestion

source flow/titania_smem/setup.tcl
open_stage $build/3_pdn.odb
budget_tile_resets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# One buffer at every port. Those of the operand ports and the forwarded
# clocks are fenced into the strip under the tiles, which holds nothing else.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + [dbu $strip]}]
set region [odb::dbRegion_create $block operand_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
set group [odb::dbGroup_create $region operand_strip]
set operand_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match op_t* [$bterm getName]] && ![string match clk_mac_t* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} continue
    $group addInst $inst
    lappend operand_buffers [list $inst $bterm]
  }
}
if {![llength $operand_buffers]} {
  fail_stage "no operand port buffers"
}

# global placement
# Timing-driven at the real clocks from the first run.
global_placement -timing_driven -density $place_density

# Each operand buffer goes right under its tile pin, which is also the
# port's x, in the strip's rows in turn. Legalization then moves it by a
# few sites at most.
set rows_in_strip [expr {int($strip / 0.27) - 2}]
set row 0
foreach pair $operand_buffers {
  lassign $pair inst bterm
  set pin [lindex [$bterm getBPins] 0]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {[$core yMin] + (1 + $row % $rows_in_strip) * [dbu 0.27]}]
  $inst setLocation $x $y
  incr row
}
detailed_placement

# scan chains and enable tree
# One chain a clock domain, ordered by location for now and again by clock
# leaf once the tree is built.
source flow/scan/chains.tcl
source flow/titania_smem/scan.tcl
dict for {port flops} [domain_chains] {
  scan_link [scan_order [lmap flop $flops { list $flop }] $scan_band] $port
}
scan_enable_tree

# ports that buffer_ports leaves
# It takes rst_ref_n and the spine's scan inputs for constants, as the
# functional constraints hold them, but they switch in the other mode.
# Setup repair may also take out an input's port buffer, so the inputs are
# looked at again after it.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in {clk_ref clk_noc clk_fab}} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set bare [lmap iterm $loads {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set iterm
    }]
    if {![llength $bare]} continue
    set tag [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $::port_buffer -net $name -buffer_name ${tag}_port_buffer -net_name ${tag}_buffered
    puts "port buffer added: $name"
  }
}
buffer_bare_inputs
detailed_placement
global_connect

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# The first repair is led by the lock gate's enable, which the repair alone
# sees at -1.2 ns and sets apart, and leaves the slew buffers of a few long
# nets as they are. A second pass on the legal placement sizes them.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
buffer_bare_inputs
detailed_placement
global_connect

# checks
check_placement -verbose
check_macros
check_supplies
check_top_constrained

# placed timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# congestion
# The east-west corridor past the PLL is the tightest spot.
set overflow [route_globally -congestion_iterations 30 \
  -congestion_report_file $reports/place_congestion.rpt -allow_congestion]

# PLL corridor
# Every wire that passes the PLL runs in the band between the tile row and
# the PLL, on a horizontal layer. Its use is the count of routes that cross
# the PLL's centre line in that band against the band's tracks.
write_guides $build/4_place.guide
set pll_inst [$block findInst $pll_instance]
set pll_box [$pll_inst getBBox]
set cut_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_top [$pll_box yMin]
set tech [[ord::get_db] getTech]
set crossings [dict create]
set guides [open $build/4_place.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 layer_name
  if {$x0 > $cut_x || $x1 < $cut_x || $y1 <= $band_bottom || $y0 >= $band_top} continue
  if {[[$tech findLayer $layer_name] getDirection] ne "HORIZONTAL"} continue
  dict incr crossings $layer_name
}
close $guides
set corridor_used 0
set corridor_tracks 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  if {$level < [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel] ||
      $level > [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]} continue
  set tracks [expr {int(($band_top - $band_bottom) / [$layer getPitch])}]
  incr corridor_tracks $tracks
  incr corridor_used [expr {[dict exists $crossings $name] ? [dict get $crossings $name] : 0}]
}
set corridor_share [expr {100.0 * $corridor_used / max(1, $corridor_tracks)}]
puts [format "PLL corridor: %d routes on %d tracks (%.1f %%)" $corridor_used $corridor_tracks $corridor_share]

# summary
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup WNS          %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS          %8.1f ps" [total_negative_slack -max]]
puts $summary [format "hold WNS, ideal    %8.1f ps" [worst_slack -min]]
puts $summary [format "overflow           %8d" $overflow]
puts $summary [format "PLL corridor       %8.1f %% of %d tracks, %.1f um band" $corridor_share $corridor_tracks \
  [um [expr {$band_top - $band_bottom}]]]
puts $summary [format "cells              %8d" $cells]
puts $summary [format "cell area          %8.1f um2" $cell_area]
close $summary

save_stage 4_place
record_run 4_place "" $overflow -
write_def $build/4_place.def
write_verilog $build/4_place.v
