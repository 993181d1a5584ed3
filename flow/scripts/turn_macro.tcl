source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $frame_master} {
        set before [$inst getBBox]
        set x [$before xMin]
        set y [$before yMin]
        set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        set after [$inst getBBox]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
        $inst setPlacementStatus FIRM
        utl::info FLW 210 "[$inst getName] turned to $orient"
        break
    }
}
write_db $::env(OUTPUT_DB)
