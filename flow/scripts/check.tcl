source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}
proc fault {message} {
    lappend ::faults $message
    utl::warn FLW 200 $message
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# OUTLINE

lassign $die_size die_width die_height
if {abs([um [$die dx]] - $die_width) > 1e-3 || abs([um [$die dy]] - $die_height) > 1e-3} {
    fault [format "die is %.3f x %.3f um, not the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
}
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(SYNTH_DB)
set area 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
utl::info FLW 209 [format "utilization of the synthesized netlist in the frozen core: %.3f" $utilization]

# MACROS

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
set rows [lmap row [$block getRows] {$row getBBox}]
set keepout [expr {round($macro_halo * $dbu)}]
dict for {master insts} $macros {
    foreach inst $insts {
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [$halo xMin] < $keepout || [$halo yMin] < $keepout || [$halo xMax] < $keepout || [$halo yMax] < $keepout} {
            fault "[$inst getName] has no keep-out of $macro_halo um"
        }
        set box [$inst getBBox]
        foreach row $rows {
            if {[$row xMin] < [$box xMax] + $keepout - 1 && [$row xMax] > [$box xMin] - $keepout + 1 &&
                [$row yMin] < [$box yMax] + $keepout - 1 && [$row yMax] > [$box yMin] - $keepout + 1} {
                fault "a row enters the keep-out of [$inst getName]"
                break
            }
        }
    }
}

# Frame banks: a column of two macros, south one flush with the core's south edge, north one
# mirrored about X and flush with the north edge. Pairs face each other across a channel.
set columns {}
foreach inst [dict get $macros $frame_master] {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
set widest 0
for {set index 1} {$index < [llength $column_x]} {incr index} {
    set gap [expr {[lindex $column_x $index] - [lindex $column_x [expr {$index - 1}]]}]
    if {$gap > $widest} {
        set widest $gap
        set spine $index
    }
}

# The west group runs east-facing, west-facing and so on from the west; the east group is its mirror.
set east_count [expr {[llength $column_x] - $spine}]
foreach x $column_x index [lsearch -all $column_x *] {
    set bank [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    if {[llength $bank] != 2} {
        fault "the frame column at [um $x] um holds [llength $bank] macros"
        continue
    }
    lassign $bank south north
    if {$index < $spine} {
        set east [expr {$index % 2 == 0}]
    } else {
        set east [expr {($east_count - 1 - ($index - $spine)) % 2 == 1}]
    }
    set expected [expr {$east ? {MY R180} : {R0 MX}}]
    if {[list [$south getOrient] [$north getOrient]] ne $expected} {
        fault "frame column at [um $x] um is oriented [$south getOrient]/[$north getOrient], planned $expected"
    }
    if {[[$south getBBox] yMin] != [$core yMin] || [[$north getBBox] yMax] != [$core yMax]} {
        fault "frame column at [um $x] um is not flush with the core's south and north edges"
    }
}
foreach inst [dict get $macros $table_master] {
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] xMax] > [lindex $column_x 0]} {
        fault "[$inst getName] is not in the west region facing west"
    }
}
# Writeback buffers: a stack from the south-east corner of the core, pins west. Each stands at
# most one macro step (rows and M4 tracks in common) above the one below.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_pitch [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]
lassign [list $row_height $pin_pitch] a b
while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
}
set macro_step [expr {$row_height * $pin_pitch / $a}]
set top [$core yMin]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $macros $writeback_master]] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$core xMax] - [$box xMax] >= $site_width || [$box yMin] - $top >= $macro_step} {
        fault "[$inst getName] is not in the south-east stack facing west"
    }
    set top [$box yMax]
}

# PORTS

foreach {pattern edge} {req_* west rsp_* east mem_* south clk north rst_n north scan_* north} {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set on [dict get [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
        if {!$on} {
            fault "[$bterm getName] is not on the $edge edge"
        }
    }
}

# SCAN CHAINS

# From each scan input, follow the net through buffers to the next scan flop's SI, and from
# its QN on, until the chain reaches its scan output.
proc next_stop {net} {
    set stops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend stops $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $stops
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set shortest [expr {$flops / $scan_chains}]
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set stops [next_stop $net]
        if {[llength $stops] != 1} {
            fault "chain $chain forks or ends after $length flops"
            break
        }
        set stop [lindex $stops 0]
        if {$stop eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $stop]} {
            fault "chain $chain ends at $stop"
            break
        }
        incr length
        set net [[$stop findITerm QN] getNet]
        if {$net eq "NULL" || $length > $flops} {
            fault "chain $chain is open or loops"
            break
        }
    }
    if {$length < $shortest || $length > $shortest + 1} {
        fault "chain $chain has $length flops, planned $shortest or [expr {$shortest + 1}]"
    }
    incr stitched $length
}
if {$stitched != $flops} {
    fault "the chains hold $stitched of $flops scan flops"
}

# ROUTING LAYERS

set tech [[ord::get_db] getTech]
set highest [[$tech findLayer M7] getRoutingLevel]
foreach layer $signal_layers {
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > $highest} {
        fault "signal layer $layer is outside M1 to M7"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                fault "[$bterm getName] has a pin above M7"
            }
        }
    }
}

if {[llength $faults]} {
    utl::error FLW 201 "[llength $faults] faults in [file tail $::env(INPUT_DB)]"
}
utl::info FLW 202 [format "utilization %.3f, %d macros as planned, %d chains of %d to %d flops" \
    $utilization [llength [concat {*}[dict values $macros]]] $scan_chains $shortest [expr {$shortest + 1}]]
