source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_libraries {ss ff}
read_constraints $::env(SDC)
check_constraints
set_layer_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# PATH GROUPS

# One group for each unit, named by the top-level instance that holds its registers.
set units {}
foreach cell [all_registers -cells] {
    if {[regexp {^([^./]+)[./]} [get_full_name $cell] -> unit]} {
        dict lappend units $unit $cell
    }
}
dict for {unit cells} $units {
    group_path -name $unit -to $cells
}

# TIMING

utl::teeFileBegin $report_dir/timing.rpt
puts "SETUP (ss)"
report_wns -digits 1
report_tns -digits 1
puts "\nHOLD (ss, ff)"
puts "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "\nWORST SLACK BY GROUP"
report_checks -path_delay max -group_path_count 1 -format end -digits 1
puts "\nELECTRICAL"
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd

# Start, end and logic depth of the ten worst paths, for reading against the RTL
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    lappend worst [list [get_property $path slack] $path]
}
utl::teeFileBegin $report_dir/worst_paths.rpt
puts [format "%8s %6s  %-44s %s" slack depth startpoint endpoint]
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    set path [lindex $entry 1]
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    puts [format "%8.1f %6d  %-44s %s" [get_property $path slack] [expr {$depth - 1}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
utl::teeFileEnd

utl::redirectFileBegin $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1
utl::redirectFileEnd

# CELLS

set counts {}
set area 0.0
set used 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used [expr {$used + $cell_area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
        continue
    }
    dict incr counts cells
    set area [expr {$area + $cell_area}]
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts $vt
    if {[string match SDFH* $name]} { dict incr counts scan }
    if {[string match ICG* $name]} { dict incr counts gate }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffer }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
utl::teeFileBegin $report_dir/cells.rpt
puts [format "cells %d (scan flops %d, clock gates %d, buffers %d), taps %d" [dict get $counts cells] \
    [dict get $counts scan] [dict get $counts gate] [dict get $counts buffer] [dict get $counts tap]]
foreach vt {L R SL} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / [dict get $counts cells]}]]
}
puts [format "cell area %.0f um2, core %.0f um2, utilization with taps and macros %.3f" $area $core_area [expr {$used / $core_area}]]
utl::teeFileEnd
