# Congestion map of the placed top: a global route of the placed DEF on the
# top's signal layers, the use of its cells by bin as a table (the map,
# FLOW_REPORT.csv, which scripts/heatmap.py draws), and the worst and mean
# use of the bins under the PLL and beside the return root (FLOW_REPORT).
#
# FLOW_LEFS, FLOW_DEF, FLOW_TRACKS, FLOW_REPORT

source flow/titania_smem/setup.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![llength [$block getTrackGrids]]} {
  source $::env(FLOW_TRACKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_iterations 30

# use of the global route's cells, in bins of 8 x 8 cells over the spine
# and the strip's top, each direction apart: M2, M4 and M6 run east-west,
# M3, M5 and M7 north-south
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL: the global route left no cell grid"
  exit 1
}
set tech [[ord::get_db] getTech]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set bin 8
# bins whose middle lies on a tile or the PLL are written as -1: the macros
# block the layers, which the grid counts as use
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set csv $::env(FLOW_REPORT).csv
set table [open $csv w]
puts $table "x0,y0,x1,y1,horizontal_pct,vertical_pct"
for {set j 0} {$j + $bin <= [llength $grid_y]} {incr j $bin} {
  for {set i 0} {$i + $bin <= [llength $grid_x]} {incr i $bin} {
    set sums {h_use 0 h_cap 0 v_use 0 v_cap 0}
    foreach {name direction} {M2 h M3 v M4 h M5 v M6 h M7 v} {
      set layer [$tech findLayer $name]
      for {set y $j} {$y < $j + $bin} {incr y} {
        for {set x $i} {$x < $i + $bin} {incr x} {
          dict incr sums ${direction}_use [expr {int([$grid getUsage $layer $x $y])}]
          dict incr sums ${direction}_cap [expr {int([$grid getCapacity $layer $x $y])}]
        }
      }
    }
    set h [expr {[dict get $sums h_cap] ? 100.0 * [dict get $sums h_use] / [dict get $sums h_cap] : 0.0}]
    set v [expr {[dict get $sums v_cap] ? 100.0 * [dict get $sums v_use] / [dict get $sums v_cap] : 0.0}]
    set mx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + $bin - 1}]]) / 2}]
    set my [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + $bin - 1}]]) / 2}]
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$mx > $bx0 && $mx < $bx1 && $my > $by0 && $my < $by1} {
        set h -1
        set v -1
        break
      }
    }
    puts $table [format "%.2f,%.2f,%.2f,%.2f,%.1f,%.1f" \
      [expr {[lindex $grid_x $i] / double($dbu)}] [expr {[lindex $grid_y $j] / double($dbu)}] \
      [expr {[lindex $grid_x [expr {$i + $bin - 1}]] / double($dbu) + 0.57}] \
      [expr {[lindex $grid_y [expr {$j + $bin - 1}]] / double($dbu) + 0.57}] $h $v]
  }
}
close $table

# areas: under the PLL (its x-range, from the tile row up to the PLL), and
# beside the root (the centre region's height, 100 um each side of the PLL's
# x-range), and the whole spine but the PLL's own bins
set pll [$block findInst $pll_instance]
set pll_box [$pll getBBox]
set px0 [expr {[$pll_box xMin] / double($dbu)}]
set px1 [expr {[$pll_box xMax] / double($dbu)}]
set py0 [expr {[$pll_box yMin] / double($dbu)}]
set tile_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set areas [list \
  under_pll [list $px0 $tile_top $px1 $py0] \
  west_of_root [list [expr {$px0 - 100}] $tile_top $px0 $py0] \
  east_of_root [list $px1 $tile_top [expr {$px1 + 100}] $py0] \
  spine [list 0 $tile_top 1e9 1e9]]

set stream [open $csv]
set header [gets $stream]
set stats {}
set read 0
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 6} continue
  lassign $fields x0 y0 x1 y1 horizontal vertical
  set value [expr {max($horizontal, $vertical)}]
  if {![string is double -strict $horizontal] || ![string is double -strict $vertical]} {
    puts "FAIL: unread line in $csv: $line"
    exit 1
  }
  incr read
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  # the macros' own bins are blocked, not congested
  if {$value < 0 || ($x1 > $px0 && $x0 < $px1 && $y1 > $py0)} continue
  foreach {name box} $areas {
    lassign $box ax0 ay0 ax1 ay1
    if {$cx < $ax0 || $cx > $ax1 || $cy < $ay0 || $cy > $ay1} continue
    dict lappend stats $name $value
  }
}
close $stream
if {!$read} {
  puts "FAIL: no bins in $csv"
  exit 1
}
set report [open $::env(FLOW_REPORT) w]
puts $report "# routing congestion of $::env(FLOW_DEF) by area (flow/titania_smem/congestion.tcl)"
puts $report "# bins of 8 x 8 global-route cells; use in % of the bin's tracks, the busier direction"
puts $report [format "%-14s %6s %8s %8s %10s" area bins "max %" "mean %" "over 90%"]
foreach {name box} $areas {
  if {![dict exists $stats $name]} {
    puts $report [format "%-14s %6d" $name 0]
    continue
  }
  set values [dict get $stats $name]
  set sum 0.0
  set over 0
  foreach value $values {
    set sum [expr {$sum + $value}]
    if {$value > 90} { incr over }
  }
  puts $report [format "%-14s %6d %8.1f %8.1f %10d" $name [llength $values] \
    [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] $over]
}
close $report
puts [exec cat $::env(FLOW_REPORT)]
