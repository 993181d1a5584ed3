kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 cells of the eight-bank slice

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_32x46 = 1.0, fakeram7_64x256 = 1.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_column_per_kcycle"
min = 990

[[goal]]
figure = "bench_fill_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_read_hit_cycles"
max = 10

[[goal]]
figure = "bench_max_act_prefetch_cycles"
max = 6

[[goal]]
figure = "bench_max_fill_readable_cycles"
max = 4
