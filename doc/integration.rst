Integration notes
=================

fec_top is one hard block of 1,440 by 180 um. It sits between neighbours on both long edges, so
every signal pin is on the west or the east edge, and its supplies enter from the chip's bump
array above it. The six engines are hardened partitions inside it on the switched rail VDDS and
are not seen from outside. The ports and registers themselves are specified in interface.rst.
These notes give what the chip around the block must provide and match.

The clock figures below come from the top's sign-off run top-s9 of release 1.2's layout
top-r20, whose verdict the README gives. The other figures come from the engine's run engine-s6
and the top's run top-s5 (layout top-r14), whose tables are in ``runs/timing_results.rst`` and
``runs/ir_results.rst``; the README's targets table gives release 1.2's own.

Pins and layers
---------------

Every signal pin is a 24 by 192 nm shape on M4, on the M4 track grid (48 nm pitch, 12 nm
offset), placed at the die edge. The streams lie in the spine's band at the south end of each
short edge, around the clock, which enters at mid-spine height. The APB, handshake and test
pins lie above the spine on the west edge, and the scan outputs above it on the east edge.

.. list-table:: Pin positions in the final layout (y from the south edge, um)
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - y
   * - west
     - s_axis_tdata
     - 256
     - 1.16 to 49.31
   * - west
     - s_axis_tlast, s_axis_tready, s_axis_tvalid, clk, rst_n
     - 5
     - 24.83 to 25.60
   * - west
     - pclk, presetn
     - 2
     - 51.04 and 52.14
   * - west
     - apb_paddr, apb_penable, apb_prdata, apb_pready, apb_psel, apb_pslverr, apb_pwdata, apb_pwrite
     - 81
     - 53.24 to 142.48
   * - west
     - pmu_vdds_ack, pmu_vdds_req
     - 2
     - 143.58 and 144.68
   * - west
     - scan_en, test_mode, scan_in[27:0]
     - 30
     - 145.84 to 178.14
   * - east
     - m_axis_tdata
     - 256
     - 1.16 to 49.31
   * - east
     - m_axis_tlast, m_axis_tready, m_axis_tvalid
     - 3
     - 25.02 to 25.40
   * - east
     - scan_out[27:0]
     - 28
     - 52.76 to 176.41

Signal routing inside the block uses M1 to M7 (the engines M1 to M6, with their supply pins on
M7). The M8 and M9 meshes of VDD, VDDS and VSS cover the whole outline, so the chip routes no
signal over the block. The block has no supply pins. Its rails are fed where the
chip's bumps land on the M9 straps, as given under Supplies below.

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as loaded with 10 fF.
Each switching port has a buffer of its own just inside the edge.

Timing at the boundary
----------------------

The block has two functional clocks, which are asynchronous to each other, and a test mode in
which both clock ports run at the shift rate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func and off
     - Period in shift
   * - core clock
     - clk
     - 709 ps (1.41 GHz)
     - 10 ns
   * - APB clock
     - pclk
     - 5 ns (200 MHz)
     - 10 ns

In shift the tester drives clk and pclk with one waveform, so the two are timed together there.
The mode off is the top alone with every engine clamp on. It is timed at the functional periods
and places no extra demand on a neighbour.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the block. An input must be valid that long before the capture
edge at the block's port registers, and an output is valid no later than that long before the
neighbour's capture edge. Every budget applies at the slow corner with the setup uncertainty of
25 ps and the 5% derates, and the hold side of each is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget in and out
   * - ingress
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready
     - west
     - clk
     - 280 ps
   * - egress
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - clk
     - 320 ps
   * - APB
     - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
     - west
     - pclk
     - 2.5 ns
   * - scan
     - scan_in (west), scan_out (east)
     - both
     - clk and pclk in shift
     - 2.5 ns, shift only

The budgets do not count from the clk or pclk pin. They count from the mean arrival of the clock
at the block's own registers, which is sign-off's reference for the port budgets. The clock
tree is balanced from the middle of the spine to both ends, so that arrival lies several hundred
picoseconds after the clk pin, and a neighbour must clock the registers that face these ports with
the same latency. Release 1.2's faster tree moved it about 160 ps earlier at SS and 93 ps at FF
than in releases 1.0 and 1.1 (870.5, 676.9 and 565.0 ps), so a neighbour tuned to those releases
must be retuned.

