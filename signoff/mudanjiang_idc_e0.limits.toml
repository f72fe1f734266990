kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.5813

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.58129
uncertainty_ns = [0.008, 0.0175]

[[timing.clock]]
name = ["connectivity_clk"]
modes = ["func"]
period_ns = 2.08334
uncertainty_ns = [0.008, 0.0625]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["llr_in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["llr_out_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["cellular_schedule_*", "time_sync_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["connectivity_schedule_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["blank_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeram7_256x32 = 1.4
macro_mw.fakeram_256x64 = 2.1

[[goal]]
figure = "llr_gsps_per_lane"
value = "bench_llr_gsps / bench_lanes"
min = 1.7203

[[goal]]
figure = "bench_max_llr_latency_cycles"
max = 7

[[goal]]
figure = "llr_latency_spread_cycles"
value = "bench_max_llr_latency_cycles - bench_min_llr_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
min = 30158
max = 30159

[[goal]]
figure = "power_mw"
max = 74.6
