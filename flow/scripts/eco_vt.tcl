source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

# A metal-free ECO round on the routed database, timed on its own extracted parasitics. It changes
# only the threshold flavour of cells: the kit's L, R and SL versions of a cell have the same size
# and the same pin shapes, so no wire moves, and the parasitics that the repair reads stay those of
# the layout. It repairs setup, then data slew, then hold, in that order; each step keeps the slack
# of the others. The stage stops if any edit is more than a swap of flavour.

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

# SLEW

# A driver whose pin is over the limit takes the fastest flavour, if no setup path gets worse.
# (The faster flavour only shortens the driver's delay; its input capacitance is the same.)
proc fastest {master_name} {
    lassign [vt_base $master_name] base flavour
    if {$flavour eq "" || $flavour eq "SL"} {
        return ""
    }
    set db [ord::get_db]
    foreach candidate {SL L} {
        if {$candidate eq $flavour} break
        set master [$db findMaster $base$candidate]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return ""
}
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\)$)} $text]
    if {[llength $pins] < [sta::max_slew_violation_count]} {
        utl::error FLW 705 "read [llength $pins] of [sta::max_slew_violation_count] slew violations from the report"
    }
    return [lsort -unique $pins]
}
set swapped_for_slew 0
foreach pin [slew_violators] {
    set sta_pin [sta::find_pin $pin]
    foreach driver [sta::net_driver_pins [$sta_pin net]] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [fastest [[$inst getMaster] getName]]
        if {$master eq ""} continue
        $inst swapMaster $master
        incr swapped_for_slew
    }
}
utl::info FLW 702 "$swapped_for_slew drivers of over-limit pins made faster"
report_state "after slew repair"

# HOLD

# Along each path that misses hold, cells take a slower flavour, from the start of the path, until
# the end meets hold with the round's margin. A swap stands only if every setup path through the
# cell keeps the setup margin and no slew limit is newly broken.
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
set hold_swaps 0
set slews [sta::max_slew_violation_count]
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
        if {[get_property $endpoint slack_min] >= $eco_hold_margin} break
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        foreach master [slower [[$inst getMaster] getName]] {
            set previous [$inst getMaster]
            $inst swapMaster $master
            if {[get_property $pin slack_max] < $cts_setup_margin || [sta::max_slew_violation_count] > $slews} {
                $inst swapMaster $previous
                break
            }
            incr hold_swaps
            if {[get_property $endpoint slack_min] >= $eco_hold_margin} break
        }
    }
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
