source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN

set die_size {360.0 180.36}      ;# um, trial outline before the derivative's RTL freeze
