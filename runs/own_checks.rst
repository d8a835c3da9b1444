Own checks
==========

The project's own checks cover what sign-off does not measure. The first three below are the
checks of the boundary between PD_TOP and PD_ENGINE, as run on
the RTL and netlists of the top level. Each one was also run on a broken input and seen to
fail. The broken inputs were scratch copies under ``build/checks``, and nothing in the tree was
changed for them.

Clamp netlist check
-------------------

``scripts/check_clamps.py`` was run on three netlists of fec_top, each with the six engines as
black-box instances and the slow-corner RVT and LVT Liberty of the kit for cell directions and
functions:

.. code-block:: make

   python3 scripts/check_clamps.py $(TOP_NETLIST) $(addprefix --liberty ,$(TOP_SLOW_LIBS)) \
     --engine-ports rtl/engine/fec_engine.sv --package rtl/fec_pkg.sv --engines 6

``--engine-ports`` also takes the engine's LEF view or a Verilog module with its ports.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Per engine
     - Result
   * - top synthesized for area with black-box engines (``build/checks``)
     - 46,545
     - 143 outputs, 142 clamped, 0 unclamped, 1 unloaded
     - PASS, exit 0
   * - top synthesized by the top flow (``build/fec_top/synth/fec_top.v``), engine pins from its LEF view
     - 40,047
     - 143 outputs, 142 clamped, 0 unclamped, 1 unloaded
     - PASS, exit 0
   * - top after placement (``build/fec_top/fec_top_placed.def``, written out as Verilog)
     - 60,757 (12,942 of them taps)
     - 8 to 87 clamped, 55 to 134 unclamped
     - FAIL, 650 unclamped, exit 1

The unloaded output is sts_sched_valid on every engine, which the top never reads.

The placed top fails. Placement repair has remapped most clamp cells into wider gates that
also hold the next logic stage, and has buffered engine output nets ahead of their clamps. Of
the 858 clamp AND cells of the RTL, 168 are left under their own names. Some lines of the
report:

.. code-block:: text

   u_engine0: 143 outputs, 13 clamped, 129 unclamped, 1 unloaded, clamp flop g_station[0].u_station.clamp_q$_SDFF_PP0_
     u_engine0.scan_out[3]: net _12681_ loads load_slew17037 (BUFx2_ASAP7_75t_R) pin A
     u_engine0.in_ready: net _12539_ loads remap13072 (AO21x2_ASAP7_75t_L) pin A2
   u_engine1.out_data[127]: net _13249_ loads remap13129 (AND3x1_ASAP7_75t_R) pin C
   CLAMP CHECK FAIL: 650 unclamped engine outputs

The fix belongs in the top's layout scripts: every clamp cell (``*u_clamp_*``), every clamp
gate (``*u_clamp_gate*``), the clamp flops and the nets on engine output pins must be
dont_touch from the floorplan on. The check has not yet been run on a placed or routed top
with that change.

Bad inputs, each a copy of the synthesized netlist or a small netlist written by hand:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
     - Exit
   * - one status clamp of engine 3 replaced by a buffer
     - ``u_engine3.sts_busy: net _012966_ loads ...u_clamp_status.g_bit[0].u_and (BUFx2_ASAP7_75t_R) pin A``
     - 1
   * - one scan clamp of engine 5 removed, the engine pin joined to scan_out[22]
     - ``u_engine5.scan_out[2]: net _013256_ reaches port scan_out[22]``
     - 1
   * - test_mode taken off the clamp gate of station 1
     - ``u_engine1: 143 outputs, 0 clamped, 142 unclamped``
     - 1
   * - a line of behavioural Verilog added
     - ``cannot read "@(posedge clk) stray <= 1'b0;"``
     - 2
   * - every engine instance removed
     - ``no instance of fec_engine in fec_top``
     - 2
   * - hand netlist, clamp flop read without its inverter
     - ``u_or pin A takes clamp_q inverted``
     - 1
   * - hand netlist, clamp enabled from the flop alone
     - ``enable is driven by clamp_q (DFFHQNx1_ASAP7_75t_R), not an OR cell``
     - 1
   * - hand netlist, an engine output also loading a flop
     - ``net busy loads status_q (DFFHQNx1_ASAP7_75t_R) pin D``
     - 1

Four-state runs
---------------

