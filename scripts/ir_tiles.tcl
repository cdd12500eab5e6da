# Static IR drop of the top with each tile's load taken at its pins.
#
# Sign-off's analysis draws a tile's whole load at one node, so the tile's
# current runs along its M6 pin bars (0.288 um wide, 150 um long) to that
# node. In the tile its cells draw it all along the bars through the tile's
# own grid, and the tile's own run takes the bars as ideal sources. This
# check reads the same layout in two ways and judges each part where its
# model holds:
#   cells   M1 to M7 as the kit gives them, M8 and M9 at M7's sheet
#           resistance; the worst drop at any instance other than a tile
#   tiles   M6 taken as ideal (the tiles' pin bars, and the spine's M6
#           straps); the worst drop at the tiles
# Loads: each tile at the power of its own sign-off run, every other
# instance at the power that the top's sign-off power check wrote.
#
# Environment: IR_LEFS, IR_DEF, IR_RC (the kit's layer RC script), IR_POWER
# (instances.tsv), IR_TILE_W, IR_NET, IR_VOLTS, IR_MODEL (cells or tiles),
# IR_LIMIT_PCT, IR_OUT (voltage file). The last line is "pass" or "FAIL".

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
foreach name {IR_LEFS IR_DEF IR_RC IR_POWER IR_TILE_W IR_NET IR_VOLTS IR_MODEL IR_LIMIT_PCT IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set model $::env(IR_MODEL)
if {$model ni {cells tiles}} {
  fail "IR_MODEL is $model, not cells or tiles"
}
foreach file [concat $::env(IR_LEFS) [list $::env(IR_DEF) $::env(IR_RC) $::env(IR_POWER)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistance per square from the kit's RC script, which gives kilo-ohms per
# um at each layer's minimum width, and kilo-ohms a cut (the kit's time and
# capacitance units are ps and fF). M8 and M9 have no
# entry there and take M7's, as do their cuts V8's.
set per_um {}
set per_cut {}
set rc [open $::env(IR_RC)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_um $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via value]} {
    dict set per_cut $via $value
  }
}
close $rc
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $per_um $layer]} {
    fail "the RC script gives no resistance for $layer"
  }
}
foreach layer {M8 M9} {
  if {![dict exists $per_um $layer]} {
    dict set per_um $layer [expr {[dict get $per_um M7] * [[$tech findLayer M7] getWidth] / double([[$tech findLayer $layer] getWidth])}]
  }
}
if {![dict exists $per_cut V9]} {
  dict set per_cut V9 [dict get $per_cut V8]
}
set dbu [$tech getDbUnitsPerMicron]
dict for {layer value} $per_um {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set ohms [expr {$value * $width * 1000.0}]
  if {$model eq "tiles" && $layer eq "M6"} {
    set ohms [expr {$ohms / 1000.0}]
  }
  [$tech findLayer $layer] setResistance $ohms
  puts [format "resistance %s %.4f ohm/sq" $layer $ohms]
}
dict for {via value} $per_cut {
  [$tech findLayer $via] setResistance [expr {$value * 1000.0}]
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# loads
set powers {}
set table [open $::env(IR_POWER)]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "$::env(IR_POWER) has no instance and total_w columns"
}
foreach line [split [read $table] "\n"] {
  if {$line eq ""} continue
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $table
set tiles {}
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "smem_tile"} {
    set watts $::env(IR_TILE_W)
    lappend tiles $name
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr loaded
}
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tiles, not 8"
}
puts [format "loads: %d instances, %.1f mW" $loaded [expr {$total * 1000}]]

# sources: the bump pins on M9
if {![llength [[$block findNet $net_name] getBTerms]]} {
  fail "$net_name has no bump pins"
}
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)

# judge
set file [open $::env(IR_OUT)]
gets $file header
set worst 0.0
set where ""
set other 0.0
set rows 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign [split $line ,] inst terminal layer x y voltage
  incr rows
  set tile [expr {$inst in $tiles}]
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  if {($model eq "tiles") != $tile} {
    set other [expr {max($other, $drop)}]
    continue
  }
  if {$drop > $worst} {
    set worst $drop
    set where "$inst ($x, $y)"
  }
}
close $file
if {!$rows} {
  fail "the voltage file has no rows"
}
set pct [expr {100.0 * $worst / $volts}]
# the part that this model does not judge, for comparison
puts [format "not judged: %s drop at the %s %.3f%%" $net_name \
  [expr {$model eq "tiles" ? "cells" : "tiles' nodes"}] [expr {100.0 * $other / $volts}]]
puts [format "figure ir_drop_%s_%s_pct %.3f (%.1f mV at %s)" $net_name $model $pct [expr {$worst * 1000}] $where]
if {$pct > $::env(IR_LIMIT_PCT)} {
  puts [format "FAIL: %s drop at the %s %.3f%% over %s%%" $net_name $model $pct $::env(IR_LIMIT_PCT)]
  exit 1
}
puts [format "pass: %s drop at the %s %.3f%% within %s%%" $net_name $model $pct $::env(IR_LIMIT_PCT)]
