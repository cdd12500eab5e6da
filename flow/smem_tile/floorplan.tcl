# smem_tile floorplan: outline, SRAM columns, rows and taps, pins, scan flops

source flow/smem_tile/setup.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

# SRAMs and cell area, by query
set srams {}
set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $scan_twins [$master getName]]} {
      incr plain_flops
    }
  }
}
if {![llength $srams]} {
  fail_stage "no $sram_master instances"
}
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# core size
# Utilization is the final cell area (taps and fill aside) over the core
# less the SRAMs. The final area is the one the tile's sign-off measured
# (final_cell_area in the settings); the synthesized area, with what the
# scan flops add, is reported beside it. With 16 SRAMs (11,236 um2) the
# core is 5,036 / 0.48 + 11,236 = 21,727 um2, about 147.4 um on a side.
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set scan_area 0.0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set extra [expr {[um [$twin getWidth]] - [um [[$inst getMaster] getWidth]]}]
  set scan_area [expr {$scan_area + $extra * $row_height}]
}
set final_area $final_cell_area
set core_area [expr {$final_area / $utilization + $sram_area}]

# SRAM grid
# Six columns of three slots, in three pairs. The two columns of a pair face
# each other across a bank channel, the west one mirrored so that both rows
# of pins look into the channel. Channels must leave 14 um of row beside the
# halos, or the rows there get no taps and are dropped.
#
# Columns that stand back to back keep the M4 spacing between the SRAMs'
# obstructions. The SRAM pins are short M4 bars on the macro's edge, which
# the router reaches only where a bar lies on an M4 track. Slots therefore
# step by a multiple of both the row height and the M4 pitch (2.16 um), and
# they are shifted onto the tracks once these exist.
set pin_layer [[$db getTech] findLayer M4]
set column_pitch [expr {ceil(($sram_width + [um [$pin_layer getSpacing]]) / $site_width) * $site_width}]
set row_dbu [dbu $row_height]
set track_dbu [$pin_layer getPitch]
set align_dbu [expr {$row_dbu * $track_dbu / [gcd $row_dbu $track_dbu]}]
set slot_pitch [expr {ceil($sram_height / [um $align_dbu]) * [um $align_dbu]}]
set channel_least [expr {14.0 + 2 * $macro_halo_x + 2 * $site_width}]
set strip_least 6.0

set core_width [expr {max(sqrt($core_area), 6 * $column_pitch + 3 * $channel_least)}]
set channel [expr {floor(($core_width - 6 * $column_pitch) / 3 / $site_width) * $site_width}]
set core_width [expr {6 * $column_pitch + 3 * $channel}]
set core_height [expr {max($core_area / $core_width, 3 * $slot_pitch + 2 * $strip_least)}]
# The strips are whole rows, rounded down, so that utilization comes out at
# 48% or just over it and the outline within its limit.
set strip [expr {floor(($core_height - 3 * $slot_pitch) / 2 / $row_height) * $row_height}]
set core_height [expr {3 * $slot_pitch + 2 * $strip}]

# outline
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {$die_width * $die_height > $die_area_max} {
  fail_stage [format "die %.2f x %.2f um = %.1f um2, over %.1f" $die_width $die_height \
    [expr {$die_width * $die_height}] $die_area_max]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_TRACKS)

