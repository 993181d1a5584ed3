source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

# Cells and macros only: the power grid would hide them.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
foreach control {Instances/* "Misc/Detailed view"} {
    lappend options -display_option [list $control true]
}
save_image -width 800 {*}$options $::env(IMAGE)
