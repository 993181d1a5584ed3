# Gate for detailed routing, on the global route after its repair, one mode a session. In func,
# setup at SS must keep the margin that global route loses on its way to the routed parasitics,
# and no pin may break a slew or capacitance limit. Hold must pass at SS and FF in both modes.
# The worst endpoints' slacks go to SLACKS, to be compared with the routed database.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
estimate_parasitics -global_routing
set mode $::env(MODE)
read_constraints constraints/ostuni_dmc.$mode.sdc
set faults {}

proc judge {line failed} {
    if {$failed} {
        lappend ::faults $line
    }
    puts $line
}

proc worst {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        utl::error FLW 501 "no $side path at $corner in $::mode"
    }
    return [get_property [lindex $paths 0] slack]
}

utl::teeFileBegin $::env(REPORT)
if {$mode eq "func"} {
    set setup [worst ss max]
    judge [format "func setup at ss %.1f ps, margin %.1f ps" $setup $route_gate_setup_margin] \
        [expr {$setup < $route_gate_setup_margin}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    judge "slew misses $slew, capacitance misses $capacitance" [expr {$slew + $capacitance > 0}]
}
foreach corner {ss ff} {
    set hold [worst $corner min]
    judge [format "%s hold at %s %.1f ps" $mode $corner $hold] [expr {$hold < 0}]
}
puts [expr {[llength $faults] ? "GATE CLOSED in $mode: [join $faults {; }]" : "GATE OPEN in $mode"}]
utl::teeFileEnd

if {[info exists ::env(SLACKS)]} {
    set output [open $::env(SLACKS) w]
    foreach {side corner} {max ss min ff} {
        foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count $route_gate_endpoints \
                -endpoint_path_count 1 -sort_by_slack] {
            puts $output "$side [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
        }
    }
    close $output
}
