source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set ::clock_tree_built 1
set report_dir $::env(REPORT_DIR)

# GLOBAL ROUTE

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# The route may end with a few gcells one track over, which the detailed router clears (the
# release 1.3 build kept one M4 track over by u_fill's queue compare through 30 iterations).
# More than that stops the stage, and the detailed route must still end with no violation.
set route_overflow_allowed 4
utl::teeStringBegin
set failed [catch {global_route -congestion_iterations $route_congestion_iterations -verbose -allow_congestion \
    -congestion_report_file $report_dir/congestion_route.rpt} message]
set log [utl::teeStringEnd]
if {$failed} {
    utl::error FLW 401 "global route stopped: $message"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log match overflow]} {
    utl::error FLW 406 "global route: no final congestion report was read"
}
if {$overflow > $route_overflow_allowed} {
    write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
    utl::error FLW 401 "global route did not converge, $overflow overflow, see $report_dir/congestion_route.rpt"
}
utl::info FLW 407 "global route overflow $overflow (at most $route_overflow_allowed)"
mark_step "global route"

# The incremental routes write a congestion report only when congestion remains.
proc end_incremental_route {report} {
    global route_overflow_allowed
    file delete $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $file]] {
            incr overflow $count
        }
        close $file
    }
    if {$overflow > $route_overflow_allowed} {
        utl::error FLW 408 "incremental route left $overflow overflow, see $report"
    }
    utl::info FLW 409 "incremental route overflow $overflow"
}

# REPAIR ON GLOBAL-ROUTE PARASITICS

# The port budgets refer to the register clock pin nearest the mean clock arrival, chosen when the
# SDC is read, so the SDC is read on the global route's parasitics, as the gate reads it. On the
# global route of runs/16, the pin chosen on the placement's estimates gives setup -8.4 ps and hold
# +7.6 ps, the one chosen on the global route's +1.1 ps and +2.3 ps (mem_cmd_ready and the fill
# data inputs); this session, reading on the placement's estimates, saw -15.7 ps and +12.0 ps, so
# its repair left the fill-data inputs short of the hold margin that the gate reads.
estimate_parasitics -global_routing
read_flow_constraints $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin -sequence $setup_repair_moves
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_max_buffer_percent
mark_step "repair"

global_route -start_incremental
detailed_placement
end_incremental_route $report_dir/congestion_route_repair.rpt
global_connect
check_placement -verbose
mark_step "incremental route"

# Legalising the repair's cells and routing their nets again took setup from +2.6 ps to -32.7 ps in
# runs/12 (the writeback SRAM address behind u_crossbar.drain_valid), so the gate closed. While
# setup at SS is under the gate's margin, hold is negative or a pin breaks a slew or capacitance
# limit, repair runs again on the new routes. The rounds' setup repair left 14 pins over the slew
# limit in runs/16 (behind the drain lane select of bank 3), so each round repairs slew first.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::info FLW 404 [format "after the incremental route: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
        $setup $hold $limits]
    if {$setup >= $route_gate_setup_margin && $hold >= 0 && $limits == 0} break
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $route_setup_margin -sequence $setup_repair_moves
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_max_buffer_percent
    global_route -start_incremental
    detailed_placement
    end_incremental_route $report_dir/congestion_route_repair.rpt
    global_connect
    check_placement -verbose
    mark_step "repair round $round"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
check_supplies
write_db $::env(OUTPUT_DB)