# SRAM columns
# Banks fill the slots in order of their index, pair by pair from the west
# and north to south in each pair. The middle pair has no southern slots: the
# read arbiter and the request registers sit there, at the south end of its
# channel, next to the operand pins.
set tracks [lindex [$block getTrackGrids] [lsearch -exact [lmap grid [$block getTrackGrids] {
  [$grid getTechLayer] getName }] M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set pin_box [[$sram findMTerm {rd_out[0]}] getBBox]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set south_slot [dbu [expr {$margin + $strip}]]
while {($south_slot + $pin_center - $track_origin) % $track_step} {
  incr south_slot $row_dbu
}
# The SRAMs move by the smaller of the two steps that put them on tracks,
# up or down.
set shift [expr {[um $south_slot] - $margin - $strip}]
set step_down [expr {$shift - [um $align_dbu]}]
if {abs($step_down) < $shift && $strip + $step_down >= $strip_least} {
  set shift $step_down
  set south_slot [expr {$south_slot - $align_dbu}]
}
if {$strip - $shift < $strip_least} {
  fail_stage "the north strip is [expr {$strip - $shift}] um once the SRAMs are on tracks"
}
if {$strip + $shift < $strip_least} {
  fail_stage "the south strip is [expr {$strip + $shift}] um once the SRAMs are on tracks"
}

set sram_names [lsort -dictionary [lmap inst $srams { $inst getName }]]
set slots {}
foreach pair {0 1 2} {
  set west [expr {$margin + $pair * (2 * $column_pitch + $channel)}]
  set east [expr {$west + $column_pitch + $channel}]
  foreach level {2 1 0} {
    if {$pair == 1 && $level == 0} continue
    set y [expr {[um $south_slot] + $level * $slot_pitch}]
    lappend slots [list $west $y MY] [list $east $y R0]
  }
}
if {[llength $sram_names] > [llength $slots]} {
  fail_stage "[llength $sram_names] SRAMs for [llength $slots] slots"
}
foreach name $sram_names slot [lrange $slots 0 [llength $sram_names]-1] {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
check_macros

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# scan flops
source flow/scan/swap.tcl

# south pins
# The operand ports and clk_mac are spread in contract order over the
# south edge between the outer channels, under the output registers.
# clk_mac sits between the two read ports.
set south_order {
  op_rd0_req_valid op_rd0_req_addr op_rd0_rsp_valid op_rd0_rsp_retry op_rd0_rsp_data
  clk_mac
  op_rd1_req_valid op_rd1_req_addr op_rd1_rsp_valid op_rd1_rsp_retry op_rd1_rsp_data
  op_sem_full op_sem_release_valid op_sem_release_id op_ready
}
set south_pins {}
foreach port $south_order {
  set bits [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $port && ![string match "$port\\\[*" $name]} continue
    set name
  }]
  if {![llength $bits]} {
    fail_stage "no port $port"
  }
  lappend south_pins {*}[lsort -dictionary $bits]
}
set south_first [expr {$margin + $column_pitch + $channel / 2}]
set south_last [expr {$margin + $core_width - $column_pitch - $channel / 2}]
set south_step [expr {($south_last - $south_first) / ([llength $south_pins] - 1)}]
set x $south_first
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $pin_layer_north_south -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_step}]
}

# north pins
# clk_core enters in the middle of the north edge. The router's pin placer
# puts every other port on the north edge, near its logic.
place_pin -pin_name clk_core -layer $pin_layer_north_south \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Each chain takes a slice of the core from the west, so its ports sit on
# the north edge over the middle of that slice.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$margin + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin -pin_name "$scan_in_port\[$chain\]" -layer $pin_layer_north_south \
    -location [list [expr {$x - 1}] $die_height] -force_to_die_boundary
  place_pin -pin_name "$scan_out_port\[$chain\]" -layer $pin_layer_north_south \
    -location [list [expr {$x + 1}] $die_height] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers $pin_layer_north_south \
  -exclude left:* -exclude right:* -exclude bottom:*

# sizes
set report [open $reports/floorplan.rpt w]
puts $report [format "cells after synthesis   %8.1f um2" $cell_area]
puts $report [format "scan flops              %8d (+%.1f um2)" $plain_flops $scan_area]
puts $report [format "final cells, planned   %8.1f um2" $final_area]
puts $report [format "SRAMs                   %8d (%.1f um2)" [llength $srams] $sram_area]
puts $report [format "core                    %8.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %8.2f x %.2f um (%.1f um2, at most %.1f)" $die_width $die_height [expr {$die_width * $die_height}] $die_area_max]
puts $report [format "bank channel            %8.2f um" $channel]
puts $report [format "south strip             %8.2f um" [expr {$strip + $shift}]]
puts $report [format "north strip             %8.2f um" [expr {$strip - $shift}]]
close $report
puts [exec cat $reports/floorplan.rpt]

save_stage 2_floorplan
