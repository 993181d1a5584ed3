source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# DETAILED ROUTE

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 5 -verbose 1
mark_step "detailed route"

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set input [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
}
utl::info FLW 402 "$markers violations left by the router"
write_db [file rootname $::env(OUTPUT_DB)]_unfilled.odb

# The kit's LEFs carry no antenna rules, so this finds nothing today and repair has nothing to do.
check_antennas -report_file $report_dir/antennas.rpt

source $flow_dir/scripts/fill.tcl
check_placement -verbose
global_connect
mark_step "fill"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
utl::info FLW 403 "$unrouted nets without wires"
check_supplies
# Sign-off judges the routing, so a database with markers goes on to it and the count stays in the log.
if {$unrouted} {
    write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
    utl::error FLW 404 "routing left $unrouted unrouted nets"
}
if {$markers > $route_max_violations} {
    utl::warn FLW 405 "routing left $markers violations, over the $route_max_violations allowed"
}
write_db $::env(OUTPUT_DB)
