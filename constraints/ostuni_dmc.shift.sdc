# CLOCK

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# The tester shifts with scan_en high and lowers it for capture. It is left free here, so that
# its paths to every SE pin and clock gate are timed at the shift clock with the north budget.

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the standard derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORTS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West, fabric requests
set west_in [get_ports {req_valid req_cmd[*] req_wdata[*]}]
set west_out [get_ports req_ready]
set_input_delay {*}$outside -max 4000 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 4000 $west_out
set_output_delay {*}$outside -min 0 $west_out

# East, return ring
set east_in [get_ports rsp_ready]
set east_out [get_ports {rsp_valid rsp_tag[*] rsp_status[*] rsp_data[*]}]
set_input_delay {*}$outside -max 4000 $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max 4000 $east_out
set_output_delay {*}$outside -min 0 $east_out

# South, board memory
set south_in [get_ports {mem_cmd_ready mem_fill_valid mem_fill_data[*] mem_wdata_ready}]
set south_out [get_ports {mem_cmd_valid mem_cmd_write mem_cmd_addr[*] mem_cmd_stride[*] mem_fill_ready mem_wdata_valid mem_wdata_data[*]}]
set_input_delay {*}$outside -max 4000 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 4000 $south_out
set_output_delay {*}$outside -min 0 $south_out

# North, reset and test
set north_in [get_ports {rst_n scan_en scan_in[*]}]
set north_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4000 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 4000 $north_out
set_output_delay {*}$outside -min 0 $north_out
