source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ABSTRACT

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
    exit
}

# FUNCTIONAL NETLIST

# Fill, decap and tap cells have no Liberty view. They are removed from this session's copy of the
# database only, so the netlist serves simulation and timing, and the physical one serves LVS.
if {$::env(VIEW) eq "netlist"} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    write_verilog $::env(OUTPUT)
    utl::info FLW 330 "functional netlist: [llength [$block getInsts]] instances, $removed physical-only cells left out"
    exit
}

# TIMING MODEL

# write_timing_model leaves the derates out of its arcs and gives each output only its latest
# change, so the model is written from the sign-off timing of this corner instead. A late and an
# early library carry the same checks, and the latest and earliest clock to output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

# The top applies its own uncertainty.
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
sta::find_timing_cmd 1
source [file join [file dirname [info script]] port_timing.tcl]

proc loads {port} {
    return [get_pins -quiet -of_objects [get_nets [get_name $port]] -filter "direction == input"]
}

# Every figure counts from the clock at the block's clk pin, after the top's driver. Each arc takes
# the pin's arrival from the other side of its range, the early one for the latest clock to output
# and for hold, so the model stays pessimistic whatever load the top's clock driver is timed with.
set reference {}
foreach side {min max} {
    foreach edge {rise fall} {
        dict set reference $side $edge [tcl::mathfunc::$side {*}[lmap pin [loads [get_ports clk]] {arrival $pin $edge $side}]]
    }
}

# CHECKS AT THE INPUTS

# The required time at the port's loads gives setup against the early capture clock and hold
# against the late one.
set checks {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name eq "clk"} continue
    foreach edge {rise fall} {
        lassign [required_times [loads $port] $edge] late_limit early_limit
        set setup [expr {$late_limit eq "" ? "" : $period - $late_limit + [dict get $reference max rise]}]
        set hold [expr {$early_limit eq "" ? "" : $early_limit - [dict get $reference min rise]}]
        dict set checks $name $edge [list $setup $hold]
    }
}

# CLOCK TO OUTPUT

# Each output is timed at a range of loads, the sign-off load among them. OpenSTA keeps a net's
# reduced parasitics with the load of the time, so the parasitics are read again for each load.
set loads_ff {1.25 2.5 5 10 20 40 80}
set outputs {}
foreach load $loads_ff {
    set_load $load [all_outputs]
    read_spef $::env(SPEF)
    sta::find_timing_cmd 0
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        foreach side {max min} {
            foreach edge {rise fall} {
                set time [arrival $pin $edge $side]
                if {$time ne ""} {
                    set time [expr {$time - [dict get $reference [expr {$side eq "max" ? "min" : "max"}] rise]}]
                }
                dict lappend outputs [list [get_name $port] $side $edge] [list $time [get_property $port slew_${side}_$edge]]
            }
        }
    }
}

# CLOCK TREE

set insertion {}
set sinks [all_registers -clock_pins]
foreach side {min max} {
    foreach edge {rise fall} {
        set times [lsearch -all -inline -not -exact [lmap pin $sinks {arrival $pin $edge $side}] ""]
        dict set insertion $side $edge [expr {[tcl::mathfunc::$side {*}$times] - [dict get $reference $side $edge]}]
    }
}
utl::info FLW 331 "$corner: clock at the pin [format %.1f [dict get $reference min rise]] to\
    [format %.1f [dict get $reference max rise]] ps, insertion [format %.1f [dict get $insertion min rise]] to\
    [format %.1f [dict get $insertion max rise]] ps"

# LIBERTY

proc number {value} {
    return [format %.3f $value]
}

proc values {list} {
    return "values(\"[join [lmap value $list {number $value}] {, }]\");"
}

# Rounding goes the pessimistic way, so that the model is never optimistic by a rounding step.
proc bound {value up} {
    return [expr {($up ? ceil($value * 1000.0) : floor($value * 1000.0)) / 1000.0}]
}

set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDefUnits]) ** 2}]
set names [lsort -dictionary [lmap port [get_ports *] {get_name $port}]]
set buses {}
foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus $index
    }
}

