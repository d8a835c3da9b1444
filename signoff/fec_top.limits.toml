# fec_top: the always-on top level with the six engines as hardened blocks
kind = "block"
kit = "asap7"
cells = 54000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 0.709

[[timing.clock]]
name = "pclk"
modes = ["func", "off"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "off"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "off"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "apb_*"
modes = ["func", "off"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

[[goal]]
figure = "sustained_ops_per_unit_kcycle"
value = "bench_engine_ops_per_kcycle / bench_row_units"
min = 125

# Outline at RTL freeze: 1,440 x 180 um, the 8:1 strip that holds the six engines in one row.
[[goal]]
figure = "die_area_um2"
min = 259199
max = 259201
