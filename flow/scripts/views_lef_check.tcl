source [file join [file dirname [info script]] common.tcl]

# The block's database gives the pins that the abstract must carry, and the abstract is read
# into a library of its own beside it.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_lef -library $::env(LEF)
set master [[ord::get_db] findMaster ostuni_dmc]
if {$master eq "NULL"} {
    utl::error FLW 321 "$::env(LEF) holds no macro ostuni_dmc"
}

set faults {}
proc fault {text} {
    lappend ::faults $text
}

# OUTLINE

set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
    fault "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"
}

# PINS

proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}

set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "no pin $name"
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        fault "$name is [$mterm getSigType] [$mterm getIoType], the block has [$bterm getSigType] [$bterm getIoType]"
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
        lappend abstract {*}[shapes [$mpin getGeometry]]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {![llength $abstract] || [lsearch -all -inline -not -index 0 $abstract M9] ne ""} {
            fault "supply pin $name has no shapes or shapes below M9"
        }
        continue
    }
    incr signals
    set block_shapes {}
    foreach bpin [$bterm getBPins] {
        lappend block_shapes {*}[shapes [$bpin getBoxes]]
    }
    if {$abstract ne [lsort $block_shapes]} {
        fault "$name has [lrange $abstract 0 1], the block [lrange [lsort $block_shapes] 0 1]"
        continue
    }
    lassign [lindex $abstract 0] layer x1 y1 x2 y2
    if {$x1 != [$die xMin] && $x2 != [$die xMax] && $y1 != [$die yMin] && $y2 != [$die yMax]} {
        fault "$name lies on no edge"
    }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fault "[llength [$master getMTerms]] pins, the block has [llength [$block getBTerms]]"
}
foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} {
        fault "no supply pin $supply"
    }
}

# OBSTRUCTIONS

# Every signal layer is blocked over the whole outline, so the top routes around the block.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 \
                && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no obstruction over the outline on $layer"
    }
}

if {[llength $faults]} {
    utl::error FLW 322 "[llength $faults] faults in [file tail $::env(LEF)]: [join [lrange $faults 0 9] {; }]"
}
utl::info FLW 323 "[file tail $::env(LEF)]: [expr {[$master getWidth] / double([$block getDefUnits])}] x\
    [expr {[$master getHeight] / double([$block getDefUnits])}] um, $signals signal pins on the edges, VDD and VSS,\
    M1 to M7 blocked"
