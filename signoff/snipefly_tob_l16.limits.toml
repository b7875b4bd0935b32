kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.298
uncertainty_ns = [0.008, 0.039]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "gw_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "md_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_events_per_kcycle"
min = 500

[[goal]]
figure = "bench_releases_per_kcycle"
min = 1000

[[goal]]
figure = "bench_print_to_release_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 62646
