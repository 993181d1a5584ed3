source [file join [file dirname [info script]] common.tcl]

# Every input port that drives a load must start a setup path and a hold path in at least
# one sign-off mode. Each mode is read in a session of its own. Which paths exist depends on
# the mode and not on the corner, so SS alone is loaded.
if {[info exists ::env(PORT_MODE)]} {
    read_db $::env(INPUT_DB)
    read_libraries ss
    read_constraints $::env(PORT_MODE_SDC)
    set block [ord::get_db_block]
    set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
    set out [open $::env(PORT_MODE_OUTPUT) w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {$name in $clocks || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} continue
        set timed {}
        foreach side {max min} {
            lappend timed [llength [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1]]
        }
        puts $out "$name $timed"
    }
    close $out
    exit
}

set untimed {}
set ports {}
foreach {mode sdc} $::env(PORT_MODES) {
    set output $::env(WORK_DIR)/port_modes_$mode.txt
    file delete $output
    if {[catch {exec env PORT_MODE=$mode PORT_MODE_SDC=$sdc PORT_MODE_OUTPUT=$output \
            openroad -exit -no_init [info script] >& $::env(WORK_DIR)/port_modes_$mode.log} message]} {
        utl::error FLW 231 "port timing of mode $mode did not run: $message"
    }
    set file [open $output]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 3} {
            utl::error FLW 232 "port timing of mode $mode: unparsed line '$line'"
        }
        lassign $line name setup hold
        dict lappend ports $name [list $mode $setup $hold]
    }
    close $file
}
if {![dict size $ports]} {
    utl::error FLW 233 "port timing found no input ports"
}
dict for {name results} $ports {
    foreach index {1 2} check {setup hold} {
        if {![llength [lsearch -all -inline -not -index $index $results 0]]} {
            lappend untimed "$name ($check)"
        }
    }
}
if {[llength $untimed]} {
    utl::error FLW 234 "[llength $untimed] port checks untimed in every mode: [lrange $untimed 0 9]"
}
utl::info FLW 235 "[dict size $ports] input ports start setup and hold paths in [join [dict keys $::env(PORT_MODES)] { and }]"
