source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

# Routes the edits of the ECO round (eco.tcl) on the routed database, then fills.
#
# The router's pin access can find no access point on a pin of a cell that the edits did not touch
# (DRT-1231), ten minutes into the route, and the router's own wires on that cell's nets are then
# in its way. The error carries no text to the script, so the Makefile reads the pin from the log,
# adds it to RETRY_PINS and starts the next attempt, which takes the wires off every net of the
# cells listed there before routing, so that the router lays them again along their guides.

read_db $::env(INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set retry_file $::env(RETRY_PINS)

set cleared 0
if {[file exists $retry_file]} {
    set input [open $retry_file]
    set pins [split [string trim [read $input]] "\n"]
    close $input
    global_route -start_incremental
    foreach pin $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 620 "the pin without access point, $pin, names no instance"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    global_route -end_incremental
}
utl::info FLW 621 "$cleared nets cleared of their wires around pins without access point"

# ROUTING

if {[catch {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration \
        -verbose 1} message]} {
    if {$message eq "DRT-1231"} {
        exit 3
    }
    error $message
}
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
