source [file join [file dirname [info script]] views_sta.tcl]

set stage $::env(STAGE)
source [file join [file dirname [info script]] port_timing.tcl]

# Setup at an input is the time from the latest arrival that meets the check to the next clock
# edge at the clock's source, and hold the earliest arrival that meets it. Both are taken at the
# pins that the port drives. An output gives its latest and earliest arrival. Every figure counts
# from the edge at the source of clk, ahead of its BUFx2 driver, the same in both sessions.
proc port_figures {name loads output period} {
    set figures {}
    foreach edge {rise fall} {
        if {$output ne ""} {
            foreach {kind side} {late max early min} {
                set time [arrival $output $edge $side]
                if {$time ne ""} {
                    lappend figures [list $name $kind $edge [format %.3f $time]]
                }
            }
            continue
        }
        lassign [required_times $loads $edge] late_limit early_limit
        set setup [expr {$late_limit eq "" ? "" : $period - $late_limit}]
        set hold $early_limit
        foreach kind {setup hold} {
            if {[set $kind] ne ""} {
                lappend figures [list $name $kind $edge [format %.3f [set $kind]]]
            }
        }
    }
    return $figures
}

proc write_figures {file figures} {
    set stream [open $file w]
    foreach figure $figures {
        puts $stream [join $figure \t]
    }
    close $stream
}

# DAMAGED MODELS

# The read-back is shown to fail on a copy of a model without the first input's setup arc, and
# on one whose first setup figure is 5 ps short.
if {$stage eq "damage"} {
    set input [open $::env(LIBERTY)]
    set lines [split [read $input] \n]
    close $input
    set first [lsearch -regexp $lines {timing_type : setup_rising}]
    if {$first < 0} {
        puts "FAIL views-compare: $::env(LIBERTY) has no setup arc to damage"
        exit 1
    }
    if {$::env(KIND) eq "no_arc"} {
        set lines [lreplace $lines [expr {$first - 2}] [expr {$first + 3}]]
    } else {
        set line [lindex $lines [expr {$first + 1}]]
        regexp {values\("([-0-9.]+)"\)} $line -> value
        set lines [lreplace $lines [expr {$first + 1}] [expr {$first + 1}] \
            [string map [list $value [format %.3f [expr {$value - 5}]]] $line]]
    }
    set stream [open $::env(OUTPUT) w]
    puts -nonewline $stream [join $lines \n]
    close $stream
    exit
}

# SIGN-OFF TIMING

if {$stage eq "signoff"} {
    read_libraries [list $::env(CORNER)]
    read_verilog $::env(NETLIST)
    link_design ostuni_dmc
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    sta::find_timing_cmd 1
    set period [get_property [get_clocks clk] period]
    set figures {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name eq "clk"} continue
        if {[get_property $port direction] eq "input"} {
            set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
            set figures [concat $figures [port_figures $name $loads "" $period]]
        } else {
            set figures [concat $figures [port_figures $name {} [sta::get_port_pin $port] $period]]
        }
    }
    write_figures $::env(FIGURES) $figures
    puts "PASS views-compare: [llength $figures] sign-off figures at $::env(CORNER) in $::env(FIGURES)"
    exit
}

# MODEL IN A TEST TOP

if {$stage eq "model"} {
    set corner $::env(CORNER)
    read_libraries [list $corner]
    read_liberty -corner $corner -max $::env(LATE)
    read_liberty -corner $corner -min $::env(EARLY)
    set ports {}
    foreach pin [get_lib_pins ostuni_dmc_${corner}_late/ostuni_dmc/*] {
        set name [get_name $pin]
        if {[$pin is_bus]} {
            set indices [lmap bit [get_lib_pins ostuni_dmc_${corner}_late/ostuni_dmc/$name\[*\]] {
                regexp {\[(\d+)\]} [get_name $bit] -> index
                set index
            }]
            dict set ports $name [list [get_property $pin direction] [tcl::mathfunc::max {*}$indices]]
        } elseif {![regexp {\[} $name]} {
            dict set ports $name [list [get_property $pin direction] -1]
        }
    }
    set top [file rootname $::env(FIGURES)]_top.v
    set stream [open $top w]
    puts $stream "module views_top ([join [dict keys $ports] {, }]);"
    dict for {name entry} $ports {
        lassign $entry direction msb
        puts $stream "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
    }
    puts $stream "  ostuni_dmc u_slice ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $top
    link_design views_top
    file delete $top

    # The top's own constraints, as the integration notes give them. The model's arcs already
    # carry the sign-off derates, so the top derates the slice by 1.0.
    set period 909
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_clock_uncertainty -setup 27 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 5 [all_outputs]
    set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 0 -clock clk [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */ostuni_dmc]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */ostuni_dmc]
    sta::find_timing_cmd 1
    set figures {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name eq "clk"} continue
        if {[get_property $port direction] eq "input"} {
            set figures [concat $figures [port_figures $name [get_pins u_slice/$name] "" $period]]
        } else {
            set figures [concat $figures [port_figures $name {} [sta::get_port_pin $port] $period]]
        }
    }
    write_figures $::env(FIGURES) $figures
}

