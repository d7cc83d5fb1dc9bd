# Dual-pixel phase-detect front end, specification limits
kind = "block"
kit = "asap7"
cells = 96000                      # planned size after trial synthesis at SHIFTS 24 (first estimate about 48,000)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

[timing]
max_delay_ns = 0.909               # crossings and asynchronous inputs, one pix_clk period

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "af_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "sen_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "img_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "af_rec_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_photosites_per_cycle"
min = 2.0

[[goal]]
figure = "macro_area_um2"
min = 13310

[[goal]]
figure = "bench_max_latency_cycles"
max = 7

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 328.86 x 164.43 um, 2:1, 52% starting utilization
min = 54070
max = 54080
