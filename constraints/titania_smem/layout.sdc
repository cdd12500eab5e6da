# titania_smem layout constraints (ps, fF): the functional mode, with the
# top's share of the core reset's period

source [file join [file dirname [info script]] func.sdc]

# core reset
# rst_core_n reaches each tile's reset synchronizer through the lock gate
# and up to 650 um of wire, and inside the tile through about 290 ps of
# buffers at the slow corner. The tile's Liberty gives that part as a setup
# time at its pin less the tile's clock insertion (about 130 ps), while the
# functional bound ignores clock latency, so the top's bound at the tile pins
# is the period less the 160 ps difference and a 50 ps margin.
set_max_delay 700 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_tile*/rst_core_n]
