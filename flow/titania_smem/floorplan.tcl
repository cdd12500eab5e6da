# titania_smem floorplan: outline, tile row, PLL and keep-outs, rows and taps, pins, scan flops

source flow/titania_smem/setup.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc gcd {a b} { expr {$b ? [gcd $b [expr {$a % $b}]] : $a} }

# macros, by query
set tiles {}
set pll NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    lappend tiles $inst
  } elseif {$master eq $pll_master} {
    set pll $inst
  }
}
if {[llength $tiles] != $tile_count} {
  fail_stage "[llength $tiles] instances of $tile_master, expected $tile_count"
}
if {$pll eq "NULL" || [$pll getName] ne $pll_instance} {
  fail_stage "no $pll_master instance $pll_instance"
}
set tiles [lsort -command {apply {{a b} {
  expr {[regsub -all {\D} [$a getName] ""] - [regsub -all {\D} [$b getName] ""]}
}}} $tiles]
set tile [[lindex $tiles 0] getMaster]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set pll_width [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]

# macro pins on the top's tracks
# The tiles' and the PLL's pins lie on their own M5 tracks, which only meet
# the top's where a macro's x is on both the site grid and the track grid.
# Tiles therefore step by a multiple of both, and each macro is moved by a
# few sites at most to bring its pins onto the top's tracks.
proc pin_centre_x {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc on_tracks {x master} {
  set site [dbu $::site_width]
  set x [dbu $x]
  while {($x + [pin_centre_x $master] - [dbu $::pin_track_offset]) % [dbu $::pin_track_pitch]} {
    incr x $site
  }
  um $x
}
set site_dbu [dbu $site_width]
set track_dbu [dbu $pin_track_pitch]
set quantum [expr {$site_dbu * $track_dbu / [gcd $site_dbu $track_dbu]}]
set tile_pitch [um [expr {int(ceil(double([dbu [expr {$tile_width + $channel}]]) / $quantum)) * $quantum}]]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $max_channel} {
  fail_stage [format "channel of %.3f um is over %.1f um" $channel $max_channel]
}
set tile_x0 [on_tracks $margin $tile]

# outline
# The core is the tile row, the strip under it and the spine over it.
# With 151.686 x 148.5 um tiles that is 1,289.4 by 264.6 um.
set core_width [snap [expr {$tile_x0 - $margin + ($tile_count - 1) * $tile_pitch + $tile_width}] $site_width]
set core_height [expr {ceil(($strip + $tile_height + $spine) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_TRACKS)
set grid [lindex [$block findTrackGrid [[$db getTech] findLayer $pin_layer]] 0]
set track_x [lrange [$grid getGridX] 0 1]
if {[lindex $track_x 0] % $track_dbu != [dbu $pin_track_offset] || [lindex $track_x 1] - [lindex $track_x 0] != $track_dbu} {
  fail_stage "the $pin_layer tracks start at [um [lindex $track_x 0]] um with a pitch of [um [expr {[lindex $track_x 1] - [lindex $track_x 0]}]] um"
}

# tile row
# Tile 0 at the west, each with its operand pins facing the south edge.
set tile_bottom [expr {$margin + $strip}]
set tile_top [expr {$tile_bottom + $tile_height}]
set tile_x {}
foreach inst $tiles {
  set x [expr {$tile_x0 + [llength $tile_x] * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
  lappend tile_x $x
}

# PLL
# In the middle of the spine, against the north edge of the core, on the
# row grid.
set core_top [expr {$margin + $core_height}]
set pll_x [on_tracks [snap [expr {$margin + ($core_width - $pll_width) / 2}] $site_width] [$pll getMaster]]
set pll_y [expr {$margin + floor(($core_height - $pll_height) / $row_height) * $row_height}]
place_macro -macro_name $pll_instance -location [list $pll_x $pll_y] -orientation R0 -exact
check_macros

# PLL keep-outs
# No cell within the halo. The LEF already obstructs M1 to M7 over the
# macro, and this blockage keeps the top's own wires off it as well, short
# of the pin row along its south edge.
set halo_box [list [expr {$pll_x - $pll_halo}] [expr {$pll_y - $pll_halo}] \
  [expr {$pll_x + $pll_width + $pll_halo}] $core_top]
odb::dbBlockage_create $block {*}[lmap value $halo_box { dbu $value }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [dbu $pll_x] [dbu [expr {$pll_y + 1.0}]] [dbu [expr {$pll_x + $pll_width}]] [dbu [expr {$pll_y + $pll_height}]]
}

# channels
# The rows left between tiles are shorter than the 14 um that the tap
# placer needs, so the channels carry wires only.
for {set index 1} {$index < $tile_count} {incr index} {
  set x0 [expr {[lindex $tile_x $index] - $channel}]
  odb::dbBlockage_create $block [dbu $x0] [dbu $tile_bottom] [dbu [lindex $tile_x $index]] [dbu $tile_top]
}

# spine regions
# The clock gates of the registers that gather or fan out buses are held in
# regions of the spine; the registers follow their gate in the timing-driven
# placement. Other cells may share the regions. Names are matched without
# the escapes that the netlist's bracketed names carry, and each pattern
# must name at least one clock gate.
proc hold_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $::clock_gate_masters [[$inst getMaster] getName]] &&
          [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr found
      }
    }
    if {!$found} {
      fail_stage "no clock gate matches $pattern for the region $name"
    }
  }
  lappend ::region_sizes $name [llength [$group getInsts]]
}
set region_sizes {}