.. list-table:: Mean clock arrival at the block's registers, release 1.2 (run top-s9)
   :header-rows: 1

   * - Clock
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - clk
     - 710.0 ps
     - 558.4 ps
     - 471.8 ps
   * - pclk
     - 44.9 ps
     - 32.9 ps
     - 26.6 ps

For example, at SS the reference edge reaches the registers 710 ps after the edge at the
clk pin. A neighbour register that sends ingress data should be clocked at that same moment, and
its clock-to-output and wire must then bring the beat to s_axis_tdata within 280 ps. The block
takes the remaining 429 ps, less the uncertainty. A neighbour register clocked in phase with the
clk pin would instead launch 710 ps early, which eats into hold at the block, and egress data,
which leaves the block up to 389 ps after the reference edge, would reach it 710 ps late.

In top-s9 the farthest port register lay 8.5 ps from the mean at SS (12.9 ps in release 1.1),
against sign-off's window of 35.45 ps (5% of the period). Release 1.4 rebuilds the top, and its
flow trims the trees on the routed layout to the figures in the table above: sign-off's reference
reads 709.6, 558.2 and 471.6 ps at SS, TT and FF in top-s12 (release 1.3: 708.4, 557.1 and
470.6 ps), with the farthest port register 13.0 ps from the mean, so a neighbour tuned to release
1.2 or 1.3 needs no change. Release 1.4.1 rebuilds both levels and reads 711.3, 558.4 and
471.9 ps in top-s16, with the farthest port register 21.1 ps from the mean at SS. The flow's own final timing
report (``6_top_final_timing.rpt`` in the top flow's reports) prints the same reference in its
first lines, as the port register count, the mean arrival and the spread of each end, so a new
layout can be read before it is signed off. Those flow figures are for layout work only, and the
hand-off takes sign-off's.

Asynchronous ports
~~~~~~~~~~~~~~~~~~

rst_n, presetn and pmu_vdds_ack have no timing relation to any clock. Each enters a two-flop
synchronizer, and the block bounds its inner wire to the first stage by one period of the clock
that takes it (709 ps for rst_n and pmu_vdds_ack, 5 ns for presetn). rst_n is taken by one
synchronizer at the west end, which passes the reset along the spine one station a cycle.

pmu_vdds_req leaves a flop of the power sequencer through one OR cell with test_mode, and is
bounded to 709 ps from that flop's clock edge. The power controller
samples it without a clock.

Between pclk and clk the APB bridge passes each access by a four-phase request and acknowledge
with held data, so nothing in the neighbour's timing depends on the phase of the two clocks.

Supply handshake
----------------

The power controller switches VDDS on the board. The block asks for the rail on pmu_vdds_req
and learns its state from pmu_vdds_ack, and the controller must follow these rules:

* pmu_vdds_ack is 1 only while VDDS is fully on, and falls before VDDS leaves its tolerance.
* VDDS may be switched off only while pmu_vdds_req is 0, and switched on only while it is 1.
* The controller may take any time to answer. The block waits without a time-out.

The sequencer moves through the states of interface.rst. A power-up runs as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - pmu_vdds_req
     - Clamps
     - Engine reset
     - Length
   * - OFF, POWER_UP written over APB
     - 0, then 1
     - on
     - asserted
     - until the command
   * - UP_WAIT
     - 1
     - on
     - asserted
     - until pmu_vdds_ack is seen at 1, 2 or 3 clk cycles after it rises
   * - UP_RESET
     - 1
     - on
     - asserted
     - 16 clk cycles
   * - UP_RELEASE
     - 1
     - on
     - released
     - 32 clk cycles
   * - RUN
     - 1
     - off
     - released
     - every schedule invalid until reloaded

A power-down (COMMAND.POWER_DOWN in RUN) stops dealing and waits in STOP until every engine is
idle, no packet is outstanding and 32 more cycles have passed. It then turns the clamps on and
asserts the engine reset for 32 cycles (DOWN_CLAMP), drops pmu_vdds_req and waits for
pmu_vdds_ack to fall (DOWN_WAIT), and rests in OFF. The clamps are on one state before the
request drops, and they stay on in every state in which VDDS may be off.

After rst_n the sequencer starts in DOWN_WAIT with the request at 0, waits for pmu_vdds_ack to be
0, and then powers up by itself, so every rst_n cycles VDDS once. While test_mode is 1
pmu_vdds_req is forced to 1 and the clamps are open.

Clamp values
~~~~~~~~~~~~

Every engine output passes an AND cell (AND2x2_ASAP7_75t_R) in the spine station under that
engine, so every clamped output reads 0 while its station's clamp is on. The engine's outputs
are all inactive at 0, so a clamped engine looks idle to the top. The top's own logic is on VDD and
keeps working while VDDS is off. The APB registers can be read, and ingress takes at most two
beats of the next packet and then holds s_axis_tready at 0 until the engines are back in RUN.

.. list-table::
   :header-rows: 1

   * - Engine outputs, per engine
     - Bits
     - Clamp value
   * - out_data, out_valid, out_last
     - 130
     - 0
   * - in_ready
     - 1
     - 0
   * - sts_busy, sts_done, sts_sched_valid, sts_error, sts_mbist_done, sts_mbist_fail, sts_replay, sts_op_issue
     - 8
     - 0
   * - scan_out
     - 4
     - 0

The top never reads sts_sched_valid, so that pin is left open and 142 clamps of each engine
remain. The UPF (``upf/fec_top.upf``) describes them as the isolation strategies ISO_ENGINE0 to
ISO_ENGINE5 (outputs, clamp value 0, supply VDD, location parent, enable
``g_station[e]/u_station/clamp_open`` active low). The cells are in the RTL, so no tool inserts
isolation from the UPF, and the switch SW_VDDS maps to the board regulator, not to a cell.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - UPF domain
     - Feeds
     - Switched
     - Bumps
   * - VDD
     - PD_TOP
     - the top's own cells in the spine, clamps and sequencer included
     - never
     - 15, in the row over the spine
   * - VDDS
     - PD_ENGINE
     - u_engine0 to u_engine5 (each engine's own VDD pin)
     - by the board, through the handshake
     - 44, in the three rows over the engines
   * - VSS
     - PD_TOP and PD_ENGINE
     - everything
     - never
     - 57, in all four rows

All three rails are at 0.7 V (0.63 V at the slow corner). The bumps form a 50 um array aligned
to the block at 25 um from its origin, 29 columns by 4 rows, with a 20 um pad. Bump row 0
(y = 25 um) lies over the spine's centre and alternates VDD (even columns, starting at x = 25 um)
and VSS. Rows 1 to 3 (y = 75, 125 and 175 um) alternate VDDS and VSS in both directions, with
VDDS where the column and row numbers add to an odd number. Each bump must reach the M9 straps
of its net under its pad. Sign-off feeds each net at points every 2.5 um along those straps
(280 points for VDD, 657 for VDDS and 928 for VSS, in ``signoff/fec_top.sources.toml``).

The IR limit is 3% of the supply at 1.25 times the workload's power, shared as 0.3% inside the
engine and 2.1% at the top at the workload's power. In runs engine-s6 and top-s5 the worst drops
at the workload's power (test=workload, 329.1 mW for the whole block) were:

.. list-table:: Static IR drop, runs engine-s6 and top-s5 (estimates)
   :header-rows: 1

   * - Rail
     - Top
     - Engine
     - Sum
     - Sum at 1.25 times
   * - VDD
     - 0.651%
     - none
     - 0.651%
     - 0.814%
   * - VDDS
     - 0.650%
     - 0.238%
     - 0.888%
     - 1.110%
   * - VSS
     - 1.298%
     - 0.226%
     - 1.524%
     - 1.905%

The SRAM power is the typical-only Liberty's plus 2.0 mW for each macro, so these drops are
estimates. The sum adds the worst points of both levels, which is an upper bound. The chip's
own grid and package add to these figures, and the chip's budget must leave room for them.

Test
----

Every flop is on one of 28 scan chains, and chain k runs from scan_in[k] to scan_out[k].

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock in shift
     - Contents
   * - 4e to 4e+3 (e = 0 to 5)
     - 1,804 or 1,805 each
     - clk
     - engine e, passing the top through its scan clamps
   * - 24 to 26
     - 4,424 each
     - clk
     - the top's core flops
   * - 27
     - 54
     - pclk
     - the APB side of the bridge

Chains 1 and 3 of each engine pass an odd number of inverting cells, so they shift out the
complement of what enters. The figures come from the scan shift run on the final netlists of
top-r14 and engine-s4 (``runs/own_checks.rst``).

To shift, the tester sets test_mode and scan_en to 1, holds rst_n and presetn at 1, and drives clk
and pclk with one 10 ns waveform. VDDS must be on, because the engine chains run through the
engines. test_mode opens every clamp, forces pmu_vdds_req to 1 and opens every clock gate. The
scan ports are timed with 2.5 ns outside the block in both directions. The scan shift run on
the final netlists simulates shift and, at the top, two capture edges with scan_en at 0, each
followed by the unload of every chain; the second capture starts from a state chosen so that
every chain's last flop captures 1. Capture is not simulated with ATPG patterns, and no sign-off mode times
capture's change of scan_en.

Since release 1.1 every scan_out bit leaves through an AND cell (AND2x2_ASAP7_75t_R) with
scan_en. scan_out is therefore 0 whenever scan_en is 0, and a neighbour sees no chain activity in
functional operation. When scan_en rises, each scan_out bit shows the first bit of its chain,
which is the value that the chain's last flop captured, and it does so before the first shift
edge. The chains keep their lengths and polarity. In release 1.0 scan_out follows the last flop
of each chain in every mode.

In release 1.1 ECO 1 placed each gate in front of its port's output buffer at the east edge. In
release 1.2 the gates are the RTL's own (``u_scan_gate``), and placement put them beside their
stations in the spine (x = 260, 493, 727, 960 and 1,193 um), so every gated bit except 20 to 23
crosses the rest of the block to its pin. Release 1.3 is ECO 2 on release 1.2's routed top. It
moves those 24 gates beside their port buffers at the east end, and each chain's repeater string
now runs from the chain's last flop to its gate. scan_en reaches all 28 gates over a separate
branch from the west pin (15 BUFx4f repeaters at a 100 um pitch along the strip above the
placement regions, and a BUFx6f driving the gates), and the 202 cells of the old scan_en tree
that served only the gates are removed. The record is runs/eco2.rst. Release 1.4 rebuilds the top
from its flow, which places the gates the same way by rule: after global placement each gate
stands beside its port buffer, and scan_en reaches them over the same kind of branch
(runs/hold_recovery.rst).

The path from scan_en to scan_out runs from the west pin to the gates and from the gates to the
east pins. ``make top-scan-en-delay`` times it on the top's final layout in OpenSTA with the
final report's extraction (5% derate, BUFx4 driving scan_en, 10 fF on scan_out), one corner a
session. It fails when a bit has no path, or when the latest delay plus the 2.5 ns output budget
of scan_out exceeds the scan_en setup that the interface asks (6 ns since release 1.3). By
default it judges the top's final layout. On the final layouts of the releases it gives:

.. list-table:: scan_en to scan_out
   :header-rows: 1

   * - Release
     - SS, latest
     - FF, latest
     - FF, earliest
   * - 1.1 (ECO 1's layout)
     - 3.37 ns, scan_out[11]
     - 1.71 ns, scan_out[26]
     - 1.42 ns, scan_out[0]
   * - 1.2 (top-r20)
     - 5.00 ns, scan_out[2]
     - 2.64 ns, scan_out[2]
     - 1.09 ns, scan_out[22]
   * - 1.3 (ECO 2's layout, eco2-b)
     - 1.23 ns, scan_out[23]
     - 0.71 ns, scan_out[26]
     - 0.57 ns, scan_out[0]
   * - 1.4 (top-r29)
     - 1.18 ns, scan_out[9]
     - 0.67 ns, scan_out[24]
     - 0.53 ns, scan_out[0]
   * - 1.4.1 (top-b6)
     - 1.46 ns, scan_out[27]
     - 0.84 ns, scan_out[27]
     - 0.68 ns, scan_out[0]

Release 1.3 is fast again because scan_en no longer waits on the tree that serves every scan
flop, and nothing long is left after the gates. Of the 1.23 ns at SS, 1.09 ns is the branch from
the west pin to the gate of scan_out[23], 0.05 ns the gate and 0.09 ns the wire on to the pin.
The tester strobes scan_out within its 2.5 ns budget before a shift edge, so with scan_en at
least 6 ns before the first shift edge the first bit is valid with 2.27 ns to spare (1.23 +
2.5 = 3.73 ns).

In release 1.2 the 5.00 ns of scan_out[2] split into 3.56 ns in the scan_en tree up to the gate,
0.10 ns in the gate and 1.35 ns from x = 260 um to the east edge. A chip built from release 1.2
(commit e108159) therefore needs scan_en at least 8 ns before the first shift edge (5.00 +
2.5 ns, rounded up). Release 1.2 as first published asked for 6 ns, a figure taken from release
1.1's layout (3.37 + 2.5 ns), which release 1.2's layout does not meet. The check judges
release 1.2's layout with ``TOP_SCAN_EN_RESULTS=build/fec_top/flow/results/asap7/fec_top/base``,
where it fails at 6 ns (7.50 ns) and passes with ``TOP_SCAN_EN_SETUP_PS=8000``. A tester that
drives scan_en with the same 2.5 ns offset as scan_in, in the shift cycle before the first shift
edge, leaves 7.5 ns. That is enough for release 1.3, but for release 1.2 scan_en must rise a
cycle earlier. Note that no sign-off mode times this path, because func and off hold scan_en at
0 and shift holds it at 1.

MBIST
~~~~~

The March C- test of all 48 SRAMs is started with COMMAND.MBIST_START (bit 2 at 0x008) in RUN.
Dealing stops as for a power-down, the test runs in all six engines at once once they are idle,
and it takes about 2,600 clk cycles. Software polls the MBIST register (0x01C): bit 16 is 1 while
the test runs, bits 5:0 are set as each engine finishes and bits 13:8 as an engine finds a fault.
The test overwrites the schedule words, so every schedule is invalid afterwards and must be
loaded again. Blocks sent before the reload are answered with status 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - rst_n
     - 4 clk cycles
     - the clk domain, and through the sequencer the engines and VDDS (one power cycle)
   * - presetn
     - 4 pclk cycles
     - the pclk side of the APB bridge
   * - engine reset (inside)
     - 16 clk cycles, made by the sequencer
     - each engine, in every power-up

Both external resets are synchronous inside the block and may be asserted and released at any
time. The interface specification gives what each does to traffic in flight.

Known limits
------------

* The stream ports close with +11.9 ps of setup at SS and +5.9 ps of hold at FF (top-s9). Every
  port register adds 10% of its clock latency to each side of its path, so a neighbour that
  matches the latency above but not its spread must leave that margin itself.
* The SRAM has a typical-only timing view and no power model of its own, so every path through
  an SRAM and every IR figure is an estimate.
* IR drop is solved statically. Electromigration, decap and the drop while VDDS switches on are
  not analysed.
* ATPG patterns are not covered, only shift through every chain and two capture edges.
* ``signoff/pending`` lists every open item with its figure.

Hand-off views
--------------

``make handoff`` builds every view below into build/handoff from the signed-off layouts of both
levels (engine run engine-s6, top run top-s5, layout top-r14), and fails on a view that is missing
or empty. The port budgets in each SDC count from the clock pin of one register near the mean
clock arrival of the top's own registers. The top's Liberty views differ from the top's sign-off
at its ports by up to about 50 ps (runs/handoff.rst), so port timing should be closed on the
netlist, SPEF and SDC rather than on those views.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff
     - Make target
     - Comes from
   * - GDS of fec_top with the six engines
     - gds/fec_top.gds
     - ``make handoff-gds``
     - the top's final stream-out, which merges the engine's GDS
   * - GDS of fec_engine
     - gds/fec_engine.gds
     - ``make handoff-gds``
     - the engine's final stream-out
   * - LEF of fec_engine and fec_top
     - lef/fec_engine.lef, lef/fec_top.lef
     - ``make handoff-views``
     - the engine's views, and the top's final DEF
   * - Liberty of fec_engine at SS, TT and FF
     - lib/fec_engine_{SS,TT,FF}.lib
     - ``make handoff-views``
     - the engine's views, one corner a session, which the top was signed off with
   * - Liberty of fec_top at SS and FF (func mode)
     - lib/fec_top_{SS,FF}.lib
     - ``make handoff-views``
     - the top's final DEF and its SPEF, one corner a session, without the port driver
   * - gate-level netlists, with and without supply pins
     - netlist/LEVEL.v, netlist/LEVEL.pg.v
     - ``make handoff-extract``
     - each level's final DEF
   * - SPEF, one extraction read at SS, TT and FF
     - spef/LEVEL.spef
     - ``make handoff-extract``
     - OpenROAD's extraction of each final DEF with the platform's rules and via resistances
   * - SDC by mode (engine func and shift; top func, off and shift)
     - sdc/LEVEL_MODE.sdc
     - ``make handoff-sdc``
     - the committed SDC resolved on the extracted layout at SS, in ps and fF
   * - UPF
     - upf/fec_top.upf
     - ``make handoff-upf``
     - upf/fec_top.upf

The platform's SRAM has an abstract and no layout, so its GDS cell is empty in both levels and
must be supplied by the memory's owner.
