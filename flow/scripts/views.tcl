source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)

# ABSTRACT

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
    exit
}

# TIMING MODEL

# write_timing_model counts the clock port's driving cell into every arc, which would make the
# block look faster at the top. The model is written from a copy of the SDC without it.
set corner $::env(CORNER)
set input [open $::env(SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $input] {}]
close $input
set sdc [file rootname $::env(OUTPUT)].sdc
set output [open $sdc w]
puts $output $constraints
close $output

read_libraries [list $corner]
set_layer_parasitics
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc
write_timing_model -library_name ostuni_dmc_$corner -cell_name ostuni_dmc $::env(OUTPUT)
file delete $sdc
