# smem_tile's port budgets at each of its placements in the top, one mode and corner

foreach lib $::env(PLACEMENT_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACEMENT_DB)
read_spef $::env(PLACEMENT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLACEMENT_SDC)
set_propagated_clock [all_clocks]

set mode $::env(PLACEMENT_MODE)
set corner $::env(PLACEMENT_CORNER)
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set scale $::env(PLACEMENT_SCALE)

proc lines {path} {
  set source [open $path]
  set text [read $source]
  close $source
  split [string trim $text] "\n"
}

# budgets of this mode, first match binds
set budgets {}
foreach line [lrange [lines $::env(PLACEMENT_BUDGETS)] 1 end] {
  lassign [split $line ,] ports modes input_min input_max output_min output_max
  if {$input_max ne "" && ($mode in $modes || "all" in $modes)} {
    foreach pattern $ports {
      lappend budgets [list $pattern $input_min $input_max $output_min $output_max]
    }
  }
}
if {![llength $budgets]} {
  error "no port budgets for $mode mode in $::env(PLACEMENT_BUDGETS)"
}

proc budget {name direction} {
  foreach entry $::budgets {
    lassign $entry pattern input_min input_max output_min output_max
    if {[string match $pattern $name]} {
      set window [expr {$direction eq "input" ? "$input_min $input_max" : "$output_min $output_max"}]
      return [expr {$::scale * [lindex $window [expr {$::kind eq "max"}]]}]
    }
  }
  error "no port budget for $name"
}

# tile's reference register and its latency by slew
set slews {}
foreach line [lines $::env(PLACEMENT_REFERENCE)] {
  switch [lindex $line 0] {
    reference { set reference_register [lindex $line 1] }
    uncertainty { lassign [lrange $line 1 2] uncertainty(max) uncertainty(min) }
    slew { lappend slews [lrange $line 1 3] }
  }
}
if {[llength $slews] < 2 || ![info exists uncertainty(max)] || ![info exists reference_register]} {
  error "unreadable reference table $::env(PLACEMENT_REFERENCE)"
}

proc tile_latency {slew} {
  set column [expr {$::kind eq "max" ? 1 : 2}]
  foreach low [lrange $::slews 0 end-1] high [lrange $::slews 1 end] {
    if {$slew <= [lindex $high 0]} break
  }
  set fraction [expr {($slew - [lindex $low 0]) / double([lindex $high 0] - [lindex $low 0])}]
  expr {[lindex $low $column] + $fraction * ([lindex $high $column] - [lindex $low $column])}
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smem_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "expected eight smem_tile placements, found [llength $tiles]: $tiles"
}

