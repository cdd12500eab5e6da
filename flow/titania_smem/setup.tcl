# titania_smem settings shared by every stage

set design titania_smem
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/titania_smem/checks.tcl

# kit
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set port_buffer BUFx4_ASAP7_75t_R

# macros
set tile_master smem_tile
set tile_count 8
set pll_instance u_pll
set pll_master cluster_pll

# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only
# the supply mesh from the bumps.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
# M5 tracks as the kit lays them, which the macros' pins must meet
set pin_track_pitch 0.048
set pin_track_offset 0.012
set tile_supply_layer M6

# outline
# Tiles stand in one row, flush with the core's west and east edges, with
# 10.8 um channels (12 um at most). Under them a 5.94 um strip (22 rows)
# holds the operand port buffers. Over them the spine is 75.6 um deep: the
# PLL and the band under it that carries the wires past the PLL and holds
# the centre region (doc/plan.rst, "Spine depth").
set channel 10.8
set max_channel 12.0
set strip 5.94
set spine 75.6
set margin 1.08

# PLL keep-out: no cell within 10 um, no signal wire over it
set pll_halo 10.0

# Clock gates held just south of the PLL halo between tiles 3 and 4: those
# of the AXI FIFOs' entries and of the return root. Only the gates are held;
# the registers they gate, and the rest of the spine, are placed by the
# timing-driven placer. Holding the registers as well (the FIFOs, the
# arbiter's grant, the multicast join, the return root and stages, the
# descriptor ready flags and the lock register) lengthened the wires by a
# quarter and cost 98 ps of setup slack in the cluster clock at the 75.6 um
# spine; no region at all cost 90 ps and 4,700 more cells
# (runs/spine_depth.rst).
set spine_centre_gates {u_ar_fifo.* u_r_fifo.* u_return.u_root_gate*}
set clock_gate_masters ICG*
set spine_centre_width 220.0

# The clock gates of the return network's two stages of each side, in
# regions of this width over their tiles (floorplan.tcl)
set return_stage_width 80.0

# Tile reset budget
# The core reset and lock reach each tile's reset synchronizer within one
# core period, and the tile's view counts its own part of that path against
# its clock tree, which the bound ignores. The tile's part is about 200 ps
# (three delay buffers before the clears among them) plus 18 ps of
# recovery, so the flow holds the top's part to 600 ps. Without the budget
# the path came out at 807 ps to tile 0's pin and 1,002 ps flat.
set tile_reset_budget 600
proc budget_tile_resets {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master"] -filter "lib_pin_name == rst_core_n"]
  set_max_delay $::tile_reset_budget -ignore_clock_latency -from [get_clocks clk_ref] -to $pins
  set_max_delay $::tile_reset_budget -ignore_clock_latency -from [get_ports rst_core_n] -to $pins
}

# port groups on the north edge, west to east around the PLL
set axi_ports {axi_*}
set ahb_ports {ahb_*}
set north_clock_ports {clk_ref clk_noc clk_fab rst_core_n rst_noc_n rst_fab_n rst_ref_n}
set scan_ports {scan_en scan_mode scan_in* scan_out*}

# scan
# One chain a clock domain of the spine, on scan_in and scan_out bits 16
# to 19. The tiles' chains use bits 0 to 15.
set scan_domains {clk_core 16 clk_noc 17 clk_fab 18 clk_ref 19}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
foreach size {1 2 3} {
  foreach vt {R L SL} {
    dict set scan_twins DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
  }
}
set scan_flops SDFH*_ASAP7_75t_*
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
set scan_band 5.4
set scan_leaf_band 10.8
set scan_end_window 200
set synchronizer_first_stages {stage[0] stage_n[0]}

# placement
set place_density 0.55
set setup_margin 0
# Sign-off read a path from the return network to tile 7 4.2 ps worse than
# the ECO's own timer did, so the ECO repairs setup with a margin.
set eco_setup_margin 15

# check_setup warnings that the constraints mean: asynchronous resets bound
# by set_max_delay, scan_out bound the same way in the functional mode,
# and the forwarded clocks, which are clock sources
set unclocked_inputs {rst_core_n rst_noc_n rst_fab_n rst_ref_n}
set unclocked_outputs {scan_out* clk_mac_t*}

# clock tree
# Every branch of the cluster clock uses the same buffers so that the tiles'
# leaves and the spine's track each other over corners.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set test_clock_mux u_clock_reset.u_core_clock_mux.u_mux
set test_clock_pin B1
set hold_margin 10
# Hold margin at the tiles' north input pins, against the tile's view. The
# tile's budget wants the spine's data no earlier than its mean register
# arrival, and its view reads some 35 ps more lenient than that at the
# placements next to the middle, where the spine's registers fire first.
# A larger margin pads the far tiles too, which have no hold to spare.
set tile_input_hold_margin 40
# North inputs whose setup slack at the slow corner is at least this take
# the larger margin.
set tile_input_roomy_setup 150
set tile_input_roomy_hold_margin 55
# The operand ports' buffers keep their size in hold repair, and their
# paths get plain buffers. Sized up to delay cells, an input's buffer took
# 76 ps at the slow corner and an output's 82 ps, out of the 40 ps that lie
# between the top's operand budget and the tile's.
set operand_ports {op_t*}
# A delay buffer in front of a tile's clock pin adds about this much (ps).
set tile_balance_buffer BUFx4_ASAP7_75t_R
set tile_balance_step 35.0
set tile_balance_rounds 6

# routing
# Each threshold needs fill of its own implant, so every flavour is listed.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Slow and fast corners in one session, for repair after the clock tree
proc open_corners {db} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(FLOW_DONT_USE)
  read_db $db
  read_constraints $::env(FLOW_SDC)
  budget_tile_resets
  source $::env(FLOW_RC)
}

# One line a run in the run table: stage, slack, overflow of the global
# route, router markers, standard-cell area, run time and the tile views
set stage_start [clock seconds]
proc record_run {stage corner overflow markers} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set hold_corner [expr {$corner eq "" ? {} : [list -corner fast]}]
  set setup_corner [expr {$corner eq "" ? {} : [list -corner slow]}]
  set tiles [expr {[string match *placeholder* $::env(FLOW_LEFS)] ? "placeholder" : "views"}]
  set path $::reports/runs.txt
  set new [expr {![file exists $path]}]
  set table [open $path a]
  if {$new} {
    puts $table [format "%-19s %-10s %9s %11s %9s %9s %6s %10s %7s  %s" \
      date stage "WNS ps" "TNS ps" "hold ps" overflow DRC "area um2" "time s" tiles]
  }
  puts $table [format "%-19s %-10s %9.1f %11.1f %9.1f %9s %6s %10.1f %7d  %s" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M:%S"] $stage \
    [worst_slack {*}$setup_corner -max] [total_negative_slack {*}$setup_corner -max] \
    [worst_slack {*}$hold_corner -min] $overflow $markers $area \
    [expr {[clock seconds] - $::stage_start}] $tiles]
  close $table
}

# Overflow left by a global route, from the last line of its congestion
# report, which only -verbose prints
proc route_globally {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    fail_stage "global_route printed no congestion report"
  }
  return $overflow
}
