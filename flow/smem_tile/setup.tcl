# smem_tile settings shared by every stage

set design smem_tile
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set stage_start [clock seconds]

source flow/lib/design.tcl
source flow/lib/checks.tcl

# kit
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set sram_master fakeram_256x64

# The tile routes signals on M2 to M6 (M1 holds the cells' own pins) and
# puts its supply pins on M6, so the top can use M7 and above.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_north_south M5
set supply_pin_layer M6

# floorplan targets
# The core is sized for the final standard-cell area that the tile's
# sign-off measured at RTL freeze (5,035.8 um2, taps and fill aside), so
# that the placed design sits at the specification's 48%. The outline that
# follows must stay within the limits' die area.
set utilization 0.48
set final_cell_area 5036.0
set die_area_max 22400.0
set macro_halo_x 1.08
set macro_halo_y 0.54

# scan
set scan_chains 2
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# Each plain flop has a scan twin of the same drive and threshold. Flops
# with an asynchronous reset have none and stay out of the chains.
set scan_twins {}
foreach vt {R L SL} {
  foreach size {1 2 3} {
    dict set scan_twins DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
  }
}
set scan_flops SDFH*_ASAP7_75t_*
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
# Chains run in bands 5.4 um high at placement, and over the leaves in
# bands 10.8 um high once the tree is built.
set scan_band 5.4
set scan_leaf_band 10.8
set scan_end_window 200

# A chain must not end on the first stage of a synchronizer.
set synchronizer_first_stages {stage[0] stage_n[0]}

# placement
set place_density 0.62
set setup_margin 0

# clock tree and repair
# Repair after the tree runs at all three corners at once. Clock wires are
# estimated on M5, where the tree will be routed, since the platform's
# default clock wire has more than twice M5's resistance.
set corners {slow typical fast}
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 25
set sram_clock_pin clk
set forwarded_clock_buffers {}
foreach vt {R L SL} {
  foreach size {2 3 4 4f 5 6f} {
    lappend forwarded_clock_buffers BUFx${size}_ASAP7_75t_$vt
  }
}
set hold_margin 10

# Sign-off holds every register on a port path, and clk_mac, to 30 ps of
# the mean arrival at every corner.
set port_register_limit 30
# A clock gate or leaf buffer whose port registers arrive later than this
# moves up the tree, which leaves room for the routed tree to differ.
set branch_lift_limit 25
# Registers behind the operand inputs move up once 10 ps late. Clocked
# late, they need hold buffers at the fast corner that cost twice their
# delay at the slow one, out of the 40 ps that the top leaves between its
# operand port and the tile pin. A move takes 25 to 35 ps off, which from
# less lateness would put them more than 30 ps early.
set operand_lift_limit 10
set operand_inputs {op_rd*_req_* op_sem_release_*}
set operand_outputs {op_rd*_rsp_* op_sem_full* op_ready}
set static_inputs {scan_en scan_mode rst_core_n}

# Paths from and to the operand and north ports keep a hold margin of 2 ps
# rather than 10, on top of the budgets' own minimum. Each ps of hold buffer
# at the fast corner costs two at the slow one on these paths.
set port_pins {op_* desc_* rdreq_* mcreq_* fill_* stat_*}
set port_hold_margin 2

# routing and ECO
# The ECO on extracted wires keeps a smaller hold margin than the repair
# on estimates.
set eco_hold_margin 5
set reset_delay_buffer BUFx2_ASAP7_75t_R
set reset_delay_count 3
set bottom_routing_layer M2
set top_routing_layer M6

# Each threshold voltage has its own fill, so that the implant layers of
# a row run on unbroken.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
