Hold recovery at the top
========================

Release 1.3's top is release 1.2's flow (layout top-r20) with ECO 2 (eco2-b). It meets every
target, but much of its area is hold padding. Release 1.4 rebuilds the top from its flow with a
hold margin for each path class, measured against sign-off, and keeps the function, the
interface, the engine and the slack goals. This record gives the count on release 1.3 first, the
cause and the plan, then the runs.

Counting hold cells
-------------------

``make top-hold-census`` counts the hold cells of a top layout. The repairs name the buffers they
insert for hold ``hold<N>``, and the routed ECO names its delay buffers ``eco_hold*``. A cell
belongs to the first stage database that holds it (``3_place``, ``4_cts`` for the repair after the
clock tree, ``5_1_grt`` for the repair after global routing, ``5_2_route`` for the routed hold
repair), and the ``eco_hold`` cells to the routed ECO. Its path class is that of the endpoint it
serves. We walk the final netlist forward from the cell through combinational cells to registers,
engine pins and output ports, take the endpoint with the worst hold at FF in sign-off's timing,
and classify that endpoint's worst hold path:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst hold path
   * - scan and test
     - ends at a scan input (SI) or scan_out, or starts at scan_in, scan_en or test_mode
   * - stream ports
     - starts at a stream input (s_axis_*, m_axis_tready) or ends at a stream output
   * - dispatcher into engines
     - ends at an engine's input pin
   * - engines into top
     - starts at an engine
   * - top internal
     - everything else, the APB ports among them

Sign-off's timing here is OpenSTA on the final netlist with sign-off's own parasitics
(``parasitics/SS.spef`` and ``FF.spef`` of its run), the engines as their views and the top's SDC,
one mode and corner a session (``flow/checks/hold_signoff.tcl``). Area is the Liberty area, and
power is the cell's line in sign-off's instance table (``power/instances.tsv``, TT with the
workload). ``scripts/hold_census.py`` stops on a table that it cannot read or parse, a hold cell
missing from the netlist or the power table, and a cell master without Liberty. Each table also
gives, for every endpoint, the delay of the hold cells on its worst path, so that the hold it
would have without padding ("unpadded") can be estimated as the slack less that delay. The
estimate leaves out the wires that the hold cells add and the load they take off, so it reads a
few picoseconds low.

Release 1.3
-----------

The count ran on release 1.3's layouts as make rebuilds them (top-r20's final DEF 5ebdaeb8...,
eco2-b's 0cec04e7..., both byte for byte), with a sign-off run of eco2-b's layout for the
parasitics, power and clocks (``signoff run signoff/fec_top_eco2.toml --only
parasitics,slack,power,clocks``, run eco2-h1: setup +12.2 ps, hold +5.9 ps, as eco2-s3).

.. list-table:: Hold cells of release 1.3 by stage and class
   :header-rows: 1

   * - Stage
     - Stream ports
     - Dispatcher into engines
     - Engines into top
     - Top internal
     - Scan and test
     - All
     - Area (um2)
   * - After the clock tree (margin 25 ps)
     - 1,103
     - 3
     - 3
     - 50
     - 6,086
     - 7,245
     - 517.1
   * - After global routing (25 ps)
     - 521
     - 0
     - 171
     - 59
     - 264
     - 1,015
     - 81.9
   * - Routed hold repair (30 ps)
     - 1
     - 156
     - 0
     - 84
     - 4,110
     - 4,351
     - 254.6
   * - Routed ECO
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Every stage
     - 1,625
     - 159
     - 174
     - 193
     - 10,460
     - 12,611
     - 853.6

The 12,611 hold cells are 17% of the top's 73,905 cells without fill and taps and 8.2% of its
cell area (sign-off's cell_area_um2, 10,467 um2). Most are HB1xp67 (5,811), BUFx2 (3,647 RVT and
339 LVT) and HB2xp67 (2,093). At TT with the workload they take 0.361 mW of the top's own
42.60 mW (0.85%, leakage 0.0014 mW): 0.229 mW in the scan class and 0.109 mW at the stream ports.
The block's 329.22 mW is dominated by the engines, so power is a bound here, not the aim.

