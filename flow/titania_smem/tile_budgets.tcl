# The tile's port budgets as the top's setup repair sees them
#
# The tile's view holds each pin to the tile's own registers, whose paths
# keep slack of their own, so setup repair against the view lets the top's
# side of a tile pin take more than the tile's budget leaves it. For the
# repair, each judged tile pin is timed at the slow corner as the budgets
# give it: an output's clock-to-output arc becomes the latency to the tile's
# reference register plus the period less the setup uncertainty and the
# output budget, and an input's setup check the period less the uncertainty,
# that latency and the input budget. The latency follows the clock's slew at
# the pin, from a table written on the tile's own layout
# (scripts/budget_reference.tcl). Sign-off and the final reports time the
# tile by its view.

proc tile_budget_rows {path} {
  set source [open $path]
  set rows [lrange [split [string trim [read $source]] "\n"] 1 end]
  close $source
  return $rows
}

# first entry of the mode whose pattern matches the pin binds; bound max
# gives the setup budget, min the hold budget
proc tile_budget {rows mode name direction {bound max}} {
  foreach row $rows {
    lassign [split $row ,] patterns modes input_min input_max output_min output_max
    if {$input_max eq "" || ($mode ni $modes && "all" ni $modes)} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$bound eq "min"} {
          return [expr {$direction eq "input" ? $input_min : $output_min}]
        }
        return [expr {$direction eq "input" ? $input_max : $output_max}]
      }
    }
  }
  error "no $mode budget for tile pin $name"
}

# reference table: setup uncertainty and the late latency by clock slew,
# or with column 3 the early latency
proc tile_reference {path {column 2}} {
  set source [open $path]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set table {}
  set uncertainty ""
  foreach line $lines {
    switch [lindex $line 0] {
      uncertainty { set uncertainty [lindex $line 1] }
      slew { lappend table [lindex $line 1] [lindex $line $column] }
    }
  }
  if {$uncertainty eq "" || [llength $table] < 4} {
    error "unreadable tile reference table $path"
  }
  return [list $uncertainty $table]
}

proc tile_latency_at {table slew} {
  set points [lsort -real -stride 2 -index 0 $table]
  lassign [lrange $points 0 1] slew0 latency0
  foreach {slew1 latency1} [lrange $points 2 end] {
    if {$slew <= $slew1} break
    lassign [list $slew1 $latency1] slew0 latency0
  }
  expr {$latency0 + ($slew - $slew0) * ($latency1 - $latency0) / double($slew1 - $slew0)}
}

# The judged pins of a tile instance, each with its name and direction:
# not clocks, constants, open pins, the reset or scan
proc tile_judged_pins {tile} {
  set judged {}
  foreach pin [get_pins -of_objects $tile] {
    set name [get_property $pin lib_pin_name]
    if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    if {[string match {rst_core_n} $name] || [string match {scan_*} $name]} continue
    lappend judged $pin $name [get_property $pin direction]
  }
  return $judged
}

# Assign the budgets to every judged pin of every tile instance at the slow
# corner; returns the number of pins assigned. Every pin and latency is read
# before the first value is assigned, since a query after an assignment
# makes the timer search again (ten minutes a call on the top).
proc assign_tile_budgets {master period budget_file reference_file} {
  set rows [tile_budget_rows $budget_file]
  lassign [tile_reference $reference_file] uncertainty table
  set assignments {}
  foreach tile [get_cells -filter "ref_name == $master" *] {
    set clock_pin [get_pins [get_full_name $tile]/clk_core]
    set latency [tile_latency_at $table [get_property $clock_pin slew_max_rise]]
    foreach {pin name direction} [tile_judged_pins $tile] {
      set budget [tile_budget $rows func $name $direction]
      if {$direction eq "input"} {
        lappend assignments check $clock_pin $pin [expr {$period - $uncertainty - $latency - $budget}]
      } else {
        lappend assignments delay $clock_pin $pin [expr {$period + $latency - $uncertainty - $budget}]
      }
    }
  }
  foreach {kind clock_pin pin value} $assignments {
    if {$kind eq "check"} {
      set_assigned_check -setup -corner slow -from $clock_pin -to $pin $value
    } else {
      set_assigned_delay -cell -max -corner slow -from $clock_pin -to $pin $value
    }
  }
  return [expr {[llength $assignments] / 4}]
}

# Hold at the fast corner: each judged input's hold check becomes the early
# latency to the tile's reference register at that corner plus the input's
# hold budget, from a table written on the tile's layout with the fast
# libraries. The top's hold uncertainty stays on top of it. Returns the
# number of pins assigned.
proc assign_tile_hold_budgets {master budget_file reference_file} {
  set rows [tile_budget_rows $budget_file]
  lassign [tile_reference $reference_file 3] uncertainty table
  set assignments {}
  foreach tile [get_cells -filter "ref_name == $master" *] {
    set clock_pin [get_pins [get_full_name $tile]/clk_core]
    set latency [tile_latency_at $table [get_property $clock_pin slew_min_rise]]
    foreach {pin name direction} [tile_judged_pins $tile] {
      if {$direction ne "input"} continue
      lappend assignments $clock_pin $pin [expr {$latency + [tile_budget $rows func $name $direction min]}]
    }
  }
  foreach {clock_pin pin value} $assignments {
    set_assigned_check -hold -corner fast -from $clock_pin -to $pin $value
  }
  return [expr {[llength $assignments] / 3}]
}
