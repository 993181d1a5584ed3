# CLOCK TREE

set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_wire_layer M5
# Leaves of 40 registers (runs/12) read 26 to 45 ps at TT on estimated wires but up to 75 ps once
# routed, since the router lays leaf nets on M2 and M3; leaves of 24 read at most 27.5 ps.
set sink_cluster_size 24
set sink_cluster_diameter 25          ;# um, to keep the leaves within the typical slew limit
set leaf_span_limit 40                ;# um, half perimeter of a leaf's registers, over which the leaf is cut
set pad_delay_ss 25                   ;# ps, of one clock buffer driving another beside it
set pad_delay_ff 15
set gate_group_distance 12            ;# um, between clock gates that share a chain
set gate_feed_slew 60                 ;# ps at the clock input, at the slowest corner, over which a group of gates may get a buffer
set gate_feed_setup 30                ;# ps at SS, enable setup slack under which such a group gets it
set gate_pad_rounds 3
set leaf_late_limit 15                ;# ps, late on the mean at SS or FF before a leaf moves
set leaf_wire_limit 40                ;# um, from a leaf to its branch before the leaf moves
set leaf_move_gain 20                 ;# um, that a move must take off the leaf's wire
set leaf_trim_limit 15                ;# ps, early on the mean at SS or FF before a leaf is padded
set leaf_trim_rounds 3
set macro_clock_lead 60               ;# ps, SRAM clock ahead of its bank registers, at FF
set macro_pad_delay 15                ;# ps at FF, of one clock buffer ahead of an SRAM
set macro_setup_target 40             ;# ps at SS, input slack that the SRAM clock trim aims at
set macro_hold_floor 20               ;# ps at FF, input hold that the trim leaves
set macro_trim_rounds 8
set clock_slew_limit 60               ;# ps at TT

# REPAIR AFTER THE TREE

set cts_setup_margin 5
set hold_margin 8
set route_setup_margin 15             ;# repair at global route, over the gate's margin
set route_hold_margin 12              ;# the worst fall of FF hold from global route to routing, runs/09
set hold_max_buffer_percent 30

# GLOBAL ROUTE

# Over the bank columns only M6 runs east to west, and the release 1.3 netlist's response and drain
# buses cross the east column there. On the runs/21 clock-tree database the stock M5 to M7 adjustments
# (0.15, 0.15, 0.1) left 5,955 overflow before the congestion iterations, all horizontal over the
# macro columns, and the 30 iterations' detours read -147 ps of setup before repair. With 0.1, 0.05
# and 0.05 there the route ended with no overflow in 143 s and read -59.1 ps (runs/22). M5 and M7
# carry 1% to 10% of their tracks, and M2 to M4, where the cells' pins are, keep their margins.
set route_adjustment {M2 0.3 M3 0.25 M4 0.2 M5 0.1 M6 0.05 M7 0.05}
set route_congestion_iterations 30
set route_max_overflow 0              ;# GCell overflow allowed after the last iteration
set route_repair_rounds 4             ;# repairs after the first, while the incremental route leaves the gate closed

# DETAILED ROUTE

set route_end_iteration 64
set route_max_violations 0

# FILL

set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# VIEWS

set view_corners {ss tt ff}

# GATE FOR DETAILED ROUTING

# runs/09: the worst 200 endpoints moved -8.6 to +60.7 ps in setup at SS (mean +7.3) and -11.2 to
# +13.7 ps in hold at FF (mean +1.4) from global route to the routed parasitics.
set route_gate_setup_margin 10        ;# ps at SS, func, on global-route parasitics
set route_gate_endpoints 200

# ECO ROUTE

set eco_route_attempts 2
