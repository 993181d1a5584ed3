source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# CHAIN TRACE

# A flop's QN also drives its functional loads, so the trace follows buffers, hold cells and
# inverters only and stops at scan inputs and scan outputs.
proc chain_loads {net polarity} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $polarity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master]} {
            if {$pin eq "SI"} {
                lappend loads [list flop $inst $polarity]
            }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $polarity]
        } elseif {[string match INV* $master]} {
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$polarity}]]
        }
    }
    return $loads
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}

set chains {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input scan_in\[$chain\]
    set output scan_out\[$chain\]
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 301 "$input is missing or open"
    }
    set net [$bterm getNet]
    set polarity 0
    set order {}
    while {1} {
        set loads [chain_loads $net $polarity]
        if {[llength $loads] != 1} {
            utl::error FLW 302 "chain $chain has [llength $loads] loads after [llength $order] flops"
        }
        lassign [lindex $loads 0] kind stop polarity
        if {$kind eq "port"} {
            if {$stop ne $output} {
                utl::error FLW 303 "chain $chain ends at $stop"
            }
            break
        }
        lappend order [$stop getName]
        if {[llength $order] > $flops} {
            utl::error FLW 304 "chain $chain loops"
        }
        # SDFH drives QN, so every flop inverts the shifted bit.
        set polarity [expr {!$polarity}]
        set net [[$stop findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 305 "chain $chain is open at [$stop getName]"
        }
    }
    lappend chains [list $chain $input $output $polarity $order]
    incr stitched [llength $order]
}
if {$stitched != $flops} {
    utl::error FLW 306 "the chains hold $stitched of $flops scan flops"
}

# SCAN VIEW

set stream [open $::env(OUTPUT) w]
puts $stream "# Scan chains of ostuni_dmc, traced by views_scan.tcl from [file tail $::env(INPUT_DB)]."
puts $stream "# Shift with scan_en high. Flops are listed from scan_in to scan_out, and an inverted chain"
puts $stream "# presents each shifted bit at scan_out as its complement."
foreach entry $chains {
    lassign $entry chain input output polarity order
    puts $stream ""
    puts $stream "chain $chain scan_in $input scan_out $output length [llength $order] inverted [expr {$polarity ? "yes" : "no"}]"
    set position 0
    foreach name $order {
        puts $stream "  $position $name"
        incr position
    }
}
close $stream
utl::info FLW 307 "$stitched scan flops in [llength $chains] chains written to $::env(OUTPUT)"
