# clk_core arrivals at the tile's registers, SRAMs and clk_mac, by corner

# Arrival of a clock's rising and falling source edge at a pin, midway
# between early and late, less the edge's own time
proc clock_arrivals {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set rise ""
  set fall ""
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    set rise [expr {($early + $late) / 2.0}]
  }
  if {[regexp "\\($clock v\\) r \[^ \]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    set fall [expr {($early + $late) / 2.0 - $half}]
  }
  list $rise $fall
}

# Rising-edge registers of clk_core, macros aside, as sign-off counts them
proc tree_sinks {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    lappend pins $pin
  }
  return $pins
}

# Register clock pins on paths from or to the given ports
proc port_registers {inputs outputs} {
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_property $pin instance]] 1
    }
  }
  lmap pin [tree_sinks] {
    if {![dict exists $cells [get_full_name [get_property $pin instance]]]} continue
    set pin
  }
}

# Rising-edge arrival at each pin: {corner {pin time ...} ...}
proc pin_arrivals {pins corners} {
  set found {}
  foreach corner $corners {
    dict set found $corner {}
    foreach pin $pins {
      set rise [lindex [clock_arrivals $pin clk_core $corner] 0]
      if {$rise ne ""} {
        dict set found $corner [get_full_name $pin] $rise
      }
    }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean register arrival at each corner: {corner time ...}
proc mean_arrivals {corners} {
  set arrivals [pin_arrivals [tree_sinks] $corners]
  dict map {corner times} $arrivals { mean_of [dict values $times] }
}

# Largest distance of clk_mac's edges at its pin from the mean
proc forwarded_offset {means} {
  set worst 0.0
  dict for {corner mean} $means {
    foreach edge [clock_arrivals [get_ports clk_mac] clk_mac $corner] {
      set worst [expr {max($worst, abs($edge - $mean))}]
    }
  }
  return $worst
}

# Offsets from the mean of a group of pins: {corner {earliest latest} ...}
proc group_offsets {pins arrivals means} {
  set found {}
  dict for {corner mean} $means {
    set offsets {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $corner $name]} {
        lappend offsets [expr {[dict get $arrivals $corner $name] - $mean}]
      }
    }
    if {[llength $offsets]} {
      dict set found $corner [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  return $found
}

# Insertion delay by corner, and how far the port registers, the SRAMs and
# clk_mac lie from the mean. Fails the stage where a port register or
# clk_mac is further off than the limit at any corner.
proc report_tree_latency {corners file limit} {
  set sinks [tree_sinks]
  set operand [port_registers [get_ports $::operand_inputs] [get_ports $::operand_outputs]]
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $::static_inputs} continue
    set port
  }]
  set ports [port_registers $inputs [all_outputs]]
  set srams [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "direction == input && is_clock == 1"]
  set arrivals [pin_arrivals $sinks $corners]
  set means [dict map {corner times} $arrivals { mean_of [dict values $times] }]
  dict for {corner times} [pin_arrivals $srams $corners] {
    dict set arrivals $corner [dict merge [dict get $arrivals $corner] $times]
  }

  set report [open $file w]
  puts $report "clk_core at the register clock pins, midway between early and late (ps)\n"
  puts $report [format "%-8s %8s %8s %8s %8s %8s" corner registers mean earliest latest spread]
  foreach corner $corners {
    set times [lmap pin $sinks { dict get $arrivals $corner [get_full_name $pin] }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] \
      [mean_of $times] $low $high [expr {$high - $low}]]
  }

  puts $report "\nagainst the mean at each corner (ps)\n"
  puts $report [format "%-24s %6s %-8s %8s %8s" group pins corner earliest latest]
  set misses {}
  foreach {label pins checked} [list "operand-port registers" $operand 1 "all port registers" $ports 1 \
                                     "SRAM clock pins" $srams 0] {
    dict for {corner range} [group_offsets $pins $arrivals $means] {
      lassign $range low high
      puts $report [format "%-24s %6d %-8s %+8.1f %+8.1f" $label [llength $pins] $corner $low $high]
      if {$checked && max(-$low, $high) > $limit} {
        lappend misses "$label at $corner"
        set mean [dict get $means $corner]
        foreach pin $pins {
          set name [get_full_name $pin]
          set offset [expr {[dict get $arrivals $corner $name] - $mean}]
          if {abs($offset) > $limit} {
            lappend outliers [format "  %+8.1f %s at %s" $offset $name $corner]
          }
        }
      }
    }
  }
  dict for {corner mean} $means {
    lassign [clock_arrivals [get_ports clk_mac] clk_mac $corner] rise fall
    puts $report [format "%-24s %6d %-8s %+8.1f %+8.1f  (rising, falling edge)" "clk_mac at its pin" 1 \
      $corner [expr {$rise - $mean}] [expr {$fall - $mean}]]
    if {max(abs($rise - $mean), abs($fall - $mean)) > $limit} {
      lappend misses "clk_mac at $corner"
    }
  }
  if {[info exists outliers]} {
    puts $report "\nover the limit of $limit ps\n"
    puts $report [join $outliers \n]
  }
  close $report
  puts [exec cat $file]
  if {[llength $misses]} {
    fail_stage "over $limit ps from the mean arrival: [join $misses {, }]"
  }
}
