Engine recovery and the top rebuilt on it
=========================================

Release 1.5 rebuilds the engine from its own flow, with the RTL, constraints and testbench of
release 1.4, for routability, hold cells and power, under a frozen abstract. The top is then
rebuilt by its own flow on the new engine. Before any engine change the top's flow was made to
stand a new engine: the balance target is pinned, and the routed trim gained steps that solve for
SS and FF together. This record keeps the top's fixes, the measurements on release 1.4's engine,
the plan drawn from them, the runs that decided something and what failed.

The top's flow before any engine change
---------------------------------------

Balance target
~~~~~~~~~~~~~~

``flow/top/clock_balance.tcl`` took its target from the latest tree of the first round at each
estimate, with the far engines counted at their insertion delay from the SS view less 30 ps. The
far engines set it at the placement estimate, so a later engine moved every tree of the top and
the port budgets' reference with it. The target is now pinned at release 1.4's figures
(``TOP_CLOCK_TARGET``: 829.8 ps at the placement estimate and 793.1 ps at the global-route
estimate), and the latest tree is still reported beside it::

   clock_balance.tcl: placement round 1, target 829.8 ps (latest tree 829.8 ps), ...
   clock_balance.tcl: global_routing round 1, target 793.1 ps (latest tree 793.1 ps), ...

Trial top-r33 ran the top's flow with the pinned target on release 1.4's engine from the clock
tree on (4 threads). Its final DEF is release 1.4's byte for byte (SHA-256 5f133618...), and
``make top-clock-latency`` reads the reference at 709.6, 558.2 and 471.6 ps at SS, TT and FF, as
the release run did. Trial top-r33b repeated it with the routed trim of the next section and gave
the same DEF again.

Routed trim
~~~~~~~~~~~

The trim swapped the delay buffers ahead of the taps for their RVT twins, or removed one. A swap
moves the mean about three times as far at SS as at FF, and a removal about 1.7 times, so where
the tree came out early at FF by more than the SS figure allows (release 1.4's trials top-r30 and
top-r31) the trim could only split the difference and left +3.9/-4.0 and +4.2/-4.3 ps. We timed
every size of the quarter taps' chain and tap buffers in place on release 1.4's final layout
(OpenSTA, sign-off's netlist and parasitics, one corner a session). The sizes split their delay
between the corners very differently. Two examples, with the tap's arrival change at SS and FF:

.. list-table:: One buffer resized in place, release 1.4's layout (ps at the tap's registers)
   :header-rows: 1

   * - Buffer
     - New size
     - SS
     - FF
   * - clk_quarter_0_delay_g1_0 (BUFx4, LVT)
     - BUFx24, LVT
     - -0.30
     - +0.53
   * - clk_quarter_0_delay_g1_0
     - BUFx4f, RVT
     - -2.18
     - -2.92
   * - clk_quarter_0_buffer (BUFx12f, LVT)
     - BUFx16f, LVT
     - +0.51
     - +1.00
   * - clk_quarter_1_delay_p1_1 (BUFx4, LVT)
     - BUFx10, RVT
     - +1.14
     - -0.93

The trim therefore keeps its swaps where they reach the tolerance (0.5 ps) and otherwise takes
them back and goes on with joint steps on the quarter taps: each chain and tap buffer resized
among BUFx2 to BUFx24 in both flavours, and a chain buffer added or removed. Every step and every
pair of steps is weighed on deltas measured at a register of the tap, in the routed repair's own
session, and resized or added cells are legalized and routed with the routed repair's cells.
The port taps take no joint step and lose no buffer, since their registers set the port timing.
A first version that let a port tap lose a buffer left the west port registers 30.2 ps before the
mean on top-r30.

The trials are release 1.4's top-r30 and top-r31 rebuilt on the current flow, with their scan_in
buffer placement re-applied (``runs/top_r30_trial.patch``: the buffers put in after the scan
stitch; ``runs/top_r31_trial.patch``: after detailed placement), release 1.4's engine and the
pinned target. Their trees came out otherwise than in release 1.4's trials, since the current
flow differs from top-r29's in the pinned target and the routed steps.

