source [file join [file dirname [info script]] views_sta.tcl]

# The physical netlist keeps fill, decap and tap cells with their supplies for LVS. They link as
# black boxes here, and every component of the layout must be found.
read_libraries ss
read_verilog $::env(NETLIST)
link_design ostuni_dmc
set cells [llength [get_cells *]]

set layout ""
set input [open $::env(DEF)]
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> layout]} break
}
close $input
if {$layout eq ""} {
    puts "FAIL views-netlist: $::env(DEF) has no COMPONENTS section"
    exit 1
}
if {$cells != $layout} {
    puts "FAIL views-netlist: [file tail $::env(NETLIST)] has $cells cells, the layout $layout"
    exit 1
}
puts "PASS views-netlist: [file tail $::env(NETLIST)] has the layout's $cells cells"
