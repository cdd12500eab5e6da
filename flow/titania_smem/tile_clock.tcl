# titania_smem: the tiles' clock pins against the spine's registers, for
# the tree stage and the ECO
#
# Each tile is clocked its own insertion delay ahead of the middle of the
# spine's span of clk_core arrivals, through delay buffers in front of its
# clock pin, named after the tile.

# The tile's insertion delay at the slow corner, the midpoint of the
# earliest and latest clock paths of the first row of its Liberty
proc tile_liberty_insertion {master} {
  set path [lindex [lsearch -all -inline $::env(FLOW_LIBS) *$master*] 0]
  set file [open $path]
  set text [read $file]
  close $file
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([\d.]+)} $kind]
    if {![regexp $pattern $text -> insertion_$kind]} {
      fail_stage "the tile's Liberty has no ${kind}_clock_tree_path"
    }
  }
  list $insertion_min $insertion_max
}

# First, last and mean arrival of clk_core at the spine's registers, less
# those clocked straight from the net root (the lock synchronizer), and
# their count
proc spine_clock_span {block master root} {
  set sum 0.0
  set count 0
  set first inf
  set last -inf
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] eq $master} continue
    if {[[[$block findInst [get_full_name $inst]] findITerm [get_property $pin lib_pin_name]] getNet] eq $root} continue
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set first [expr {min($first, $arrival)}]
    set last [expr {max($last, $arrival)}]
    incr count
  }
  list $first $last [expr {$sum / $count}] $count
}

# The delay buffer that drives a tile's clock pin, or "" where it has none
proc tile_clock_delay {block tile} {
  set pin [[$block findInst $tile] findITerm clk_core]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ${tile}_clock_delay* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Takes a delay buffer out: whatever it drives goes back on its input net.
proc remove_clock_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm connect $input
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