.. list-table:: Reference arrival, mean over the top's 13,274 registers (ps)
   :header-rows: 1

   * - Run
     - Before the trim, SS / FF
     - Trim's own reading, SS / FF
     - Final layout, SS / TT / FF (``make top-clock-latency``)
     - Port registers from the mean, worst
   * - top-r33 (release 1.4's placement)
     - 705.1 / 469.7
     - 709.7 / 471.6 (three swaps)
     - 709.6 / 558.2 / 471.6
     - as release 1.4
   * - top-r30b
     - 714.2 / 470.7
     - 710.4 / 471.4 (one chain buffer removed, two swaps taken back, 18 resizes)
     - 710.2 / 558.2 / 471.8
     - 12.4 ps
   * - top-r31b
     - 702.8 / 465.7
     - 710.3 / 471.6 (six swaps taken back, resizes)
     - not reached
     -

Top-r30b meets the published reference within 0.4 ps at every corner, against 2 ps. The routed
ECO then closed it at +21.5 ps setup and +5.2 ps hold (its own timing). Top-r31b did not reach a
final layout. Its routed ECO started with the stream inputs at -51.8 ps of hold and -12.2 ps of
setup and failed to legalize 368 delay buffers near the ingress ports (DPL-0038), as release 1.4's
first rebuild of it had. The balance gave its west port tap a whole delay buffer at the
global-route estimate, where release 1.4's layout had none (773.9 ps against the target of 793.1
ps, one step of 24 ps), and the ingress registers sit behind that tap. This is a weakness of the
balance's whole-buffer step at the port taps, not of the trim, and it is open. The trim's reading
of top-r31b is its prediction from the measured deltas, not a measurement of a routed layout.

Bound on the engine's insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the target pinned, an engine whose insertion delay comes later moves only the engines'
registers. Engines 1 to 4 lose whole delay buffers from their tap chains and absorb it to within
a step. Engines 0 and 5 have no chain, and their registers come later by the whole change times
the corner's ratio of insertion delay, which takes hold from the paths into the engines and setup
from the paths out of them. ``make engine-insertion-bound`` reads release 1.4's flat timing run
(boundary table of each corner, func mode) and its views, and keeps the top's routed margin into
the engines (18 ps) on hold and the setup goal (10 ps at SS):

.. code-block:: text

   corner  insertion  ratio  hold in  setup out  headroom hold  headroom setup  bound at SS
   SS          270.1  1.000     75.8       61.8           57.8            51.8         51.8
   TT          196.4  0.727     65.1      259.3           47.1           259.3         64.8
   FF          154.6  0.573     46.5      357.4           28.5           357.4         49.8

   bound: the engine's insertion delay at SS (view, mean of min and max) may come at most 49.8 ps
   later than 270.1 ps, set by FF

So the engine's insertion delay, read as the balance reads it, may come up to 49.8 ps later at
SS. The bound treats every engine as chainless, and it reads the boundary's worst pins, not each
engine's own. An earlier engine is absorbed by the chains, which the balance lengthens.

The cause on the engine
-----------------------

Everything in this section was measured on release 1.4's engine (the layout of release 1.1,
engine-s16), before any engine change, by the targets named with each table. The census, the
power groups and the congestion map can be run again on any engine.

Hold cells
~~~~~~~~~~

``make engine-hold-census`` counts the engine's hold cells with the top's method and code
(``flow/hold.mk``, ``scripts/hold_census.py --level engine``). The repairs name their buffers
``hold<N>``. Sign-off's timing is taken in OpenROAD on sign-off's own database with its parasitics
and its copy of the flop Liberty, which reads engine-s16's figures exactly (hold +6.54 ps at FF,
setup +32.29 ps at SS).

.. list-table:: Hold cells of release 1.4's engine (power at TT with the workload)
   :header-rows: 1

   * - Stage
     - Inputs
     - Outputs
     - Bank paths
     - Internal
     - Scan
     - All
     - Area (um2)
     - Power (mW)
   * - after the clock tree (10 ps)
     - 292
     - 0
     - 1
     - 0
     - 570
     - 863
     - 76.43
     - 0.072
   * - after global routing (10 ps)
     - 0
     - 51
     - 2
     - 20
     - 791
     - 864
     - 69.20
     - 0.050
   * - every stage
     - 292
     - 51
     - 3
     - 20
     - 1,361
     - 1,727
     - 145.63
     - 0.121

Each repair's reading against sign-off's, over the 20 worst ends of each class at FF (mean, and
range; positive reads better than sign-off):

.. list-table:: Reading gaps at FF (ps)
   :header-rows: 1

   * - Class
     - Worst at sign-off
     - Placement estimate
     - Global route
     - Flow's extraction
   * - inputs
     - +6.5
     - +4.1 (-2.3 to +13.2)
     - +7.2 (-3.7 to +18.3)
     - +3.4 (-0.2 to +5.9)
   * - outputs
     - +78.3
     - -8.0 (-13.4 to +0.1)
     - -24.6 (-31.2 to -6.5)
     - -23.4 (-25.6 to -18.9)
   * - bank paths
     - +35.2
     - -9.7 (-20.0 to +26.5)
     - +5.6 (+1.0 to +12.9)
     - +2.2 (+0.6 to +2.8)
   * - internal
     - +21.8
     - +0.6 (-4.2 to +7.6)
     - +1.1 (-2.6 to +8.5)
     - +1.1 (-0.1 to +3.5)
   * - scan
     - +9.6
     - +0.5 (-1.7 to +4.9)
     - +2.1 (0.0 to +8.5)
     - +0.7 (-0.2 to +5.1)

