source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
read_libraries {ss ff}
read_flow_constraints $::env(SDC)
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Latest rising arrival of the clock at a pin, in ps, at one corner
proc clock_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] && $path_corner eq $corner} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrival
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SINKS OUTSIDE THE REGISTER TREE

# The tree builder gives SRAMs and clock gates a tree of their own and balances it badly against
# the registers. So the registers get a root buffer of their own, and the gates and SRAMs are set
# against them by delay chains once the trees are built.
set macro_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_regs]
set root_location [list [$port_box xMin] [expr {[[$block getCoreArea] yMax] - [[$root getMaster] getHeight]}]]
$root setLocation {*}$root_location
$root setPlacementStatus PLACED
set register_root [odb::dbNet_create $block clk_regs_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $register_root
foreach iterm $register_pins {
    $iterm disconnect
    $iterm connect $register_root
}

# The gates get a root buffer of their own, so that the register root has the port's net to
# itself. Synthesis gives them the smallest gate, which took 70 to 90 ps to drive the wire to the
# top of its tree. A larger one has the same clock pin load.
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_port]
$port_root setLocation {*}$root_location
$port_root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_root]
foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $root_net
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $clock_gate_cell]
}
[$port_root findITerm A] connect $clock_net
[$port_root findITerm Y] connect $root_net
utl::info FLW 301 "[llength $register_pins] registers, [llength $gate_pins] clock gates and [llength $macro_pins] SRAMs on the clock"

# REGISTER AND GATED TREES

set gated_nets [lmap iterm $gate_pins {[[$iterm getInst] findITerm GCLK] getNet}]
repair_clock_inverters

# The builder moves branch buffers that fall on an SRAM out to the channels between the macros,
# often tens of microns from their leaves. Without that they land on the SRAMs, and detailed
# placement then moves them to the nearest rows at the macro's edge.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    -dont_use_dummy_load -no_obstruction_aware \
    -clk_nets [join [lmap net [list $register_root {*}$gated_nets] {$net getName}]]

# The builder moves the root buffer to the top of its tree, which leaves the port's weak driver
# a trunk across half the die. The root goes back under the pin and drives the trunk itself. The
# gates' root moves to the trunk's end, beside the top of the register tree, so that the gates
# are fed from the middle of the die and share the trunk with the registers. Clock nets are
# repaired only once the gates' root is in place.
$root setLocation {*}$root_location
foreach iterm [$register_root getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_top [$iterm getInst]
    }
}
[$port_root findITerm A] disconnect
[$port_root findITerm A] connect $register_root
$port_root setLocation {*}[$tree_top getLocation]

# Each gated tree starts with a root buffer that only repeats its gate. The gate drives the
# branches itself, which takes one buffer out of every gated register's clock and moves the gate's
# clock later, towards the registers that launch its enable.
foreach net $gated_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
    set branch_net [[[lindex $loads 0] findITerm Y] getNet]
    foreach iterm [$branch_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy [lindex $loads 0]
    odb::dbNet_destroy $branch_net
}

# LONG LEAVES

