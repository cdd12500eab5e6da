# smem_tile placement: global placement, scan chains, repair, placed timing

source flow/smem_tile/setup.tcl
open_stage $build/3_pdn.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# Timing-driven from the first run, at the real clock, so that the read
# path from the request registers through the arbiter to the banks is
# pulled together early.
global_placement -timing_driven -density $place_density

# scan chains and enable tree
# Each chain takes a vertical slice of the core and is ordered by location
# for now. Once the tree is built it is ordered again by clock leaf.
source flow/scan/chains.tcl
set chain 0
foreach slice [scan_slices $scan_chains] {
  scan_link [scan_order [lmap flop $slice { list $flop }] $scan_band] $chain
  incr chain
}
scan_enable_tree
global_connect

# Sign-off wants a buffer between each switching input and its logic.
buffer_ports -inputs

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

# checks
check_placement -verbose
check_macros
check_supplies
check_constrained

# placed timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set sram_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup WNS          %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS          %8.1f ps" [total_negative_slack -max]]
puts $summary [format "hold WNS, ideal    %8.1f ps" [worst_slack -min]]
puts $summary [format "cells              %8d" $cells]
puts $summary [format "cell area          %8.1f um2" $cell_area]
puts $summary [format "utilization        %8.1f %% of the core less SRAMs" \
  [expr {100 * $cell_area / ($core_area - $sram_area)}]]
puts $summary [format "SLVT cells         %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $summary

save_stage 4_place
write_def $build/4_place.def
write_verilog -remove_cells $tap_master $build/4_place.v
