include = ["signoff/fec_top.limits.toml", "signoff/fec_top.sources.toml"]
design = "designs/fec_top.json"
# Flat timing and the power grid of a top this size take longer than the defaults allow.
patience = 3

# The engine's views come from its own flow; -D engine_views=build/fec_top/provisional points
# at the provisional ones while the engine is not routed.
[vars]
engine_views = "build/fec_engine/views"

[files]
synth = "build/fec_top/synth/fec_top.v"
def = "build/fec_top/fec_top_final.def"
gds = "build/fec_top/fec_top_final.gds"

# ports
# The tester shifts the chains at 10 ns and drives them a quarter period from the edge.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In shift the stream and APB ports keep their functional budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "fec_engine"
lef = "$engine_views/fec_engine.lef"
gds = "build/fec_engine/fec_engine_final.gds"
lib = { SS = "$engine_views/fec_engine_SS.lib", TT = "$engine_views/fec_engine_TT.lib", FF = "$engine_views/fec_engine_FF.lib" }

[[macro]]
name = "fakeram_256x128"
# The testbench's model can hold a stuck cell for the MBIST fault run.
model = "tb/models/fakeram_256x128.sv"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/fec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.sdc"]

# structure
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word aligned, COMMAND is the only writable register and takes bits 3:0, and the bridge holds the address phase until pready, so it needs no penable"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "off"]
reason = "asynchronous core reset, taken by one two-flop synchronizer at the west end"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "off"]
reason = "asynchronous APB reset, taken by the two-flop synchronizer of the APB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["pmu_vdds_ack"]
modes = ["func", "off"]
reason = "the power controller's acknowledge has no clock and enters a two-flop synchronizer in the power sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*"]
modes = ["func", "off"]
reason = "the four-phase request and acknowledge of the APB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr*", "u_apb_bridge.hold_write*", "u_apb_bridge.hold_wdata*", "u_apb_bridge.hold_rdata*", "u_apb_bridge.hold_error*"]
modes = ["func", "off"]
reason = "held address, data and response, which change only while the handshake is idle and are taken when the synchronized request or acknowledge arrives"

# The scan outputs are compared: with scan_en low every one is 0 on both sides.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the top's four chains from scan_in to their scan_out gates"

[power]
mode = "func"

# margins at the port registers
# Release 1.1 closed with setup +1.2 ps at SS and hold +0.6 ps at FF, both on port paths. Since
# release 1.2 the top must leave at least 10 ps of setup at SS and 5 ps of hold at FF in every mode.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_off_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_off_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# area and power
# The class hold margins took about 10,600 hold cells (690 um2) out of release 1.3's top
# (runs/hold_recovery.rst), so the top's cells must cover at most 9,800 um2 against release 1.3's
# 10,467 um2. The block's power counts each engine copy with the engine run's power.
[[goal]]
figure = "cell_area_um2"
max = 9800

# The power goal is what the layouts with the mended EMIT hazard draw (335.570 mW in top-s15, the
# engine's repair nets costing about 1.1 mW a copy), rounded up to 0.01 mW.
[[goal]]
figure = "power_mw"
max = 335.58

# release 1.3 has 18 exceptions
[[goal]]
figure = "exceptions"
max = 18