``make -f tools/xprop.mk xprop`` runs the three benches of ``tb/xprop`` in the simulator with
seed 1. A run passes only if the simulator exits 0 and the bench prints its summary line.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Printed
   * - clamp
     - fec_top, every engine output unknown (``fec_engine_unknown.sv``), registers starting at 0,
       pmu_vdds_ack held at 0
     - ``4879 clk cycles checked, sequencer state 1, clamps 0000000`` and, from the VCD,
       ``1690 signals (19901 bits) below xprop_clamp_tb.dut checked from 40470 ps, 961 boundary nets, 0 unknown``
   * - reset
     - fec_top with its RTL engines from an unknown state, rst_n low for 4 clk cycles and
       presetn for 4 pclk cycles
     - ``5627 clk and 795 pclk cycles checked, engines checked for 5585 cycles, state 4``
   * - engine
     - fec_engine alone from an unknown state, rst_n low for 16 cycles
     - ``2967 cycles checked, MBIST ended after 2566 cycles``

In the clamp run the bench checks every output port each cycle after reset, and the spine's
status, arbitration and egress chains, the scoreboard and the sequencer state. It also checks
that the clamps stay on and that the engine outputs really are unknown. The VCD check
(``tb/xprop/check_unknown.py``) then covers every signal of the top, flops and nets alike, but
for the boundary nets between an engine pin and its clamp. Each boundary net must be wholly
unknown at the end, so that the exclusion cannot hide top logic. The registers start at 0
because otherwise flops without a reset, which only traffic loads, would stay unknown while
the engines are off, and the engines are then the only unknown source.

In the reset run the top powers up by itself, reads every register, powers down to OFF, powers
up again and runs MBIST on all six engines (the MBIST register reads 0x3F done, no failure).
Its control outputs (s_axis_tready, m_axis_tvalid, pmu_vdds_req, scan_out, apb_pready and
apb_pslverr, and the data outputs while they are valid) and every engine output at the clamps
are checked each cycle from the end of reset. The engine run checks the same for the engine's
own outputs, checks that its status is 0 for 200 cycles after reset, and then runs MBIST.

