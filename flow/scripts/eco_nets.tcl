source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

# Lays again the wires of the nets listed in NETS (one name a line, '#' starts a comment) on the
# routed database, and leaves every other wire as it is. It serves the last rule violations that
# the sign-off deck finds and the router does not, for example a corner spacing on M4. The nets
# keep the guides of the ECO route in the database. The fill goes out for the route and comes back
# after it, as in the ECO route: with the fill in place the router found 102 violations in its
# first pass over the existing wires and stopped with DRT-1231 on an untouched flop's SE pin
# (runs/10).

read_db $::env(INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set input [open $::env(NETS)]
set names {}
foreach line [split [read $input] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        lappend names $line
    }
}
close $input
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 630 "$name, listed in $::env(NETS), is not a net of the database"
    }
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 631 "$name has no wire to lay again"
    }
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 632 "[llength $names] nets cleared of their wires"
remove_fillers

detailed_route -output_drc $report_dir/eco_nets_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
mark_step "route"

# The router writes no report when it leaves no violation.
set markers 0
if {[file exists $report_dir/eco_nets_drc.rpt]} {
    set report [open $report_dir/eco_nets_drc.rpt]
    set markers [llength [regexp -all -inline -line {^\s*violation type:.*$} [read $report]]]
    close $report
}
utl::info FLW 633 "$markers violations left by the router"
if {$markers > $route_max_violations} {
    utl::error FLW 634 "the nets' route left $markers violations"
}
foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        utl::error FLW 635 "$name has no wire after the route"
    }
}

source $flow_dir/scripts/fill.tcl
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUTPUT_DB)