What sign-off needs is read with every hold cell's arcs at zero delay (``set_assigned_delay``),
over every path of each end. Only the inputs and scan need padding at all. The cells are an
estimate (each shortfall over the hold cells' mean delay at FF of 15.7 ps, no sharing):

.. list-table:: Ends that need a hold cell at a margin M at FF (ends, padding in ps)
   :header-rows: 1

   * - Class
     - Hold cells
     - Worst without them
     - M = 0
     - M = 5
     - M = 10
   * - inputs (136 ends)
     - 292
     - -29.2
     - 97 (2,489)
     - 98 (2,978)
     - 100 (3,472)
   * - scan (7,222 ends)
     - 1,361
     - -40.8
     - 131 (785)
     - 325 (1,827)
     - 667 (4,266)
   * - outputs, bank paths, internal
     - 74
     - +18.1 or more
     - 0
     - 0
     - 0
   * - cells, estimate
     -
     -
     - 333
     - 588
     - 1,011

Three things follow. The outputs got 51 cells from a reading 19 to 31 ps below sign-off's (their
budgets count from a reference register, as the top's stream outputs do) and need none. The scan
chains were stitched by location before there was a clock tree: a walk up and down 8 um columns
passes from one leaf buffer's registers to another's 3,385 times in the four chains, and each
such step is a shift path across the leaves' skew. And the inputs read better in the flow than at
sign-off, by up to 18 ps at global route, so a 10 ps margin left +6.5 ps.

Power
~~~~~

``make engine-power-groups`` splits sign-off's instance table (TT, the workload) by group and
fails unless the groups give sign-off's power_mw and its clock, sequential, combinational and
macro figures. The SRAM figures rest on the typical-only model and are estimates.

.. list-table:: Power of release 1.4's engine at TT with the workload (engine-s16)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - clock buffers and inverters
     - 282
     - 5.110
   * - clock gates
     - 13
     - 0.083
   * - registers, with their clock pins
     - 7,218
     - 11.015
   * - combinational logic
     - 34,142
     - 4.629
   * - hold cells
     - 1,727
     - 0.121
   * - SRAM, Liberty (estimate)
     - 8
     - 10.813
   * - SRAM figure added by sign-off (estimate)
     - 8
     - 16.000
   * - total (power_mw)
     -
     - 47.771

The clock network is 5.193 mW, sign-off's clock_power_mw. Leakage is 1.051 mW, 1.031 mW of it in
the SRAMs. The hold cells are 0.121 mW, so the hold recovery saves area and cells, not power.

Congestion
~~~~~~~~~~

``make engine-congestion`` routes the clock tree's database again as the flow's global route does
(the same 133 tracks, its congestion report byte for byte) and reads the map that
``5_1_grt.odb`` keeps after the repairs (572 tracks on 556 edges). It gives the overflow by layer
and floorplan region, the nets on the hot gcells by class, the cells that each repair put there,
and pictures (``runs/engine_recovery_first_route.png``, ``runs/engine_recovery_repaired.png``).

.. list-table:: Overflow of release 1.4's engine (tracks)
   :header-rows: 1

   * - Layer
     - First route
     - After the repairs
   * - M2 (horizontal)
     - 13
     - 41
   * - M3 (vertical)
     - 21
     - 197
   * - M4 (horizontal)
     - 43
     - 183
   * - M5 (vertical)
     - 1
     - 12
   * - M6 (horizontal)
     - 55
     - 139
   * - total
     - 133
     - 572

Channels 0 and 3 and banks 0, 1, 6 and 7 hold no overflow. Everything sits around the two inner
channels: M6 in the gcell columns beside the pin edges of banks 3 and 4 (25 and 18 tracks at the
first route, 64 and 51 after the repairs), M3 in the mouth of channel 2 (75 after the repairs) and
M4 in the band under the pin edges of banks 3 to 5. The placer put the crossbar slices of all
eight banks (4,928 cells, 552 um2) into the lower parts of channels 1 and 2, next to the units,
and none in channels 0 and 3. So every bank's words crossed banks 3 and 4 at that height, where
M6 is the only horizontal layer, and the words of banks 0, 1, 6 and 7 crossed a second pair. After
the repairs M6 over banks 3 and 4 has -15 to 35 free tracks of 650 in the lower half, against 404
to 452 over banks 0 and 7. On the hot gcells bank read data makes 1,053 of the nets, bank
address and write data 609, crossbar broadcast words 486, unit logic 419, clock 19 and scan 31.

The overflow grows at the setup repair after global routing. The router's reports read 133 at
the first route, 120 after repair_design, 761 after repair_timing and 572 after the last
incremental route. That repair starts from -76.7 ps on the global route's estimate, removes 547
buffers, inserts 802 and resizes 5,755 cells. Only 26 hold and 112 rebuffer cells lie within one
gcell of an overflowed one, and 81% of the crossings on the hot gcells are nets that existed at
the clock tree: the repairs crowd the hot gcells through the rebuffered long nets and the
incremental route, not with cells of their own.

Reserve on M5 and M6
~~~~~~~~~~~~~~~~~~~~

``make engine-reserve`` routes the clock tree's database with and without the grid's shapes on M5
and M6, at 0.15 and 0.25. The router's own tables give:

.. list-table:: Capacity at the first route (tracks, original / after the adjustment)
   :header-rows: 1

   * - Layer
     - Straps, 0.15 (the flow)
     - Straps, 0.25
     - No straps, 0.25
     - No straps, 0.15
   * - M5
     - 821,893 / 668,286
     - 821,893 / 600,455
     - 1,033,605 / 772,472
     - 1,033,605 / 859,442
   * - M6
     - 632,880 / 488,624
     - 632,880 / 427,757
     - 778,000 / 524,372
     - 778,000 / 603,339
   * - overflow, every layer
     - 133
     - 1,351
     - 470
     - 89

The straps take 20.5% of M5's tracks and 18.7% of M6's. So 0.15 with the straps leaves 86.5% and
93.2% of what the flow's 0.25 leaves without them: it is not the same reserve, but a smaller one.
0.25 cannot be restored now (1,351 tracks at the first route, 470 even without straps), so
release 1.4's 0.15 stays, as the floor that no fix goes below.

Clock insertion delay and the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make engine-clock-insertion`` reads the views' clock tree paths and times the engine's 7,218
registers in sign-off's netlist and parasitics, one corner a session, and ``make
engine-view-error`` reads a flat timing run's boundary tables (view less flat slack at each engine
pin, func mode).

