source [file join [file dirname [info script]] common.tcl]

read_db $::env(SYNTH_DB)
read_libraries ss
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CORE SIZE

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set frame [$db findMaster $frame_master]
set frame_width [expr {[$frame getWidth] / double($dbu)}]
set frame_height [expr {[$frame getHeight] / double($dbu)}]

# The outline was fixed at RTL freeze, from 52% of the frozen netlist's cell and macro area. The
# height must still hold a bank column, two frame macros and the gap between them.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set column_height [expr {2 * $frame_height + $bank_gap}]
if {$core_height < $column_height} {
    utl::error FLW 2 [format "core height %.2f um is short of the bank column's %.2f um" $core_height $column_height]
}
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        utl::error FLW 3 "core size $core_width x $core_height um is off the $site_width x $row_height um site grid"
    }
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 1 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.2f:1), utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# SCAN FLOPS

# The scan flop has the same QN output as the flop it replaces, so D, CLK and QN keep their nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}
foreach flop $flops {
    lassign $flop inst master_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
}
utl::info FLW 2 "[llength $flops] flops replaced by scan flops"

# MACROS

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc on_grid {value origin step {direction up}} {
    global dbu
    set units [expr {($value - $origin) / $step}]
    set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    return [expr {round(($origin + $units * $step) * $dbu) / double($dbu)}]
}

# A macro's y steps by the least common multiple of the row height and the pin layer's pitch
# (2.16 um), so that it stands on rows and its pins lie on tracks. The router found no path to
# pins that lay 6 nm off their tracks.
proc common_multiple {a b} {
    set product [expr {$a * $b}]
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [expr {$product / $a}]
}
set pin_pitch [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]
set macro_step [expr {[common_multiple [expr {round($row_height * $dbu)}] $pin_pitch] / double($dbu)}]

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# The two macros of a bank share a parent instance. Banks are ordered by name, and the first
# macro of each bank goes south.
set banks {}
foreach inst [macros_of $frame_master] {
    regsub {[./][^./]+$} [$inst getName] {} parent
    dict lappend banks $parent $inst
}
set banks [dict values $banks]
set bank_count [llength $banks]
foreach bank $banks {
    if {[llength $bank] != 2} {
        utl::error FLW 3 "a frame bank needs two $frame_master macros: [lmap inst $bank {$inst getName}]"
    }
}

# A bank whose pins face east (MY, R180 north) and one facing west (R0, MX north) share a
# channel, and pairs stand back to back. The east group mirrors the west one about the spine,
# so a group with an odd count has its single bank facing the spine.
set west_banks [expr {($bank_count + 1) / 2}]
set groups [list [lrange $banks 0 [expr {$west_banks - 1}]] [lrange $banks $west_banks end]]
proc group_width {count} {
    global frame_width bank_channel
    return [expr {$count * $frame_width + ($count / 2) * $bank_channel}]
}
proc faces_east {group_index count index} {
    return [expr {$group_index == 0 ? $index % 2 == 0 : ($count - 1 - $index) % 2 == 1}]
}
set center [expr {($core_llx + $core_urx) / 2}]
set starts [list [expr {$center - $spine_width / 2 - [group_width [llength [lindex $groups 0]]]}] \
    [expr {$center + $spine_width / 2}]]
set north_y [expr {$core_ury - $frame_height}]
set back_to_back {}
foreach group $groups start $starts group_index {0 1} {
    set x [on_grid $start $core_llx $site_width]
    set count [llength $group]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $group $index] south north
        if {[faces_east $group_index $count $index]} {
            place_sram $south $x $core_lly MY
            place_sram $north $x $north_y R180
            set x [on_grid [expr {$x + $frame_width + $bank_channel}] $core_llx $site_width]
        } else {
            place_sram $south $x $core_lly R0
            place_sram $north $x $north_y MX
            set x [on_grid [expr {$x + $frame_width}] $core_llx $site_width]
            if {$index + 1 < $count} {
                lappend back_to_back [list $south [lindex $group [expr {$index + 1}] 0]]
            }
        }
    }
}

# The open-row tables stand against the back of the first bank, pins west, either side of the middle.
set first_bank [lindex $banks 0 0]
set table [$db findMaster $table_master]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]
set table_x [on_grid [expr {[[$first_bank getBBox] xMin] / double($dbu) - $table_width}] $core_llx $site_width down]
set middle [expr {($core_lly + $core_ury) / 2}]
set tables [macros_of $table_master]
place_sram [lindex $tables 0] $table_x [on_grid [expr {$middle - $bank_gap / 2 - $table_height}] $core_lly $macro_step down] R0
place_sram [lindex $tables 1] $table_x [on_grid [expr {$middle + $bank_gap / 2}] $core_lly $macro_step] R0

