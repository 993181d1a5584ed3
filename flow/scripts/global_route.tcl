source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_libraries ss
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# An estimate of congestion on the placed layout, ahead of the clock tree: overflow is reported, not fixed.
global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
mark_step "global route"
