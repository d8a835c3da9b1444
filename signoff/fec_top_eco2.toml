# fec_top ECO 2 (release 1.3): release 1.2's routed top with its scan_out gates beside their port buffers
# and scan_en on a branch of its own
include = ["signoff/fec_top.limits.toml", "signoff/fec_top.sources.toml"]
design = "designs/fec_top_eco2.json"
# Flat timing and the power grid of a top this size take longer than the defaults allow.
patience = 3

# The engine's views come from its own flow; -D engine_views=build/fec_top/provisional points
# at the provisional ones while the engine is not routed.
[vars]
engine_views = "build/fec_engine/views"

# ECO 2 changes no logic, so files.synth is release 1.2's synthesis of the same RTL, and the layout
# is ECO 2's, which make writes from release 1.2's final database.
[files]
synth = "build/fec_top/synth/fec_top.v"
def = "build/fec_top_eco2/fec_top_eco2_final.def"
gds = "build/fec_top_eco2/fec_top_eco2_final.gds"

# change against release 1.2
# The except list names the gates that move beside their port buffers and the cells of the old
# scan_en tree that served only the gates and are removed. eco/frozen_except.py writes it from
# the change list of the ECO (build/fec_top_eco2/eco2_changes.txt), and the ECO's stage fails
# when the two differ.
[frozen]
start = "build/fec_top/fec_top_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 2 moves 24 scan_out gates beside their port buffers, removes the 202 cells of the old scan_en tree that served only the gates, adds a scan_en branch of 16 cells, and swaps one inverter for its RVT twin for hold; no other cell moves"
except = [
  "u_scan_gate.g_bit[0].u_and",
  "u_scan_gate.g_bit[1].u_and",
  "u_scan_gate.g_bit[2].u_and",
  "u_scan_gate.g_bit[3].u_and",
  "u_scan_gate.g_bit[4].u_and",
  "u_scan_gate.g_bit[5].u_and",
  "u_scan_gate.g_bit[6].u_and",
  "u_scan_gate.g_bit[7].u_and",
  "u_scan_gate.g_bit[8].u_and",
  "u_scan_gate.g_bit[9].u_and",
  "u_scan_gate.g_bit[10].u_and",
  "u_scan_gate.g_bit[11].u_and",
  "u_scan_gate.g_bit[12].u_and",
  "u_scan_gate.g_bit[13].u_and",
  "u_scan_gate.g_bit[14].u_and",
  "u_scan_gate.g_bit[15].u_and",
  "u_scan_gate.g_bit[16].u_and",
  "u_scan_gate.g_bit[17].u_and",
  "u_scan_gate.g_bit[18].u_and",
  "u_scan_gate.g_bit[19].u_and",
  "u_scan_gate.g_bit[24].u_and",
  "u_scan_gate.g_bit[25].u_and",
  "u_scan_gate.g_bit[26].u_and",
  "u_scan_gate.g_bit[27].u_and",
  "load_slew23622",
  "load_slew23624",
  "load_slew23625",
  "load_slew23628",
  "load_slew23629",
  "load_slew23666",
  "load_slew23667",
  "load_slew23677",
  "load_slew23716",
  "load_slew23761",
  "load_slew23779",
  "load_slew23875",
  "load_slew23876",
  "load_slew23879",
  "load_slew23882",
  "load_slew23888",
  "load_slew23896",
  "load_slew23897",
  "load_slew23900",
  "load_slew23905",
  "load_slew23910",
  "load_slew61701",
  "load_slew61702",
  "load_slew61703",
  "load_slew61704",
  "load_slew61705",
  "load_slew61709",
  "load_slew61710",
  "load_slew61711",
  "load_slew61712",
  "load_slew61713",
  "load_slew61714",
  "load_slew61715",
  "load_slew61716",
  "load_slew61717",
  "load_slew61718",
  "load_slew61719",
  "load_slew61720",
  "load_slew61721",
  "load_slew61722",
  "load_slew61723",
  "load_slew61724",
  "load_slew61725",
  "load_slew61732",
  "load_slew61733",
  "load_slew61748",
  "load_slew61765",
  "load_slew61767",
  "load_slew61768",
  "load_slew61769",
  "load_slew61770",
  "load_slew61775",
  "rebuffer19897",
  "rebuffer19938",
  "rebuffer25643",
  "rebuffer25644",
  "rebuffer25645",
  "rebuffer25646",
  "rebuffer25647",
  "rebuffer25648",
  "rebuffer25649",
  "rebuffer25650",
  "rebuffer25651",
  "rebuffer25652",
  "rebuffer25653",
  "rebuffer25938",
  "rebuffer25939",
  "rebuffer25940",
  "rebuffer25941",
  "rebuffer25942",
  "rebuffer25943",
  "rebuffer25944",
  "rebuffer25945",
  "rebuffer25946",
  "rebuffer25947",
  "rebuffer25948",
  "rebuffer25949",
  "rebuffer25950",
  "rebuffer25951",
  "rebuffer26041",
  "rebuffer26042",
  "rebuffer26043",
  "rebuffer26044",
  "rebuffer26045",
  "rebuffer26046",
  "rebuffer26047",
  "rebuffer26048",
  "rebuffer26049",
  "rebuffer26050",
  "rebuffer26051",
  "rebuffer26052",
  "rebuffer26053",
  "rebuffer26054",
  "rebuffer26098",
  "rebuffer26099",
  "rebuffer26100",
  "rebuffer26101",
  "rebuffer26102",
  "rebuffer26103",
  "rebuffer26104",
  "rebuffer26105",
  "rebuffer26106",
  "rebuffer26107",
  "rebuffer26108",
  "rebuffer26109",
  "rebuffer26110",
  "rebuffer26111",
  "rebuffer26112",
  "rebuffer26113",
  "rebuffer26114",
  "rebuffer26115",
  "rebuffer26116",
  "rebuffer26117",
  "rebuffer26118",
  "rebuffer26119",
  "rebuffer26120",
  "rebuffer26121",
  "rebuffer26122",
  "rebuffer26123",
  "rebuffer26124",
  "rebuffer26125",
  "rebuffer26126",
  "rebuffer26127",
  "rebuffer26128",
  "rebuffer26129",
  "rebuffer26130",
  "rebuffer26131",
  "rebuffer26132",
  "rebuffer26133",
  "rebuffer26134",
  "rebuffer26135",
  "rebuffer26136",
  "rebuffer26197",
  "rebuffer26198",
  "rebuffer26199",
  "rebuffer26200",
  "rebuffer26201",
  "rebuffer26202",
  "rebuffer26203",
  "rebuffer26204",
  "rebuffer26205",
  "rebuffer26206",
  "rebuffer26207",
  "rebuffer26208",
  "rebuffer26209",
  "rebuffer26210",
  "rebuffer26211",
  "rebuffer26212",
  "rebuffer26213",
  "rebuffer26214",
  "rebuffer26215",
  "rebuffer26216",
  "rebuffer26217",
  "rebuffer26218",
  "rebuffer26219",
  "rebuffer26220",
  "rebuffer26221",
  "rebuffer26222",
  "rebuffer26223",
  "rebuffer26224",
  "rebuffer26225",
  "rebuffer26226",
  "rebuffer26227",
  "rebuffer26228",
  "rebuffer26229",
  "rebuffer26230",
  "rebuffer26231",
  "rebuffer26232",
  "rebuffer9892",
  "rebuffer9895",
  "rebuffer9896",
  "rebuffer9897",
  "rebuffer9898",
  "rebuffer9899",
  "rebuffer9903",
  "rebuffer9905",
  "rebuffer9906",
  "rebuffer9911",
  "rebuffer9919",
  "rebuffer9920",
  "rebuffer9921",
  "rebuffer9923",
  "rebuffer9927",
  "rebuffer9928",
  "rebuffer9929",
  "rebuffer9930",
  "rebuffer9942",
  "rebuffer9943",
  "rebuffer9947",
  "rebuffer9948",
  "rebuffer9949",
  "rebuffer9952",
  "rebuffer9956",
  "rebuffer9957",
  "rebuffer9958",
  "rebuffer9961",
  "rebuffer9962",
  "rebuffer9963",
  "rebuffer9964",
  "rebuffer9966",
  "rebuffer9967",
  "rebuffer9969",
]

# counts of the ECO's plan (runs/eco2.rst)
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 202

[[goal]]
figure = "cells_moved"
max = 24

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 300

# release 1.2 has 18 exceptions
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
# Release 1.1 closed with setup +1.2 ps at SS and hold +0.6 ps at FF, both on port paths. The
# faster clock tree of release 1.2 must leave at least 10 ps of setup at SS and 5 ps of hold at FF
# in every mode.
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
