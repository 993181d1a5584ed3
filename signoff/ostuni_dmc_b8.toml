include = ["signoff/ostuni_dmc_b8.limits.toml", "signoff/ostuni_dmc_b8.bumps.toml"]
design = "design_b8.json"
patience = 4

[files]
synth = "build/ostuni_dmc_b8/flow/results/asap7/ostuni_dmc_b8/base/1_synth.v"
odb = "build/ostuni_dmc_b8/flow/pnr/6_final.odb"
gds = "build/ostuni_dmc_b8/flow/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ostuni_dmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ostuni_dmc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["mem_cmd_stride[1]", "mem_cmd_stride[2]", "mem_cmd_stride[3]"]
reason = "the stride is 16 beats in rcb order and 1 beat in brc order, so its middle bits are always 0"

[[allow]]
what = "unread_input"
names = ["req_cmd[16]", "req_cmd[17]", "req_cmd[41]", "req_cmd[42]", "req_cmd[43]"]
reason = "reserved bits of the command word, ignored in every command format"

# Outline fixed at the derivative's RTL freeze: 52% starting utilization of its first synthesis's
# cells and macros, die 374.166 x 191.16 um
[[goal]]
figure = "die_area_um2"
max = 71530

# The slice's share of the drop limit; the chip takes the rest.
[[goal]]
figure = "ir_drop_pct"
max = 2.5