.. list-table:: Release 1.4's engine: insertion delay and view error (ps)
   :header-rows: 1

   * - Corner
     - View min / max (midpoint)
     - Registers, mean (earliest, latest)
     - Hold error into / out of the engines, worst
     - Setup error into / out of, worst
   * - SS
     - 247.4 / 292.7 (270.1)
     - 291.5 (260.2, 338.1)
     - +17.0 / +63.8 (+13.6 on the 20 tightest)
     - +19.0 / -2.8
   * - TT
     - 179.9 / 212.9 (196.4)
     - 208.3 (185.6, 242.1)
     - +14.7 / +47.3 (+7.4)
     - +14.7 / +0.5
   * - FF
     - 140.9 / 168.4 (154.6)
     - 161.8 (143.3, 188.7)
     - +12.1 / +8.8 (+5.1)
     - +13.0 / +2.2

The registers' means are sign-off's SDC with its 5% derates, and equal sign-off's clock_arrival
figures. The views read hold too well on both sides at every corner, so the top's boundary hold
margins must add the error. Release 1.4's routed margins (18 and 13 ps) were sized for errors of
11.7 and 6.4 ps, and with 12.1 and 8.8 ps they leave 5.9 and 4.2 ps at FF.

Plan
----

The plan was fixed here before the engine flow changed.

* Hold margins by class. The scan and internal ends take the base margin of 7 ps, which leaves
  2 ps over the goal of +5 ps for the repairs' reading gap (+0.5 to +2.1 ps mean on scan). The
  inputs take 12 ps after the clock tree and after global routing, where the global route reads
  them up to 18 ps high, and a routed repair on OpenROAD's extraction brings them to 12 ps. The
  outputs get no hold repair, since they need none and the flow misreads them. The repair may use
  the delay cells HB1xp67 to HB4xp67, which the platform's weak-cell rule bars.
* Scan chains regrouped by clock leaf once the tree is built (``flow/engine/scan_restitch.tcl``).
  Each chain keeps its registers, its ends and its length, and its registers follow each other by
  leaf, so that nearly every shift path stays under one leaf buffer.
* The crossbar kept in the band: soft blockages on the lower parts of channels 1 and 2, from the
  banks' lower edge to the channel tops, which were blocked already. Each bank word then climbs
  its own channel from the band instead of crossing banks 3 and 4 on M6.
* The repairs' load taken off the band: the global route's estimate reads setup about 100 ps below
  the placement estimate and the extraction, and its setup repair is what turned 130 tracks into
  720. The repair after global routing mends hold alone, and a repair on the routed layout, timed
  on OpenROAD's extraction as sign-off times it, mends setup and the last hold ends (``flow/engine/
  route_repair.tcl``, the top's routed repair in form).
* No reserve below 0.15 on M5 and M6, no smaller adjustment on any layer, no routing above M6,
  and the abstract frozen (below).

