# Scan chain ordering and stitching, shared by both levels
#
# Chains are stitched by location after global placement, and stitched again
# in a clock-aware order once the tree is built. SDFH has only QN, so every
# link inverts.

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_stage "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Items {x y object} in bands of the given height, alternating direction
proc scan_serpentine {items band downward} {
  set keyed {}
  foreach item $items {
    lassign $item x y object
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $object]
  }
  set rows {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    dict lappend rows [lindex $item 0] [lindex $item 2]
  }
  set ordered {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [dict get $rows $row]
    if {$flip} {
      set line [lreverse $line]
    }
    lappend ordered {*}$line
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Registers in groups, each group walked from the register nearest the
# previous one. The groups run down the west half of their spread and up
# the east half, so that a chain starts and ends near the north edge.
proc scan_order {groups band} {
  set band [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set units {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [scan_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
  }
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set groups [concat [scan_serpentine [lrange $units 0 $half-1] $band 1] \
                     [scan_serpentine [lrange $units $half end] $band 0]]

  set order {}
  set here {}
  foreach group $groups {
    set left [lmap flop $group { list {*}[scan_center $flop] $flop }]
    if {$here eq {}} {
      set here [lrange [lindex $left 0] 0 1]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 0] - [lindex $here 0]) + abs([lindex $item 1] - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $left $best]
      lappend order [lindex $item 2]
      set here [lrange $item 0 1]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Scan registers in vertical slices of equal count from the west
proc scan_slices {count} {
  global scan_flops
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $scan_flops [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [scan_center $inst] 0] $inst]
    }
  }
  if {[llength $flops] < $count} {
    fail_stage "[llength $flops] scan flops for $count chains"
  }
  set flops [lsort -integer -index 0 $flops]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  set slices {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend slices [lmap item [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      lindex $item 1
    }]
  }
  return $slices
}

# Registers grouped by the net at their clock pin, which after the tree is
# their leaf, so that most links join registers of one leaf
proc scan_clock_groups {flops} {
  set groups {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  dict values $groups
}

# A synchronizer's first stage is a register whose last name part begins
# with one of the given names, matched without the escapes that bracketed
# names carry.
proc scan_first_stage {flop} {
  set name [string map {\\ {}} [$flop getName]]
  foreach stage $::synchronizer_first_stages {
    if {[string first ".$stage" $name] >= 0} {
      return 1
    }
  }
  return 0
}

# A chain's first and last registers are port registers, so each end takes
# the register of its window whose clock arrives nearest the chain's mean.
# A synchronizer's first stage never ends a chain.
proc scan_settle_ends {order window} {
  set arrivals {}
  foreach flop $order {
    lappend arrivals [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set window [expr {min($window, [llength $order] / 2)}]
  foreach end {head tail} {
    set best -1
    set best_offset inf
    set first [expr {$end eq "head" ? 0 : [llength $order] - $window}]
    for {set index $first} {$index < $first + $window} {incr index} {
      if {$end eq "tail" && [scan_first_stage [lindex $order $index]]} continue
      set offset [expr {abs([lindex $arrivals $index] - $mean)}]
      if {$offset < $best_offset} {
        set best $index
        set best_offset $offset
      }
    }
    set flop [lindex $order $best]
    set order [lreplace $order $best $best]
    set arrivals [lreplace $arrivals $best $best]
    if {$end eq "head"} {
      set order [linsert $order 0 $flop]
      set arrivals [linsert $arrivals 0 $mean]
    } else {
      lappend order $flop
    }
    puts [format "scan: %s register %s, %.1f ps from the mean" $end [$flop getName] $best_offset]
  }
  return $order
}

# Whether a buffer reaches the port through buffers alone
proc scan_port_path {inst port_name} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
  }
  return 0
}

# One chain from scan_in[index] through the ordered registers to
# scan_out[index]. A buffer from the last register drives the output port.
proc scan_link {order index} {
  global scan_in_port scan_out_port scan_buffer
  set block [ord::get_db_block]

  # A chain may not end on a synchronizer's first stage, so the last
  # register that is none moves to the end.
  for {set last [expr {[llength $order] - 1}]} {$last > 0 && [scan_first_stage [lindex $order $last]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # The chain starts behind the port's buffers, if it has any.
  set from [scan_port_net "$scan_in_port\[$index\]"]
  while {1} {
    set loads [lmap iterm [$from getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set from [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach flop $order {
    [$flop findITerm SI] connect $from
    set output [$flop findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $from
    }
  }

  # The RTL ties the scan output low. Its driver gives way to the buffer,
  # behind any buffer that drives the port alone.
  set name "scan_out_buffer_$index"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set out_net [scan_port_net "$scan_out_port\[$index\]"]
    while {1} {
      set driver ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      if {[llength [$input getBTerms]] || [llength [$input getITerms]] != 2} break
      set out_net $input
    }
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        fail_stage "$scan_out_port\[$index\] is driven by [$driver getName], not a tie"
      }
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] $name]
    [$buffer findITerm Y] connect $out_net
  } else {
    # Repair after the first link may have hung loads of the old last
    # register behind this buffer. They go back to the buffer's input before
    # the buffer moves to the chain's new end, or they would follow the scan
    # path.
    set port_name "$scan_out_port\[$index\]"
    set input [[$buffer findITerm A] getNet]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [scan_port_path [$iterm getInst] $port_name]} continue
      $iterm disconnect
      $iterm connect $input
      puts "scan: [[$iterm getInst] getName] moved back from behind $name"
    }
  }
  [$buffer findITerm A] connect $from
  lassign [scan_center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength $order] flops, ends at [[lindex $order end] getName]"
  return $order
}

# Buffers and inverters in front of scan inputs, which a new order may
# leave without a load
proc scan_link_buffers {flops} {
  set buffers {}
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $buffers]
}

proc scan_remove_unloaded {buffers} {
  set removed 0
  set block [ord::get_db_block]
  while {[llength $buffers]} {
    set buffers [lassign $buffers name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [[$iterm getInst] getName]
      }
    }
  }
  puts "scan: $removed unloaded buffers removed"
}

# Scan enable tree
# Sinks are grouped by place, scan_fanout to a buffer, level by level up to
# one root at the port.
proc scan_enable_tree {} {
  global scan_enable_port scan_buffer scan_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_buffer]
  set enable_net [scan_port_net $scan_enable_port]
  set sinks [lmap iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set level 0
  while {[llength $sinks] > $scan_fanout} {
    set ordered [lmap iterm $sinks { list {*}[scan_center [$iterm getInst]] $iterm }]
    set groups [expr {([llength $ordered] + $scan_fanout - 1) / $scan_fanout}]
    set columns [expr {max(1, round(sqrt($groups)))}]
    set per_column [expr {([llength $ordered] + $columns - 1) / $columns}]
    set next {}
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lrange [lsort -integer -index 0 $ordered] [expr {$column * $per_column}] \
        [expr {($column + 1) * $per_column - 1}]]
      set strip [lsort -integer -index 1 $strip]
      for {set start 0} {$start < [llength $strip]} {incr start $scan_fanout} {
        set group [lrange $strip $start [expr {$start + $scan_fanout - 1}]]
        set name "scan_enable_buffer_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_[llength $next]"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item x y iterm
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $enable_net
        lappend next $input
      }
    }
    puts "scan: enable level $level has [llength $next] buffers"
    set sinks $next
    incr level
  }
}

# Chain list: port bit, shift clock, length, first and last register
proc scan_write_list {path rows} {
  set list [open $path w]
  puts $list [join {port clock flops first last} \t]
  foreach row $rows {
    puts $list [join $row \t]
  }
  close $list
}
