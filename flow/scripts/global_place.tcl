source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_libraries ss
read_flow_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

# NETLIST CLEAN-UP

set_dont_use $dont_use
remove_buffers
repair_tie_fanout [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
buffer_ports

mark_step "netlist clean-up"

# GLOBAL PLACEMENT

if {[llength [info procs placement_constraints]]} { placement_constraints }
global_placement -timing_driven -density $place_density -initial_place_max_iter 5
estimate_parasitics -placement
mark_step "global placement"

# SCAN CHAINS

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The RTL drives scan_out low. The tie and any buffers between it and the port go, and a
# buffer from the chain's last flop takes their place.
proc drive_scan_out {name last_flop from} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set removed {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 20 "$name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            lappend removed $inst
            break
        }
        if {![string match BUF* $master]} {
            utl::error FLW 21 "$name is driven by [$inst getName] ($master), not by a tie"
        }
        lappend removed $inst
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
            utl::error FLW 22 "the tie of $name drives other loads"
        }
    }
    set port_net [[$block findBTerm $name] getNet]
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            set inner [$iterm getNet]
            $iterm disconnect
            if {$inner ne "NULL" && $inner ne $port_net && ![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} {
                odb::dbNet_destroy $inner
            }
        }
        odb::dbInst_destroy $inst
    }
    # A bracket inside an instance name (scan_out[2]_buffer) is lost to the SPEF readers, which then
    # find neither the buffer nor its nets.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
        [string map {[ _ ] {}} $name]_buffer]
    lassign [location $last_flop] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $port_net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[location $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Chain i takes the i-th share of the flops from the west. It runs south along the west
# half of its strip and back north along the east half, so both ends lie at its north pins.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -increasing -index 2 [lrange $strip $half end]]]
    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }
    drive_scan_out scan_out\[$chain\] $inst $previous
}
global_connect
utl::info FLW 23 "$count scan flops stitched into $scan_chains chains"
mark_step "scan stitching"

# INPUT BUFFERS

# Global placement pulls an input's buffer towards its loads, up to 140 um from the pin, so the
# outside driver would drive that wire. Each goes back beside its pin, and repair then buffers
# the wire from there. The clock port keeps its own tree.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setLocation $x $y
            incr moved
        }
    }
}
utl::info FLW 24 "$moved input buffers placed beside their pins"
mark_step "input buffers"

check_constraints
write_db $::env(OUTPUT_DB)
