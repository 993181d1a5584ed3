source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

# A metal-free ECO round on the routed database, timed on its own extracted parasitics. It changes
# only the threshold flavour of cells: the kit's L, R and SL versions of a cell have the same size
# and the same pin shapes, so no wire moves, and the parasitics that the repair reads stay those of
# the layout. It repairs setup, then hold, keeping the setup margin and the slew limits. The slew
# misses left on long data wires need buffers, which a flavour cannot give. The stage stops if any
# edit is more than a swap of flavour.

set eco_hold_margin 3          ;# ps at FF, that the round leaves on hold

read_db $::env(INPUT_DB)
read_libraries {ss ff}
set_layer_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
read_flow_constraints $::env(SDC)

proc report_state {when} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    utl::info FLW 701 [format "%s: setup %.1f ps, hold %.1f ps, %d slew violations" $when \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew]
}

# Cell name without its flavour, and the flavour.
proc vt_base {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} {
        return [list $base $flavour]
    }
    return [list $master ""]
}

# Master and connections of every cell before the round.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [lindex [vt_base [[$inst getMaster] getName]] 0] {*}[$inst getLocation] [$inst getOrient] $nets]
}
set before {}
set masters {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_state "before"

# SETUP

# Swapping a master calls back into the global router, which crashes (signal 11 in
# GRouteDbCbk::instItermsDirty) unless an incremental global route is open. Its guides for the
# swapped cells' nets are renewed at the end, and no wire is touched.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
report_state "after setup repair"

# HOLD

# Along each path that misses hold, cells take a slower flavour, from the start of the path, until
# the end meets hold with the round's margin. A swap stands only if no pin of the cell falls below
# the setup margin (or its own slack, if it was below already), the worst setup slack is no worse
# and no slew limit is newly broken.
proc slower {master_name} {
    lassign [vt_base $master_name] base flavour
    set order {SL L R}
    set index [lsearch $order $flavour]
    if {$index < 0} {
        return {}
    }
    set db [ord::get_db]
    set masters {}
    foreach candidate [lrange $order [expr {$index + 1}] end] {
        set master [$db findMaster $base$candidate]
        if {$master ne "NULL"} {
            lappend masters $master
        }
    }
    return $masters
}
# Setup slack at each pin of a cell: its outputs carry the paths through it, and a register's data
# inputs its own setup check.
proc cell_setup {cell} {
    set slacks {}
    foreach pin [get_pins -of_objects $cell] {
        lappend slacks [get_property $pin slack_max]
    }
    return $slacks
}
proc setup_kept {before after} {
    global cts_setup_margin
    foreach old $before new $after {
        if {$new < min($old, $cts_setup_margin)} {
            return 0
        }
    }
    return 1
}
# Path ends go stale once a cell changes, so only names are kept across swaps.
proc hold_path_outputs {endpoint} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
    set pins {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}
set hold_swaps 0
set slews [sta::max_slew_violation_count]
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint $endpoints {
    set end_pin [sta::find_pin $endpoint]
    foreach pin_name [hold_path_outputs $end_pin] {
        set pin [sta::find_pin $pin_name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        foreach master [slower [[$inst getMaster] getName]] {
            if {[get_property $end_pin slack_min] >= $eco_hold_margin} break
            set previous [$inst getMaster]
            set setup_before [cell_setup [$pin instance]]
            set worst_before [sta::worst_slack_cmd max]
            $inst swapMaster $master
            if {![setup_kept $setup_before [cell_setup [$pin instance]]] || [sta::worst_slack_cmd max] < $worst_before
                    || [sta::max_slew_violation_count] > $slews} {
                $inst swapMaster $previous
                break
            }
            incr hold_swaps
        }
    }
    utl::info FLW 707 [format "%s: hold %.1f ps" $endpoint [get_property $end_pin slack_min]]
}
utl::info FLW 706 "$hold_swaps flavour swaps for hold"
report_state "after hold repair"

global_route -end_incremental

# CHECK

# Every cell is where it was, with the same connections and the same cell apart from its flavour.
set swaps 0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend faults "$name was added"
        continue
    }
    if {[dict get $before $name] ne [cell_state $inst]} {
        lappend faults "$name changed more than its flavour"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr swaps
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    lappend faults "cells were removed"
}
if {[llength $faults]} {
    utl::error FLW 703 "the round made more than flavour swaps: [join [lrange $faults 0 9] {; }]"
}
utl::info FLW 704 "$swaps cells changed flavour"
write_db $::env(OUTPUT_DB)
