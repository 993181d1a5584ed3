# Setup path classes: every endpoint with setup slack under the class limit at SS, grouped by the
# unit of its start and the unit of its end, with the count, the worst slack and the share of
# the data path's delay that lies in wires (net delay from a driver to the next input pin).
# PARASITICS is "placement", "global_route" (guides in the database) or a SPEF file.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set parasitics $::env(PARASITICS)
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    default {
        read_spef -corner ss $parasitics
    }
}
if {[info exists ::env(IDEAL_CLOCK)] && $::env(IDEAL_CLOCK)} {
    read_constraints $::env(SDC)
} else {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
}

set limit 30                    ;# ps
set max_paths 100000

# The unit of a pin is the top-level instance that holds it; top-level cells and ports are "top".
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

set ends [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
if {[llength $ends] >= $max_paths} {
    utl::error FLW 130 "more than $max_paths endpoints under $limit ps: the table would be cut"
}

set classes {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    # Data path: from the launching register's clock pin (or the input port) to the endpoint.
    set wire 0.0
    set total 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delta [expr {$arrival - [lindex $previous 1]}]
            set total [expr {$total + $delta}]
            if {[get_property $pin direction] eq "input" && [get_property [lindex $previous 0] direction] ne "input"} {
                set wire [expr {$wire + $delta}]
            }
        }
        set previous [list $pin $arrival]
    }
    set key "[unit_of $start_pin] [unit_of $end_pin]"
    if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] count worst wire_sum total_sum example
        dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$wire_sum + $wire}] \
            [expr {$total_sum + $total}] $example]
    } else {
        dict set classes $key [list 1 $slack $wire $total \
            "[get_full_name $start_pin] -> [get_full_name $end_pin]"]
    }
}

set rows {}
dict for {key value} $classes {
    lappend rows [concat $key $value]
}
utl::teeFileBegin $::env(REPORT)
puts "SETUP PATH CLASSES at ss, endpoints under $limit ps, parasitics: [expr {[file exists $parasitics] ? [file tail $parasitics] : $parasitics}]"
puts "[llength $ends] endpoints in [llength $rows] classes"
puts [format "%-12s %-12s %6s %8s %6s  %s" start end count worst wire% "worst path"]
foreach row [lsort -real -index 3 $rows] {
    lassign $row start end count worst wire total example
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
    puts [format "%-12s %-12s %6d %8.1f %6.1f  %s" $start $end $count $worst $share $example]
}
utl::teeFileEnd
