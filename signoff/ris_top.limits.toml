kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9469
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_words_per_cycle"
min = 3.5

[[goal]]
figure = "die_area_um2"
max = 194542
