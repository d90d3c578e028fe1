kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.8

[[timing.clock]]
name = "clk"
modes = ["func", "slices_off"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["quad_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["cull_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["resolve_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["srt_*", "rst_n"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "slices_off"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_two_tile_quad_rate_pct"
min = 100.0

[[goal]]
figure = "bench_cull_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 123130.0
