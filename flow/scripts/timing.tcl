source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff tt}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1

# The SPEF goes in before the SDC, so that the port budgets are measured on it.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner {ss ff tt} {
        read_spef -corner $corner $parasitics
    }
}
read_constraints $::env(SDC)

check_constraints

proc worst_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

utl::teeFileBegin $::env(REPORT)
puts "MODE $::env(MODE), parasitics [expr {$parasitics eq "placement" ? "estimated from placement" : [file tail $parasitics]}]"
puts [format "\n%-6s %10s %10s" corner setup hold]
foreach corner {ss ff tt} {
    puts [format "%-6s %10s %10s" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
report_tns -max -digits 1
report_tns -min -digits 1

puts "\nCLOCK"
foreach corner {ss ff tt} {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}

# Clock pins over the typical limit
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]
puts "\nCLOCK SLEW AT TT, LIMIT $clock_slew_limit ps"
report_check_types -max_slew -scenes tt -digits 1
report_check_types -max_slew -scenes tt -violators -digits 1

puts "\nWORST PATHS"
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
puts "\nELECTRICAL"
report_check_types -max_capacitance -max_fanout -violators -digits 1
utl::teeFileEnd

utl::redirectFileBegin [file rootname $::env(REPORT)].paths
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
utl::redirectFileEnd
