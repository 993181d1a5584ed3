# Setup path classes against the gate's margins, or their fall from global route to routing.
#   tclsh route_classes.tcl gate CLASSES_GRT
#   tclsh route_classes.tcl drift CLASSES_GRT CLASSES_ROUTE
# A class report lists only endpoints under its limit, so a class missing from one side is
# given at that limit.
if {![info exists ::env(FLOW_SETTINGS)]} {
    puts "FAIL route-classes: FLOW_SETTINGS names no settings file"
    exit 1
}
source $::env(FLOW_SETTINGS)

proc read_classes {file} {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    if {![regexp {^SETUP PATH CLASSES at ss, endpoints under ([0-9.]+) ps} [lindex $lines 0] -> limit]} {
        puts "FAIL route-classes: $file is not a path class report"
        exit 1
    }
    if {![regexp {^([0-9]+) endpoints in ([0-9]+) classes$} [lindex $lines 1] -> endpoints count]} {
        puts "FAIL route-classes: $file has no class count"
        exit 1
    }
    set classes {}
    foreach line [lrange $lines 3 end] {
        if {$line eq ""} continue
        if {![regexp {^(\S+)\s+(\S+)\s+([0-9]+)\s+(-?[0-9.]+)\s} $line -> start end number worst]} {
            puts "FAIL route-classes: unread line in $file: $line"
            exit 1
        }
        dict set classes "$start $end" $worst
    }
    if {[dict size $classes] != $count} {
        puts "FAIL route-classes: $file lists [dict size $classes] classes, not $count"
        exit 1
    }
    return [list $limit $classes]
}

proc margin_of {class} {
    global route_gate_class_margins route_gate_local_margin
    if {[dict exists $route_gate_class_margins $class]} {
        return [dict get $route_gate_class_margins $class]
    }
    return $route_gate_local_margin
}

lassign $argv step first second
switch -- $step {
    gate {
        lassign [read_classes $first] limit classes
        set closed {}
        puts [format "%-12s %-12s %8s %8s" start end worst margin]
        dict for {class worst} $classes {
            set margin [margin_of $class]
            puts [format "%-12s %-12s %8.1f %8.1f%s" {*}$class $worst $margin [expr {$worst < $margin ? "  short" : ""}]]
            if {$worst < $margin} {
                lappend closed "[join $class { to }] [format %.1f $worst] ps"
            }
        }
        dict for {class margin} $route_gate_class_margins {
            if {$margin > $limit} {
                puts "FAIL route-classes: the margin of $class is over the report's $limit ps limit"
                exit 1
            }
        }
        puts [expr {[llength $closed] ? "GATE CLOSED in classes: [join $closed {; }]" : "GATE OPEN in classes"}]
    }
    drift {
        lassign [read_classes $first] limit_before before
        lassign [read_classes $second] limit_after after
        puts [format "%-12s %-12s %9s %9s %9s %8s" start end "global" routed fall margin]
        set rows {}
        foreach class [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
            set old [expr {[dict exists $before $class] ? [dict get $before $class] : $limit_before}]
            set new [expr {[dict exists $after $class] ? [dict get $after $class] : $limit_after}]
            set bound [expr {[dict exists $before $class] && [dict exists $after $class] ? "" : " (bound)"}]
            lappend rows [list {*}$class $old $new [expr {$old - $new}] [margin_of $class] $bound]
        }
        foreach row [lsort -real -decreasing -index 4 $rows] {
            puts [format "%-12s %-12s %9.1f %9.1f %9.1f %8.1f%s" {*}$row]
        }
    }
    default {
        puts "FAIL route-classes: no step $step"
        exit 1
    }
}
