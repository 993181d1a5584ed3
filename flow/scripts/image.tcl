source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

# Cells and macros, and the signal and clock wires when asked: the power grid would hide them.
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
if {![info exists ::env(WIRES)]} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
foreach control {Instances/* "Misc/Detailed view"} {
    lappend options -display_option [list $control true]
}
save_image -width 800 {*}$options $::env(IMAGE)