Target for the hold cells, fixed now: at most 863, half of release 1.4's 1,727. The census's own
figure of what sign-off needs at these margins (about 588 cells at 5 ps, 1,011 at 10 ps) is lower
at the planned margins, so half the count stands. The expected cell area is release 1.4's less
about 110 um2 of hold cells, and the power within 0.1 mW of release 1.4's, since the hold cells
draw 0.121 mW.

Frozen abstract
~~~~~~~~~~~~~~~

The engine's abstract is held to release 1.4's LEF, so that the top's floorplan, pins, stations,
grid and IR figures stay valid. ``flow/engine/frozen_abstract.tsv`` describes release 1.4's LEF
in database units (285 pins, 52 supply straps on M7, OBS on M2 to M9). It was written by
``scripts/engine_abstract.py describe`` from release 1.4's ``fec_engine.lef`` (commit bb53df2),
whose SHA-256 its header gives. A table generated from the released LEF was chosen over one
derived from ``pins.tcl`` and the floorplan data, since those are the inputs that a rebuild may
change, and they give no straps, no USE and no OBS. The engine views stage writes the LEF as
``fec_engine_unchecked.lef`` and takes it to ``fec_engine.lef`` only when ``scripts/engine_abstract.py
check`` passes, because the top takes the engine's views whenever that file exists.

The check fails on any difference in the macro's name, class, origin and size, on a pin added or
removed, on any pin's direction, use or shape, and on any port shape, exact in database units.
OBS is held on M2 to M9, since the top routes on M2 to M7 and lays its grids on M8 and M9.
``make engine-abstract-break`` makes copies of a passing LEF with one pin moved by one M5 track,
one pin removed, one VDD strap shortened by one database unit and the OBS on M7 removed, and
passes only when the check fails on each copy and reports nothing but the change. CI runs both
targets. The failure lines read::

   abstract: FAIL pin in_data[0]: shape M5 (1.104 0 1.128 0.192) is missing
   abstract: FAIL pin in_data[0]: shape M5 (1.152 0 1.176 0.192) is not in the frozen abstract
   abstract: FAIL pin out_data[127] is missing
   abstract: FAIL pin VDD: strap M7 (220.152 1.071 220.696 126.909) is missing
   abstract: FAIL pin VDD: strap M7 (220.152 1.071 220.696 126.908) is not in the frozen abstract
   abstract: FAIL OBS M7 (0 0 222.48 128) is missing

Every engine trial below passed the check in its views stage.

Engine runs
-----------

Each trial ran the engine's flow in a scratch clone from the stage that changed, eight threads
unless noted, with the synthesis and, from engine-a3 on, the floorplan and placement of engine-a3
(the blockage). Overflow is the router's own count at the first route and where detailed routing
starts. Setup at SS and hold at FF are sign-off's (``signoff run signoff/fec_engine.toml --only
parasitics,slack``) where a sign-off run was made, else the flow's final report, marked
"flow". Hold cells are the repairs' own counts (RSZ-0032) summed over the stages, and the census's
count of the final layout for engine-s16, engine-a1, engine-a9 and engine-a11.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Overflow
     - Setup / hold (ps)
     - Outcome
   * - engine-s16
     - release 1.4
     - 1,727
     - 133; 572
     - +32.3 / +6.5
     - the baseline
   * - engine-a1
     - margins by class (base 7, inputs 10), delay cells allowed, no hold repair on the outputs,
       on release 1.4's placement (4 threads)
     - 1,711
     - 133; 111
     - +15.7 / +3.6
     - no fewer cells: the repair after global routing went on padding scan ends
   * - engine-a2
     - a1 with the chains regrouped by clock leaf after the tree (inputs 15)
     - 341
     - 137; 459
     - +32.3 / +2.8
     - the scan cells fall from 1,361 to a few dozen; the inputs miss hold
   * - engine-a3
     - a2 with the lower parts of channels 1 and 2 blocked (floorplan and placement again)
     - 371
     - 57; 308
     - -
     - the first route halves; the band takes the repairs' overflow
   * - engine-a4
     - a3 with the inner channels widened by 3.84 um from the outer ones
     - 522
     - 309; 416
     - -
     - worse at both points, dropped
   * - engine-a5
     - a3 with hold alone after global routing (inputs 25)
     - -
     - 92; 125
     - -9.8 flow
     - the overflow falls, the bank input paths miss setup
   * - engine-a6
     - a3 with a setup margin of -70 ps after global routing
     - -
     - 92; 446
     - -42.8 at global route
     - 164 buffers for one end, dropped
   * - engine-a7
     - a5 with setup margins after the tree (15 ps, banks 65 ps; inputs 20)
     - 549
     - 91; 99
     - +8.8 / +8.1
     - the lowest overflow; setup misses on the inputs, whose hold padding takes the window
   * - engine-a8
     - a3 with the inputs at 20 ps and the flow's setup repair after global routing
     - 588
     - 47; 936
     - +8.1 / +10.9
     - the repair's overflow is chaotic from run to run; setup misses
   * - engine-a9
     - hold alone after global routing, setup and hold repaired on the routed layout at 12 ps
       (inputs 12 ps)
     - 454
     - 114; 158
     - +7.5 / +10.7
     - the routed repair reads the paths out of the banks 4.9 ps high
   * - engine-a10
     - a9 with the routed setup margin at 18 ps
     - -
     - 114; 158
     - +1.3 / +10.8
     - worse: the repaired nets, routed again, read 16.6 ps worse at sign-off
   * - engine-a11
     - a9 with the routed setup margin at 30 ps
     - 454
     - 114; 158
     - +11.1 / +10.7
     - the candidate: goals of setup and hold met, power 47.808 mW
   * - engine-a12
     - a11 with 4.32 um strips along the pin edges of the inner channels left open, for the read
       buffers
     - 518
     - 48; 105
     - -36.1 / +10.5
     - power 48.423 mW and read-data nets 21.47 pF: worse; bank 1's read paths to the drain miss
       setup by 36 ps, which the routed repair could not mend

