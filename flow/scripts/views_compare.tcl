source [file join [file dirname [info script]] views_sta.tcl]

set period 909
set stage $::env(STAGE)
read_libraries ss

# Setup at an input counts back from the next clock edge to the latest arrival at the pin that
# meets it, and hold counts on from the edge to the earliest. Clock to output is the latest or
# the earliest arrival at the output. All count from the edge at the source of clk, ahead of
# its BUFx2 driver, the same in both sessions.
proc port_figure {port side} {
    global period
    set input [expr {[get_property $port direction] eq "input"}]
    set ends [find_timing_paths {*}[expr {$input ? "-from" : "-to"}] $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
    switch $input$side {
        1max { return [list setup [expr {$period - ($arrival + $slack)}] $slack] }
        1min { return [list hold [expr {$arrival - $slack}] $slack] }
        0max { return [list output [sta::time_sta_ui [$end data_arrival_time]] $slack] }
        0min { return [list min_output [sta::time_sta_ui [$end data_arrival_time]] $slack] }
    }
}

# SIGN-OFF TIMING

if {$stage eq "signoff"} {
    read_verilog $::env(NETLIST)
    link_design ostuni_dmc
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # The two least slack inputs and outputs of each edge
    set input [open $::env(PINS)]
    gets $input
    set found {}
    while {[gets $input line] >= 0} {
        lassign [split $line \t] name direction edge
        if {$name in {clk scan_en}} continue
        set figure [port_figure [get_ports $name] max]
        if {$figure ne ""} {
            dict lappend found "$edge $direction" [list $name {*}$figure]
        }
    }
    close $input
    set output [open $::env(SELECTION) w]
    foreach edge {north south east west} {
        foreach direction {input output} {
            if {![dict exists $found "$edge $direction"]} continue
            foreach entry [lrange [lsort -real -index 3 [dict get $found "$edge $direction"]] 0 1] {
                set name [lindex $entry 0]
                foreach figure [list [lrange $entry 1 end] [port_figure [get_ports $name] min]] {
                    lassign $figure kind value slack
                    puts $output [join [list $name $edge $kind [format %.1f $value] [format %.1f $slack]] \t]
                }
            }
        }
    }
    close $output
    exit
}

# MODEL IN A TEST TOP

read_liberty $::env(LIBERTY)
set buses {}
set bits {}
foreach pin [get_lib_pins ostuni_dmc_ss/ostuni_dmc/*] {
    set name [get_name $pin]
    if {$name in {VDD VSS}} continue
    if {[$pin is_bus]} {
        set widths [lmap bit [get_lib_pins ostuni_dmc_ss/ostuni_dmc/$name\[*\]] {
            regexp {\[(\d+)\]} [get_name $bit] -> index
            set index
        }]
        dict set buses $name [list [get_property $pin direction] [tcl::mathfunc::max {*}$widths]]
    } elseif {![regexp {\[} $name]} {
        dict set bits $name [get_property $pin direction]
    }
}
set top [file rootname $::env(TABLE)]_top.v
set stream [open $top w]
puts $stream "module views_top ([join [concat [dict keys $bits] [dict keys $buses]] {, }]);"
dict for {name direction} $bits {
    puts $stream "  $direction $name;"
}
dict for {name entry} $buses {
    lassign $entry direction msb
    puts $stream "  $direction \[$msb:0\] $name;"
}
puts $stream "  ostuni_dmc u_slice ([join [lmap name [concat [dict keys $bits] [dict keys $buses]] {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design views_top
file delete $top

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# COMPARISON TABLE

# write_timing_model leaves the 5% derates out of its arcs, so each port is timed again with the
# derates that the top applies to its own cells.
set input [open $::env(SELECTION)]
set rows {}
while {[gets $input line] >= 0} {
    lassign [split $line \t] name edge kind signoff slack
    set side [expr {$kind in {setup output} ? "max" : "min"}]
    set figure [port_figure [get_ports $name] $side]
    if {$figure eq ""} {
        puts "FAIL views-compare: the model times nothing at $name"
        exit 1
    }
    lappend rows [list $name $edge $kind $side $signoff [format %.1f [lindex $figure 1]]]
}
close $input
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set rows [lmap row $rows {
    list {*}$row [format %.1f [lindex [port_figure [get_ports [lindex $row 0]] [lindex $row 3]] 1]]
}]

# Setup, hold and clock to output are optimistic when shorter than sign-off's, and the earliest
# clock to output when longer.
set stream [open $::env(TABLE) w]
puts $stream ".. Generated by flow/scripts/views_compare.tcl from ostuni_dmc_ss.lib and the final netlist; do not edit."
puts $stream ""
puts $stream ".. list-table::"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - port"
puts $stream "     - edge"
puts $stream "     - figure"
puts $stream "     - sign-off (ps)"
puts $stream "     - model (ps)"
puts $stream "     - optimistic by (ps)"
puts $stream "     - model, derated (ps)"
puts $stream "     - optimistic by (ps)"
foreach row $rows {
    lassign $row name edge kind side signoff model derated
    puts $stream "   * - ``$name``"
    puts $stream "     - $edge"
    puts $stream "     - [dict get {setup setup hold hold output {clock to output} min_output {clock to output, min}} $kind]"
    puts $stream "     - $signoff"
    foreach figure [list $model $derated] {
        set optimism [expr {($kind eq "min_output" ? -1 : 1) * ($signoff - $figure)}]
        puts $stream "     - $figure"
        puts $stream "     - [expr {$optimism > 0 ? [format %.1f $optimism] : "none"}]"
    }
}
close $stream
puts "PASS views-compare: [llength $rows] figures in $::env(TABLE)"
