# titania_smem scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
# The tester runs every clock at 100 MHz. The test clock mux hands clk_ref
# to the cluster tree, so the core domain is clocked by clk_ref here.
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]

for {set tile 0} {$tile < 8} {incr tile} {
  create_generated_clock -name clk_mac_t$tile -source [get_ports clk_ref] \
    -master_clock clk_ref -divide_by 1 [get_ports clk_mac_t$tile]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# clk_ref replaces the PLL at the test clock mux, the reset synchronizers
# are bypassed and every scan register shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_noc_n rst_fab_n rst_ref_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The PLL's figures are one set for every corner, so it is derated twice as
# much as the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */cluster_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */cluster_pll]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has 4 ns each way against its own clock.
set budget 4000

# operand interfaces, south edge
for {set tile 0} {$tile < 8} {incr tile} {
  set inputs [get_ports "op_t${tile}_rd*_req_* op_t${tile}_sem_release_*"]
  set outputs [get_ports "op_t${tile}_rd*_rsp_* op_t${tile}_sem_full* op_t${tile}_ready"]
  set_input_delay -clock clk_mac_t$tile -max $budget $inputs
  set_input_delay -clock clk_mac_t$tile -min 0 $inputs
  set_output_delay -clock clk_mac_t$tile -max $budget $outputs
  set_output_delay -clock clk_mac_t$tile -min 0 $outputs
}

# AXI4 read master, north edge
set noc_edge [at_mean_arrival clk_noc]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp[1] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$noc_edge -max $budget $axi_inputs
set_input_delay {*}$noc_edge -min 0 $axi_inputs
set_output_delay {*}$noc_edge -max $budget $axi_outputs
set_output_delay {*}$noc_edge -min 0 $axi_outputs

# AHB-Lite registers and interrupt, north edge
set fab_edge [at_mean_arrival clk_fab]
set ahb_inputs [get_ports [concat {ahb_hsel ahb_hwrite ahb_hready ahb_htrans[1] ahb_hwdata*} \
  [lmap bit {2 3 4 5 6 7 8 9 10 11} { format {ahb_haddr[%d]} $bit }]]]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fab_edge -max $budget $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max $budget $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# ignored inputs
# Accesses are whole words, so HADDR[1:0], HSIZE and HTRANS[0] reach no
# register, nor does RRESP[0], since EXOKAY is not used. Against a reference
# pin an input that drives nothing is an unconstrained endpoint, so these
# count from their clock's edge.
set ahb_ignored [get_ports {ahb_haddr[0] ahb_haddr[1] ahb_hsize* ahb_htrans[0]}]
set_input_delay -clock clk_fab -max $budget $ahb_ignored
set_input_delay -clock clk_fab -min 0 $ahb_ignored
set_input_delay -clock clk_noc -max $budget [get_ports {axi_rresp[0]}]
set_input_delay -clock clk_noc -min 0 [get_ports {axi_rresp[0]}]

# scan chains
# Bits 2i and 2i+1 are tile i's chains, bit 16 the spine's core domain and
# bit 19 its reference domain, all clocked by clk_ref here. Bit 17 is the
# NoC domain's chain and bit 18 the fabric domain's.
set ref_edge [at_mean_arrival clk_ref]
for {set bit 0} {$bit < 20} {incr bit} {
  switch $bit {
    17 { set edge $noc_edge }
    18 { set edge $fab_edge }
    default { set edge $ref_edge }
  }
  set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$bit\]"]
}

# clock domain crossings
# The functional crossings are still wired in this mode. They keep the
# bounds of the functional mode, the tighter one where the core and
# reference domains now share clk_ref, and have no hold check.

# AR and R FIFOs, reset states and the outstanding-read count
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_noc]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_ref]

# descriptor FIFO, push results, tile status, PLL control and lock status
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_ref]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_fab]