Where the padding goes
~~~~~~~~~~~~~~~~~~~~~~

Per class, sign-off's worst hold at FF over func, off and shift, the delay of the hold cells on
each end's worst hold path, and the worst setup at SS (``classes.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Padded ends
     - Padding (ps, sum)
     - Worst hold
     - Worst unpadded
     - Unpadded under 5 ps
     - Worst setup at SS
   * - Stream ports
     - 781
     - 581
     - 36,155
     - +6.0
     - -55.4
     - 522
     - +12.1
   * - Dispatcher into engines
     - 798
     - 84
     - 2,975
     - +39.7
     - +4.7
     - 1
     - +98.9
   * - Engines into top
     - 611
     - 85
     - 2,403
     - +52.6
     - +32.7
     - 0
     - +126.4
   * - Top internal
     - 12,225
     - 139
     - 2,731
     - +30.2
     - +11.6
     - 0
     - +47.9
   * - Scan and test
     - 13,380
     - 10,107
     - 191,518
     - +28.7
     - -21.0
     - 120
     - +235.2

Only the stream inputs need padding whatever the margin, because their budgets leave the ingress
registers up to 55 ps short of hold at FF. The scan class holds 83% of the hold cells, but only
188 of its 13,380 ends would be under 8 ps unpadded. The repairs padded the rest because they aim
25 and 30 ps above zero over the whole top, while a scan input behind its neighbour's flop sits
15 to 25 ps above zero. The padding that a sign-off margin m would need, from the unpadded
estimate:

.. list-table::
   :header-rows: 1

   * - m (ps)
     - Stream ends, padding (ps)
     - Scan ends, padding (ps)
     - Top internal ends
   * - 0
     - 522, 19,055
     - 75, 431
     - 0
   * - 8
     - 522, 23,231
     - 188, 1,353
     - 0
   * - 12
     - 522, 25,319
     - 421, 2,475
     - 1
   * - 20
     - 522, 29,495
     - 4,328, 16,547
     - 18
   * - 25
     - 522, 32,105
     - 9,134, 51,155
     - 44
   * - 30
     - 522, 34,715
     - 9,954, 99,770
     - 94

At about 12 ps of padding per cell, a margin of 8 ps asks for about 110 scan cells against
10,460.

The repairs' readings against sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each repair times both corners in one session with the flow's SDC (no mode set, scan_en and
test_mode free). ``flow/checks/hold_reading.tcl`` reads the same final layout (eco2-b) as each
repair would: with the placement estimate and the clock wires of the tree's stage (after the
clock tree), with a global route and its estimate (after global routing), and with the final
report's OpenROAD extraction (routed repair). Reading less sign-off's figure at FF, over the 20
worst ends of each class in sign-off's timing (``gaps.txt``; a positive gap is a reading better
than sign-off's):

.. list-table:: Gap at FF, mean and range (ps)
   :header-rows: 1

   * - Class
     - Placement estimate
     - Global route
     - Extracted, both corners
   * - Stream ports
     - -13.4 (-20.2 to -4.7)
     - -20.0 (-28.2 to -6.0)
     - -3.1 (-8.2 to -2.7)
   * - Dispatcher into engines
     - +10.0 (+1.6 to +22.5)
     - +18.3 (+8.7 to +30.4)
     - +0.1 (0.0 to +0.1)
   * - Engines into top
     - -6.3 (-15.8 to +2.3)
     - -19.2 (-24.4 to -12.6)
     - 0.0 (-0.1 to 0.0)
   * - Top internal
     - +1.9 (-3.4 to +6.1)
     - +5.0 (-4.4 to +16.7)
     - -0.2 (-1.4 to 0.0)
   * - Scan and test
     - +1.0 (-1.0 to +6.2)
     - +1.8 (-2.2 to +7.2)
     - 0.0 (0.0 to 0.0)

At SS the signs are the same and the gaps larger (dispatcher into engines +30 and +37 ps, stream
ports -23 and -28 ps). Where they come from:

