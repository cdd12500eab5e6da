# Placement legality of a routed DEF, with its placement fences taken off
#
# OpenROAD's check_placement stops with a vector range error on the top's
# placement regions, so they are dropped first; they only guided placement.
# FLOW_SHIFT_CELL names a cell to move onto its neighbour, to see the check
# fail.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
if {[info exists ::env(FLOW_SHIFT_CELL)]} {
  set inst [$block findInst $::env(FLOW_SHIFT_CELL)]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  placement legality: $message"
  exit 1
}
puts "pass  placement legality: [llength [$block getInsts]] instances"