proc pin_text {name side} {
    global checks outputs loads_ff corner
    if {$name in {VDD VSS}} {
        set type [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}]
        return [list "pg_pin($name) {" "  pg_type : $type ;" "  voltage_name : $name ;" "}"]
    }
    set port [get_ports $name]
    set text {}
    lappend text "pin(\"$name\") {"
    lappend text "  direction : [get_property $port direction] ;"
    if {[get_property $port direction] eq "input"} {
        set net [get_nets -quiet $name]
        set load [expr {$net eq "" ? 0.0 : [$net capacitance [sta::cmd_scene] max] * 1e15}]
        lappend text "  capacitance : [number $load] ;"
    } else {
        lappend text "  max_capacitance : [lindex $loads_ff end] ;"
    }
    if {$name eq "clk"} {
        global insertion
        lappend text "  clock : true ;"
        foreach kind {min max} {
            lappend text "  timing() {" "    timing_sense : positive_unate ;" "    timing_type : ${kind}_clock_tree_path ;"
            foreach edge {rise fall} {
                lappend text "    cell_$edge\(scalar) { [values [list [bound [dict get $insertion $kind $edge] [expr {$kind eq "max"}]]]] }"
            }
            lappend text "  }"
        }
    } elseif {[dict exists $checks $name]} {
        foreach {kind index up} {setup 0 1 hold 1 1} {
            set edges [lmap edge {rise fall} {lindex [dict get $checks $name $edge] $index}]
            if {[lindex $edges 0] eq "" && [lindex $edges 1] eq ""} continue
            lappend text "  timing() {" "    related_pin : \"clk\" ;" "    timing_type : ${kind}_rising ;"
            foreach edge {rise fall} value $edges other [lreverse $edges] {
                # An edge that reaches no check takes the other edge's figure.
                set value [expr {$value eq "" ? $other : $value}]
                lappend text "    ${edge}_constraint(scalar) { [values [list [bound $value 1]]] }"
            }
            lappend text "  }"
        }
    } elseif {[dict exists $outputs [list $name $side rise]] &&
              [lindex [dict get $outputs [list $name $side rise]] 0 0] ne ""} {
        lappend text "  timing() {" "    related_pin : \"clk\" ;" "    timing_type : rising_edge ;"
        foreach edge {rise fall} {
            set samples [dict get $outputs [list $name $side $edge]]
            set delays [lmap sample $samples {bound [lindex $sample 0] [expr {$side eq "max"}]}]
            set slews [lmap sample $samples {lindex $sample 1}]
            lappend text "    cell_$edge\(loads) { [values $delays] }" "    ${edge}_transition(loads) { [values $slews] }"
        }
        lappend text "  }"
    }
    lappend text "}"
    return $text
}

proc write_model {file library side} {
    global names buses area loads_ff corner
    set stream [open $file w]
    puts $stream "/* Generated by flow/scripts/views.tcl from the sign-off timing of the final database; do not edit. */"
    puts $stream "library ($library) {"
    foreach line {
        "delay_model : table_lookup ;" "time_unit : \"1ps\" ;" "voltage_unit : \"1V\" ;" "current_unit : \"1mA\" ;"
        "capacitive_load_unit (1, ff) ;" "pulling_resistance_unit : \"1kohm\" ;" "leakage_power_unit : \"1pW\" ;"
        "input_threshold_pct_rise : 50 ;" "input_threshold_pct_fall : 50 ;" "output_threshold_pct_rise : 50 ;"
        "output_threshold_pct_fall : 50 ;" "slew_lower_threshold_pct_rise : 10 ;" "slew_lower_threshold_pct_fall : 10 ;"
        "slew_upper_threshold_pct_rise : 90 ;" "slew_upper_threshold_pct_fall : 90 ;" "slew_derate_from_library : 1.0 ;"
    } {
        puts $stream "  $line"
    }
    lassign [dict get {ss {0.63 100} tt {0.70 25} ff {0.77 0}} $corner] voltage temperature
    puts $stream "  nom_process : 1 ;"
    puts $stream "  nom_temperature : $temperature ;"
    puts $stream "  nom_voltage : $voltage ;"
    puts $stream "  voltage_map(VDD, $voltage) ;"
    puts $stream "  voltage_map(VSS, 0) ;"
    puts $stream "  lu_table_template(loads) {"
    puts $stream "    variable_1 : total_output_net_capacitance ;"
    puts $stream "    index_1(\"[join $loads_ff {, }]\") ;"
    puts $stream "  }"
    dict for {bus indices} $buses {
        set msb [tcl::mathfunc::max {*}$indices]
        puts $stream "  type($bus) { base_type : array ; data_type : bit ; bit_width : [expr {$msb + 1}] ;\
            bit_from : $msb ; bit_to : 0 ; downto : true ; }"
    }
    puts $stream "  cell (ostuni_dmc) {"
    puts $stream "    area : [format %.3f $area] ;"
    puts $stream "    is_macro_cell : true ;"
    puts $stream "    interface_timing : true ;"
    foreach name $names {
        if {[regexp {\[} $name]} continue
        foreach line [pin_text $name $side] {
            puts $stream "    $line"
        }
    }
    dict for {bus indices} $buses {
        puts $stream "    bus($bus) {"
        puts $stream "      bus_type : $bus ;"
        puts $stream "      direction : [get_property [get_ports $bus\[[lindex $indices 0]\]] direction] ;"
        foreach index [lsort -integer -decreasing $indices] {
            foreach line [pin_text $bus\[$index\] $side] {
                puts $stream "      $line"
            }
        }
        puts $stream "    }"
    }
    puts $stream "  }"
    puts $stream "}"
    close $stream
}

write_model $::env(OUTPUT) ostuni_dmc_${corner}_late max
write_model $::env(EARLY) ostuni_dmc_${corner}_early min
set unchecked [lmap {name edges} $checks {expr {[lsearch -exact [concat {*}[dict values $edges]] ""] >= 0 ? $name : [continue]}}]
utl::info FLW 332 "$corner: [dict size $checks] inputs, [llength [all_outputs]] outputs; an edge that reaches no check at\
    [join $unchecked {, }]"
