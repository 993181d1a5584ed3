source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_libraries ss
set block [ord::get_db_block]

proc expect_refusal {name code script} {
    if {![catch {uplevel #0 $script} message]} {
        utl::error FLW 220 "the stage checks passed $name"
    }
    if {![string match "*$code*" $message]} {
        utl::error FLW 221 "$name failed for another reason: $message"
    }
    utl::info FLW 222 "$name refused ($code)"
}

# An SDC that names a port the design does not have
set sdc $::env(WORK_DIR)/empty_match.sdc
set file [open $sdc w]
puts $file "source $::env(SDC)\nset_input_delay 0 -clock clk \[get_ports req_nonexistent\]"
close $file
expect_refusal "an SDC with an empty match" FLW-0102 {read_constraints $sdc}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}
expect_refusal "a flop without a clock" FLW-0114 {check_constraints}

set table [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $table_master ? $inst : [continue]}}] 0]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [expr {$y + 6}]
expect_refusal "a macro 6 nm off its pin tracks" FLW-0110 {check_macros}
$table setLocation $x $y
check_macros

set buffers [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $writeback_master ? $inst : [continue]}}]
lassign [[lindex $buffers 0] getLocation] x y
[lindex $buffers 1] setPlacementStatus PLACED
[lindex $buffers 1] setLocation [expr {$x + 1000}] $y
expect_refusal "overlapping macros" FLW-0110 {check_macros}

[$inst findITerm VDD] disconnect
expect_refusal "an open supply pin" FLW-0112 {check_supplies}
