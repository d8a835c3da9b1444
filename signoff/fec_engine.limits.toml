# fec_engine: the hardened engine partition, six copies at the top
kind = "block"
kit = "asap7"
cells = 92000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

[[goal]]
figure = "sustained_ops_per_unit_kcycle"
value = "bench_engine_ops_per_kcycle / bench_row_units"
min = 125

# Outline at RTL freeze: 222.48 x 128.00 um, which places the engine at 63% utilization.
[[goal]]
figure = "die_area_um2"
min = 28477
max = 28478
