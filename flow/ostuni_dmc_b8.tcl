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