# The builder's clusters keep to the size but not always to the diameter: in runs/12 the registers
# of a crossbar channel, which stand in one column beside the SRAMs, made leaves 85 to 152 um tall,
# and those leaves broke the clock-pin slew limit by up to 115 ps once routed. The router lays
# leaf nets on the signal layers, where the estimate's clock wire does not hold. Each leaf whose
# registers span more than the limit (half perimeter) is cut at the median of its longer side
# until every part keeps to it; each part gets a leaf buffer of the same cell at its centre, fed
# from the leaf's own input net.
proc sink_span {iterms} {
    set xs [lmap iterm $iterms {[$iterm getBBox] xCenter}]
    set ys [lmap iterm $iterms {[$iterm getBBox] yCenter}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $dx $dy]
}
proc cut_sinks {iterms limit} {
    lassign [sink_span $iterms] dx dy
    if {[llength $iterms] < 2 || $dx + $dy <= $limit} {
        return [list $iterms]
    }
    set keyed [lmap iterm $iterms {
        set box [$iterm getBBox]
        list [expr {$dx >= $dy ? [$box xCenter] : [$box yCenter]}] $iterm
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    return [concat [cut_sinks [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] $limit] \
        [cut_sinks [lmap pair [lrange $keyed $half end] {lindex $pair 1}] $limit]]
}
set dbu [$block getDbUnitsPerMicron]
set leaf_cuts 0
set cut_leaves 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set pins [lmap iterm $sinks {list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]
    if {![llength $sinks] || [llength [lsearch -all -inline -not -glob $pins {SDFH* CLK}]]} continue
    set parts [cut_sinks $sinks [expr {$leaf_span_limit * $dbu}]]
    if {[llength $parts] < 2} continue
    incr cut_leaves
    set index 0
    foreach part $parts {
        set x [expr {int([mean [lmap iterm $part {[$iterm getBBox] xCenter}]])}]
        set y [expr {int([mean [lmap iterm $part {[$iterm getBBox] yCenter}]])}]
        if {$index == 0} {
            $inst setLocation $x $y
        } else {
            set name "[$inst getName]_cut$index"
            set buffer [odb::dbInst_create $block [$inst getMaster] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [[$inst findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
            incr leaf_cuts
        }
        incr index
    }
}
utl::info FLW 317 "$cut_leaves leaves over $leaf_span_limit um cut into $leaf_cuts more"
detailed_placement
mark_step "clock trees"

set clock_port_net $clock_net
set clock_net $root_net

# SRAM FEEDS

# An SRAM's bank registers drive its inputs directly or through a few buffers and gates.
proc bank_registers {inst} {
    set found {}
    set seen {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
            lappend found "[$source getName]/CLK"
        } elseif {$depth < 3} {
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [list [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Each SRAM is fed by a buffer of its own beside the top of the register tree, so that the SRAMs'
# long wires stay off the gates' root net. The clock nets are buffered here, before the gates and
# leaves are levelled, because the repair buffers shift the gates' arrivals.
set macro_leads {}
foreach iterm $macro_pins {
    set name "clkbuf_sram_[llength $macro_leads]"
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    $feed setLocation {*}[$tree_top getLocation]
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$feed findITerm A] connect $clock_net
    [$feed findITerm Y] connect $net
    $iterm connect $net
    set registers [bank_registers [$iterm getInst]]
    if {![llength $registers]} {
        utl::error FLW 303 "no bank registers found for [[$iterm getInst] getName]"
    }
    lappend macro_leads [list $iterm $registers]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::worst_slack_cmd max

# Registers behind a net of the tree, through buffers and, unless told not to, through gates
proc registers_below {net {through_gates 1}} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match SDFH* $name]} {
                lappend found $iterm
            } elseif {[string match BUF* $name]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name] && $through_gates} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

# A chain of clock buffers between sinks and their clock net, beside the first sink
proc delay_clock {iterms count} {
    global block clock_buffer pad_count
    set box [[lindex $iterms 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    for {set index 0} {$index < $count} {incr index} {
        set name "clkpad_${pad_count}"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        set source [[lindex $iterms 0] getNet]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        incr pad_count
    }
}

# Clock buffers that best level sinks that are early by the given ps at SS and FF
proc pads_for {early_ss early_ff} {
    global pad_delay_ss pad_delay_ff
    set best 0
    set best_error [expr {max(abs($early_ss), abs($early_ff))}]
    for {set count 1} {$count * $pad_delay_ss < $early_ss + $pad_delay_ss} {incr count} {
        set error [expr {max(abs($early_ss - $count * $pad_delay_ss), abs($early_ff - $count * $pad_delay_ff))}]
        if {$error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    return $best
}

# DELAY AHEAD OF THE CLOCK GATES

# Manhattan distance between two pins, in um
proc distance {iterm other} {
    set box [$iterm getBBox]
    set other_box [$other getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double(abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter])) / $dbu}]
}

# Gates whose registers arrive early get chains that bring them level with the free registers at
# SS and FF together. Gates that sit together on one net share one chain and leave it where their
# counts end, because the scan links between their registers would otherwise see both chains as
# unshared clock path on hold. The counts are taken again after each round, since the chains
# change the load on the root net.
set free_registers [lmap iterm [registers_below $register_root 0] {iterm_name $iterm}]
set pad_count 0

# Where the gated registers arrive late on the mean, the free registers get a chain at the top of
# their tree instead, which they all share.
set gated_registers [lmap iterm [concat {*}[lmap net $gated_nets {registers_below $net}]] {iterm_name $iterm}]
set late_ss [expr {[mean [lmap pin $gated_registers {clock_arrival $pin ss}]] - [mean [lmap pin $free_registers {clock_arrival $pin ss}]]}]
set late_ff [expr {[mean [lmap pin $gated_registers {clock_arrival $pin ff}]] - [mean [lmap pin $free_registers {clock_arrival $pin ff}]]}]
delay_clock [list [$tree_top findITerm A]] [pads_for $late_ss $late_ff]
estimate_parasitics -placement
sta::worst_slack_cmd max
utl::info FLW 311 [format "%d clock buffers ahead of the register tree, for gated registers %.1f ps late at SS and %.1f ps at FF" \
    $pad_count $late_ss $late_ff]

for {set round 0} {$round < $gate_pad_rounds} {incr round} {
    set free_ss [mean [lmap pin $free_registers {clock_arrival $pin ss}]]
    set free_ff [mean [lmap pin $free_registers {clock_arrival $pin ff}]]
    set counts {}
    foreach iterm $gate_pins {
        set registers [lmap pin [registers_below [[[$iterm getInst] findITerm GCLK] getNet]] {iterm_name $pin}]
        set early_ss [expr {$free_ss - [mean [lmap pin $registers {clock_arrival $pin ss}]]}]
        set early_ff [expr {$free_ff - [mean [lmap pin $registers {clock_arrival $pin ff}]]}]
        dict set counts $iterm [pads_for $early_ss $early_ff]
    }
    set start $pad_count
    set pending $gate_pins
    while {[llength $pending]} {
        set first [lindex $pending 0]
        set group {}
        set rest {}
        foreach iterm $pending {
            if {[$iterm getNet] eq [$first getNet] && [distance $iterm $first] < $gate_group_distance} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set pending $rest
        set done 0
        while {[llength $group]} {
            set shared [tcl::mathfunc::min {*}[lmap iterm $group {dict get $counts $iterm}]]
            delay_clock $group [expr {$shared - $done}]
            set done $shared
            set later {}
            foreach iterm $group {
                if {[dict get $counts $iterm] > $done} {
                    lappend later $iterm
                }
            }
            set group $later
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    utl::info FLW 305 [format "gate chains, round %d: %d clock buffers against free registers at %.1f ps at SS and %.1f ps at FF" \
        $round [expr {$pad_count - $start}] $free_ss $free_ff]
    if {$pad_count == $start} break
}
mark_step "clock gates padded"

# LATE LEAVES

# The tree builder hangs a few leaves on a branch far from them, some across an SRAM column. A
# leaf that arrives late on the mean, or whose branch lies farther than the wire limit, moves to
# the nearest branch of its own tree that is no later than its own branch. The distance counts
# too, because a long leaf wire that the estimate passed came out three times slower once routed.
set arrivals {}
foreach iterm [registers_below $clock_port_net] {
    dict lappend arrivals [[$iterm getNet] getName] [list [clock_arrival [iterm_name $iterm] ss] [clock_arrival [iterm_name $iterm] ff]]
}
set mean_ss [mean [lmap pair [concat {*}[dict values $arrivals]] {lindex $pair 0}]]
set mean_ff [mean [lmap pair [concat {*}[dict values $arrivals]] {lindex $pair 1}]]
set moved 0
foreach top [list $register_root {*}$gated_nets] {
    set leaves {}
    set branches {}
    foreach iterm [registers_below $top 0] {
        set leaf [[driver_of [$iterm getNet]] getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || [dict exists $leaves $leaf]} continue
        set branch [driver_of [[$leaf findITerm A] getNet]]
        dict set leaves $leaf $branch
        dict set branches $branch [clock_arrival [iterm_name $branch] ss]
    }
    dict for {leaf branch} $leaves {
        set output [[$leaf findITerm Y] getNet]
        set registers [dict get $arrivals [$output getName]]
        set late_ss [expr {[mean [lmap pair $registers {lindex $pair 0}]] - $mean_ss}]
        set late_ff [expr {[mean [lmap pair $registers {lindex $pair 1}]] - $mean_ff}]
        set input [$leaf findITerm A]
        if {max($late_ss, $late_ff) < $leaf_late_limit && [distance $input $branch] < $leaf_wire_limit} continue
        if {[llength [$output getITerms]] != [llength $registers] + 1} continue
        set best $branch
        dict for {other arrival} $branches {
            if {$arrival <= [dict get $branches $branch] && [distance $input $other] < [distance $input $best]} {
                set best $other
            }
        }
        if {[distance $input $best] > [distance $input $branch] - $leaf_move_gain} continue
        $input disconnect
        $input connect [$best getNet]
        incr moved
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
utl::info FLW 309 "$moved late leaves moved to nearer branches"

# LEAF TRIM

# Leaves whose registers arrive early on the mean of all registers, at SS or FF, get a chain ahead
# of them. Where the leaf's driver also drives the tree below it, the registers get a chain of
# their own instead.
set leaves {}
foreach iterm [registers_below $clock_port_net] {
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
for {set round 0} {$round < $leaf_trim_rounds} {incr round} {
    set arrivals {}
    dict for {net registers} $leaves {
        foreach corner {ss ff} {
            dict set arrivals $net $corner [lmap iterm $registers {clock_arrival [iterm_name $iterm] $corner}]
        }
    }
    set mean_ss [mean [concat {*}[lmap net [dict keys $leaves] {dict get $arrivals $net ss}]]]
    set mean_ff [mean [concat {*}[lmap net [dict keys $leaves] {dict get $arrivals $net ff}]]]
    set start $pad_count
    set trimmed 0
    dict for {net registers} $leaves {
        set early_ss [expr {$mean_ss - [mean [dict get $arrivals $net ss]]}]
        set early_ff [expr {$mean_ff - [mean [dict get $arrivals $net ff]]}]
        if {max($early_ss, $early_ff) < $leaf_trim_limit} continue
        set count [pads_for $early_ss $early_ff]
        if {!$count} continue
        set driver [driver_of [[lindex $registers 0] getNet]]
        if {[llength [[$driver getNet] getITerms]] == [llength $registers] + 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            delay_clock [list [[$driver getInst] findITerm A]] $count
        } else {
            delay_clock $registers $count
        }
        incr trimmed
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    utl::info FLW 308 [format "leaf trim, round %d: %d clock buffers ahead of %d leaves, mean %.1f ps at SS and %.1f ps at FF" \
        $round [expr {$pad_count - $start}] $trimmed $mean_ss $mean_ff]
    if {!$trimmed} break
}
mark_step "leaves trimmed"

# SRAM CLOCKS

# Each SRAM gets a chain behind its feed that sets its lead on its bank registers. The lead is set
# at FF, where the SRAMs' fixed hold time leaves the least room. The chain has at least one buffer,
# so that the feed's long wire ends in a buffer and not in the SRAM's clock pin, whose slew at TT
# would otherwise be several times the limit.
set start $pad_count
foreach entry $macro_leads {
    lassign $entry iterm registers
    set early [expr {[mean [lmap pin $registers {clock_arrival $pin ff}]] - $macro_clock_lead - [clock_arrival [iterm_name $iterm] ff]}]
    delay_clock [list $iterm] [expr {max(1, int(round($early / $macro_pad_delay)))}]
}
utl::info FLW 306 "[expr {$pad_count - $start}] clock buffers ahead of [llength $macro_pins] SRAMs"
estimate_parasitics -placement
sta::worst_slack_cmd max
mark_step "SRAM clocks"

# THE TREE AS BUILT

set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# SRAM CLOCK TRIM

# Worst setup slack at the inputs and outputs and worst hold slack at the inputs of a macro, in ps
proc macro_slacks {inst} {
    set input_setup 1e6
    set input_hold 1e6
    set output_setup 1e6
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        if {[get_property $pin name] eq "clk"} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || abs($setup) > 1e5} continue
        if {[get_property $pin direction] eq "input"} {
            set input_setup [expr {min($input_setup, $setup)}]
            set input_hold [expr {min($input_hold, [get_property $pin slack_min])}]
        } else {
            set output_setup [expr {min($output_setup, $setup)}]
        }
    }
    return [list $input_setup $output_setup $input_hold]
}

# The macros' outputs turned out to have far more slack than the register-to-macro paths, which
# carry control logic. So a chain buffer is added ahead of a macro while its inputs have less
# setup slack than its outputs and than the target, and its input hold at FF stays above the floor.
for {set round 0} {$round < $macro_trim_rounds} {incr round} {
    set added 0
    foreach entry $macro_leads {
        set iterm [lindex $entry 0]
        lassign [macro_slacks [[$iterm getInst] getName]] input_setup output_setup input_hold
        if {$input_setup < min($output_setup, $macro_setup_target) && $input_hold - $macro_pad_delay > $macro_hold_floor} {
            delay_clock [list $iterm] 1
            incr added
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    utl::info FLW 307 "SRAM trim round $round: $added clock buffers added"
    if {!$added} break
}

# FEEDS FOR SLOW GATES

# Gates that stand together at the far end of a long wire see a slow edge at their clock input:
# 118 ps at SS on the global route at the decoder's word gates, 82 um from their driver, on the
# tree of c4373f2. The gate's setup time grows with that slew (70 ps), which left the enables from
# req_valid 3.5 ps above zero at global route, under the gate's margin, where no repair reaches. A
# group whose clock input is over the slew limit and whose enables have under gate_feed_setup of
# setup slack on the finished tree gets a clock buffer beside it, which also puts the gates' clock
# later. Read before the chains and trims, those slacks are far from their final values. Feeding
# every slow group (12 on the tree of c4373f2) put the response unit's port registers 36.7 ps after
# the mean at SS, against 24.1 without.
set groups {}
set pending $gate_pins
while {[llength $pending]} {
    set first [lindex $pending 0]
    set group {}
    set rest {}
    foreach iterm $pending {
        if {[$iterm getNet] eq [$first getNet] && [distance $iterm $first] < $gate_group_distance} {
            lappend group $iterm
        } else {
            lappend rest $iterm
        }
    }
    set pending $rest
    # Slews read in the SDC's unit, ps, before any feed changes the nets
    set slew [tcl::mathfunc::max {*}[lmap iterm $group {get_property [get_pins [iterm_name $iterm]] slew_max_rise}]]
    set setup [tcl::mathfunc::min {*}[lmap iterm $group {
        get_property [get_pins "[[$iterm getInst] getName]/ENA"] slack_max}]]
    if {$slew > $gate_feed_slew && $setup < $gate_feed_setup} {
        lappend groups [list $group $slew $setup]
    }
}
set feeds 0
foreach entry $groups {
    lassign $entry group slew setup
    set first [lindex $group 0]
    delay_clock $group 1
    incr feeds
    utl::info FLW 319 [format "%s and %d more gates: clock slew %.1f ps, enable setup %.1f ps, fed by %s" \
        [iterm_name $first] [expr {[llength $group] - 1}] $slew $setup [[[driver_of [$first getNet]] getInst] getName]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# The sharper edge makes the gates faster, and their registers came 15 ps earlier at FF (1,536 of
# the 3,143 port registers sit behind the decoder's word gates), so each fed group's registers are
# set level with the free registers again by a chain behind its feed.
set free_ss [mean [lmap pin $free_registers {clock_arrival $pin ss}]]
set free_ff [mean [lmap pin $free_registers {clock_arrival $pin ff}]]
foreach entry $groups {
    set group [lindex $entry 0]
    set registers {}
    foreach iterm $group {
        lappend registers {*}[lmap pin [registers_below [[[$iterm getInst] findITerm GCLK] getNet]] {iterm_name $pin}]
    }
    set early_ss [expr {$free_ss - [mean [lmap pin $registers {clock_arrival $pin ss}]]}]
    set early_ff [expr {$free_ff - [mean [lmap pin $registers {clock_arrival $pin ff}]]}]
    set count [pads_for $early_ss $early_ff]
    delay_clock $group $count
    utl::info FLW 320 [format "%s and %d more gates: registers %.1f ps early at SS and %.1f ps at FF, %d clock buffers" \
        [iterm_name [lindex $group 0]] [expr {[llength $group] - 1}] $early_ss $early_ff $count]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
utl::info FLW 318 "$feeds clock buffers beside gates over $gate_feed_slew ps at their clock input with under $gate_feed_setup ps of enable setup"

utl::report [format "%-52s %4s %7s %7s %7s %7s %7s %7s %7s" SRAM banks "ss reg" "ss lead" "ff reg" "ff lead" \
    "in" "out" "hold"]
foreach entry $macro_leads {
    lassign $entry iterm registers
    set line [format "%-52s %4d" [[$iterm getInst] getName] [llength $registers]]
    foreach corner {ss ff} {
        set bank_arrival [mean [lmap pin $registers {clock_arrival $pin $corner}]]
        append line [format " %7.1f %7.1f" $bank_arrival [expr {$bank_arrival - [clock_arrival [iterm_name $iterm] $corner]}]]
    }
    append line [format " %7.1f %7.1f %7.1f" {*}[macro_slacks [[$iterm getInst] getName]]]
    utl::report $line
}
set all_registers [lmap iterm [registers_below $clock_port_net] {iterm_name $iterm}]
foreach corner {ss ff} {
    set arrivals [lsort -real [lmap pin $all_registers {clock_arrival $pin $corner}]]
    utl::info FLW 304 [format "register clock arrival at %s: %.1f to %.1f ps, mean %.1f" $corner \
        [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}

# Registers that a port reaches through logic, or that reach a port. Scan enable is left out,
# since the functional mode holds it and it would make every register a port register.
proc port_registers {} {
    set found {}
    set seen {}
    set pending {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getNet] ne "NULL" && [$bterm getName] ni {clk scan_en} && [$bterm getIoType] in {INPUT OUTPUT}} {
            lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending end] net forward
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $forward,[$net getId]]} continue
        dict set seen $forward,[$net getId] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                dict set found "[$inst getName]/CLK" 1
            } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                foreach next [$inst getITerms] {
                    if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                        lappend pending [list [$next getNet] $forward]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

set port_registers [port_registers]
foreach corner {ss ff} {
    set arrivals [lmap pin $port_registers {list [clock_arrival $pin $corner] $pin}]
    set port_mean [mean [lmap pair $arrivals {lindex $pair 0}]]
    set arrivals [lsort -real -index 0 $arrivals]
    set worst [expr {abs([lindex $arrivals 0 0] - $port_mean) > abs([lindex $arrivals end 0] - $port_mean) ? 0 : "end"}]
    utl::info FLW 310 [format "%d port registers at %s: %.1f to %.1f ps about their mean of %.1f, worst %s" \
        [llength $arrivals] $corner [expr {[lindex $arrivals 0 0] - $port_mean}] [expr {[lindex $arrivals end 0] - $port_mean}] \
        $port_mean [lindex $arrivals $worst 1]]
}

source $flow_dir/scripts/scan_restitch.tcl

# REPAIR

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_repair_moves
mark_step "setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
mark_step "hold repair"

detailed_placement
check_placement -verbose
global_connect
mark_step "detailed placement"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_supplies
write_db $::env(OUTPUT_DB)