* The estimates give each tap's tree its own error. The engine taps come out earlier against the
  top's registers than routed, so paths into the engines read better and paths out of them worse.
* The stream ports count their budgets from the reference register. With both corners loaded, the
  repair's timer reads that reference's arrival mixed across the corners (``signoff help closing``),
  and the estimates put the port registers' trees later than the mean. Both make the ingress read
  short, so the repairs over-pad it, each picosecond at about 2.5 ps of setup at SS (H3).
* Scan and internal paths are short and local, and the estimate's error on them is a few ps.
* On the extracted layout only the stream ports differ, by the same reference effect.

The routed ECO times one corner a session in OpenSTA on the same extraction and agrees with
sign-off to 0.1 ps (runs/top_closure.rst).

The engine views' error against flat timing at the boundary: runs/flat_timing.rst gives 11.7 ps
into the engines and 6.4 ps out of them at FF on release 1.1's layout (eco1-d4). On eco2-b,
``make flat-timing FLAT_TOP=build/signoff/fec_top_eco2 FLAT_MODES=func FLAT_CORNERS=FF`` (with
the engine's parasitics from ``signoff run signoff/fec_engine.toml --only parasitics``) passes and
reads flat less views -12.0 ps at worst into the engines (u_engine4/in_data[85], mean +1.6 ps over
822 pins) and -30.0 ps at worst out of them (u_engine3/out_data[31], mean -2.7 ps over 828 pins),
with flat hold +33.1 ps into and +51.0 ps out of the engines. The -30.0 ps pin has slack to
spare; the margins below take 11.7 ps into and 6.4 ps out of the engines from the earlier record,
and the release run's flat timing judges them. SS and TT were not run on eco2-b.

Plan
----

Margins
~~~~~~~

Each repair keeps both corners loaded, so that setup at SS stays guarded, and gives each class a
margin of its own: the hold that sign-off must read at its ends plus the largest gap of the class
in the repair's reading, where the reading is better than sign-off's. The ends must read 6 ps at
sign-off (goal 5 ps, and 1 ps for the reroute after the repair), 18 ps into the engines (plus
11.7 ps of view error) and 13 ps out of them (plus 6.4 ps). Scan and top-internal ends share
their registers' clock pins and take one base margin. The margins are set as extra hold
uncertainty on each class's capturing clock pins in the repair's session only
(``flow/top/hold_margins.tcl``), and taken back before the stage writes its SDC.

.. list-table:: Hold margins (ps)
   :header-rows: 1

   * - Class
     - After the clock tree
     - After global routing
     - Routed repair
     - Reason
   * - Scan and top internal (base)
     - 13 (was 25)
     - 13 (was 25)
     - 7 (was 30)
     - 6 ps plus the scan gap of +6.2 and +7.2 ps; the internal gap at global route (+16.7 ps at
       one end, +5 ps mean) is left to the routed repair, which reads as sign-off does
   * - Dispatcher into engines
     - 40
     - 48
     - 18
     - 18 ps plus +22.5 and +30.4 ps
   * - Engines into top
     - 15
     - 1
     - 13
     - 13 ps plus +2.3 and -12.6 ps
   * - Stream inputs
     - 13 (first planned 1)
     - 13 (first planned 0)
     - none
     - first planned as 6 ps plus -4.7 and -6.0 ps, but with that the m_axis_tready registers
       reached the routed ECO 11 ps short and it could not mend them (top-r21), so they take the
       base margin. The routed repair leaves them to the routed ECO, which times the corners one
       at a time and trades setup against hold on exactly these paths (H3); its reading there
       was 2.7 ps below sign-off's on release 1.3 and 16.9 ps above it in top-r21.
   * - Stream outputs
     - none
     - none
     - none
     - the router's timer reads their -reference_pin budgets up to 76 ps short (tools/README.rst),
       and sign-off reads at least +80 ps at FF; 170 cells went there in release 1.3

The routed ECO keeps its targets (6 ps, 8 ps on paths out of the engines, setup 12 ps). Paths into
the engines are not in its timing, so the routed repair's 18 ps holds them.

Engine clock offset
~~~~~~~~~~~~~~~~~~~

The engines' registers are aimed 30 ps after the top's at SS (TOP_ENGINE_CLOCK_OFFSET) and sit 42
to 65 ps after them once routed (6 to 31 ps at FF). Unpadded, the worst path into the engines has
+4.7 ps at FF with the views and the worst path out of them +32.7 ps. With the flat error, that is
-7.0 and +26.3 ps flat. Moving the engines 16.6 ps earlier at FF leaves both at +9.6 ps flat, so
that neither side needs padding for flat timing. The clock latency is 1.5 times longer at SS than
at FF (708.4 against 470.6 ps), so the offset becomes 30 - 25 = 5 ps. Setup then keeps about
+74 ps into the engines and +151 ps out of them at SS, against +98.9 and +126.4 ps now.

The balance (``flow/top/clock_balance.tcl``) can only add delay. It takes the latest tree as its
target, and in release 1.3 that is engine 5's (829.8 ps at the placement estimate, with engine 0
at 826.3 ps), whose tap lies farthest along the trunk. The top's trees were delayed up to it. A
first trial with the offset simply set to 5 ps (top-r21a, stopped in routing) moved that target
25 ps later, to 854.8 ps, and every tree of the top with it (the quarter taps 840 to 851 ps
against 816 to 827 ps), which would move the port budgets' reference about 25 ps away from the
published figures (H4). So the target keeps counting the engines at 30 ps
(TOP_ENGINE_TARGET_OFFSET), and only the engines whose trees come early, 1 to 4, are aimed at
5 ps. Engines 0 and 5 stay where their own trees put them, until their taps are fed faster. The
engines' registers are then expected about 17 to 40 ps after the top's at SS, since the balance
adds delay in steps of one buffer (24 ps).