The candidate engine, engine-a11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make engine-hold-census`` and ``make engine-power-groups`` on engine-a11 (its sign-off run with
``--only parasitics,slack,power``) give:

.. list-table:: Hold cells of engine-a11
   :header-rows: 1

   * - Stage
     - Inputs
     - Outputs
     - Bank paths
     - Internal
     - Scan
     - Unclassified
     - All
     - Area (um2)
   * - after the clock tree
     - 108
     - 0
     - 3
     - 0
     - 35
     - 2
     - 148
     - 12.57
   * - after global routing
     - 101
     - 0
     - 15
     - 43
     - 83
     - 3
     - 245
     - 20.12
   * - routed repair
     - 38
     - 0
     - 0
     - 0
     - 23
     - 0
     - 61
     - 3.57
   * - every stage
     - 247
     - 0
     - 18
     - 43
     - 141
     - 5
     - 454
     - 36.26

The five unclassified cells reach no end timed at FF. The regrouping took the steps between
leaves in the four chains from 3,804 to 341 (23 cells between registers removed with the old
links), and ``make scan-shift-engine`` passes on the reordered chains (4 chains of 1,804 and 1,805
flops, 3,675 cycles).

.. list-table:: Power of engine-a11 at TT with the workload (mW; SRAM figures are estimates)
   :header-rows: 1

   * - Group
     - Release 1.4
     - engine-a11
   * - clock network
     - 5.193
     - 4.963
   * - registers, with their clock pins
     - 11.015
     - 11.187
   * - combinational logic
     - 4.629
     - 4.581
   * - hold cells
     - 0.121
     - 0.032
   * - SRAM, Liberty
     - 10.813
     - 11.044
   * - SRAM figure added by sign-off
     - 16.000
     - 16.000
   * - total (power_mw)
     - 47.771
     - 47.808

The engine's power rises by 0.037 mW although its clock network and hold cells draw 0.32 mW
less. The SRAMs' figure rises by 0.231 mW, all of it switching power (1.520 against 1.291 mW),
since the macro's Liberty gives internal energy that does not depend on the transition. The
switching is that of the nets that the banks drive. Summed over sign-off's TT parasitics, the
1,024 read-data nets (rd_out) carry 20.80 pF against 17.09 pF on release 1.4's engine (+22%), and
the write-data nets (wd_in) 13.20 pF against 11.13 pF (+19%). With the lower parts of the inner
channels blocked, the first cell on each read-data net stands in the band, so the banks drive
the whole way down the channel. The registers' 0.172 mW more is not split further. A partial
blockage that leaves room for the read buffers beside the pins was tried (engine-a12, strips of
4.32 um left open along the pin edges) and made it worse (48.423 mW, read-data nets 21.47 pF), and
a 25% density limit in its place failed detailed placement (engine-g7).

The views of engine-a11 give an insertion delay of 269.4, 198.1 and 156.9 ps at SS, TT and FF
(release 1.4: 270.1, 196.4 and 154.6 ps), 0.7 ps earlier at SS, as the balance reads it, and 1.7
and 2.3 ps later at TT and FF, well inside the bound of 49.8 ps at SS (28.5 ps at FF).

