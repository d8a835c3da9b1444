include = "signoff/fec_engine.limits.toml"
design = "designs/fec_engine.json"

[files]
synth = "build/fec_engine/synth/fec_engine.v"
def = "build/fec_engine/fec_engine_final.def"
gds = "build/fec_engine/fec_engine_final.gds"

[[macro]]
name = "fakeram_256x128"
# The testbench's model can hold a stuck cell for the MBIST fault run.
model = "tb/models/fakeram_256x128.sv"

[[mode]]
name = "func"
sdc = ["constraints/fec_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_engine.sdc"]

# out_ready enables the drain's output register in its own cycle, so it alone meets logic before
# a register. The station drives it from its ready register below the engine, which leaves the
# engine all but 250 ps.
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.25]

# Every other engine port is registered inside the engine and in the top's spine station, so
# each side of the boundary has half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3545]
output_ns = [0.0, 0.3545]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains; the RTL ties scan_out low"

# goals
# Setup and hold keep their margins in the modes that the engine signs off. The area and power
# goals of the recovery (runs/engine_recovery.rst) come with its flow.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
