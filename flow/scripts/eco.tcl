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

remove_fillers

# Master, place and pin connections of every cell before the edits, to find the cells that move
# and the nets that need new wires. Pin swaps and removed buffers change connections only.
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [cell_place $inst] [cell_nets $inst]]
}

# EDITS

global_route -start_incremental
set edits $::env(EDITS)
if {$edits ne ""} {
    source $edits
} else {
    repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_repair_moves
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
}

# Cells that the edits left alone are locked while the new and resized ones are legalised, so that
# the placer moves no neighbour whose wires would have to be routed again. Should the locked
# legalisation find no room, every cell is freed and the round goes on, said in the log.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [cell_place $inst]} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
utl::info FLW 605 "[expr {[llength $locked] / 2}] unchanged cells locked for legalisation"
set failed [catch {detailed_placement} message]
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
if {$failed} {
    utl::warn FLW 606 "legalisation with the unchanged cells locked failed ($message); every cell is free"
    detailed_placement
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [cell_place $inst] [cell_nets $inst]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name [lindex $state 1] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net_name $net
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

# The edited database goes to the route stage, eco_route.tcl, with the touched nets' guides.
write_db $::env(OUTPUT_DB)
