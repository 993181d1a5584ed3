source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff}
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1

foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
read_flow_constraints $::env(SDC)

proc worst {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# The ECO route moves the parasitics of the nets around its edits, and left setup at -0.2 ps at SS
# in runs/17. Setup is mended here by swapping cells to a faster threshold voltage alone. The cells
# of the three threshold voltages share their footprint, pins and blockages and differ only in
# their implant layers, so a swap leaves every wire in place.
#
# The resizer takes the wires off the nets of a cell that it swaps, so it only chooses the swaps,
# in a session of its own (STEP=choose). The swaps are then made on the database as it was read
# (STEP=apply).
set swaps_file $::env(SWAPS)
set eco_vt_setup_margin 5             ;# ps at SS, on the routed parasitics

# CHOOSE

if {$::env(STEP) eq "choose"} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    if {[worst max] < $eco_vt_setup_margin} {
        global_route -start_incremental
        repair_timing -setup -setup_margin $eco_vt_setup_margin -sequence vt_swap -skip_pin_swap \
            -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
    }
    set output [open $swaps_file.new w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            utl::error FLW 634 "the repair added $name"
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $masters $name]} {
            puts $output [list $name $master]
        }
    }
    close $output
    file rename -force $swaps_file.new $swaps_file
    exit
}

# APPLY

proc base_master {name} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $name {}]
}
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [base_master [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient] $nets]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend wired $net
    }
}
set setup_before [worst max]
set hold_before [worst min]

set input [open $swaps_file]
set swaps [split [string trim [read $input]] "\n"]
close $input
if {[info exists ::env(FAULT)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R"} break
    }
    lappend swaps [list [$inst getName] AND2x4_ASAP7_75t_R]
}
foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

set faults {}
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [cell_state $inst]} {
        lappend faults "[$inst getName] changed other than its threshold voltage"
    }
}
foreach net $wired {
    if {[$net getWire] eq "NULL"} {
        lappend faults "[$net getName] lost its wires"
    }
}
if {[llength $faults]} {
    utl::error FLW 631 "[llength $faults] edits need new wires: [join [lrange $faults 0 9] {; }]"
}

set setup_after [worst max]
set hold_after [worst min]
utl::info FLW 630 [format "%d cells swapped, setup %.1f to %.1f ps, hold %.1f to %.1f ps, on the routed parasitics" \
    [llength $swaps] $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
    utl::warn FLW 632 "the routed database still misses timing after the threshold voltage swaps"
}
write_db $::env(OUTPUT_DB)
