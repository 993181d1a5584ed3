source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

# Routes the edits of the ECO round (eco.tcl) on the routed database, then fills.

read_db $::env(INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The router's incremental mode stops on pins of cells that the edits did not touch, when a later
# iteration rips up their nets (DRT-1231, "does not have access point"), because it has no access
# points for them. Every signal net is therefore routed again along its global-route guides, which
# the database keeps from the first route and the edits' incremental global route.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 621 "$cleared nets cleared of their wires"

# ROUTING

detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
mark_step "route"

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set input [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
}
utl::info FLW 603 "$markers violations left by the router"

# FILL

source $flow_dir/scripts/fill.tcl
check_placement -verbose
global_connect
check_supplies
mark_step "fill"

read_libraries {ss ff}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$markers > $route_max_violations} {
    utl::warn FLW 604 "the ECO left $markers routing violations"
}
write_db $::env(OUTPUT_DB)
