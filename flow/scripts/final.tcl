source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# DATABASE AND NETLISTS

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
check_placement -verbose
check_macros
check_supplies
write_db $::env(OUTPUT_DB).new
write_def $::env(DEF)
write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd [file rootname $::env(NETLIST)]_power.v
mark_step "database and netlists"

# PARASITICS

# The kit has one set of extraction rules, so a single SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
mark_step "extraction"

# TOP STRAPS

# The supply's feed points lie on these.
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [format "%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]]
        }
    }
    utl::info FLW 501 "$net M9 straps at x = [lsort -real -unique $straps] um"
}

file rename -force $::env(OUTPUT_DB).new $::env(OUTPUT_DB)
