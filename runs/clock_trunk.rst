Faster clock at the top (release 1.2 work)
==========================================

Release 1.1 closes the top with setup +1.2 ps at SS on the ingress skid registers and hold
+0.6 ps at FF on the egress stage. Both are port paths, and each side of a port path loses 10% of
the clock latency to sign-off's derate, because the port budgets count from a reference
register near the mean arrival and that register shares no credited clock path with the port
register. Release 1.2 shortens the latency at the top from 870 to 710 ps at SS and from 565 to
472 ps at FF, keeps the port registers closer together than before, and mends the last port
paths with a routed ECO that trades setup for hold at the best ratio it can find. The routed top
top-r20 reads setup +12.1 ps at SS and hold +5.7 ps at FF in every mode.

Cause
-----

``scripts/port_derate.py`` reads the worst stream port paths of a sign-off run and works out what
the 5% derate takes off each, from the reference register's and the port register's clock
arrivals. On release 1.1 (eco1-s1, func):

.. code-block:: text

   path                 slack  launch clock  capture clock         derate
   ingress setup SS       1.2         922.5          803.8    86.2 ps    s_axis_tdata[65] to u_ingress.u_port.skid_data[65]
   egress setup SS        1.3         922.5          821.2    87.1 ps    m_axis_tready to u_egress_port.u_port.entry_valid[1]
   ingress hold FF        3.4         529.6          594.4    56.2 ps    s_axis_tdata[1] to u_ingress.u_port.skid_data[1]
   egress hold FF         0.6         529.6          606.8    56.8 ps    m_axis_tready to u_egress_port.u_port.in_ready

That is 10% of the mean arrival of 870 ps at SS and 565 ps at FF, as the plan's section on the
faster clock says, and not the 5% of review row C1.

The old latency splits as follows at SS (release 1.1's final layout, ``make top-clock-latency``
on its extraction): the trunk reached the root at 278 ps in six stages of 120 um, the halves'
buffers at 423 ps, and the quarter taps at 699 ps, of which 194 ps were eight delay buffers in
front of each quarter tap. The registers sat at 870 ps. The delay buffers were there because the
engines' clock pins hung on one tree from each half's buffer and arrived at 562 to 584 ps, and an
engine adds 270 ps of insertion delay inside (the mean of its view's clock tree paths at SS), so
the top's registers were delayed to meet the engines' registers.

Options measured
----------------

``make -j4 clock-stages`` (``flow/top/clock_stages.tcl``) builds chains of seven repeaters in a
scratch copy of the top's floorplan, routes them, and times the middle stages three ways: with
the placement estimate of clock tree time, with the global-route estimate, and extracted after
detailed routing, as sign-off sees them. The spine holds no other wires there, so coupling to the
stream buses is not in these figures. Selected rows (build/clock_study/table.txt):

.. list-table:: Stage delay in ps, ps per um and slew at the next input in ps, rule 2x width 4x spacing
   :header-rows: 1

   * - Driver, stage
     - Clock tree time, SS
     - Global route, SS
     - Routed, SS
     - Routed, FF
   * - BUFx12f LVT, 120 um
     - 44.7, 0.373, 51.7
     - 39.4, 0.328, 41.4
     - 36.5, 0.304, 38.5
     - 25.0, 0.208, 33.9
   * - BUFx12f LVT, 160 um
     - 57.8, 0.361, 76.9
     - 48.7, 0.304, 58.7
     - 46.1, 0.288, 57.3
     - 32.8, 0.205, 52.5
   * - BUFx12f LVT, 200 um
     - 72.2, 0.361, 108
     - 58.9, 0.295, 77.7
     - 56.2, 0.281, 77.7
     - 41.0, 0.205, 72.9
   * - BUFx16f LVT, 160 um
     - 59.0, 0.369, 73.2
     - 49.3, 0.308, 54.2
     - 48.3, 0.302, 55.5
     - 35.0, 0.219, 51.8
   * - BUFx24 LVT, 160 um
     - 63.2, 0.395, 71.0
     - 52.9, 0.330, 51.8
     - 52.5, 0.328, 53.2
     - 38.5, 0.240, 50.8
   * - BUFx12f RVT, 120 um
     - 56.9, 0.474, 56.1
     - 50.7, 0.422, 46.5
     - 46.0, 0.384, 41.1
     - 29.0, 0.241, 34.3

The stronger buffers are slower per micrometre. All three have the same input capacitance, the
wire's own resistance dominates each stage, and the bigger cells add internal delay. Longer stages
save a little per micrometre and raise the slew. Wider wires did not help once routed, for two
reasons that the study found:

* M6 and M7 allow only the widths 0.032, 0.16 and 0.288 um. A rule of 2, 3 or 4 times the width
  is drawn at the minimum width without its spacing (the router warns, DRT-9973), so release
  1.1's trunk is drawn that way too. Rules of 0.16 and 0.288 um route clean.
* The extraction rules hold one width per layer, so every width extracts as the minimum
  (11.9 ohm/um on M6 either way), and sign-off uses the same extraction.

The estimates credit the width all the same. At clock tree time a 120 um stage reads 22% slower
than routed, and at global route 8% slower. The stage rule that would help is extra spacing at
the layer's own width, which routes clean (rule t1s4), against the stream buses' coupling; the
study's empty spine could not measure it.

Structure built
---------------

``flow/top/clock_trunk.tcl`` and ``flow/top/clock_balance.tcl``, with the settings in
``flow/top/cts.mk``:

* Trunk from the west pin to the root at 720 um in five stages of BUFx12f LVT, at most 160 um
  apart, at the layer's own width with four times its spacing. The first layouts (top-r15 and
  top-r16) used BUFx16f at 180 um with a triple-width rule, chosen from the study's
  global-route level before its routed level was in. That rule was drawn at the minimum width,
  and the estimates that the balance used credited the width it never got.
