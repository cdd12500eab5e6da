# titania_smem final database: the ECO's, with rows laid through the tiles' band
#
# The floorplan leaves no rows under the tiles and in the channels between
# them, so the rows of the strip and those of the spine are two stacks with
# a gap between. Sign-off's placement legality check counts placement
# regions against an unbroken stack of rows and stops with a range error on
# that gap. Here each row height that has no row gets one across the core.
# They lie under the tiles and in the channels, which the tiles and the
# channel blockages keep free, and no cell is placed or moved: the cells,
# wires and vias are the ECO's, and so are the netlist and the SPEF.

source flow/titania_smem/setup.tcl
read_db $build/7_eco.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
if {![llength $rows]} {
  fail_stage "the ECO database has no rows"
}
set row_site [[lindex $rows 0] getSite]
set height [$row_site getHeight]
set width [$row_site getWidth]

# orientation by row parity, as the floorplan laid them
set orients {}
set present {}
foreach row $rows {
  lassign [$row getOrigin] x y
  if {[$row getSite] ne $row_site} {
    fail_stage "row [$row getName] has another site"
  }
  if {([$core yMin] - $y) % $height} {
    fail_stage "row [$row getName] is off the row grid"
  }
  set parity [expr {(($y - [$core yMin]) / $height) % 2}]
  if {[dict exists $orients $parity] && [dict get $orients $parity] ne [$row getOrient]} {
    fail_stage "rows of parity $parity have two orientations"
  }
  dict set orients $parity [$row getOrient]
  dict set present $y 1
}

set sites [expr {([$core xMax] - [$core xMin]) / $width}]
set added 0
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $height} {
  if {[dict exists $present $y]} continue
  set parity [expr {(($y - [$core yMin]) / $height) % 2}]
  odb::dbRow_create $block ROW_BAND_$added $row_site [$core xMin] $y \
    [dict get $orients $parity] HORIZONTAL $sites $width
  incr added
}
puts "rows added through the tiles' band: $added"
if {!$added} {
  fail_stage "no row was missing: the floorplan has changed, and this stage is not needed"
}

check_placement -verbose
save_stage 8_final
write_def $build/8_final.def
