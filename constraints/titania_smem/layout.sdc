# titania_smem layout constraints (ps, fF): the functional mode, with the
# top's share of the core reset's period

source [file join [file dirname [info script]] func.sdc]

# core reset
# rst_core_n reaches each tile's reset synchronizer through the lock gate
# and up to 650 um of wire, and the tile takes up to 300 ps of the period
# from its pin at the slow corner. The top keeps the rest, less a margin
# for the routed wires.
set_max_delay 560 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_tile*/rst_core_n]
