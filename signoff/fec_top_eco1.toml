# fec_top ECO 1: every scan_out gated with scan_en, on release 1.0's routed top
include = ["signoff/fec_top.limits.toml", "signoff/fec_top.sources.toml"]
design = "designs/fec_top_eco1.json"
# Flat timing and the power grid of a top this size take longer than the defaults allow.
patience = 3

[vars]
engine_views = "build/fec_engine/views"

# The ECO's sources are the patched copy that make writes, and files.synth is the patched RTL
# synthesized again with the top's own settings.
[files]
synth = "build/fec_top_eco1/synth/fec_top.v"
def = "build/fec_top_eco1/fec_top_eco1_final.def"
gds = "build/fec_top_eco1/fec_top_eco1_final.gds"

# change against release 1.0
[frozen]
start = "build/fec_top/fec_top_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds a gate in front of each scan_out port buffer and one scan_en buffer, and moves nothing else"

# The change needs 28 gates and one scan_en buffer, the 28 chain nets cut at the gates, the 28
# nets from the gates to the port buffers, the scan_en leaf that feeds the new buffer and the
# buffer's own net. Fill and decap cells next to the port buffers are placed again and do not count.
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 58

# Release 1.0 has 20 exceptions, and the two scan_out multicycle paths go.
[[goal]]
figure = "exceptions"
max = 18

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
sdc = ["build/fec_top_eco1/src/constraints/fec_top.sdc"]

[[mode]]
name = "off"
sdc = ["build/fec_top_eco1/src/constraints/fec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fec_top_eco1/src/constraints/fec_top.sdc"]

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
reason = "the layout swaps flops for scan flops and stitches the top's four chains from scan_in"

[power]
mode = "func"
