# Slack of the gate's worst endpoints on the routed parasitics, against their slack at global
# route: setup at SS and hold at FF, in func.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
read_constraints constraints/ostuni_dmc.func.sdc

set input [open $::env(SLACKS)]
set entries [split [string trim [read $input]] \n]
close $input
if {![llength $entries]} {
    utl::error FLW 510 "$::env(SLACKS) holds no endpoint"
}

utl::teeFileBegin $::env(REPORT)
puts "GLOBAL ROUTE TO ROUTED, worst endpoints of the gate"
puts [format "%-6s %-6s %6s %9s %9s %9s %9s" check corner count "mean" "worst" "best" "routed"]
foreach {side corner} {max ss min ff} {
    set changes {}
    set routed_worst ""
    foreach entry $entries {
        lassign $entry entry_side name slack
        if {$entry_side ne $side} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 511 "endpoint $name is not in the routed netlist"
        }
        set paths [find_timing_paths -path_delay $side -scenes $corner -to $pin -group_path_count 1]
        if {![llength $paths]} {
            utl::error FLW 512 "no $side path to $name at $corner"
        }
        set now [get_property [lindex $paths 0] slack]
        lappend changes [expr {$now - $slack}]
        if {$routed_worst eq "" || $now < $routed_worst} {
            set routed_worst $now
        }
    }
    set sorted [lsort -real $changes]
    set mean [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]
    puts [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" [dict get {max setup min hold} $side] $corner \
        [llength $changes] $mean [lindex $sorted 0] [lindex $sorted end] $routed_worst]
}
utl::teeFileEnd