Its view error was measured before any top was built on it, with release 1.4's top linked to
engine-a11 once as views and once flat (trial flat-a11, ``make flat-timing`` with
``FLAT_ENGINE`` pointed at engine-a11's sign-off run, func mode, then ``make engine-view-error``):

.. list-table:: View less flat slack at the boundary, engine-a11 (ps)
   :header-rows: 1

   * - Corner
     - Hold into, worst (20 tightest)
     - Hold out of, worst (20 tightest)
     - Setup into, worst
     - Setup out of, worst
   * - SS
     - +25.3 (+5.3)
     - +59.9 (+12.1)
     - +27.3
     - -2.1
   * - TT
     - +20.4 (+2.5)
     - +47.2 (+7.9)
     - +16.1
     - -0.6
   * - FF
     - +16.5 (+2.2)
     - +5.7 (+4.6)
     - +10.3
     - +2.0

Into the engines the views now read hold up to 16.5 ps high at FF, against 12.1 ps on release
1.4's engine, on the inputs whose hold is now padded inside the engine. The top's routed margin
into the engines (18 ps) would leave 1.5 ps where the flat goal is +5 ps, so it must rise to about
23 ps for a top built on engine-a11. Out of the engines the error falls (5.7 against 8.8 ps). In
the same run release 1.4's top fails flat setup at SS on five engine inputs (worst -263.3 ps at
``u_engine2/in_data_q[88]``), because both sides of those paths are now padded for hold, and
flat hold out of the engines falls from 35.1 to 13.7 ps at FF, since the engine's outputs lost
their hold cells. Both concern the pairing with release 1.4's top, which was padded for the old
views, and a top rebuilt on engine-a11 pads against its views.

The top on the candidate engine, top-e1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial top-e1 built the top by its current flow on engine-a11, from synthesis, with the pinned
target and release 1.4's margins (4 threads).

* The tree builder made quarter 2's tree with 138 leaf buffers and a skew of 125.8 ps (release
  1.4's: 80 and 8.9 ps), with 287 ps of slew on its root net (CTS-0915), so that tree came 72 ps
  late at the placement estimate (901.2 against a target of 829.8 ps). With the target pinned, the
  other trees stayed where release 1.4 put them.
* The routed trim found the mean at 725.1 and 482.8 ps, removed all four of quarter 1's chain buffers and resized its tap buffer
  (it stopped once on a destroyed net, which a second removal on one tap caused, fixed since), and
  the final layout reads 711.4, 559.8 and 473.3 ps at SS, TT and FF, within 2 ps of the published
  figures, with the port registers within 13.9 ps of the mean.
* The routed ECO ended at +10.3 ps of setup and +6.0 ps of hold in its own timing, but after its
  reroute ``make top-flow-check`` reads -2.7 ps of setup at SS on one end,
  ``g_station[4].u_station.u_engine_input.out_data[6]``, and hold of +6.0 ps at FF. The flow
  check fails, so top-e1 is not a candidate. Trial top-e2 repeated the route stage with the
  routed margins at 23 ps into the engines (J5) and 22 ps of setup: its ECO ended at +10.0 and
  +6.0 ps, and the flow check read the same end at -2.7 ps again. That end sits in station 4, where
  quarter 2's tree meets quarter 3's: its launch register (``upper_half``) hangs on quarter 3 and
  its capture register on quarter 2, behind the level of that tree that takes 124 ps
  (``clkbuf_2_2_0_clk_quarter_2``), and the path carries eight hold buffers (about 270 ps at SS).
  The tree is the cause to mend first; the ECO's own timing of that end read
  about 13 ps better than the final extraction, which we have not yet traced.

Trial top-e3 rebuilt the top on engine-a11 from the clock tree with the tree builder's slew
bounded (``TOP_CTS_ARGS="-max_skew 25 -max_slew 60"`` on make's command line, tools/top.mk's
setting otherwise). Quarter 2's tree then came out with 15.7 ps of skew and no root-slew warning
(the largest slew at a register is 67.4 ps, against 37.8 ps), the routed ECO started and ended at
+21.9 ps of setup and +6.1 ps of hold, and ``make top-flow-check`` passes: setup +21.9 ps at SS
and hold +5.3 ps at FF in every mode. ``make top-clock-latency`` reads the reference at 711.7,
559.8 and 473.2 ps, with the port registers within 5.7 ps of the mean. Its cells cover 9,572.1
um2 (release 1.4: 9,794.7 um2) with 2,565 hold cells (2,232 counted the same way). Top-e3 was not
signed off, and neither the slew bound nor engine-a11 is in the default flow, since the bound
changes release 1.4's trees and the flat timing, power and clock slew of such a top are not yet
judged.