# COMPARISON

# A model figure shorter than sign-off's is optimistic for setup, hold and the latest clock to
# output, and a longer one for the earliest. A rounding step of the Liberty text is allowed.
if {$stage eq "model"} {
    set edges {}
    set input [open $::env(PINS)]
    gets $input
    while {[gets $input line] >= 0} {
        lassign [split $line \t] name direction edge
        dict set edges $name $edge
    }
    close $input
    set model {}
    foreach figure $figures {
        dict set model [lrange $figure 0 2] [lindex $figure 3]
    }
    set faults {}
    set summary {}
    set input [open $::env(SIGNOFF)]
    while {[gets $input line] >= 0} {
        lassign [split $line \t] name kind edge signoff
        set key [list $name $kind $edge]
        if {![dict exists $model $key]} {
            lappend faults "the model times no $edge $kind at $name"
            continue
        }
        set difference [expr {[dict get $model $key] - $signoff}]
        set pessimism [expr {$kind eq "early" ? -$difference : $difference}]
        if {$pessimism < -0.01} {
            lappend faults "the model is optimistic by [format %.3f [expr {-$pessimism}]] ps in $edge $kind at $name"
        }
        set group [list [dict get $edges $name] $kind]
        if {![dict exists $summary $group]} {
            dict set summary $group [list {} $pessimism $name $pessimism]
        }
        lassign [dict get $summary $group] names largest at smallest
        if {$pessimism > $largest} {
            lassign [list $pessimism $name] largest at
        }
        dict set summary $group [list [lsort -unique [list {*}$names $name]] $largest $at [expr {min($smallest, $pessimism)}]]
    }
    close $input
    set stream [open $::env(REPORT) w]
    dict for {group entry} $summary {
        lassign $entry names largest at smallest
        puts $stream [join [list $corner {*}$group [llength $names] [format %.2f $smallest] [format %.2f $largest] $at] \t]
    }
    close $stream
    if {[llength $faults]} {
        puts "FAIL views-compare: [llength $faults] figures at $corner, such as [join [lrange $faults 0 4] {; }]"
        exit 1
    }
    puts "PASS views-compare: [llength [dict keys $model]] model figures at $corner match sign-off or exceed it,\
        at most by [format %.2f [tcl::mathfunc::max {*}[lmap entry [dict values $summary] {lindex $entry 1}]]] ps\
        and at least by [format %.2f [tcl::mathfunc::min {*}[lmap entry [dict values $summary] {lindex $entry 3}]]] ps"
}

# INTEGRATION NOTES TABLE

if {$stage eq "table"} {
    set rows {}
    foreach report $::env(REPORTS) {
        set input [open $report]
        while {[gets $input line] >= 0} {
            lappend rows [split $line \t]
        }
        close $input
    }
    set rows [lsort -command {apply {{a b} {
        foreach index {0 1} {
            set compare [string compare [lindex $a $index] [lindex $b $index]]
            if {$compare} {
                return [expr {$index == 0 ? -$compare : $compare}]
            }
        }
        set order {setup 0 hold 1 late 2 early 3}
        return [expr {[dict get $order [lindex $a 2]] - [dict get $order [lindex $b 2]]}]
    }}} $rows]
    set stream [open $::env(TABLE) w]
    puts $stream ".. Generated by flow/scripts/views_compare.tcl from the comparison of the timing models with\
        sign-off timing; do not edit."
    puts $stream ""
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream ""
    puts $stream "   * - corner"
    foreach heading {edge figure ports "least pessimism (ps)" "largest pessimism (ps)" at} {
        puts $stream "     - $heading"
    }
    foreach row $rows {
        lassign $row corner edge kind count smallest largest name
        puts $stream "   * - [string toupper $corner]"
        puts $stream "     - $edge"
        puts $stream "     - [dict get {setup setup hold hold late {clock to output, latest} early {clock to output, earliest}} $kind]"
        puts $stream "     - $count"
        puts $stream "     - $smallest"
        puts $stream "     - $largest"
        puts $stream "     - ``$name``"
    }
    close $stream
}