Placement
~~~~~~~~~

* The scan_out gates leave the region vote and stand beside their port buffers, and scan_en
  reaches them over a branch built before repair, as ECO 2 built it. A check fails the flow when
  a gate stands farther from its port buffer than the rule allows.
* The changes of trial top-x1d (output port buffers in their regions, station 5's multiplexers in
  station 5, room in the west region) are taken only after a placement trial finds why its trunk
  came out 36 ps later (runs/top_congestion.rst), and only when a routed build meets the latency
  and slack targets.

Expected
~~~~~~~~

From the padding table: the stream inputs keep about 1,600 cells, the scan class about 200 (a
base margin of 13 ps at the early repairs reads as about 12 ps at sign-off), and the engine and
internal classes under 100. That is about 1,900 hold cells against 12,611, and about 700 um2 less
cell area, less whatever the repairs' sizing and the new placement add. Sign-off's reference clock
arrival (708.4, 557.1 and 470.6 ps at SS, TT and FF in eco2-h1, against the published 710.0,
558.4 and 471.8 ps) depends on the top's register trees, which these changes leave as they are.

Runs
----

Each trial ran the flow from placement (or from the clock tree where placement was unchanged) in
a scratch clone with the engine and synthesis of release 1.3, four threads. Hold cells are from
``make top-hold-census`` where a sign-off run of the layout was made for it (``signoff run
signoff/fec_top.toml --only parasitics,slack,power,clocks``), and the ECO's figures are its own
OpenSTA timing, which agrees with sign-off to 0.1 ps. Overflow is in tracks from the global
route's congestion reports: the first route, then after repair_design, repair_timing and power
recovery, where detailed routing starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells, area
     - Overflow
     - Setup SS / hold FF (ps)
     - Reference SS / TT / FF (ps)
     - Outcome
   * - eco2-b
     - release 1.3
     - 12,611, 853.6 um2
     - 10; 7, 22, 19
     - +12.2 / +5.9 (sign-off)
     - 708.4 / 557.1 / 470.6
     - the baseline
   * - top-r21a
     - the class margins, and TOP_ENGINE_CLOCK_OFFSET = 5 ps alone
     -
     -
     -
     -
     - stopped in routing: the balance target moved 25 ps later with the engines (above)
   * - top-r21
     - the margins (stream inputs 1 and 0 ps at the early repairs, none at the routed repair),
       engines 1 to 4 aimed at 5 ps
     - 2,006, 165.7 um2
     - 3; 3, 5, 4
     - +17.3 / +2.2 (sign-off)
     - 708.4 / 556.8 / 470.2
     - hold goal missed: the five m_axis_tready registers reached the routed ECO at -11.0 ps and
       it ended at +2.0 ps. The routed repair's reading there was 16.9 ps above sign-off's, where
       it was 2.7 ps below on release 1.3, so no margin of the routed repair serves both.
   * - top-r22
     - the scan_out gate rule; stream inputs at the base margin at the early repairs; a trim of
       the port trees' leaf buffers to bring the port registers' mean to 710.0 ps
     -
     - 4; 4, 4, 4
     - +12.2 / +3.1 (ECO)
     -
     - stopped. Sign-off's reference is the mean over all the top's registers (708.4 ps in
       top-r21, whose port registers' mean is 717.1 ps), not over the port registers, so the trim
       aimed at the wrong figure; its RVT leaves also moved the ingress registers later and left
       two of them at +3.1 ps of hold with no setup for a buffer. The trim was taken out.
   * - top-r23
     - top-r22 without the trim; the ECO puts its delay buffers on the input pin of the hold
       path with the most setup room through it
     -
     - 4; 4, 4, 4
     - -29.5 / +5.3 (ECO)
     -
     - the ECO chose the m_axis_tready port buffer's input for one register and pins below it for
       others, and their buffers added up on the same paths. The ECO now takes only the endpoint
       or the input pin of the cell that drives it.
   * - top-r25
     - top-r23's flow with the ECO limited so, and trial top-x1d's placement (output port
       buffers in their regions, every cell whose fan-out reaches one region only in that region)
     -
     - 0; 0, 0, 0
     - +12.0 / +5.3 (ECO)
     - registers' mean 749.3 ps at SS
     - the overflow is gone, but the clock is 41 ps later, as in top-x1d (below)
   * - top-r26
     - top-r25 with the narrow version of top-x1d's placement (below): the output port buffers
       in their regions, and the fan-out rule for station 5 only (28 cells)
     -
     - 1; 4, 2, 2
     - -5.9 / +6.2 (ECO)
     - registers' mean 694.7 ps at SS
     - the east end and the station 4 and 5 boundary are clear; single edges remain in the
       west region (x 12 um) and in the strip at x 1,043 to 1,124 um. Setup and the reference
       missed.
   * - top-r27
     - top-r23's flow, the ECO on the endpoint or its driver's input pin, taken from the SS hold
       path
     -
     - 4; 4, 4, 4
     - +10.6 / -0.6 (ECO)
     - 704.9 / - / 469.6 (make top-clock-latency)
     - two buffers on one input of in_ready's driver left another input's branch short
   * - top-r29
     - top-r27 with the ECO on the endpoint first, on the driver's input only where the endpoint's
       setup has no room, and pins taken from both corners' hold paths; the trim of the top's
       trees to the published reference before the routed repair
     -
     - 4; 4, 4, 4
     - +12.3 / +7.4 (OpenSTA, every mode)
     - trim: 709.7 / - / 471.6
     - the flow check passes; whole sign-off top-s12 fails one item, scan_in[27] without a port
       buffer
   * - top-r30
     - top-r29 with a port buffer on each scan_in whose chain starts on a flop, put in at
       placement
     -
     -
     -
     - trim: 713.9 / - / 467.8
     - the one new buffer changed global placement and the tree; the routed tree came 6.3 and
       7.7 ps early at SS and FF, and the trim could only split the difference
   * - top-r31
     - the buffer put in after global placement instead
     -
     -
     -
     - trim: 714.2 / - / 467.5
     - the tree builder still made another tree (5.1 and 7.7 ps early before the trim)
   * - top-r32
     - the buffer put in on the routed layout, with the routed repair's cells
     -
     - 4; 4, 4, 4
     - +12.3 / +7.4 (OpenSTA, every mode)
     - trim as top-r29: 709.7 / - / 471.6
     - release 1.4's layout

Why the clock comes later with top-x1d's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-clock-latency`` on the final layouts of top-r21 and top-r25 (OpenSTA, the final
report's extraction) shows the difference starting in the trunk itself, which has the same
buffers and the same routes in both (each segment 142.6 um on M6, the root net 291.6 um):

.. list-table:: Arrival at SS (ps)
   :header-rows: 1

   * - Level
     - top-r21
     - top-r25
   * - trunk buffers 1 to 5
     - 36.3, 81.4, 123.9, 168.5, 214.9
     - 37.2, 83.4, 127.1, 175.8, 227.7
   * - root buffer
     - 263.8
     - 285.4
   * - the top's registers, mean
     - 708.4
     - 749.3

The trunk nets carry 16 to 31% more capacitance in top-r25 (clk_trunk_3 20.7 against 16.7 fF,
clk_trunk_4 19.2 against 14.7 fF, clk_root 40.9 against 34.3 fF), nearly all of it to ground, not
coupling. The trunk runs at y = 46.0 um in the strip above the regions, where the cells of no
region go: repair and hold buffers and the input port buffers. Under the trunk's length (x 3 to
867 um, y 43.4 to 49.5 um) top-r25 places 5,051 such cells against 4,019 (hold buffers 1,609
against 955, rebuffers 2,802 against 2,539), and their wires cross the trunk twice as often on M3
(1,150 against 537) and run beside it on M4 about twice as long. The estimates that the balance
uses do not see this wiring, so the balance cannot make up for it. The region rule of top-x1d
puts 28,186 cells into regions by their fan-out, which packs the west region and leaves more of
the repairs' buffers to the strip. The overflow of release 1.3's layout, and of top-r21's, lies at
the east end (x 1,434 to 1,440 um, the output port buffers) and at the boundary of stations 4 and
5 (x 1,194 um), so a narrower version of the trial fixes those two causes only: the output port
buffers join their regions, and only the cells whose fan-out reaches station 5 alone are placed
by the fan-out rule (TOP_CONE_REGIONS).