* From the root, a chain in each half to that half's buffer, and from there one stage to each
  quarter tap, as before, so every quarter tap is 540 um from the root.
* New: a chain from the root in each half runs out to the far engine's clock pin, whose pin its
  last buffer drives. The nearer engines take a tap buffer each off the chain's wire beside
  their pin. The far engines' pins are now reached at about 500 ps at SS instead of 580 ps.
* New: the registers of the west and east regions, which hold every stream port register, get
  a tap tree of their own fed from their half's buffer, so that the port registers of each end
  share one small tree.
* The balance aims every tap at one target, the latest tree of the first round, and adds a
  buffer only where it overshoots by under a quarter of a step. The old balance aimed at the
  latest tree of each round, which rose with every round's rounding (run top-t13 added 37 ps so).
  A last round balances again on global-route parasitics, because the placement estimate read
  the trees unevenly (top-r16: the east port registers 17 ps after the west ones once routed,
  against 6 ps at clock tree time).
* The engines' registers are aimed 30 ps after the top's at SS (``TOP_ENGINE_CLOCK_OFFSET``).
  Release 1.1 had them 17 to 38 ps before the top's. The paths out of the engines had 116 ps of
  setup at SS and those into them 78 ps of hold at FF in release 1.1, so either side takes the
  shift. Routed, they sit 42 to 65 ps after the top's at SS and 6 to 31 ps at FF, since the
  estimates still read the engine chains faster than the router builds them.

The tree below each tap stays as the tree builder makes it, three to five levels. A tap tree
arrives about 130 ps after its tap, while an engine needs 270 ps inside, so a shallower tree would
only be replaced by delay buffers in front of it.

Hold and setup at the port registers
------------------------------------

With the shorter clock, the five registers behind ``m_axis_tready`` (in_ready, read_pointer,
entry_valid[0] and [1], packet_sent) still bound the top. Their setup and hold paths are nearly
the same cells, and each picosecond of hold padding at FF costs 2.3 to 2.7 ps of setup at SS,
so what the latency gave (about 16 ps of setup and 9 ps of hold) decides only together with how
the padding is placed. Three changes did it:

* The routed hold repair holds both corners in one session and read these paths about 29 ps
  better at FF than OpenSTA one corner at a time (top-r16 ended at -8.4 ps on entry_valid[0]).
  It now aims 30 ps above zero (``TOP_ROUTED_HOLD_MARGIN``), and adds or resizes about 7,900
  cells over the whole top for it.
