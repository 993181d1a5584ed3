# The router's count comes from the markers that its workers keep, and it can miss a violation
# that its own checker finds on the finished layout: an M4 corner spacing between net10575 and
# net13226 at (97.497, 38.388) um was laid by both the first route and the ECO route of runs/09,
# and both reported no violation. This check runs the checker again over a routed database, in
# tiles to bound its memory. It reports false markers along its internal tile edges, so each
# marker is looked at again in a small box around it and counts only if it comes back there.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc read_route_markers {file} {
    if {![file exists $file]} {
        utl::error FLW 410 "the router's check wrote no report $file"
    }
    set input [open $file]
    set text [read $input]
    close $input
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    set markers {}
    foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        dict set markers "$type|$layer|$x1 $y1 $x2 $y2" $sources
    }
    set count [regexp -all -line {^violation type:} $text]
    if {$count != [llength [regexp -all -inline $pattern $text]] / 8} {
        utl::error FLW 411 "$file holds $count markers, not all of them in the expected form"
    }
    return $markers
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_size [expr {40 * $dbu}]
set scratch $report_dir/route_check_tile.rpt

set candidates {}
set tiles 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile_size} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile_size} {
        set x2 [expr {min($x + $tile_size, [$die xMax])}]
        set y2 [expr {min($y + $tile_size, [$die yMax])}]
        file delete $scratch
        drt::check_drc -box [list $x $y $x2 $y2] -output_file $scratch
        set candidates [dict merge $candidates [read_route_markers $scratch]]
        incr tiles
    }
}

# A marker that lies well inside an earlier box is judged by that box. It is confirmed by a marker
# of the same rule and layer that touches it there, since the tiled pass can report a marker
# clipped or twice.
set margin [expr {2 * $dbu}]
set boxes {}
set confirmed {}
dict for {key sources} $candidates {
    lassign [split $key |] type layer corners
    lassign [lmap value $corners {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set result {}
    set judged 0
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2 box_markers
        if {$x1 - $bx1 >= $margin / 2 && $y1 - $by1 >= $margin / 2 && $bx2 - $x2 >= $margin / 2 && $by2 - $y2 >= $margin / 2} {
            set result $box_markers
            set judged 1
            break
        }
    }
    if {!$judged} {
        set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        file delete $scratch
        drt::check_drc -box $box -output_file $scratch
        set result [read_route_markers $scratch]
        lappend boxes [list {*}$box $result]
    }
    dict for {found found_sources} $result {
        lassign [split $found |] found_type found_layer found_corners
        lassign [lmap value $found_corners {expr {round($value * $dbu)}}] fx1 fy1 fx2 fy2
        if {$found_type eq $type && $found_layer eq $layer && $fx1 <= $x2 && $x1 <= $fx2 && $fy1 <= $y2 && $y1 <= $fy2} {
            dict set confirmed $found $found_sources
        }
    }
}
file delete $scratch

set output [open $report_dir/route_check.rpt w]
dict for {key sources} $confirmed {
    lassign [split $key |] type layer corners
    lassign $corners x1 y1 x2 y2
    puts $output "violation type: $type\n\tsrcs: $sources\n\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
}
close $output
set rechecked [dict size $confirmed]
utl::info FLW 412 "router's check over $tiles tiles: [dict size $candidates] markers, $rechecked confirmed in [llength $boxes] boxes"
dict for {key sources} $confirmed {
    utl::warn FLW 413 "[string map {| { }} $key] ($sources)"
}
