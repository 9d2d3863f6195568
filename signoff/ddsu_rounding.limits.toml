kind = "block"
kit = "asap7"
cells = 56000                      # twice the 28,000 cells that trial synthesis gave at six digits a pass

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                      # every target holds at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0     # each 256x128 seed SRAM: 1.5 mW per 64 bits read

[[macro]]
name = "fakeram_256x128"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]

[[goal]]
figure = "bench_divide_latency_cycles"
max = 56

[[goal]]
figure = "bench_divide_interval_cycles"
max = 28

# outline frozen with the RTL: a 138.240 x 92.610 um die
[[goal]]
figure = "die_area_um2"
min = 12802
max = 12803

# release 1.5 with the three further rounding modes, changed in metal
[[goal]]
figure = "power_mw"
max = 14.0
