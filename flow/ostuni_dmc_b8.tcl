source [file join [file dirname [info script]] settings.tcl]

# MACHINE

# The derivative is built beside the six-bank slice on a shared machine.
set threads 4

# FLOORPLAN

# Fixed at the derivative's RTL freeze: 52% of the first synthesis's 35,933 um2 of cells and
# macros, 2:1, with the core height kept on the 2.16 um macro step of the released outline.
set die_size {374.166 191.16}      ;# um

# GATE FOR DETAILED ROUTING

# Setup margin at SS by path class, on global-route parasitics. Classes that cross the die take
# the worst fall of the released slice's routes until the derivative's own drift report exists.
set route_gate_local_margin 10
set route_gate_class_margins {
    {u_decoder u_crossbar} 25
    {u_fill u_crossbar} 25
    {u_crossbar u_response} 25
    {u_alloc u_writeback} 25
    {u_writeback u_alloc} 25
    {u_writeback u_decoder} 25
    {u_alloc u_fill} 25
    {u_writeback u_fill} 25
    {u_alloc u_response} 25
    {u_response u_decoder} 25
}

# PLACEMENT

# Global placement pulled the west banks' output registers to the spine, 100 um from their frame
# macros, and some input registers of the banks beside it. Every bank register that serves a
# single frame macro pin (the output register of a read data pin, the column write and fill
# registers of a write data pin) is therefore placed and fixed in the row of its pin, against the
# macro's halo. A fenced region would do the same, but global placement counts every placement
# blockage in each region's own density, so the regions never converged with the floorplan's pocket
# blockages in place.
set pin_register_depth 3           ;# cells between a write data pin and its registers

proc pin_registers {iterm} {
    global pin_register_depth
    set found {}
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend found [$load getInst]
            }
        }
        return $found
    }
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < $pin_register_depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc placement_constraints {} {
    global frame_master macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach [expr {round($macro_halo * $dbu) + [[[lindex [$block getRows] 0] getSite] getWidth]}]

    # fixed cells by row, to keep clear of the tap and end cells
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    # data pins and their registers; a register found from more than one pin (a select) stays free
    set macros {}
    set uses {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $frame_master} continue
        set pins {}
        foreach iterm [$macro getITerms] {
            if {![regexp {^(rd_out|wd_in)} [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            set pin_x [$pin xMin]
            set registers [pin_registers $iterm]
            foreach inst $registers {
                dict incr uses $inst
            }
            lappend pins [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $registers]
        }
        lappend macros [list $macro $pin_x $pins]
    }

    set placed 0
    foreach entry $macros {
        lassign $entry macro pin_x pins
        set box [$macro getBBox]
        set east [expr {$pin_x - [$box xMin] > [$box xMax] - $pin_x}]

        # rows of the channel on the pin side
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$east ? [$row_box xMin] >= [$box xMax] && [$row_box xMin] <= [$box xMax] + $reach
                       : [$row_box xMax] <= [$box xMin] && [$row_box xMax] >= [$box xMin] - $reach} {
                lappend rows [list [$row_box yMin] $row]
            }
        }
        set rows [lsort -integer -index 0 $rows]
        if {[llength $rows] < 2} {
            utl::error FLW 26 "no rows beside the data pins of [$macro getName]"
        }
        set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

        set last -1
        foreach entry [lsort -integer -index 0 $pins] {
            lassign $entry y registers
            set registers [lmap inst $registers {expr {[dict get $uses $inst] == 1 ? $inst : [continue]}}]
            if {![llength $registers]} continue
            set index 0
            while {$index < [llength $rows] - 1 && [lindex $rows [expr {$index + 1}] 0] <= $y - $row_height / 2} {
                incr index
            }
            set index [expr {max($index, $last + 1)}]
            if {$index >= [llength $rows]} {
                utl::error FLW 26 "the rows beside [$macro getName] are full"
            }
            set last $index
            lassign [lindex $rows $index] row_y row
            set row_box [$row getBBox]
            set named [lsort -dictionary -index 0 [lmap inst $registers {list [$inst getName] $inst}]]
            foreach inst [lmap pair $named {lindex $pair 1}] {
                set width [[$inst getMaster] getWidth]
                set x [expr {$east ? [$row_box xMin] : [$row_box xMax] - $width}]
                set moved 1
                while {$moved} {
                    set moved 0
                    foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                        lassign $span left right
                        if {$x < $right && $left < $x + $width} {
                            set x [expr {$east ? $right : $left - $width}]
                            set moved 1
                        }
                    }
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                dict lappend taken $row_y [list $x [expr {$x + $width}]]
                incr placed
            }
        }
    }
    if {!$placed} {
        utl::error FLW 26 "no bank register found beside the frame macros"
    }
    utl::info FLW 25 "$placed bank registers fixed beside their frame macros' data pins"
}