* The routed ECO (``flow/top/eco.tcl``) first makes the setup paths faster where setup cannot
  pay for the hold that an endpoint still wants: the LVT twin of an RVT cell, or else the next
  size up of a weak cell. Both gain about three times as much setup at SS as they lose hold at
  FF. Hold is then mended by LVT delay buffers at the D pin (9.4 ps at FF for 21.8 ps at SS), in
  the count that leaves both checks equally far from the goals, or by the RVT twin of one cell
  for a deficit of 3 ps or less.
* Legalizing the larger cells moves their neighbours, and the rerouted nets left an ingress
  register 9 ps short (top-r19). The ECO now times the routed result again and takes LVT twins
  on the paths that came out short.

.. code-block:: text

   eco.tcl: before, worst setup at SS 3.6 ps, worst hold at FF 4.5 ps
   eco.tcl: round4, worst setup at SS 12.0 ps, worst hold at FF 4.5 ps
   eco.tcl: u_egress_port.u_port.in_ready$_SDFF_PP0_/D hold 4.5 ps, _074306_ to its RVT twin
   eco.tcl: 68 twin swaps and 6 larger cells kept, 0 delay buffers
   eco.tcl: after, worst setup at SS 5.3 ps, worst hold at FF 5.7 ps
   eco.tcl: final1, worst setup at SS 12.1 ps, worst hold at FF 5.7 ps

Latency at each level
---------------------

``make top-clock-latency`` on the final layouts, in OpenSTA on the final report's extraction,
mean arrival of each named stage at SS, in ps (release 1.1 against top-r20):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1, SS
     - top-r20, SS
     - top-r20, FF
   * - first trunk buffer
     - 37
     - 37
     - 25
   * - root
     - 278
     - 263
     - 172
   * - halves' buffers
     - 423
     - 404
     - 269
   * - far engine pins
     - 567 to 580
     - 485 to 505
     - 333 to 348
   * - registers
     - 870.5
     - 710.0
     - 471.8
   * - port registers, mean
     - 871.5
     - 708.4
     - 470.5
   * - port registers, farthest from their own mean
     - 14.0
     - 7.3
     - 4.0
   * - port registers, farthest from all registers' mean
     - 12.9
     - 8.5
     - 4.4
   * - engines' registers against the top's mean
     - -38 to -17
     - +42 to +65
     - +6 to +31

Release 1.1 at FF: registers 565.0 ps, port registers 565.5 ps, 10.5 ps from their own mean and
10.7 ps from all registers' mean. The last spread row is sign-off's port skew figure (12.9 ps in
eco1-s1). The root comes 15 ps earlier than before with one stage fewer; most of the gain is the
delay buffers that no longer stand in front of every quarter tap (194 ps at SS in release 1.1).

Routing and congestion
----------------------

The spine's M6 carries the trunk, the halves' chains and the engine chains side by side between
the root and the halves' buffers, about four tracks each at four times the spacing. Global routing
of top-r20 against release 1.1's layout:

.. code-block:: text

                release 1.1                          top-r20
   M6    1604855  590356  36.79%  0/0/0       1604855  611323  38.09%  0/0/0
   M7    1611702   95416   5.92%  0/1/4       1611702   98879   6.14%  0/1/4
   Total          2486046 18.19%  0/3/13               2572514 18.82%  1/3/10
   GRT-9038 Overflow: 13 tracks on 13 gcell edges      Overflow: 10 tracks on 10 gcell edges

The congested gcells of both lie where the egress buses meet the east pins (x 1,429 to 1,440 um,
y 41.6 to 42.8 um), eleven in release 1.1 and nine in top-r20, and top-r20 has one more at the
west end of station 5 (x 1,194 um). No gcell of the spine's length, where the streams cross the
stations, is congested in either. Both overflow against the capacity as adjusted for global
routing, with no edge short of tracks, and detailed routing ends with no violation in either.