# The writeback buffers stack in the south-east corner, pins west.
set buffer [$db findMaster $writeback_master]
set buffer_width [expr {[$buffer getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer getHeight] / double($dbu)}]
set buffer_x [on_grid [expr {$core_urx - $buffer_width}] $core_llx $site_width down]
set y $core_lly
foreach inst [macros_of $writeback_master] {
    place_sram $inst $buffer_x $y R0
    set y [on_grid [expr {$y + $buffer_height}] $core_lly $macro_step]
}

# KEEP-OUTS AND BLOCKAGES

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# The pockets between the two macros of a bank column, behind back-to-back pairs, are reached only
# along the middle band. Placed logic is kept out of them, and repair buffers may still use them.
set band_bottom [expr {round(($core_lly + $frame_height + $macro_halo) * $dbu)}]
set band_top [expr {round(($north_y - $macro_halo) * $dbu)}]
foreach pair $back_to_back {
    lassign $pair west east
    set blockage [odb::dbBlockage_create $block [expr {[[$west getBBox] xMin] + $halo}] $band_bottom \
        [expr {[[$east getBBox] xMax] - $halo}] $band_top]
    $blockage setSoft
}

# PINS

suppress_message PPL 70

# Pins go on every second track of their layer, spread evenly over a span of the edge in
# the order given.
proc place_edge_pins {names edge from to} {
    global block dbu pin_layer_horizontal pin_layer_vertical pin_pitch_tracks
    set die [$block getDieArea]
    if {$edge in {west east}} {
        set layer [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]
    } else {
        set layer [[[ord::get_db] getTech] findLayer $pin_layer_vertical]
    }
    set grid [$block findTrackGrid $layer]
    set positions [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {([lindex $positions 1] - [lindex $positions 0]) / double($dbu)}]
    set needed [expr {([llength $names] + 1) * $pin_pitch_tracks * $pitch}]
    if {$to - $from < $needed} {
        set center [expr {($from + $to) / 2}]
        set from [expr {$center - $needed / 2}]
        set to [expr {$center + $needed / 2}]
        utl::warn FLW 8 [format "span on the %s edge widened to %.2f - %.2f um for %d pins" $edge $from $to [llength $names]]
    }
    set span {}
    foreach position $positions {
        if {$position >= round($from * $dbu) && $position <= round($to * $dbu)} {
            lappend span $position
        }
    }
    set count [llength $names]
    set step [expr {[llength $span] / double($count)}]
    if {$step < $pin_pitch_tracks} {
        utl::error FLW 4 "$count pins do not fit between $from and $to um on the $edge edge"
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {4 * $width}]
    set index 0
    foreach name $names {
        set track [lindex $span [expr {int(($index + 0.5) * $step)}]]
        set position [expr {$track / double($dbu)}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list $length $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $length $width] }
            south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
            north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            utl::error FLW 5 "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

place_edge_pins [ports req_valid req_ready req_cmd* req_wdata*] west $core_lly $core_ury
proc box_edge {inst side} {
    global dbu
    return [expr {[[$inst getBBox] $side] / double($dbu)}]
}
set buffer_top [expr {[box_edge [lindex [macros_of $writeback_master] end] yMax] + $macro_halo}]
place_edge_pins [ports rsp_valid rsp_ready rsp_status* rsp_tag* rsp_data*] east $buffer_top $core_ury

set west_end [box_edge [lindex $groups 0 0 0] xMin]
set spine_start [box_edge [lindex $groups 0 end 0] xMax]
set spine_end [box_edge [lindex $groups 1 0 0] xMin]
set east_start [box_edge [lindex $groups 1 end 0] xMax]
place_edge_pins [ports mem_cmd_valid mem_cmd_ready mem_cmd_write mem_cmd_addr* mem_cmd_stride*] south $core_llx $west_end
place_edge_pins [ports mem_fill_valid mem_fill_ready mem_fill_data*] south $spine_start $spine_end
place_edge_pins [ports mem_wdata_valid mem_wdata_ready mem_wdata_data*] south $east_start $buffer_x

# Each chain's ends sit together, and chain i runs in the i-th sixteenth of the die from the west.
set north {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_chains / 2} {
        lappend north rst_n clk scan_en
    }
    lappend north scan_in\[$chain\] scan_out\[$chain\]
}
place_edge_pins $north north $core_llx $core_urx

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
    utl::error FLW 6 "ports left without a pin: $unplaced"
}

# POWER GRID

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $m5_strap $m6_strap $m7_strap $m8_strap $m9_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the cut spacing rules from M6 up (V6, and V8 in the GDS check).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The table SRAMs draw about 6 mA each through a footprint that one core strap of each net
# crosses, which dropped 26 mV at them. Their own M5 straps spread that current.
define_pdn_grid -name table -voltage_domains CORE -macro -cells $table_master \
    -halo [lrepeat 4 $macro_halo]
lassign $table_m5_strap width spacing pitch offset
add_pdn_stripe -grid table -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $frame_master $writeback_master] \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS

set_layer_parasitics
check_constraints 1
check_macros
check_supplies
write_db $::env(OUTPUT_DB)
