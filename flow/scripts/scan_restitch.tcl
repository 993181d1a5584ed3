# SCAN CHAINS BY LEAF

# The chains stitched at placement join flops on different leaves, and on hold each such link sees
# the unshared part of two clock paths. So the chains are stitched again on the built tree, leaf
# by leaf, and hold repair only has the links between leaves to mend.

# Net ahead of any buffers, and inverters too where asked
proc unbuffered_net {net {cells BUF|INV}} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp "^($cells)" [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_leaf {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        utl::error FLW 311 "the clock of [$inst getName] has no driver"
    }
    return [$driver getInst]
}

# Driver of a leaf buffer or clock gate
proc leaf_branch {leaf} {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
        set input [$leaf findITerm CLK]
    }
    return [[driver_of [$input getNet]] getInst]
}

# Leaves and their flops
set leaf_flops {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend leaf_flops [flop_leaf $inst] $inst
        incr flop_count
    }
}

# Links across leaves at placement
set all_flops [concat {*}[dict values $leaf_flops]]
set links_across 0
foreach flop $all_flops {
    set driver [driver_of [unbuffered_net [[$flop findITerm SI] getNet]]]
    if {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]] \
            && [flop_leaf [$driver getInst]] ne [flop_leaf $flop]} {
        incr links_across
    }
}

# Where repair put a buffer between a flop and the link that it drives, to keep the link's load
# off a critical net, the new link is taken from the same buffered net.
set scan_taps {}
set taps [lmap flop $all_flops {[$flop findITerm SI] getNet}]
set scan_out_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set buffer [$block findInst scan_out_${chain}_buffer]
    if {$buffer eq "NULL"} {
        utl::error FLW 314 "scan_out\[$chain\] has no buffer"
    }
    lappend scan_out_buffers $buffer
    lappend taps [[$buffer findITerm A] getNet]
}
foreach tap $taps {
    set driver [driver_of [unbuffered_net $tap BUF]]
    if {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        dict set scan_taps [$driver getInst] $tap
    }
}

# A flop whose data input comes straight from an untimed port is a synchroniser's first stage.
# A chain must not end on one, because the crossings check allows such a stage no load but the
# next stage.
set first_stages {}
foreach flop $all_flops {
    set net [unbuffered_net [[$flop findITerm D] getNet]]
    set slack [get_property [get_pins [$flop getName]/D] slack_max]
    if {[llength [$net getBTerms]] && ($slack eq "" || abs($slack) > 1e5)} {
        dict set first_stages $flop 1
    }
}

# CHAIN ORDER

# Leaves from the west, in even shares as at placement
set leaf_places {}
dict for {leaf flops} $leaf_flops {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [flop_center $flop] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    lappend leaf_places [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Leaves on one branch are kept together, so that a link between them shares its clock path up to
# the leaf buffers.
set branch_places {}
foreach entry $leaf_places {
    dict lappend branch_places [leaf_branch [lindex $entry 0]] [lindex $entry 2]
}
set leaf_places [lmap entry $leaf_places {
    list {*}$entry [mean [dict get $branch_places [leaf_branch [lindex $entry 0]]]]
}]
set sequence {}
foreach entry [lsort -real -index 1 $leaf_places] {
    foreach flop [dict get $leaf_flops [lindex $entry 0]] {
        lappend sequence [list $flop {*}$entry]
    }
}

# Within its share a chain runs south through the western half of its leaves and back north
# through the eastern half, branch by branch, so that both its ends lie near its north pins.
set chain_orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share [lrange $sequence [expr {$chain * $flop_count / $scan_chains}] \
        [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
    set parts {}
    set places {}
    foreach entry $share {
        lassign $entry flop leaf x y branch_y
        dict lappend parts $leaf $flop
        dict set places $leaf [list $leaf $x $y $branch_y]
    }
    set west {}
    set east {}
    set placed 0
    dict for {leaf flops} $parts {
        if {$placed < [llength $share] / 2} {
            lappend west [dict get $places $leaf]
        } else {
            lappend east [dict get $places $leaf]
        }
        incr placed [llength $flops]
    }
    set order {}
    set here [lrange [lindex [lsort -real -decreasing -index 2 $west] 0] 1 2]
    set west [lsort -real -decreasing -index 3 [lsort -real -decreasing -index 2 $west]]
    set east [lsort -real -increasing -index 3 [lsort -real -increasing -index 2 $east]]
    foreach entry [concat $west $east] {
        set pending [dict get $parts [lindex $entry 0]]
        while {[llength $pending]} {
            set best 0
            set best_distance Inf
            for {set index 0} {$index < [llength $pending]} {incr index} {
                lassign [flop_center [lindex $pending $index]] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flop [lindex $pending $best]
            set pending [lreplace $pending $best $best]
            lappend order $flop
            set here [flop_center $flop]
        }
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $order $index]]} break
    }
    if {$index < 0} {
        utl::error FLW 312 "scan chain $chain holds only first stages of synchronisers"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chain_orders $order
}
if {[llength [concat {*}$chain_orders]] != $flop_count} {
    utl::error FLW 315 "the new chains hold [llength [concat {*}$chain_orders]] of $flop_count scan flops"
}

# STITCHING

# New links and scan-out buffers
set old_nets {}
set links_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set previous_leaf ""
    foreach flop [lindex $chain_orders $chain] {
        set input [$flop findITerm SI]
        lappend old_nets [[$input getNet] getName]
        $input disconnect
        $input connect $previous
        if {[dict exists $scan_taps $flop]} {
            set previous [dict get $scan_taps $flop]
        } else {
            set previous [[$flop findITerm QN] getNet]
        }
        if {$previous eq "NULL"} {
            utl::error FLW 313 "[$flop getName] has no net on QN"
        }
        if {$previous_leaf ne "" && [flop_leaf $flop] ne $previous_leaf} {
            incr links_after
        }
        set previous_leaf [flop_leaf $flop]
    }
    set buffer [lindex $scan_out_buffers $chain]
    set input [$buffer findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    $buffer setLocation {*}[flop_center $flop]
}

# Old links left without loads
set removed_nets 0
set removed_cells 0
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    set driver [driver_of $net]
    if {$driver eq "" && [llength [$net getITerms]]} continue
    if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        lappend old_nets [[[[$driver getInst] findITerm A] getNet] getName]
        odb::dbInst_destroy [$driver getInst]
        incr removed_cells
    }
    odb::dbNet_destroy $net
    incr removed_nets
}

estimate_parasitics -placement
sta::worst_slack_cmd max
utl::info FLW 310 [format "%d scan flops on %d leaves restitched into %d chains: %d links across leaves, %d before" \
    $flop_count [dict size $leaf_flops] $scan_chains $links_after $links_across]
utl::info FLW 316 [format "%d synchroniser first stages kept off the chain ends, %d nets and %d cells of old links removed" \
    [dict size $first_stages] $removed_nets $removed_cells]
mark_step "scan chains by leaf"
