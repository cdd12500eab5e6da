# The top's placed cells by class, from a layout's DEF.
#
# FLOW_LEFS   kit, PLL and tile LEFs
# FLOW_DEF    the layout
# FLOW_REPORT the report to write
#
# Placed cells are the standard cells other than taps, fill and decap, as in
# the floorplan check. Each is put in one class by its master and by the name
# that the stage which made it gives, first match wins:
#
#   tie cells          TIEHI, TIELO
#   flops              sequential masters (scan flops, latches)
#   clock gates        ICG
#   clock tree         the tree builder's buffers, the tile and reference
#                      balance buffers, the lock synchronizer's clock buffer
#   port buffers       one buffer a port, put in at placement
#   scan delay chains  the delay buffers on the spine's scan inputs and the
#                      lock clear's delay buffers, both put in by the ECO
#   scan enable tree   the buffers of the scan enable's tree
#   hold buffers       hold repair
#   repeaters          electrical repair: slew, capacitance and wire length
#   setup buffers      setup repair: buffers and gates it splits off
#   logic              the rest, the cells of the synthesized netlist
#
# Hold buffers, repeaters and setup buffers are also counted by the
# interface they serve: the first sink found downstream of the cell through
# other buffers, which is a tile pin (by the tile's pin group), a top port
# (by prefix) or a spine register or gate (by its module).
# A cell that fits no class is an error, as is a DEF without components.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  puts "FAIL: no components in $::env(FLOW_DEF)"
  exit 1
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match TIE* $cell]} { return tie }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[$master isSequential]} { return flop }
  foreach {class patterns} {
    clock_tree {clkbuf_* clkload* *_clock_delay* ref_clock_delay* lock_sync_clock_buffer* ref_register_clock_buffer*}
    port_buffer {input[0-9]* output[0-9]* *_port_buffer* scan_out_buffer_*}
    scan_delay {scan_in_*_delay* lock_clear_delay*}
    scan_enable {scan_enable_buffer_*}
    hold {hold[0-9]*}
    repeater {load_slew* max_length* max_cap* wire[0-9]* fanout[0-9]*}
    setup {rebuffer* split[0-9]* remap[0-9]* gate_clone* clone[0-9]*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $class }
    }
  }
  return logic
}

# tile pin groups and port prefixes
proc tile_interface {pin} {
  foreach {group patterns} {
    fill {fill_*}
    request {rdreq_* mcreq_*}
    descriptor {desc_*}
    status {stat_* op_sem_* op_ready}
    operand {op_*}
    clock_reset {clk_* rst_*}
    scan {scan_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} { return "tile $group" }
    }
  }
  return "tile other"
}
proc port_interface {port} {
  foreach {group pattern} {operand op_* axi axi_* ahb ahb_* scan scan_* clock clk_*} {
    if {[string match $pattern $port]} { return "port $group" }
  }
  return "port other"
}

set buffer_classes {hold repeater setup port_buffer scan_delay scan_enable clock_tree}
# The interface a cell serves: follow its output through buffer classes to
# the first other sink.
proc serves {inst} {
  set seen {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          return [port_interface [$bterm getName]]
        }
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set other [$sink getInst]
          if {[dict exists $seen [$other getName]]} continue
          dict set seen [$other getName] 1
          if {[[$other getMaster] isBlock]} {
            if {[[$other getMaster] getName] eq "smem_tile"} {
              return [tile_interface [[$sink getMTerm] getName]]
            }
            return "macro [[$other getMaster] getName]"
          }
          if {[cell_class $other] in $::buffer_classes} {
            lappend next $other
            continue
          }
          set module [lindex [split [string map {\\ {}} [$other getName]] .] 0]
          if {[string match u_* $module]} {
            return "spine $module"
          }
          return "spine logic"
        }
      }
    }
    set front $next
  }
  return unloaded
}

set counts {}
set by_interface {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  if {![string match CORE* [$master getType]]} {
    puts "FAIL: [$inst getName] of [$master getName] is of type [$master getType]"
    exit 1
  }
  set class [cell_class $inst]
  dict incr counts $class
  if {$class in {hold repeater setup}} {
    dict incr by_interface "$class,[serves $inst]"
  }
}

set total 0
dict for {class count} $counts { incr total $count }
set report [open $::env(FLOW_REPORT) w]
puts $report "# placed cells by class in $::env(FLOW_DEF) (scripts/cell_classes.tcl)"
puts $report [format "%-18s %8s" class cells]
foreach class {flop clock_gate logic tie port_buffer repeater setup hold clock_tree scan_delay scan_enable} {
  puts $report [format "%-18s %8d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts $report [format "%-18s %8d" total $total]
puts $report [format "%-18s %8d" "taps and fill" $physical]
puts $report ""
puts $report "# hold buffers, repeaters and setup buffers by the interface they serve"
puts $report [format "%-12s %-24s %8s" class interface cells]
foreach key [lsort [dict keys $by_interface]] {
  lassign [split $key ,] class interface
  puts $report [format "%-12s %-24s %8d" $class $interface [dict get $by_interface $key]]
}
close $report
puts [exec cat $::env(FLOW_REPORT)]
puts "FIGURE top_placed_cells $total"
