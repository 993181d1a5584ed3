source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS

# The kit has one set of extraction rules, so the routed database's SPEF serves both corners. It is
# extracted in a session of its own, since extraction drops the router's patches from the database.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
read_flow_constraints $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Masters and places before the edits, to find the nets that need new wires
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS

remove_fillers
global_route -start_incremental
set edits $::env(EDITS)
if {$edits ne ""} {
    source $edits
} else {
    repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_repair_moves
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
}
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 602 "[dict size $touched] nets to route again"
global_route -end_incremental
mark_step "edits"

# ROUTING AND FILL

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set input [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
}
utl::info FLW 603 "$markers violations left by the router"
source $flow_dir/scripts/fill.tcl
check_placement -verbose
global_connect
check_supplies
mark_step "route"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$markers > $route_max_violations} {
    utl::warn FLW 604 "the ECO left $markers routing violations"
}
write_db $::env(OUTPUT_DB)
