read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
