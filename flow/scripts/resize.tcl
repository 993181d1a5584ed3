source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_libraries ss
read_flow_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
estimate_parasitics -placement

# The margins cover the slew that legalization adds. Without them, leaves of the scan enable
# tree broke the slew limit after detailed placement.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
mark_step "repair_design"

# Setup repair works on the functional mode as it is signed off, with the scan enable held low.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_moves
mark_step "repair_timing"
global_connect

check_constraints
write_db $::env(OUTPUT_DB)
