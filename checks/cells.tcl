set check $::env(CHECK)

proc finish {verdict text} {
    puts "$verdict check-$::check: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file readable $::env(SETTINGS)]} {
    finish FAIL "no settings file $::env(SETTINGS)"
}
source $::env(SETTINGS)
if {![file readable $::env(INPUT_DB)]} {
    finish FAIL "no database $::env(INPUT_DB)"
}
if {[catch {read_db $::env(INPUT_DB)} message]} {
    finish FAIL "cannot read $::env(INPUT_DB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELLS BY KIND

# Fill, decap and taps are physical only, and tie cells carry no switching logic, so the Vt
# share counts neither. Both figures count flops, clock gates and buffers.
set counted 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TIE(HI|LO)} $name]} continue
    incr counted
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$counted == 0} {
    finish FAIL "no standard cells in $::env(INPUT_DB)"
}

# FIGURES

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
    finish FAIL "the macros fill the core"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set density [expr {100.0 * $cell_area / $free_area}]
set share [expr {100.0 * $slvt / $counted}]

if {$check eq "util"} {
    puts [format "core %.0f um2, %d macros %.0f um2, free %.0f um2" $core_area $macros $macro_area $free_area]
    puts [format "standard cells %.0f um2 (no fill, decap or taps)" $cell_area]
    puts [format "utilization %.1f%% of the core, density %.1f%% of the free core" $utilization $density]
    set figure [format "density %.1f%% of the free core (limit %g%%), utilization %.1f%% of the core" \
        $density $density_max_pct $utilization]
    finish [expr {$density > $density_max_pct ? "FAIL" : "PASS"}] $figure
}
puts [format "SLVT %d of %d standard cells (no fill, decap, taps or ties)" $slvt $counted]
set figure [format "SLVT %.1f%% of cells (limit %g%%)" $share $slvt_max_pct]
finish [expr {$share > $slvt_max_pct ? "FAIL" : "PASS"}] $figure