A whole sign-off of engine-a11 (``signoff run signoff/fec_engine.toml`` with the patch's goals,
trial engine-x1) passed 26 groups, DRC, LVS, equivalence, the gate-level runs, the mutants and
the clocks among them, and failed three: the goal on power_mw (47.808 against 47.77 mW), the record
(its setup and wire length differ from release 1.4's recorded figures, as a new layout must) and
IR drop on VDD, 0.329% against the engine's share of 0.3% (2.3 mV at a rebuffer at x 93.2, y 48.9
um, in the mouth of channel 1; release 1.4's engine: 0.238%). The IR drop is a third open item
of the engine.

A whole sign-off of top-e3 on engine-a11 (trial top-x1, after engine-x1) passed 28 groups, its
goals among them (12 of 12: setup +21.8 ps at SS, hold +5.3 ps at FF in func, off and shift,
cell_area_um2 9,572.1, power_mw 327.9 against 328.91 mW), and failed two: levels, because the
engine's run failed, and the record, whose cell area is release 1.4's. Flat timing, the scan and
gate-level runs and the other own checks were not run on it.

So a top on the new engine holds the slack goals, the area and the block's power, but the engine
misses its power target and its IR share.
The recovery flow is therefore kept as ``runs/engine_recovery_trial.patch`` (engine-a11, with
the area and power goals it plans), and the default flow builds release 1.4's engine, on which
the top's flow with the pinned target and the new trim still builds release 1.4's layout.

.. image:: engine_recovery_a11_routed.png
   :width: 600
   :alt: engine-a11 routed

Before and after
----------------

Release 1.4 against the best trial of each level. Engine-a11's figures are its sign-off run with
``--only parasitics,slack,power``, its census and its flow logs; top-e1's are its flow logs,
``make top-clock-latency`` and ``make top-flow-check``. Neither was signed off whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Trial
     - Target
   * - engine overflow, first route and after the repairs (tracks)
     - 133; 572
     - 114; 158 (engine-a11); lowest 65; 98 (engine-a7, setup missed)
     - 0; 0: not met
   * - engine router violations, antenna
     - 0, clean
     - 0, clean
     - met
   * - engine hold cells
     - 1,727 (145.63 um2, 0.121 mW)
     - 454 (36.26 um2, 0.032 mW)
     - at most 863: met
   * - engine cell area
     - 6,380.6 um2
     - 6,266.8 um2 (from the final DEF and the cells' LEF sizes)
     - at most 6,271.2 um2: met
   * - engine power (power_mw), clock network
     - 47.771, 5.193 mW
     - 47.808, 4.963 mW
     - at most 47.77 mW: not met by 0.038 mW; clock met
   * - engine setup at SS, hold at FF
     - +32.3, +6.5 ps
     - +11.1, +10.7 ps
     - at least +10 and +5 ps: met
   * - engine insertion delay at SS, TT, FF
     - 270.1, 196.4, 154.6 ps
     - 269.4, 198.1, 156.9 ps
     - earlier, or later by at most 49.8 ps at SS: met
   * - engine IR drop on VDD
     - 0.238%
     - 0.329% (engine-x1)
     - within 0.3%: not met
   * - engine abstract
     - the frozen LEF
     - equal (check passed)
     - met
   * - engine view error, hold into / out of at FF
     - +12.1 / +8.8 ps
     - +16.5 / +5.7 ps
     - measured
   * - top setup at SS, hold at FF
     - +12.3, +7.5 ps
     - +21.9, +5.3 ps (top-e3, flow check, not signed off); -2.7, +6.0 ps (top-e1)
     - at least +10 and +5 ps: met on top-e3 in the flow check
   * - top reference at SS, TT, FF
     - 709.6, 558.2, 471.6 ps
     - 711.7, 559.8, 473.2 ps (top-e3); 710.2, 558.2, 471.8 ps (top-r30b)
     - within 2 ps: met on both
   * - top cell area, hold cells
     - 9,794.7 um2, 2,232
     - 9,572.1 um2, 2,565 (top-e3, from the final DEF)
     - at most 9,800 um2: met
   * - routed trim on top-r30 and top-r31
     - +3.9/-4.0 and +4.2/-4.3 ps
     - top-r30b within 0.4 ps at every corner; top-r31b reached no final layout
     - within 2 ps: met on top-r30b, open on top-r31b

What is open
------------

* The engine's power is 0.038 mW over release 1.4's, from the switching of longer bank nets,
  its IR drop on VDD is 0.329% against its share of 0.3%, and its overflow is 114 and 158 tracks,
  not 0. Eleven engine trials are recorded above;
  the lowest overflow (engine-a7, 91 and 99 tracks) missed setup on the inputs.
* The top rebuilt on engine-a11 by the default flow misses setup by 2.7 ps (top-e1), because its
  quarter 2 tree came out with 126 ps of skew. With the tree's slew bounded (top-e3) it passes the
  flow check; that bound, the routed margin into the engines of about 23 ps (J5) and a whole
  sign-off of such a top are the next steps.
* Top-r31b's routed ECO fails on the stream inputs (-51.8 ps of hold), after the balance gave its
  west port tap a whole delay buffer at the global-route estimate.
* No release 1.5 was cut: release 1.4 (bb53df2) stays current.
