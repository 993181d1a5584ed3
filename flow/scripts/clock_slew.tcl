source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

# Typical corner alone, so that each slew read below is that corner's
read_db $::env(INPUT_DB)
read_libraries tt
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    read_spef $::env(PARASITICS)
}
read_constraints $::env(SDC)

# Clock pins of registers, clock gates and SRAMs, and the tree's own inputs apart
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
set slews {}
set tree {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[dict exists $sinks [get_full_name $pin]]} {
        lappend slews [list $slew [get_full_name $pin]]
    } else {
        lappend tree [list $slew [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set tree [lsort -real -decreasing -index 0 $tree]
set over {}
foreach entry $slews {
    if {[lindex $entry 0] > $clock_slew_limit} {
        lappend over $entry
    }
}

utl::teeFileBegin $::env(REPORT)
puts [format "clock pins %d, worst slew %.1f ps at %s, %d over the %.0f ps limit at TT" [llength $slews] \
    {*}[lindex $slews 0] [llength $over] $clock_slew_limit]
puts [format "tree inputs %d, worst slew %.1f ps at %s" [llength $tree] {*}[lindex $tree 0]]
foreach entry $over {
    puts [format "%8.1f  %s" {*}$entry]
}
utl::teeFileEnd
if {[llength $over]} {
    utl::warn FLW 701 "[llength $over] clock pins over $clock_slew_limit ps at TT"
}
