source [file join [file dirname [info script]] views_sta.tcl]

set corner $::env(CORNER)
set library [lindex [split [file tail $::env(LIBERTY)] .] 0]
read_libraries [list $corner]
read_liberty -corner $corner $::env(LIBERTY)
set model [get_lib_cells -quiet $library/ostuni_dmc]
if {$model eq ""} {
    puts "FAIL views-lib: $::env(LIBERTY) has no cell ostuni_dmc in a library $library"
    exit 1
}

# NETLIST

# The functional netlist must link with the Liberty views alone, and hold every cell of the
# layout that is not a fill, decap or tap cell.
read_verilog $::env(NETLIST)
link_design ostuni_dmc
set unresolved [lmap inst [get_cells *] {expr {[[$inst cell] liberty_cell] eq "NULL" ? [get_name $inst] : [continue]}}]
if {[llength $unresolved]} {
    puts "FAIL views-lib: [llength $unresolved] instances of $::env(NETLIST) have no Liberty cell, such as [lindex $unresolved 0]"
    exit 1
}
set layout 0
set section ""
set input [open $::env(DEF)]
while {[gets $input line] >= 0} {
    regexp {^(COMPONENTS|END COMPONENTS)} $line section
    if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+)} $line -> master]
            && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr layout
    }
}
close $input
if {[llength [get_cells *]] != $layout} {
    puts "FAIL views-lib: $::env(NETLIST) has [llength [get_cells *]] cells, the layout $layout besides fill, decap and taps"
    exit 1
}

# PORTS AND ARCS

set arcs {}
foreach set [$model timing_arc_sets] {
    if {[$set from] eq "NULL" || [[$set from] name] ne "clk"} continue
    dict lappend arcs [[$set to] name] [$set role]
}

# A port without arcs must be one that func leaves untimed: an input with no load, an output
# driven by a tie cell, or scan_en, which the mode holds low.
proc untimed {port} {
    if {[get_name $port] eq "scan_en"} {
        return 1
    }
    set net [get_nets -quiet [get_name $port]]
    if {$net eq ""} {
        return 1
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[get_property $port direction] eq "input"} {
        return [expr {![llength $pins]}]
    }
    foreach pin $pins {
        if {[get_property $pin direction] eq "output" && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return 0
        }
    }
    return 1
}

set faults {}
set timed 0
set waived {}
set names {}
foreach port [get_ports *] {
    set name [get_name $port]
    lappend names $name
    set direction [get_property $port direction]
    set pin [get_lib_pins -quiet $library/ostuni_dmc/$name]
    if {$pin eq ""} {
        lappend faults "no pin $name"
        continue
    }
    if {[get_property $pin direction] ne $direction} {
        lappend faults "$name is [get_property $pin direction] in the model"
    }
    if {$name eq "clk"} continue
    set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set needed [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set missing [lmap role $needed {expr {$role in $roles ? [continue] : $role}}]
    if {![llength $missing]} {
        incr timed
    } elseif {[llength $roles] == 0 && [untimed $port]} {
        lappend waived $name
    } else {
        lappend faults "$name has no [join $missing { or }] arc to clk"
    }
}
foreach pin [get_lib_pins $library/ostuni_dmc/*] {
    set name [get_name $pin]
    if {![$pin is_bus] && $name ni $names && $name ni {VDD VSS}} {
        lappend faults "the model has $name, the netlist not"
    }
}

if {[llength $faults]} {
    puts "FAIL views-lib: [file tail $::env(LIBERTY)] against [file tail $::env(NETLIST)]: [join [lrange $faults 0 9] {; }]"
    exit 1
}
puts "PASS views-lib: [file tail $::env(LIBERTY)] links with [file tail $::env(NETLIST)] ($layout cells, as in the layout),\
    [llength $names] ports of which $timed have their arcs to clk, untimed in func: [join $waived {, }]"