# the tile's own clock and the clocks it forwards to the MAC arrays
set family [get_clocks [concat [lmap clock [get_property [get_pins [lindex $tiles 0]/clk_core] clocks] \
  { get_name $clock }] clk_mac_t*]]

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Reference: the tile's budgets count from the clock at its register nearest
# the mean arrival (late for setup, early for hold, as its own timing reads
# them), so at each placement we add the tile's latency from clk_core to that
# register to the top's clock at the pin, which is the capture clock less the
# top's pessimism for an input and the launch clock for an output.
# An output's figure is what the top's required time at the pin leaves of the
# period past that reference, with the clock uncertainty given back because
# the tile's own check takes it too.
proc figure {pin direction clock_pin} {
  set latency [tile_latency [get_property $clock_pin slew_${::kind}_rise]]
  set worst {}
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set path_end [find_timing_paths -from $::family -${edge}_to $pin -path_delay $::kind]
    } else {
      set path_end [find_timing_paths -${edge}_through $pin -to $::family -path_delay $::kind]
    }
    if {$path_end eq "" || [$path_end is_path_delay]} continue

    if {$direction eq "input"} {
      set clock_at_pin [ps [expr {[$path_end target_clk_delay] + [$path_end crpr]}]]
      set value [expr {[ps [$path_end data_arrival_time]] - $clock_at_pin - $latency}]
    } else {
      foreach point [$path_end points] {
        if {[$point pin] eq $pin} {
          set arrival [ps [$point arrival]]
        }
      }
      set launch [get_property $clock_pin arrival_${::kind}_rise]
      set slack [ps [$path_end slack]]
      if {$::kind eq "max"} {
        set value [expr {[ps [$path_end target_clk_time]] + $launch + $latency - $::uncertainty(max) \
          - ($arrival + $slack)}]
      } else {
        set value [expr {$launch + $latency + $::uncertainty(min) - ($arrival - $slack)}]
      }
    }
    if {$worst eq "" || ($::kind eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Left unclocked on purpose: clocks, constants of the mode, outputs that the
# top leaves open, and crossings and asynchronous pins, which keep only a
# set_max_delay bound and no hold check.
proc unclocked {pin direction} {
  if {[sta::is_clock $pin]} {
    return clock
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$direction eq "output" && ($net eq ""
      || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
    return open
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return "constant $value"
  }
  set path_end [find_timing_paths [expr {$direction eq "input" ? "-to" : "-through"}] $pin -path_delay max]
  if {$path_end ne "" && [$path_end is_path_delay]} {
    return "set_max_delay only"
  }
  return ""
}

# every pin at every placement
array set worst {}
array set listed {}
set untimed {}
foreach tile $tiles {
  regexp {\d+$} $tile index
  set clock_pin [get_pins $tile/clk_core]
  foreach pin [get_pins $tile/*] {
    set name [string range [get_full_name $pin] [string length $tile/] end]
    set direction [get_property $pin direction]
    set group [regsub {\[\d+\]$} $name {[*]}]
    set reason [unclocked $pin $direction]
    if {$reason ne ""} {
      dict incr listed($group) $reason
      continue
    }
    set value [figure $pin $direction $clock_pin]
    if {$value eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set limit [budget $name $direction]
    set margin [expr {$kind eq "max" ? $limit - $value : $value - $limit}]
    if {![info exists worst($group)] || $margin < [lindex $worst($group) 4]} {
      set worst($group) [list [string range $direction 0 2] $index $value $limit $margin]
    }
  }
}

# report
# The figures are the top's side alone: the tile's own paths, which its
# sign-off times against these budgets, and its delays under the top's drivers
# and loads rather than the constraints' buffer and 5 fF are not seen here. The
# view cannot remove the pessimism of the tile's clock trunk that clk_mac
# shares with the output registers, so the operand outputs' figures keep it.
if {![array size worst]} {
  error "no smem_tile pin was judged"
}
set report [open $::env(PLACEMENT_REPORT) w]
puts $report "smem_tile port budgets at [llength $tiles] placements, $mode mode, $corner corner ($check)"
puts $report "reference register $reference_register, budgets scaled by $scale"
puts $report [format "%-22s %-3s %4s %10s %10s %10s" group dir tile figure_ps budget_ps margin_ps]
set lowest {}
set outside 0
foreach group [lsort -dictionary [array names worst]] {
  lassign $worst($group) direction index value limit margin
  if {$margin < 0} {
    incr outside
  }
  puts $report [format "%-22s %-3s %4s %10.1f %10.1f %10.1f  %s" $group $direction $index $value $limit $margin \
    [expr {$margin < 0 ? "FAIL" : "pass"}]]
  if {$lowest eq "" || $margin < [lindex $lowest 1]} {
    set lowest [list $group $margin $index]
  }
}
foreach group [lsort -dictionary [array names listed]] {
  dict for {reason count} $listed($group) {
    puts $report [format "%-22s not judged, %s (%d pins)" $group $reason $count]
  }
}
foreach name $untimed {
  puts $report "$name  not timed  FAIL"
}

lassign $lowest group margin index
set summary [list [format "FIGURE placement_%s_margin_ps_%s %.1f" $check $mode $margin]]
if {$outside || [llength $untimed]} {
  lappend summary [format "FAIL  placement budgets %s %s: %d groups outside their budgets, %d pins not timed, worst %.1f ps (%s, u_tile%s)" \
    $mode $corner $outside [llength $untimed] $margin $group $index]
} else {
  lappend summary [format "pass  placement budgets %s %s: worst margin %.1f ps (%s, u_tile%s)" $mode $corner $margin $group $index]
}
foreach line $summary {
  puts $report $line
  puts $line
}
close $report
exit [expr {$outside || [llength $untimed]}]
