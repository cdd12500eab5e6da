# Latency from the tile's clk_core pin to its budgets' reference register, by slew

read_db $::env(PLACEMENT_DB)
foreach lib $::env(PLACEMENT_LIBS) {
  read_liberty $lib
}
read_spef $::env(PLACEMENT_SPEF)

# The constraints drive clk_core from a buffer that stands for the top's last
# clock stage, whose delay the top's arrival at the pin already holds. They
# are read without driving cells, as for the Liberty view, and the slew at the
# pin is swept instead.
set source [open $::env(PLACEMENT_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
if {![regexp -line {^set_clock_uncertainty -setup (\S+)} $text -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold (\S+)} $text -> hold_uncertainty]} {
  error "no clock uncertainty in $::env(PLACEMENT_SDC)"
}
set sdc $::env(PLACEMENT_OUT).sdc
set target [open $sdc w]
puts $target $text
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the register nearest the mean arrival, as the constraints pick it
set words [at_mean_arrival clk_core]
if {[lindex $words end-1] ne "-reference_pin"} {
  error "clk_core has no reference register: $words"
}
set reference [lindex $words end]

set out [open $::env(PLACEMENT_OUT).new w]
puts $out "reference [get_full_name $reference]"
puts $out "uncertainty $setup_uncertainty $hold_uncertainty"
foreach slew {0 10 20 40 80 160} {
  set_input_transition $slew [get_ports clk_core]
  puts $out [format "slew %g %.2f %.2f" $slew \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}
close $out
file rename -force $::env(PLACEMENT_OUT).new $::env(PLACEMENT_OUT)
puts "reference [get_full_name $reference]"
