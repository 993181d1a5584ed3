set flow_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_SETTINGS)]} {
    set ::env(FLOW_SETTINGS) $flow_dir/settings.tcl
}
source $::env(FLOW_SETTINGS)
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

proc library_files {corner} {
    global platform_dir vt_flavors
    set process [dict get {ss SS ff FF tt TT} $corner]
    set files {}
    foreach vt $vt_flavors {
        foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                SEQ_${vt}VT_${process}_nldm_220123.lib] {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$name
        }
    }
    return $files
}

# The SRAMs have a typical view only, and it serves every corner. OpenSTA keeps one library of a
# name, so each corner after the first reads a run-time copy renamed for it.
proc sram_library {ram corner first} {
    global platform_dir
    set source $platform_dir/lib/NLDM/$ram.lib
    if {$first} {
        return $source
    }
    set copy [file normalize build/flow/lib/${ram}_$corner.lib]
    file mkdir [file dirname $copy]
    set input [open $source]
    set text [read $input]
    close $input
    regsub "library\\($ram\\)" $text "library(${ram}_$corner)" text
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}

proc read_libraries {corners} {
    global sram_masters
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
        foreach ram $sram_masters {
            read_liberty -corner $corner [sram_library $ram $corner [expr {$corner eq [lindex $corners 0]}]]
        }
    }
}

# An SDC pattern that matches nothing is only a warning in OpenSTA, so the log of the read is searched for it.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 101 "reading $sdc: $message"
    }
    set empty [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
    if {[llength $empty]} {
        utl::error FLW 102 "$sdc names objects that do not exist: [join $empty {; }]"
    }
}

# The flow leaves scan_en free, so that repair buffers the scan enable and sees the shift paths.
# Its setup belongs to the shift mode's 10 ns, so it is not timed at the functional period here.
# The timing reports read the mode's SDC as it stands.
proc read_flow_constraints {sdc} {
    read_constraints $sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc set_layer_parasitics {} {
    global platform_dir m8_rc
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance [lindex $m8_rc 0]
    set_layer_rc -layer M9 -resistance [lindex $m8_rc 1]
}

# Every SRAM is placed inside the core, on the site grid and apart from the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % $site_width} {
            lappend faults "$name is off the site grid"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set tracks [$block findTrackGrid $layer]
            set pin [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$tracks getGridPatternY 0] origin count step
                set offset [expr {([$pin yMin] + [$pin yMax]) / 2 - $origin}]
            } else {
                lassign [$tracks getGridPatternX 0] origin count step
                set offset [expr {([$pin xMin] + [$pin xMax]) / 2 - $origin}]
            }
            if {$offset % $step} {
                lappend faults "$name has pins off the [$layer getName] tracks"
                break
            }
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        utl::error FLW 110 "illegal macro placement: [join $faults {; }]"
    }
    utl::info FLW 111 "[llength $boxes] macros legal"
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 112 "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::error FLW 113 "power grid of $net: $message"
        }
    }
}

# The scan inputs of the flops are open until the chains are stitched after global placement.
proc check_constraints {{unstitched 0}} {
    set faults {}
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set title [lindex $error 0]
        set objects [lrange $error 1 end]
        if {$unstitched && [string match "*unconstrained endpoints*" $title]} {
            set objects [lsearch -all -inline -not -glob $objects */SI]
            if {![llength $objects]} continue
        }
        lappend faults "$title [lrange $objects 0 9]"
    }
    if {[llength $faults]} {
        utl::error FLW 114 "timing setup: [join $faults {; }]"
    }
}

set step_start [clock seconds]
proc mark_step {name} {
    set now [clock seconds]
    utl::info FLW 120 "$name after [expr {$now - $::step_start}] s"
    set ::step_start $now
}
