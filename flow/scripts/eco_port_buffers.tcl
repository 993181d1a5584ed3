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
if {[dict size $ports]} {
    detailed_placement
}

# REPAIR

# Moved cells' nets keep their extracted parasitics until the next extraction, so setup repair,
# which would chase those stale paths, waits for the next round when anything moved.
#
# The nets that repair_design makes are timed on estimated wires, shorter than the ones the router
# then lays: with no margin, 14 data pins were over the slew limit after the route (runs/08), all
# at the far end of long wires. The margin is a share of the limit.
set eco_slew_margin 20                ;# percent
if {![dict size $ports]} {
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_repair_moves
}

# USEFUL SKEW

# A register that still misses setup, where the paths that start at it have time to spare, takes
# its clock later through buffers on its clock pin (about 22 ps each at SS), one at a time, until
# its inputs meet the margin or its own paths come within skew_spare_margin of a miss. Hold repair
# below then mends the inputs that the later clock brings too close.
set skew_buffer BUFx2_ASAP7_75t_R
set skew_max_buffers 8
set skew_max_registers 32
set skew_step 25                      ;# ps at SS, a little over one buffer
set skew_spare_margin 30              ;# ps at SS, left on the paths from a skewed register

proc worst_setup {args} {
    set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
    return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

set registers {}
if {![dict size $ports]} {
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0 -sort_by_slack] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell eq "" || ![regexp {^(ASYNC_)?(DFF|SDF)} [[[sta::sta_to_db_inst $cell] getMaster] getName]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                dict set registers [get_full_name $cell] [list $cell $pin]
            }
        }
        if {[dict size $registers] >= $skew_max_registers} break
    }
}
dict for {name register} $registers {
    lassign $register cell clock_pin
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set before_slack [worst_setup -to $cell]
    set buffers 0
    while {$buffers < $skew_max_buffers && [worst_setup -to $cell] < $cts_setup_margin
            && [worst_setup -from $cell] > $skew_spare_margin + $skew_step} {
        # The tool numbers cells and nets alike, so the two need different stems: a cell and a net
        # of one name cannot both stand in the Verilog netlist.
        insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin -location $location \
            -buffer_name useful_skew_buffer -net_name useful_skew_clock
        incr buffers
    }
    utl::info FLW 612 [format "%s: %d clock buffers, setup %.1f -> %.1f ps, paths from it %.1f ps" \
        $name $buffers $before_slack [worst_setup -to $cell] [worst_setup -from $cell]]
}
# CLOCK PINS FAR FROM THEIR BUFFER

# A register that the tree left on a net of its upper levels, far from that net's buffer, takes the
# net's wire into its clock slew (the reset flop in runs/08: 17 ps at the buffer, 70 ps at the pin,
# at TT). Each such register gets a clock buffer beside it. The pins are those over the limit in
# the TT report of the first route (CLOCK_SLEW_REPORT, from clock_slew.tcl). In runs/12 they were
# read at SS instead, which buffered 151 pins; each buffer put about 45 ps on its register's clock,
# and all 43 registers that then missed hold at FF at sign-off were among them.
set clock_pin_buffer BUFx4_ASAP7_75t_L
set clock_pin_buffers 0
set report [open $::env(CLOCK_SLEW_REPORT)]
set lines [split [string trimright [read $report] \n] \n]
close $report
if {![regexp {^clock pins \d+, worst slew \S+ ps at \S+, (\d+) over the \S+ ps limit at TT$} [lindex $lines 0] -> over_count]} {
    utl::error FLW 615 "$::env(CLOCK_SLEW_REPORT) has no reading"
}
set over_pins {}
foreach line [lrange $lines 2 end] {
    if {![regexp {^\s*(\d+\.\d)\s+(\S+)$} $line -> slew name]} {
        utl::error FLW 616 "$::env(CLOCK_SLEW_REPORT): unread line '$line'"
    }
    lappend over_pins [list $name $slew]
}
if {[llength $over_pins] != $over_count} {
    utl::error FLW 617 "$::env(CLOCK_SLEW_REPORT) lists [llength $over_pins] pins for $over_count over the limit"
}
foreach entry $over_pins {
    lassign $entry name slew
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_pin_buffer -net_name clock_pin_clock
    incr clock_pin_buffers
    utl::info FLW 613 [format "%s: clock slew %.1f ps, buffered beside it" [get_full_name $pin] $slew]
}
utl::info FLW 614 "$clock_pin_buffers clock pins over the slew limit buffered"

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