scan_out gates by rule
~~~~~~~~~~~~~~~~~~~~~~

The gates leave the region vote (regions.tcl), and after global placement ``flow/top/scan_gates.tcl``
places each one gate-width west of its port buffer, in the buffer's region if it has one. Timing-
driven global placement has already buffered scan_en for every load, so the gates are taken off
that tree (one tree cell then drove nothing and was removed), and scan_en reaches them over a
branch of 15 BUFx4f about 95 um apart along the strip and one BUFx6f among the gates, marked
dont_touch, as ECO 2 built it. ``flow/checks/scan_gates.tcl`` fails the placement, clock-tree and
global-route stages when a gate stands more than 20 um from its port buffer, centre to centre,
or drives anything else. The gated net is then a local wire of about 3.5 fF that the gate drives
without a repeater, and legalization keeps the pairs 0.5 to 7.6 um apart. On release 1.2's flow
the check failed at placement with 24 gates 241 to 1,185 um away (scan_out[2] worst), behind
repeaters, and passed with the rule (worst 7.64 um at scan_out[0]). On that layout, routed with
release 1.3's margins, scan_en to scan_out took at most 1,144.6 ps at SS (scan_out[22]) and
598.9 to 640.3 ps at FF, against ECO 2's 1,229.6 ps.

