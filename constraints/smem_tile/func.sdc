# smem_tile functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
set period 909
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The MAC array's clock leaves at the south edge beside the operand pins.
create_generated_clock -name clk_mac -source [get_ports clk_core] -divide_by 1 [get_ports clk_mac]

# mode
# Functional mode: scan flops take their D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the cluster clock and reset synchronizer are in use.
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets count from the mean clock arrival at the registers.
set outside [at_mean_arrival clk_core]

# operand interface, south edge
# The top gives the MAC array 590 ps at its pins. Between its port and the
# tile pin it adds a port buffer and wire on the data, and a buffer on the
# forwarded clock, and the tile's clk_mac and its registers drift apart
# under derating. The top measured up to 670 ps on the inputs and 690 ps
# on the outputs at the tile pins over its eight placements, so the tile
# takes 670 ps on its inputs and 720 ps on its outputs.
set operand_budget 670
set operand_output_budget 720
set operand_inputs [get_ports {op_rd*_req_* op_sem_release_*}]
set operand_outputs [get_ports {op_rd*_rsp_* op_sem_full* op_ready}]
set_input_delay {*}$outside -max $operand_budget $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs
set_output_delay {*}$outside -max $operand_output_budget $operand_outputs
set_output_delay {*}$outside -min -20 $operand_outputs

# forwarded clock
# clk_mac must leave within 30 ps of the mean arrival, like the operand
# registers it is balanced with. Its falling edge, half a period after the
# rising one, is checked against the next rising edge, which bounds the lag:
# 909 / 2 - 27 - 397.5 = 30 ps. The positive minimum lets the rising edge
# lead by 38 - 8 = 30 ps.
set_output_delay {*}$outside -max [expr {$period / 2.0 - 27 - 30}] [get_ports clk_mac]
set_output_delay {*}$outside -min 38 [get_ports clk_mac]

# spine interfaces, north edge
# The spine's return stage and request arbiter sit in the middle of the row,
# so the far tiles' north pins see up to 600 ps outside the tile. The
# descriptor's row and offset fields feed the address generator's longest
# paths and keep 500 ps, the status outputs 560 ps, the request address
# 610 ps and the request tag 570 ps. At the tiles next to the middle the
# spine's registers fire before the tile's, so the outputs must hold 15 ps
# past the mean arrival. The inputs' hold is left to the top, which pads
# its side at those tiles.
set spine_budget 600
set spine_inputs [get_ports {desc_valid desc_mcast desc_src* desc_stride* desc_buffer* desc_sem* desc_post \
  rdreq_ready mcreq_ready fill_* scan_in*}]
set field_inputs [get_ports {desc_row_len* desc_row_count* desc_offset*}]
set spine_outputs [get_ports {desc_ready_* desc_taken_* rdreq_valid mcreq_valid mcreq_addr* scan_out*}]
set address_outputs [get_ports {rdreq_addr*}]
set status_outputs [get_ports {stat_*}]
set tag_outputs [get_ports {rdreq_tag*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -max 500 $field_inputs
set_input_delay {*}$outside -min 0 [concat $spine_inputs $field_inputs]
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -max 560 $status_outputs
set_output_delay {*}$outside -max 610 $address_outputs
set_output_delay {*}$outside -max 570 $tag_outputs
set_output_delay {*}$outside -min -15 [concat $spine_outputs $status_outputs $address_outputs $tag_outputs]

# core reset
# rst_core_n is asynchronous and only reaches the tile's reset synchronizer,
# so it is bounded to one period from the pin and has no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
