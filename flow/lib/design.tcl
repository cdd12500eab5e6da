# Loading and saving a stage of any level

proc read_kit {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
  set_dont_use $::env(FLOW_DONT_USE)
}

# A name that matches nothing is only a warning in the timer, so the
# warnings of read_sdc are caught and turned into an error.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  # The fast corner's XOR and XNOR cells have arcs that the slow ones lack.
  # The timer says so (STA-1122) when an SDC that measures the tree first
  # times the design, and that is no fault of the constraints.
  set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
  if {[llength $warnings]} {
    error "constraints $sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Several corners in one session, for repair after the clock tree. Each
# corner's Liberty list comes from FLOW_LIBS_<CORNER>, such as FLOW_LIBS_FAST.
proc read_kit_corners {corners} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(FLOW_DONT_USE)
}

proc open_stage {db {corners {}}} {
  if {[llength $corners]} {
    read_kit_corners $corners
  } else {
    read_kit
  }
  read_db $db
  read_constraints $::env(FLOW_SDC)
  source $::env(FLOW_RC)
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# One line a stage in reports/runs.txt, with its own summary beside it
proc record_stage {stage {overflow -} {violations -}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *TAP* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  set line [format "%-8s WNS %7.1f  TNS %8.1f  hold %7.1f  overflow %-4s DRC %-5s cells %6d  area %7.1f um2  SLVT %4.1f %%  %5.1f min" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $overflow $violations \
    $cells $area [expr {100.0 * $slvt / $cells}] $minutes]
  puts $line
  set runs [open $::reports/runs.txt a]
  puts $runs "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}]  $line"
  close $runs
}

# Hold repair
# The kit's delay cells (HB*) fall under the dont-use pattern that bars
# its weak cells. Hold repair may use them, since each does the work of two
# or three small buffers in front of an SRAM input.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
}

# Hold repair with a margin of their own on paths from or to some ports.
# Their port buffers keep their size, and their paths get plain buffers
# only, in a second pass over every endpoint: a delay cell there costs two
# to three times at the slow corner what it buys at the fast one. Without
# a margin of their own they are left to a later stage, and so are paths to
# the outputs in later, in both passes.
proc repair_hold_ports {margin ports {port_margin ""} {later {}}} {
  set buffers {}
  foreach port $ports {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      lappend buffers [get_cells -of_objects $pin]
    }
  }
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set_dont_touch $buffers
  if {[llength $inputs]} {
    set_false_path -hold -from $inputs
  }
  if {[llength $outputs]} {
    set_false_path -hold -to $outputs
  }
  repair_hold $margin
  if {[llength $inputs]} {
    unset_path_exceptions -hold -from $inputs
  }
  if {[llength $outputs]} {
    unset_path_exceptions -hold -to $outputs
  }
  if {$port_margin ne ""} {
    if {[llength $later]} {
      set_false_path -hold -to $later
    }
    repair_timing -hold -hold_margin $port_margin
    if {[llength $later]} {
      unset_path_exceptions -hold -to $later
    }
  }
  unset_dont_touch $buffers
}