Reference arrival
~~~~~~~~~~~~~~~~~

Sign-off counts the port budgets from the mean clock arrival over all 13,274 of the top's
registers. The balance sets that mean only to within a buffer's step on the estimates: routed, it
came out at 708.4 ps at SS in top-r21 and release 1.3, 704.9 ps in top-r27, 694.7 ps in top-r26
and 749.3 ps in top-r25, with the same trunk and target. ``flow/top/clock_trim.tcl`` now
measures the mean on the extracted layout at the start of the routed repair, in the repair's
session, and swaps delay buffers ahead of the six register taps for their RVT twins (same
footprint, no new wiring), or removes a tap's last delay buffer, while that brings the worse of
SS and FF closer to 710.0 and 471.8 ps. On top-r27's final layout it swapped one buffer each on
clk_quarter_2, clk_quarter_1 and clk_port_west and took the mean from 705.1 and 469.7 ps to 709.74
and 471.59 ps, measured over every register afterwards. An RVT buffer adds about 40% of its SS
delay at FF, where the tree's cells add two thirds, so the two corners cannot always both be met
exactly; the trim weighs them together. A first version aimed at the port registers' mean
(top-r22) and was dropped, because sign-off does not.

Release 1.4 against release 1.3
-------------------------------

Release 1.3 is eco2-b with its sign-off run eco2-h1 (and eco2-s3 for the area); release 1.4's
figures are top-s12 on top-r29, whose layout differs from the release layout top-r32 by the one
port buffer on scan_in[27], and ``make top-hold-census`` on it, counted the same way on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target
   * - hold cells, every stage
     - 12,611 (7,245 after the tree, 1,015 after global routing, 4,351 routed, 0 ECO)
     - 2,223 (1,688, 486, 40 and 9)
     - at most 6,305: met
   * - hold cells by class: stream ports, into engines, out of engines, top internal, scan
     - 1,625, 159, 174, 193, 10,460
     - 1,363, 38, 115, 155, 552
     -
   * - hold cells' area
     - 853.6 um2
     - 186.2 um2
     -
   * - cell area (sign-off's cell_area_um2)
     - 10,467 um2
     - 9,794.6 um2
     - lower by at least 667.4 um2 less what placement and clock add: 672.4 um2 lower, met
   * - block power at TT (power_mw)
     - 329.22 mW
     - 328.91 mW
     - no higher: met
   * - the top's own power, its leakage, the hold cells' power
     - 42.60, 0.036 and 0.361 mW
     - 42.28, 0.035 and 0.147 mW
     -
   * - clock network power at TT
     - 12.97 mW
     - 12.78 mW
     - no higher: met
   * - overflow, first route and after the repairs
     - 10 and 19 (release 1.2's flow)
     - 4 and 4
     - 0 and 0: not met (signoff/pending)
   * - scan_en to scan_out at SS
     - 1.23 ns (ECO 2)
     - 1.18 ns (scan_out[9]); FF 0.67 ns latest, 0.53 ns earliest
     - at most 3.0 ns: met
   * - setup at SS / hold at FF, every mode
     - +12.2 / +5.9 ps
     - +12.3 / +7.6 ps
     - at least +10 / +5 ps: met
   * - reference arrival at SS, TT, FF
     - 708.4, 557.1, 470.6 ps
     - 709.6, 558.2, 471.6 ps
     - within 2 ps of 710.0, 558.4, 471.8 ps: met
   * - engines' registers against the top's, SS and FF
     - 3.8 to 29.8 ps later at FF (flat run on eco2-b), 42 to 65 ps later at SS
     - 17.3 to 45.2 ps later at SS, -6.8 to +19.3 ps at FF
     - engines 1 to 4 aimed at 5 ps
   * - the top's route stage
     - 1,513 s in CI (release 1.2's flow)
     - 456 s in a local ``make ci``
     -
   * - make ci on a fresh clone
     - 2,209 s
     - 1,015 s
     - at most 1,800 s: met

The release run (engine-s16 and top-s13 on top-r32, runs/release.rst) reads the same figures but
hold, +7.5 ps, and cell area, 9,794.7 um2, and ``make top-hold-census`` on its layout counts the
same 2,223 hold cells. Its flat timing passes at SS, TT and FF in every mode with setup at every
corner; at FF the flat hold is +46.5 ps into the engines and +35.1 ps out of them, against +33.1
and +51.0 ps in release 1.3, and flat reads at worst 12.1 ps worse than the views into the
engines and 8.8 ps out of them, inside the routed repair's margins of 18 and 13 ps. A local ``make ci`` in a fresh clone of commit 9164de6 passed all 26
steps in 1,015 s (release 1.3: 2,209 s), with the top's route stage at 456 s, and rebuilt both
final DEFs byte for byte.