.. list-table::
   :header-rows: 1

   * - Bad input (scratch copy of the RTL)
     - Printed
   * - clamp run, status clamps of every station passing (``.pass(1'b1)``)
     - ``ERROR: ... engine status chain unknown`` and ``117 unknown``, first ``busy_chain``
   * - clamp run, a boundary pattern widened over clamp_pass_chain
     - ``boundary net clamp_pass_chain is not wholly unknown``
   * - reset run, ingress open flag without reset
     - ``ERROR: ... s_axis_tready unknown`` (72 times)
   * - reset run, MBIST fail flag without reset
     - ``ERROR: ... engine status unknown`` and ``apb_prdata unknown``
   * - engine run, MBIST fail flag without reset
     - ``test or replay status unknown`` and ``engine not idle after reset: ... status 00000x00``

The fault of review R8 itself, a clock gate whose enable misses the reset term, was also
tried in the fetch unit and in a row-operation unit. Neither run failed. An unknown gate enable
gives an unknown gated clock, and the simulator takes its change from 0 to x as a rising edge,
so the flops behind the gate still see the reset. That fault needs the random-start
netlist simulation of R8, which these runs do not replace. A first try of the engine bench
from a random two-state start (seed 1) stopped at the crossbar's assertion at
``rtl/engine/fec_bank_crossbar.sv:87`` in the first cycle, before reset.

UPF read
--------

``upf/fec_top.upf`` was read by ``read_upf`` in an OpenROAD session on the synthesized top
netlist, linked with ``-hier`` and an empty fec_engine module. The whole file stops at its first
line, ``invalid command name "upf_version"``, because OpenROAD's reader implements only
create_power_domain, create_logic_port, create_power_switch, set_isolation,
use_interface_cell, set_domain_area, map_power_switch, set_level_shifter and
set_domain_voltage, and none of the supply commands. A copy that keeps those commands and
the options that they take read without a message, and the database then held:

.. code-block:: text

   domain PD_TOP elements {}
   domain PD_ENGINE elements {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}
   isolation ISO_ENGINE0 domain PD_ENGINE applies_to outputs clamp 0 signal g_station[0]/u_station/clamp_open sense low location parent cells {AND2x2_ASAP7_75t_R}
   power switch SW_VDDS domain PD_ENGINE

The copy left out the supply ports, nets and connections, the port states and the power state
table, upf_version, and the options -include_scope, -elements, -isolation_power_net,
-isolation_ground_net, -ack_port and -off_state. The reader does not check names: an element
changed to u_engine9 was read the same way. We therefore checked by hand that the six engine
instances and the six signals ``g_station[e].u_station.clamp_open`` exist in the RTL, in the
VCD of the clamp run. No tool here reads the file whole, so the supply and power-state parts
are unchecked.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` traces every chain of a final netlist and writes a shift stimulus,
the simulator shifts it through the netlist, and the script then compares each scan_out with
what the trace says must come out. ``tools/scan.mk`` holds the runs:

.. code-block:: make

   make -f tools/scan.mk scan-shift          # engine, then top
   make -f tools/scan.mk scan-shift-break    # the bad engine copies below

Each level's report, trace and stimulus are left in ``build/scan_shift/engine`` and
``build/scan_shift/top``. Both flows were rerun while we worked, so the runs below read copies
of the two final netlists taken at one moment (``SCAN_ENGINE_NETLIST`` and ``SCAN_TOP_NETLIST``
on the make line).

How the check works
~~~~~~~~~~~~~~~~~~~

The trace starts at each scan_out bit and walks back to a scan_in port. Through a scan flop it
follows SI, and the kit's Liberty says whether the output inverts the stored bit. Every SDFH
has only QN, so each flop counts one inversion. Through any other cell it follows the one input
that is not constant in shift mode (test_mode, scan_en, rst_n and presetn at 1, tie cells at
their value)
and counts an inversion where the cell inverts it, so hold buffers, inverters and the clamps
all pass. An engine instance in the top is passed through that engine's own traced chain. A
trace that ends anywhere else, or a cell whose other inputs are unknown in shift mode, is a
fault.

The trace then checks that every scan flop lies on exactly one chain, that no flop is left
without scan, that the SE pin of every scan flop and the test_mode and scan_en pins of every
engine instance are 1 in shift mode, and that chain k starts at scan_in[k]. A chain must not
end on a synchronizer's first stage. The script takes the first stage from the RTL of fec_sync
and fec_reset_sync (the register that samples the module input, ``meta`` in both) and finds
each instance of them in the level's RTL. Each of these registers must be found in the netlist,
so a renamed register fails the check instead of slipping past it.

Each scan_in gets a random half (seed 1) followed by its complement, so every flop sees both
values and both transitions. The pattern is 64 bits longer than the longest chain, rounded to
an even length, and the run lasts the longest chain plus the pattern. The bench holds test_mode
and scan_en at 1 and every reset inactive, runs the shift clock at 10 ns on clk (on clk and
pclk at the top), and records scan_out a quarter period before each rising edge. The flops
start unknown, so the first L cycles of a chain of L flops carry the start state and are not
compared. From cycle L on, scan_out must equal the scan_in pattern L cycles earlier, inverted
where the chain has an odd number of inversions. An unknown value there is wrong too. The run
fails on any trace fault or wrong bit (exit 1), and on a netlist, Liberty or result that it
cannot read, a simulator error, a time-out or a short result file (exit 2).

The simulator runs in four states with the kit's cell models and no specify blocks, and with
the memory model of ``tb/models``. The kit ships Verilog models for its RVT cells only, so the
script writes LVT copies under the names the netlist uses into the run's folder.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains (flops)
     - Compared
     - Result
   * - fec_engine
     - ``6_final.v`` of the engine flow, 43,781 cells and 8 SRAMs, 7,218 scan flops
     - scan_out[0] 1,804, [1] 1,805, [2] 1,804, [3] 1,805
     - 1,870 bits a chain in 3,675 cycles, none wrong
     - PASS, exit 0
   * - fec_top
     - ``fec_top_final.v``, 69,672 cells of its own besides taps, fillers and decaps, each engine
       simulated by the engine netlist above
     - scan_out[0] to [23] as the engine's chains, scan_out[24] to [27] none
     - 1,870 bits on each engine chain, none wrong
     - FAIL, exit 1

In the engine, the chains pass 430, 546, 319 and 207 cells besides their flops (hold buffers,
port buffers and inverters). Chains 1 and 3 have an odd number of inversions (1,831 and 1,867),
so they shift inverted, and the run confirmed both polarities. Every one of the 7,218 scan flops
lies on exactly one chain, and the engine has no synchronizer. The run took 7 seconds, of
which the simulation was under one.

At the top, all 43,308 engine flops lie on exactly one chain, and the 24 engine chains shift
through their clamps to scan_out[0] to scan_out[23] with the same lengths and polarities as in
the engine. The top fails, as it must until its own chains are stitched:

.. code-block:: text

   fec_top: 43308 scan flops, 28 chains, 5 synchronizer first stages
     43308 scan flops, 43308 on exactly one chain, 0 on no chain, 0 on several chains, 13326 flops without scan
     first stages: u_apb_bridge.u_acknowledge_sync.meta$_DFF_P_, u_apb_bridge.u_request_sync.meta$_DFF_P_, u_power_seq.u_ack_sync.meta$_DFF_P_, u_reset_sync.meta$_DFF_P_, u_reset_sync_apb.meta$_DFF_P_
     scan_out[24]: FAULT, is held at 0 by fec_top_1 (TIELOx1_ASAP7_75t_R)
     FAULT 13326 flops without scan, for example east_rst_n$_DFF_P_, g_station[0].u_station.announce_out[0]$_SDFF_PP0_, ...
   scan_out[23]     1805      1870      0  pass
   scan_out[24]        0         -      -  FAIL, trace fault, the output took only 0
   SCAN SHIFT FAIL: fec_top, 28 chains (12 of 1805 flops, 12 of 1804 flops, 4 of 0 flops), 3675 cycles

The top flow has not yet swapped the top's own 13,326 flops for scan flops, and its four scan
outputs are still the tie cells that the RTL's constant left. Once the flow swaps and stitches
them, the same run traces the four chains through the top's flops and must pass. The top's
final netlist was built against an earlier engine view than the engine netlist simulated in it.
The engine's ports are unchanged, so the engine chains at the top are those of the current
engine. The simulator warns 61 times that a clock buffer in the top netlist has the name of its
net (``clk_east_0 names an instance and a net``), which does not change the run. The top took
16 seconds, 4 of them in the simulator.

Two captures at the top
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1's run, chains 1, 5, 9 and 17 captured a 0 in their last flop, so their first
unloaded bit could not tell an open scan_out gate from a closed one. Those chains all end on
``g_unit[2].u_unit.read_q[75]``, the OR over the eight banks of a read bit gated by each bank's
select, and the SRAM models read mostly ones, so no fill of zeros, ones or random bits sets it.
The top's run now captures twice with scan_en at 0, each capture followed by a full unload. The
first capture is release 1.1's. The unload after it shifts in the state for the second: all
ones, except for the scan flops that a search chose by working back from each chain's last
flop, with macro and engine outputs and free ports taken as unknown (97 flops on release 1.1's
netlist, 98 on top-r20's). The expected values still come only from the simulation's dump of
every flop after each capture edge, and every bit shifted in during each unload is compared.
The check fails when a first bit differs from the captured value, or when a chain never shows a
1 as its first bit. On top-r20 the run passes on all 28 chains, and chain 25, one of the
top's own, would have been a fifth weak chain, since it reads 0 after the first capture:

.. code-block:: text

   scan_out[5]          00      0/0       00      1/1     8978        0        0  pass
   scan_out[25]         00      0/0       00      1/1     8978        0        0  pass
   SCAN SHIFT PASS: fec_top, 28 chains (2 of 4425 flops, 1 of 4424 flops, 12 of 1805 flops, 12 of 1804 flops, 1 of 54 flops), 17895 cycles

``make scan-shift-top-break`` ties the scan_en input of the gate of chain 5, then of chain 25,
to 0 in copies of the final netlist, and passes only when the check fails with exit 1 on that
chain alone and its unload never shows a 1 as the first bit. On top-r20 both copies fail so:

.. code-block:: text

   scan_out[25]         00      0/0       00      0/1     8978        0     4784  FAIL, trace fault, ... first bit never a 1 in 2 captures
   scan shift: the copy with the gate of scan_out[25] held closed failed, as it must

The held gate is also found by the static trace and by the flush, so these copies do not isolate
the first-bit rule. Running release 1.1's netlist with one capture alone showed that rule failing
by itself, on chains 1, 5, 9 and 17. Capture is still one edge per state, with no ATPG patterns.

Bad inputs
~~~~~~~~~~

``make -f tools/scan.mk scan-shift-break`` writes three copies of the engine netlist and passes
only if the check fails on each with exit 1. The two flops are the middle one of chain 0 and the
one a third along chain 1.

.. list-table::
   :header-rows: 1

   * - Copy
     - Printed
     - Exit
   * - SI of ``g_unit[2].u_unit.read_q[100]`` (chain 0) and of ``g_unit[3].u_unit.write_q[113]``
       (chain 1) swapped
     - ``scan_out[0]: FAULT, starts at scan_in[1], not at scan_in[0]``, and the reverse for
       scan_out[1]. The crossed chains hold 1,503 and 2,106 flops and shift as traced.
     - 1
   * - SI of ``g_unit[2].u_unit.read_q[100]`` left open
     - ``reaches g_unit[2].u_unit.read_q[100]$_DFF_P_, whose SI is unconnected`` and
       ``902 scan flops on no chain``, with scan_out[0] unknown throughout
     - 1
   * - CLK of ``g_unit[2].u_unit.read_q[100]`` tied to 0
     - a clean trace, then ``scan_out[0] 1804 1870 1870 FAIL, first wrong at cycle 1804,
       expected 1, got x``
     - 1

The last copy shows what only the simulation finds. Three small netlists written by hand under
``build/scan_shift/scratch`` covered the rest: a chain whose last flop is named
``u_reset_sync.meta$_DFF_P_`` (``ends on u_reset_sync.meta$_DFF_P_, the first stage of
synchronizer u_reset_sync (fec_reset_sync)``, exit 1), a scan_out tied by an assign and one left
undriven (``is tied to 0``, ``is unconnected``, exit 1), and a line of behavioural Verilog
(``cannot read "@(posedge clk) stray <= 1'b0;"``, exit 2).

Not covered
~~~~~~~~~~~

The run checks shift only. Capture, the shift-to-capture switch and timing are outside it, and
it runs without delays. The top's own chains are untested until the top flow stitches them. The
check is not yet part of CI or of ``make signoff``.

Flat timing across the hierarchy
--------------------------------

The top is signed off with each engine as its Liberty view, so the paths between an engine and
its station, and the clock arrivals inside the engines against the top's registers, are only
seen flat. ``scripts/flat_timing.tcl`` links fec_top with its six engines from the engine's own
final netlist, reads the top's SPEF and the engine's SPEF once for each copy
(``read_spef -path u_engineN``), and reads ``constraints/fec_top.sdc`` unchanged in the modes
func, off and shift with the clocks propagated. The slow corner checks setup and hold, the fast
one hold. ``tools/flat.mk`` holds the run:

.. code-block:: make

   make flat-timing FLAT_TOP=build/snap/top-s4 FLAT_ENGINE=build/snap/engine-s4

Each corner takes two sessions in OpenSTA, the timer that sign-off uses (tools/README.rst gives
the reason). The first links the engines as the views that the top was
signed off with (``FLAT_ENGINE_VIEWS``, default ``build/fec_engine/views``) and times func. The
second is the flat run, which also compares every engine pin with the first. The folders default
to ``build/signoff/fec_top`` and ``build/signoff/fec_engine``, and each gives ``layout/final.v``
and ``parasitics/CORNER.spef``. ``FLAT_TOP_SPEF`` and ``FLAT_ENGINE_SPEF`` name one file in place
of the latter. ``FLAT_SIGNOFF`` (default ``FLAT_TOP``) is the top's sign-off run whose reference
register and slack table the check reads, and ``FLAT_SDC`` the SDC. The results go to
``build/flat_timing/SS`` and ``FF`` (the view session in ``views/`` below each):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flat_timing.log``
     - the session's log, with the lines that make prints
   * - ``MODE_CHECK.rpt``
     - the five worst paths of each group, over all paths, through an engine input and through
       an engine output
   * - ``MODE_CHECK_failing.tsv``
     - every failing endpoint with its sign-off slack (none inside the engines)
   * - ``summary.tsv``
     - worst slack and failing endpoints by mode, check and path set
   * - ``boundary.tsv``
     - for each engine pin, slack in both sessions, clock at the engine's clk pin, clock-to-output
       or setup and hold time at the port

The whole target took about 35 minutes on the release layouts, with the two corners run side by
side (``FLAT_CORNERS=SS`` and ``FLAT_CORNERS=FF``) at about 9 GB each. The target now runs them
side by side itself. Flat, each mode takes about
ten minutes, most of it in the first timing update.

Before it times anything the script checks its inputs, and it stops with exit 2 when one of
them fails:

* every file can be read, and each SPEF is of its own design;
* every cell links to a Liberty cell or to the engine netlist (fill, tap and decap cells have no
  Liberty and are counted apart), and the engines are netlists or views as the session asks;
* fec_top holds six instances of fec_engine;
* every net that joins two pins or ports, or that reaches an engine port, is in its level's
  SPEF, and the timer finds no loaded driver without parasitics;
* the SDC ran in the mode asked for, clk reaches the clk pin of every engine, and some timed
  path enters an engine;
* the port reference matches the sign-off run's (below);
* no engine pin meets a port of the top without a clamp.

It then fails with exit 1 on any negative slack in any mode. Make passes a corner only on exit 0
of both sessions and the PASS line of the flat one, so a crash or a time-out fails too.

The net lookup is there because the router reads a SPEF that leaves out a net without a
message, and a net that crosses into an engine then times as a lumped load. With the engine's
half of out_data[122] taken out of its SPEF, the annotation report still found nothing, and the
worst path out of the engines read -58.5 ps instead of -76.2 ps. The first version searched paths
``-through`` each engine pin, and the router's timer dropped a ``-through`` that selects nothing
(the unloaded sts_sched_valid pins) and returned the worst path of the whole design. Pins without
a pin of the top on their net are now counted and left out, and the boundary slack is read at the
leaf pins that every path through the pin passes, since OpenSTA took hours for the path searches
flat.

Port reference
~~~~~~~~~~~~~~

The port budgets count from ``at_mean_arrival``, the register nearest the mean clock arrival.
In sign-off that mean covers the top's own registers. Read flat, sign-off's procedure also counts the
engines' 43,356 registers and picks a register inside an engine, which put every port path
20 ps or more behind sign-off. The script therefore puts its own ``at_mean_arrival`` in place of
sign-off's whenever the SDC sources its file, and takes the mean over the top's registers
only, by the same rule.

The register nearest the mean is a near tie (52 registers within 0.25 ps at SS), and the
router's arrivals differ from sign-off's by about 0.2 ps, so the two timers pick different
registers, which moved the egress hold paths by 6.3 ps through the reconvergence credit. The
script therefore uses the sign-off run's reference register from its ``effective.sdc``, once it
is seen to be one of the top's registers and our mean and its arrival lie within 1 ps of the
sign-off mean in ``report.json``. The log gives both for each clock and mode:

.. code-block:: text

   clk  ports count from g_station[5].u_station.fifo[450]$_DFFE_PP_/CLK, early 859.6 late 977.1 ps
        mean of 13272 top registers 918.36 ps, sign-off top-s4 918.16 ps, flat minus sign-off +0.20 ps; nearest here g_station[5].u_station.fifo[174]$_DFFE_PP_/CLK

fec_top.sdc takes its mode from the environment variable SIGNOFF_MODE only, and runs in the
flow's mode, without a message, when it is unset. The script sets it and checks the mode that
the SDC ran in. The off mode finds its six clamp flops flat too, and the 10% derate of the
typical-only SRAM applies to the engines' SRAMs as it does at the engine level.

Results
~~~~~~~

On the release layouts (top-s6 with engine-s7) the check passes at SS and FF in every mode with no
failing endpoint: setup +1.2 ps and hold +30.0 ps at SS, hold +0.6 ps at FF, the same as sign-off,
and hold out of the engines +17.0 ps at FF, 6.1 ps at most below the views (runs/flat_timing.rst).
In shift, the 15,870 engine registers behind the engines' clock gates have no clock arrival flat
and are untimed there. The figures below are those of the first version, in the router's timer.

On top-s4 with engine-s4 (``runs/flat_timing.rst``), setup at SS is +4.8 ps in func and off
(sign-off +5.1) and +340.6 ps in shift. Hold fails in every mode, -12.0 ps at SS (132 endpoints)
and -12.5 ps at FF (278), all at the top. Every endpoint that fails sign-off fails here too.
Two endpoints fail only flat, at FF: g_station[0].u_station.word_q[88] (-0.78 ps, sign-off
+2.24) and word_q[47] (-0.23 ps, sign-off +3.29), both from u_engine0. Across all 852 engine
outputs, flat hold at FF is up to 6.4 ps worse than with the views (mean 2.4 ps), so the top's
hold repair must leave at least that on engine-to-top paths, and we recommend 8 ps.

The view session fails the same port endpoints as the flat one. The router's timer reads those
hold paths up to 6.2 ps (SS) and 13.7 ps (FF) worse than sign-off with the same views, so the
flat check can fail on port paths that sign-off passes.

Bad inputs
~~~~~~~~~~

Each bad input was a scratch copy under ``build/flat_timing/bad``, or a folder that does not
exist.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
     - Exit
   * - engine SPEF without the net out_data[122] (earlier version of the check)
     - ``cannot run: 6 nets have no parasitics, first u_engine0/out_data[122], ...``
     - 2
   * - the top's SPEF given as the engine's (earlier version)
     - ``cannot run: build/signoff/fec_top.s1/parasitics/SS.spef is a SPEF of 'fec_top', not of fec_engine``
     - 2
   * - default folders, before build/signoff/fec_top exists (earlier version)
     - ``flat timing SS: cannot run: cannot read build/signoff/fec_top/layout/final.v``
     - 2, make fails
   * - SDC with setup uncertainty 400 ps
     - ``flat timing SS: FAIL, negative slack in func setup, func hold, off setup, off hold, shift hold``
     - 2 (make)
   * - sign-off report with the old flat means (897.9 ps at SS)
     - ``cannot run: our mean of clk (918.36 ps) is more than 1.0 ps off the sign-off mean (897.90 ps)``
     - 2 (make)
   * - engine-s4's sign-off folder as the top's
     - ``cannot run: .../effective.sdc has no input delay on pclk with a reference pin``
     - 2 (make)

Not covered
~~~~~~~~~~~

The typical corner, setup at FF, pulse width and unconstrained endpoints are not checked flat.
The view session times func only. In shift, the engine registers behind the engines' clock gates
are untimed flat (OpenSTA passes no rising edge through a gate whose SE pin is held at 1). Paths
through the SRAMs rest on the kit's typical-only SRAM model and are estimates. The script links
from Liberty alone. The check is part of ``make signoff``.

SLVT share
----------

``scripts/check_vt_share.py`` counts the cells of each level by threshold flavour, from the name
ending (_R, _L, _SL and the kit's _SRAM flavour). It reads each level's final netlist and its
final DEF, and the chip's count is the top's own cells plus six times the engine's. The share is
taken over logic cells, as the specification's count of about 303,000 cells is. Fill, tap and
decap cells are counted apart, and the last column gives the share over every placed cell with
them. The 48 SRAM macros are counted apart and have no flavour. The check fails (exit 1) when
either share of any row is above 32%.

.. code-block:: make

   make -f tools/flat.mk vt-share FLAT_TOP=build/signoff/fec_top.s1 FLAT_ENGINE=build/signoff/fec_engine.s2

The sign-off export leaves fill, tap and decap cells out of ``layout/final.v``, so the script
takes them from ``layout/final.def`` (``FLAT_TOP_DEF``, ``FLAT_ENGINE_DEF``). Every other cell
must be the same in both files, and every master must be a kit cell, a listed macro or an
engine. Anything else, or a line of the netlist that it cannot read, stops it with exit 2. It
reads a netlist with those cells in too (the flow's ``fec_top_final.v``) and then also compares
them with the DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - RVT
     - LVT
     - SLVT
     - Fill, tap and decap
     - Macros
     - SLVT share
   * - fec_engine, one copy (engine-s2)
     - 43,200
     - 30,370
     - 12,830
     - 0
     - 65,131
     - 8
     - 0%
   * - fec_top, own cells (top s1)
     - 69,672
     - 51,499
     - 18,173
     - 0
     - 271,941
     - 0
     - 0%
   * - chip
     - 328,872
     - 233,719
     - 95,153
     - 0
     - 662,727
     - 48
     - 0%

The chip holds 328,872 logic cells against the specification's estimate of about 303,000. The
flow's ``fec_top_final.v`` with ``fec_top_final.def`` gave the same figures.

Bad inputs, each a scratch copy under ``build/flat_timing/bad``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
     - Exit
   * - engine netlist and DEF with every _L cell and every INV and BUF _R cell made _SL
     - ``VT SHARE FAIL: SLVT above 32% in fec_engine (one copy), chip (top and 6 engines)``
       (47.75% and 37.63%)
     - 1
   * - engine netlist with the engine's placed DEF
     - ``... final.v and .../engine_placed.def differ (netlist/DEF): A2O1A1Ixp33_ASAP7_75t_L 2/3, ...``
     - 2
   * - engine netlist with a line of behavioural Verilog
     - ``cannot read the instance of always at '@'``
     - 2
   * - engine netlist cut after 3,000 bytes
     - ``the netlist ends inside a statement``
     - 2

Static IR drop
--------------

The project had its own static IR check at 1.25 times the workload's power (``scripts/ir_check.tcl``,
run engine-s4 with top-s3). It repeated sign-off's IR check with the platform's estimate wire
resistances, and it read the engine about 40% worse than sign-off does (0.417% against 0.238% in
run engine-s4). We retired it. Static drop is linear in current, so the 3% limit at 1.25 times the
workload's power is held by the locked shares at the workload's power (0.3% in the engine and 2.1%
at the top, 2.4% in all, and 1.25 times 2.4% is 3%), which sign-off judges at each level. The
README's IR row gives sign-off's figures for each rail at both levels, their sum and that sum
times 1.25.

scan_en to scan_out
-------------------

No sign-off mode times the path from scan_en to scan_out, since each holds scan_en constant, but
the interface asks the tester to raise scan_en early enough for the first bit of each chain to
reach scan_out before the first shift edge. ``make top-scan-en-delay`` (flow/checks/scan_en_delay.tcl)
times it on the top's final netlist and the final report's extraction in OpenSTA, in one session
at SS and one at FF, with no mode's constraints: the 5% derate of the constraints, a BUFx4
driving scan_en and 10 fF on each scan_out. It writes the latest and earliest delay of each of the
28 bits, and fails when a bit has no path from scan_en or when the latest delay plus the 2.5 ns
output budget of scan_out exceeds the scan_en setup that the interface asks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Latest at SS
     - Setup asked
     - Result
   * - release 1.1, ECO 1's final layout
     - 3.365 ns, scan_out[11]; 1.42 ns earliest at FF
     - 6 ns
     - PASS (5.87 ns needed); the figure of runs/eco1.rst, to 0.01 ns
   * - release 1.2, top-r20
     - 5.004 ns, scan_out[2]; 1.09 ns earliest at FF
     - 6 ns, as release 1.2 first stated
     - FAIL (7.50 ns needed), exit 2
   * - release 1.2, top-r20
     - the same
     - 8 ns, as the interface now states
     - PASS

A first version of the script asked OpenSTA for a path property that it does not have; both
sessions stopped with an error, and the target failed, as a session that cannot run must. In
release 1.2 the scan_out gates stand at x = 260 um, so 1.35 ns of the slow path to scan_out[2]
lies after its gate.

Runs on the final layouts
-------------------------

The own checks were run again on the final layouts: the top's layout top-r14, signed off in run
top-s5 (and timed by the slack-only run whose files flat timing reads), and the engine's layout of
engine-s4, signed off again in run engine-s6.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift``)
     - pass: engine 4 chains (1,805 and 1,804 flops), 3,675 cycles; top 28 chains, 24 engine chains through the clamps, three core chains of 4,425, 4,425 and 4,424 flops and the APB chain of 54, 8,915 cycles
   * - flat timing (``make flat-timing``)
     - in the router's timer: FF passes in every mode; at SS hold passes and the engine boundary meets setup (+54.0 ps in, +115.8 ps out), but 115 egress outputs read up to 20.1 ps short of setup where sign-off reads +56.6 ps; the views session reads the same -20.1 ps. In OpenSTA, on the release layouts (top-s6 with engine-s7, the same layouts): pass at SS and FF in every mode (runs/flat_timing.rst)
   * - SLVT share (``make vt-share``)
     - pass: 0% of 329,240 cells (top and six engines), 82,794 LVT
   * - four-state runs (``make xprop``)
     - pass: clamp run, shortest-reset runs of the top and the engine
   * - clamp netlist check and four-state clamp run on the final top netlist (``make power-off-checks``)
     - pass: every engine output but sts_sched_valid clamped, no unknown in 68,657 signals with every engine output unknown
   * - layout checks (``make flow-check``)
     - pass at both levels; the top's slack item is accepted by the row fec_top_flow_slack, because the flow's two-corner report reads the stream ports up to 40 ps worse than sign-off
   * - equivalence (``make eqcheck``)
     - both final netlists equivalent to their RTL