These are the first global route's figures. After the stage's repairs, where detailed routing
starts, release 1.1 has 5 edges over and top-r20 has 19 (runs/top_congestion.rst, which finds the
causes and tries placement changes against them).

Before and after
----------------

Sign-off runs eco1-s1 (release 1.1) and top-s9 (top-r20, --record), the latency figures from
``make top-clock-latency`` on the same layouts, in ps unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - top-r20
   * - mean arrival at the registers, SS / TT / FF
     - 870.5 / 676.9 / 565.0
     - 710.0 / 558.4 / 471.8
   * - port registers from their own mean, SS / FF
     - 14.0 / 10.5
     - 7.3 / 4.0
   * - port skew (sign-off), SS
     - 12.9
     - 8.5
   * - setup at SS, func and off / shift
     - +1.2 / +340.5
     - +11.9 / +363.6
   * - setup at TT and FF, func and off
     - +103.7, +165.0
     - +117.6, +170.6
   * - hold at SS / TT / FF, every mode
     - +36.6 / +17.7 / +0.6
     - +43.8 / +20.0 / +5.9
   * - derate on the worst ingress setup path at SS
     - 86.2
     - 71.2
   * - derate on the worst egress hold path at FF
     - 56.8
     - 47.0
   * - clock network power at the workload's activity (TT)
     - 13.04 mW
     - 12.97 mW
   * - total power (TT)
     - 329.11 mW
     - 329.22 mW
   * - placed cells of the top
     - 68,977
     - 73,727
   * - cell area of the top
     - 10,091 um2
     - 10,489 um2
   * - global-route overflow against adjusted capacity, first route / after the repairs
     - 13 / 5 tracks
     - 10 / 19 tracks
   * - router violations, DRC
     - 0, 0
     - 0, 0

The clock power figure is sign-off's clock group in OpenSTA at TT with the workload's activity,
taken the same way on both layouts. ``scripts/port_derate.py`` finds no egress path in top-s9's
setup report, whose listed paths at SS all end elsewhere, so the worst egress setup path is not
read there. The 4,750 more cells come from the routed hold repair, which added or resized about
7,900 cells in the route stage, less the delay buffers that left the quarter taps. The engine's layout is release
1.1's, its final DEF byte for byte (SHA-256 c4a217e1...).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-t13
     - new structure, BUFx16f at 180 um, triple width; balance aimed at each round's latest tree
     - registers at 806 ps at SS at global route; the balance's target rose 37 ps in four rounds
   * - top-t14
     - balance to a fixed target; one chain to the engines without a stop at each pin
     - port registers at 741 ps at SS at global route, but 14 ps between west and east
   * - top-r15
     - port register taps
     - 722 ps at global route; routed, the ECO found hold -13.8 ps at FF on the tready registers
       and had nothing left to swap; stopped in the ECO
   * - top-r16 (top-s8)
     - LVT delay buffers in the ECO
     - routed 764 ps at SS (the triple width was never drawn), port skew 21.6 ps; sign-off
       setup +12.6 ps, hold -8.2 ps at FF on entry_valid[0]; SIGNOFF FAIL on slack and goals
   * - top-r17
     - BUFx12f at 160 um, own width and four times the spacing; routed hold repair aimed 30 ps
       above zero
     - routed 706 ps at SS, 470 ps at FF, port registers 4.6 ps from their mean; setup +7.6 ps,
       hold +12.1 ps (OpenSTA, every mode)
   * - top-r18
     - one more balance round on global-route parasitics; ECO with faster cells
     - stopped: a larger cell found no room with every other cell locked (DPL-0036)
   * - top-r19
     - ECO legalizes with the cells within 5 um free
     - setup +5.3 ps, hold +7.4 ps: the rerouted neighbours left ingress registers short
   * - top-r20
     - ECO times the routed result again and takes LVT twins; an RVT twin for small hold deficits
     - setup +12.1 ps at SS, hold +5.7 ps at FF, in func, off and shift (OpenSTA)

Attempts in the sense of the goals: top-r16 (the new structure) missed hold at FF, top-r17 (the
trunk of the routed study and the routed hold margin) missed setup by 2.4 ps, and top-r20 meets
both.
