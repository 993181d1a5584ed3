source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Only the nets that the edits touched are without wires. The incremental router can stop on the
# pin of an untouched cell whose net a later iteration rips up (DRT-1231, no access point), since it
# holds access points only for the pins of the nets it routes. That cell's nets lose their wires
# too and the route starts again. When that does not converge, or the incremental route ends with
# violations, every signal net is routed again along the guides that the first route and the
# edits' global route left. In runs/16 the second attempt ended with 2,823 violations, which
# then reached the final database.
proc clear_nets {nets} {
    set cleared 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    return $cleared
}

proc open_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# ROUTING

# The router's error carries only its code, so the pin is read from the log that the attempt wrote.
# ECO_ROUTE_ATTEMPTS can set fewer attempts for one run, down to none.
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : $eco_route_attempts}]
utl::info FLW 620 "[open_nets] nets to route, [expr {$attempts}] incremental attempts"
set routed 0
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete $report_dir/eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration \
        -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
        utl::error FLW 622 "ECO route: $message"
    }
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    if {$inst eq "NULL"} {
        utl::error FLW 623 "ECO route stopped on $pin, whose cell is not in the database"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    utl::warn FLW 624 "ECO route, attempt $attempt, stopped on $pin: [clear_nets $nets] nets of [$inst getName] cleared"
    mark_step "route attempt $attempt"
}
proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set input [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $markers
}

if {$routed} {
    set markers [route_markers $report_dir/eco_drc.rpt]
    if {$markers > $route_max_violations} {
        utl::warn FLW 626 "the incremental ECO route left $markers violations"
        set routed 0
    }
}
if {!$routed} {
    utl::warn FLW 625 "ECO route not done in $attempts incremental attempts: [clear_nets [$block getNets]] nets cleared and routed again"
    file delete $report_dir/eco_drc.rpt
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
mark_step "route"

set markers [route_markers $report_dir/eco_drc.rpt]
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
