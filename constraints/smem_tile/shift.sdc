# smem_tile scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core, replaced by the shift clock at the top
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_generated_clock -name clk_mac -source [get_ports clk_core] -divide_by 1 [get_ports clk_mac]

# mode
# Shift mode: scan flops take their SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the test clock is selected and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port, against the shift clock
# With scan_mode high the reset synchronizer is bypassed, so rst_core_n is an
# ordinary input from the tester here.
set outside [at_mean_arrival clk_core]
# The top's scan inputs and outputs pass delay chains on their way to the
# tiles, so the tile takes 6 ns of the 10 ns period outside.
set shift_budget 6000
set inputs [get_ports {op_rd*_req_* op_sem_release_* desc_valid desc_mcast desc_src* desc_row_len* \
  desc_row_count* desc_stride* desc_buffer* desc_sem* desc_offset* desc_post rdreq_ready mcreq_ready \
  fill_* scan_in* rst_core_n}]
set outputs [get_ports {op_rd*_rsp_* op_sem_full* op_ready desc_ready_* desc_taken_* rdreq_valid \
  rdreq_addr* rdreq_tag* mcreq_valid mcreq_addr* stat_* scan_out* clk_mac}]
set_input_delay {*}$outside -max $shift_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_budget $outputs
# As in functional mode, the outputs must hold 15 ps past the mean arrival,
# and the operand outputs 20 ps.
set_output_delay {*}$outside -min -15 $outputs
set_output_delay {*}$outside -min -20 [get_ports {op_rd*_rsp_* op_sem_full* op_ready}]
