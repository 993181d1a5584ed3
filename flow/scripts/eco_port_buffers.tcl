# PORT BUFFERS ON FAILING INPUT PATHS

# Placement pulls a port's buffer towards its loads, up to 140 um from the pin, and the outside
# driver (BUFx2 in the SDC) then drives that wire. On every input that starts a setup miss, the
# cells on the port's net go back beside the pin, where the buffer drives the wire instead.
set core [$block getCoreArea]
set ports {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set bterm [$block findBTerm [get_full_name [get_property $path startpoint]]]
    if {$bterm ne "NULL"} {
        dict set ports [$bterm getName] $bterm
    }
}
dict for {port bterm} $ports {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        utl::info FLW 610 [format "%s: %s moved %.1f um to its pin" $port [$inst getName] \
            [expr {(abs($old_x - $x) + abs($old_y - $y)) / 1000.0}]]
    }
}
utl::info FLW 611 "[dict size $ports] inputs start setup misses"
detailed_placement

# REPAIR

# Moved cells' nets keep their extracted parasitics until the next extraction, so setup repair,
# which would chase those stale paths, waits for the next round when anything moved.
if {![dict size $ports]} {
    repair_design
    repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_repair_moves
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