# The centre region lies south of the PLL halo, between tiles 3 and 4.
set centre_x [expr {$margin + $core_width / 2}]
hold_in_region spine_centre [list [expr {$centre_x - $spine_centre_width / 2}] $tile_top \
  [expr {$centre_x + $spine_centre_width / 2}] [expr {$pll_y - $pll_halo}]] $spine_centre_gates

# The gate of each side's second return stage stands over the middle of its
# four tiles' fill pins, which lie in the west third of each tile, and that
# of its first stage halfway between that and the root, so that no stage
# drives more than about 250 um of wire. Over the tiles' middles instead,
# 27 um further east, the fill bus to tile 0 missed its budget by 5.6 ps.
set fill_sum 0.0
set fill_count 0
foreach mterm [$tile getMTerms] {
  if {![string match fill_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set fill_sum [expr {$fill_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  incr fill_count
}
if {!$fill_count} {
  fail_stage "no fill pins on $tile_master"
}
set fill_offset [um [expr {$fill_sum / $fill_count}]]
puts [format "fill pins centred %.1f um into the tile" $fill_offset]
foreach {side tiles_served} {0 {0 1 2 3} 1 {4 5 6 7}} {
  set x_sum 0.0
  foreach index $tiles_served {
    set x_sum [expr {$x_sum + [lindex $tile_x $index] + $fill_offset}]
  }
  set second_x [expr {$x_sum / [llength $tiles_served]}]
  set first_x [expr {($centre_x + $second_x) / 2}]
  foreach {stage x} [list first $first_x second $second_x] {
    set patterns [list "u_return.g_side\\\[$side\\\].u_${stage}_gate*"]
    hold_in_region return_${stage}_$side [list [expr {$x - $return_stage_width / 2}] $tile_top \
      [expr {$x + $return_stage_width / 2}] $core_top] $patterns
  }
}

# rows and taps
# Taps that land in the channels or the PLL halo, where no cell may go,
# are taken out again.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $site_width -halo_width_y $row_height
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
        [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "taps removed from keep-outs: $removed"

# The row pieces left in the channels have no taps and hold no cells, so
# they are taken out as well.
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set index 1} {$index < $tile_count} {incr index} {
    set x0 [dbu [expr {[lindex $tile_x $index] - $channel}]]
    set x1 [dbu [lindex $tile_x $index]]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= [dbu $tile_bottom] && [$box yMax] <= [dbu $tile_top]} {
      odb::dbRow_destroy $row
      incr channel_rows
      break
    }
  }
}
puts "row pieces removed from channels: $channel_rows"

# south pins
# Each operand port and forwarded clock sits right under its tile's pin.
set ports_placed 0
foreach inst $tiles x $tile_x {
  set index [regsub -all {\D} [$inst getName] ""]
  foreach mterm [$tile getMTerms] {
    set name [$mterm getName]
    if {[string match op_* $name]} {
      set port "op_t${index}_[string range $name 3 end]"
    } elseif {$name eq "clk_mac"} {
      set port clk_mac_t$index
    } else {
      continue
    }
    if {[$block findBTerm $port] eq "NULL"} {
      fail_stage "tile pin [$inst getName]/$name has no port $port"
    }
    set box [$mterm getBBox]
    set pin_x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x 0] -force_to_die_boundary
    incr ports_placed
  }
}

# north pins
# The clocks and resets right beside the PLL halo on its west, AXI west of
# them and AHB east of the PLL, scan at the west end. Nothing enters over
# the PLL. The core reset fans out to all eight tiles from its pin, so the
# pin sits in the middle of the row.
set west_of_pll [expr {$pll_x - $pll_halo}]
set east_of_pll [expr {$pll_x + $pll_width + $pll_halo}]
set_io_pin_constraint -pin_names [get_ports $north_clock_ports] \
  -region top:[expr {$west_of_pll - 30}]-$west_of_pll
set_io_pin_constraint -pin_names [get_ports $axi_ports] \
  -region top:[expr {$west_of_pll - 290}]-[expr {$west_of_pll - 30}]
set_io_pin_constraint -pin_names [get_ports $ahb_ports] \
  -region top:$east_of_pll-[expr {$east_of_pll + 120}]
set_io_pin_constraint -pin_names [get_ports $scan_ports] \
  -region top:[expr {$margin + 20}]-[expr {$margin + 120}]
place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude bottom:*

# scan flops
source flow/scan/swap.tcl

# sizes
set report [open $reports/floorplan.rpt w]
puts $report [format "tiles                   %8d of %.3f x %.3f um" $tile_count $tile_width $tile_height]
puts $report [format "core                    %8.3f x %.3f um" $core_width $core_height]
puts $report [format "die                     %8.3f x %.3f um" $die_width $die_height]
puts $report [format "channel                 %8.3f um" $channel]
puts $report [format "strip, spine            %8.3f, %.3f um" $strip [expr {$core_top - $tile_top}]]
puts $report [format "PLL at                  %8.3f %.3f um" $pll_x $pll_y]
puts $report [format "south ports on tiles    %8d" $ports_placed]
foreach {name size} $region_sizes {
  puts $report [format "%-23s %8d clock gates" "region $name" $size]
}
close $report
puts [exec cat $reports/floorplan.rpt]

save_stage 2_floorplan
