Flat timing
===========

The top is signed off with each engine as its Liberty view. ``make flat-timing`` links the same
top with the six engines from the engine's own netlist and SPEF, and times every mode at SS (setup
and hold) and FF (hold). A second session at each corner links the engines as their views and
writes the boundary figures that the flat session compares with.

Release 1.1 (ECO 1 on the top, eco1-d4 with engine-s9), every register clocked
-------------------------------------------------------------------------------

In shift, test_mode holds the SE pin of every engine clock gate at 1. The kit's gate (ICGx*) passes
the clock while ENA or SE is 1, but its Liberty leaves the rising edge to an arc that OpenSTA turns
off once a condition on another arc between the same pins holds, so with SE at 1 by case analysis
no rising edge passes. Up to release 1.0 the flat shift session therefore left 2,645 registers of
each engine (15,870 in all, the SRAMs' clock pins among them) without a clock arrival, untimed and
uncounted.

``scripts/flat_timing.tcl`` now gives every clock gate pin that case analysis holds at 1 an unknown
value (``set_logic_dc``) right after each ``set_case_analysis`` of the SDC, before the first timing
update. The gate then passes both edges with the kit's delays, and the constant still reaches
everything else that test_mode drives. It also counts, in each mode and for each level, the
registers (``all_registers``, SRAMs included) whose clock pin has a clock with an early and a late
arrival on both edges. Any register without one fails the corner, in every mode where its clock
runs. In off the engines are unpowered and their registers are left out of the count.

We first tried the same opening on the engine's synthesized netlist alone, in shift at SS without
parasitics: 4,581 of its 7,226 registers had a rising arrival without it and all 7,226 with it.

The run read the sign-off folders of eco1-d4 (fec_top_eco1, with --record) and of the engine's run
engine-s9 made beside it, with the engine views of the same build (``make flat-timing`` with its
defaults, both corners side by side, 30 minutes):

.. code-block:: text

   flat timing FF shift (flat)
     78 clock gate pins held at 1 by case analysis timed as unknown, first u_engine0/g_bank[0].u_bank.u_gate.u_icg/SE
     level      registers  clocked
     top            13328    13328
     u_engine0       7226     7226
     ... (u_engine1 to u_engine5 the same)
     hold  all             worst       0.6 ps      0 failing endpoints
   flat timing FF: PASS

Every register of both levels is clocked in every mode at both corners (``clocks.tsv``). Worst slack
in ps; no endpoint fails anywhere:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Check
     - All paths
     - Into the engines
     - Out of the engines
   * - SS
     - func
     - setup
     - +1.2
     - +54.2
     - +120.2
   * - SS
     - func
     - hold
     - +30.0
     - +142.0
     - +77.2
   * - SS
     - off
     - setup
     - +1.2
     - +54.2
     - none
   * - SS
     - off
     - hold
     - +30.0
     - +142.0
     - none
   * - SS
     - shift
     - setup
     - +340.5
     - +5409.0
     - +5719.2
   * - SS
     - shift
     - hold
     - +30.0
     - +142.0
     - +77.2
   * - FF
     - func
     - hold
     - +0.6
     - +78.2
     - +17.0
   * - FF
     - off
     - hold
     - +0.6
     - +78.2
     - none
   * - FF
     - shift
     - hold
     - +0.6
     - +78.2
     - +17.0

func and off read as in release 1.0. In shift the newly timed registers lower the worst setup into
the engines from +5464.1 to +5409.0 ps and out of them from +5950.7 to +5719.2 ps, against the 10 ns
shift clock, and leave the worst hold where it was. The boundary table at FF reads as before (hold
into the engines at most 11.7 ps and out of them at most 6.1 ps worse flat than with the views).
The port reference equals sign-off's (clk 870.50 ps at SS, 565.00 ps at FF).

The worst hold among the newly timed registers alone was not read out: the all-paths figure bounds
it at +0.6 ps (FF) and +30.0 ps (SS).

Bad inputs
~~~~~~~~~~

Both ran at FF in shift only (``FLAT_CORNERS=FF FLAT_MODES=shift``) on the same sign-off folders.

* The script with the line that opens the held gates left out (a scratch copy), which is the
  script's behaviour before this change:

  .. code-block:: text

     u_engine0       7226     4581   (and so for every engine)
     15870 registers without a clock arrival in shift: u_engine0 2645, u_engine1 2645, ..., u_engine5 2645
     first u_engine0/g_bank[0].u_bank.u_macro/clk, ...
     hold  all             worst       0.6 ps      0 failing endpoints
   flat timing FF: FAIL, registers without a clock in shift

* The committed script with a scratch copy of the ECO's SDC (``FLAT_SDC``) that ends with
  ``set_disable_timing`` on engine 2's clock gates:

  .. code-block:: text

     u_engine2       7226     4581
     2645 registers without a clock arrival in shift: u_engine2 2645
   flat timing FF: FAIL, registers without a clock in shift

Both make runs ended with exit 2, although no endpoint had negative slack, so the count alone fails
the check.

Release 1.0 (top-s6 with engine-s7), in OpenSTA
-----------------------------------------------

The check now runs in OpenSTA, the timer that sign-off uses. In the router's timer it failed the
egress outputs at SS (-20.1 ps at m_axis_tdata[7] in top-r14) where sign-off read +56.6 ps. The
two timers read an output delay with ``-reference_pin`` differently. On the same path, with the
same reference register (u_regs.error_count[3]) and the same SPEF, the router's timer took that
register's early, derated arrival and added the clock reconvergence credit, and OpenSTA took its
late arrival without a credit:

.. code-block:: text

   router's timer                                  OpenSTA (sign-off's session)
   1519.6 ^ u_regs.error_count[3]/CLK              1631.5 ^ u_regs.error_count[3]/CLK
    -25.0   clock uncertainty                       -25.0   clock uncertainty
    +35.6   clock reconvergence pessimism            +0.0   clock reconvergence pessimism
   -320.0   output external delay                  -320.0   output external delay
   1210.2   data required time                     1286.5   data required time
   1230.3   data arrival time                      1229.9   data arrival time
    -20.1   slack (VIOLATED)                         56.6   slack (MET)

The whole 76.7 ps lies in the reference arrival (112.0 ps) less the credit (35.6 ps). It is not
an effect of the hierarchy, so the check follows sign-off's timer. Three changes made the script
run in OpenSTA: a port's net is found by the port's name, the engine's clock input is read at its
clock root buffer (OpenSTA gives a hierarchical pin no arrival), and the netlists are read again
for each mode, since OpenSTA drops them once linked. The boundary slack is now read at the leaf
pins that every path through an engine pin passes (the top's loads of an output, and the view's
pin or, flat, the engine's loads of an input), the same way in both sessions, because a path
search through each of the 1,700 pins ran for hours flat. Registers that the clock does not reach
in a mode are left out of the reference mean, as sign-off leaves them out.

The run read the sign-off folders of the release run (REL is its build folder), with the engine views that top-s6 was
signed off with:

.. code-block:: make

   make flat-timing FLAT_CORNERS=SS FLAT_TOP=REL/signoff/fec_top FLAT_ENGINE=REL/signoff/fec_engine \
     FLAT_ENGINE_VIEWS=REL/fec_engine/views
   make flat-timing FLAT_CORNERS=FF ...   (the same, side by side)

Worst slack in ps. No endpoint fails in any mode at either corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Check
     - All paths
     - Into the engines
     - Out of the engines
   * - SS
     - func
     - setup
     - +1.2
     - +54.2
     - +120.2
   * - SS
     - func
     - hold
     - +30.0
     - +142.0
     - +77.2
   * - SS
     - off
     - setup
     - +1.2
     - +54.2
     - none
   * - SS
     - off
     - hold
     - +30.0
     - +142.0
     - none
   * - SS
     - shift
     - setup
     - +340.5
     - +5464.1
     - +5950.7
   * - SS
     - shift
     - hold
     - +30.0
     - +142.0
     - +77.2
   * - FF
     - func
     - hold
     - +0.6
     - +78.2
     - +17.0
   * - FF
     - off
     - hold
     - +0.6
     - +78.2
     - none
   * - FF
     - shift
     - hold
     - +0.6
     - +78.2
     - +17.0

In shift, 2,645 registers of each engine (15,870 in all) have no clock arrival flat. They sit
behind the engine's clock gates, whose SE pin shift holds at 1, and OpenSTA passes no rising edge
through such a gate. Those registers are untimed in the flat shift session. The engine's own
sign-off times them in its shift mode, and the top's sign-off sees them only as the view. In the
off mode no path leaves an engine, since the clamps hold its outputs, so that set reads "none".

The port reference is sign-off's to the hundredth of a picosecond (clk 870.50 ps at SS and
565.00 ps at FF over the top's 13,274 registers), and the views session reads sign-off's worst
setup (+1.2 ps) and hold (+36.6 ps at SS, +0.6 ps at FF) exactly. Flat, the port paths keep those
figures, so the hierarchy moves none of them.

Across the engine boundary, flat minus views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Side, check
     - Pins
     - Worst (ps)
     - Mean (ps)
     - Worst pin
   * - SS
     - in, setup
     - 822
     - -18.2
     - -2.0
     - u_engine2/in_data[52]
   * - SS
     - in, hold
     - 822
     - -18.2
     - +2.8
     - u_engine5/in_data[85]
   * - SS
     - out, setup
     - 852
     - +1.9
     - +10.8
     - u_engine3/out_data[2]
   * - SS
     - out, hold
     - 852
     - -12.7
     - -6.6
     - u_engine0/out_data[25]
   * - FF
     - in, hold
     - 822
     - -11.7
     - +1.7
     - u_engine0/in_data[85]
   * - FF
     - out, hold
     - 852
     - -6.1
     - -2.5
     - u_engine0/out_data[18]

At FF, where hold binds, paths out of the engines read up to 6.1 ps worse flat than with the
views, within the 8 ps that the routed ECO keeps on them. The worst hold out of the engines is
+17.0 ps flat (+19.7 ps with the views). At SS the hold loss is larger (12.7 ps) but those paths
have +77.2 ps. Inputs lose up to 18.2 ps, against +142.0 ps of hold and +54.2 ps of setup into the
engines.

The session with the views takes about a minute a corner, and the flat one about ten minutes a
mode, most of it in the first timing update with seven SPEFs. The two corners took about 35
minutes side by side, at 9 GB each.

Bad input
~~~~~~~~~

With a scratch copy of the SDC whose setup uncertainty is 400 ps (``FLAT_SDC``), SS only:

.. code-block:: text

   flat timing SS func (flat)
     setup all             worst    -373.8 ps  59853 failing endpoints  top 13527 (-373.8), u_engine0 7721 (-342.7), ...
   flat timing SS off (flat)
     setup all             worst    -373.8 ps  59026 failing endpoints  ...
   flat timing SS shift (flat)
     setup all             worst     340.5 ps      0 failing endpoints
   flat timing SS: FAIL, negative slack in func setup, off setup
   make: *** [tools/flat.mk:78: flat-timing] Error 1

Shift setup passes there because its worst path is a ``set_max_delay -ignore_clock_latency``
bound, which takes no uncertainty. The run printed every failing endpoint with its sign-off slack
(for example u_ingress.u_port.skid_data[65] at -373.76 ps against +1.24 ps in sign-off).

top-s4 with engine-s4, in the router's timer
--------------------------------------------

The top is signed off with each engine as its Liberty view. ``make flat-timing`` links the same
top with the six engines from engine-s4's own netlist and SPEF and times every mode at SS
(setup and hold) and FF (hold). The inputs of every run below were the snapshots of the sign-off
runs top-s4 and engine-s4 (``build/snap``), and the engine views that top-s4 was signed off with
(a copy of ``build/fec_engine/views`` with the same SHA-256 as in top-s4's report):

.. code-block:: make

   make flat-timing FLAT_TOP=build/snap/top-s4 FLAT_ENGINE=build/snap/engine-s4 \
     FLAT_ENGINE_VIEWS=build/flat_timing/views

Cause of the port misses
~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from ``at_mean_arrival clk``, which picks the register nearest the
mean clock arrival. In sign-off the engines are views, so that mean covers the top's 13,272
registers (918.16 ps at SS, 586.62 ps at FF). Read flat, sign-off's SDC procedure also counts the engines'
43,356 registers, whose clock arrives about 25 ps earlier, and it picked a register inside an
engine:

.. code-block:: text

   clk port budgets count from u_engine3/g_unit[2].u_unit.product_q[82]$_DFF_P_/CLK     (SS)
   clk port budgets count from u_engine3/u_issue.src_q[6][3]$_DFFE_PP_/CLK               (FF)
     top            13272    918.4      823.1    1017.5
     all            56628    897.9

An engine register also shares less of the clock tree with the port registers, so every port
path lost both the 20 ps of mean and part of its reconvergence credit. The port misses of the
old check came from the reference alone.

Fix
~~~

``scripts/flat_timing.tcl`` now replaces sign-off's ``at_mean_arrival`` (and
``mean_clock_arrival``) each time the SDC sources sign-off's procedures, so the SDC is read unchanged. Our
version takes the mean by the same rule over the top's own registers only (no register under
``u_engine*``, no macro, no clock gate).

The register nearest that mean is a near tie. At SS, 52 registers lie within 0.25 ps of it
(196 at FF), and the router's timer reads the arrivals about 0.2 ps apart from sign-off's, so
the two picked different registers. That choice alone moved the egress hold paths by 6.3 ps at
SS through the clock reconvergence credit (g_station[5].u_station.fifo[174] against sign-off's
fifo[450]). The check therefore uses the sign-off run's own reference register, read from its
``effective.sdc``. It first checks that the register is one of the top's own and that our mean
and that register's arrival lie within 1 ps of the mean in sign-off's ``report.json``.
Otherwise it stops with exit 2. The log shows the reference of each clock in each mode:

.. code-block:: text

   clk  ports count from g_station[5].u_station.fifo[450]$_DFFE_PP_/CLK, early 859.6 late 977.1 ps
        mean of 13272 top registers 918.36 ps, sign-off top-s4 918.16 ps, flat minus sign-off +0.20 ps; nearest here g_station[5].u_station.fifo[174]$_DFFE_PP_/CLK
   clk  ports count from g_station[3].u_station.u_ingress_stage.out_data[142]$_DFFE_PP_/CLK, early 550.2 late 623.0 ps
        mean of 13272 top registers 586.69 ps, sign-off top-s4 586.62 ps, flat minus sign-off +0.07 ps; nearest here g_station[4].u_station.word_q[82]$_SDFF_PP0_/CLK

Sign-off's port paths show the same register (early 859.4, late 976.9 ps at SS; 550.2 and
623.0 ps at FF). pclk counts from u_apb_bridge.apb_prdata[27] at SS and u_apb_bridge.hold_addr[3]
at FF, as in sign-off, with means 0.01 ps apart.

Each corner now also runs a second session, which links the engines as their views, as the
top's sign-off does. It gives the boundary figures below, and it separates what the hierarchy
changes from what the router's timer reads differently from sign-off's.

Before and after
~~~~~~~~~~~~~~~~

Worst slack in ps and failing endpoints. "Before" is the check as committed before this change
(``build/flat_timing/before``), "after" the new one (``build/flat_timing``), and "views" the new
check's second session. Sign-off is top-s4's ``report.json`` and ``sta.tsv``.

.. list-table::
   :header-rows: 1

   * - Corner, mode, check
     - Before
     - After
     - Views
     - Sign-off top-s4
   * - SS func setup
     - -33.7, 35
     - +4.8, 0
     - +4.8, 0
     - +5.1, 0
   * - SS func hold
     - -35.5, 260
     - -12.0, 132
     - -12.0, 132
     - -6.4, 42
   * - SS off setup
     - -33.7, 35
     - +4.8, 0
     - not run
     - +5.1, 0
   * - SS off hold
     - -35.5, 260
     - -12.0, 132
     - not run
     - -6.4, 42
   * - SS shift setup
     - +340.6, 0
     - +340.6, 0
     - not run
     - +340.5, 0
   * - SS shift hold
     - -35.5, 260
     - -12.0, 132
     - not run
     - -6.4, 42
   * - FF func hold
     - -30.8, 641
     - -12.5, 278
     - -12.5, 276
     - -9.6, 255
   * - FF off hold
     - -30.8, 639
     - -12.5, 276
     - not run
     - -9.6, 255
   * - FF shift hold
     - -30.8, 641
     - -12.5, 278
     - not run
     - -9.6, 255

Setup now agrees with sign-off within 0.3 ps. Every failing endpoint after the fix is at the top,
and every one that fails sign-off fails here too. The views session fails the same 132
endpoints at SS as the flat one, so the rest of the gap to sign-off is the router's timer and not
the hierarchy. On u_egress_port.u_port.out_data[39] it reads -12.0 ps where sign-off reads
-5.9 ps. The difference is in one cell:

.. code-block:: text

   router    22.4  994.6 v _049707_/Y (AO32x1_ASAP7_75t_L)     8.4 ps slew, hold time 13.1
   OpenSTA   27.5  999.2 v _049707_/Y (AO32x1_ASAP7_75t_L)    11.0 ps slew, hold time 12.1

(OpenSTA's sta on the same netlist, SPEF and SDC with the views, a trial outside the check, gave
-6.2 ps.) Over the failing endpoints, the views session reads hold 5.9 ps worse than sign-off on
average at SS (up to 6.2 ps), and 3.1 ps at FF (up to 13.7 ps, on ingress port registers such as
u_ingress.u_port.out_data[172]). These are port paths that the new egress stage and the new
layout change, but the flat check can miss port paths that sign-off passes for this reason alone.

Engine boundary
~~~~~~~~~~~~~~~

For each engine pin but clk, the check takes the worst path through it in both sessions. It
writes, per pin, the slack, the clock at the engine's clk pin, for an output the delay from that
pin to the top's clamp input (clock-to-output plus the top's short wire), and for an input the
view's setup or hold time with its flat equivalent (the view's time less the slack difference).
Flat minus views over all 852 outputs and 822 inputs, from ``build/flat_timing/*/boundary.tsv``:

.. list-table::
   :header-rows: 1

   * - Corner, pins, check
     - Worst (ps)
     - Mean (ps)
     - Worst pin
   * - FF, outputs, hold
     - -6.4
     - -2.4
     - u_engine1/out_data[25]
   * - FF, inputs, hold
     - -11.4
     - +1.5
     - u_engine5/in_data[85]
   * - SS, outputs, setup
     - +1.9
     - +7.9
     - u_engine4/out_data[2]
   * - SS, outputs, hold
     - -12.9
     - -6.4
     - u_engine1/out_data[25]
   * - SS, inputs, setup
     - -14.6
     - -1.7
     - u_engine5/in_data[16]
   * - SS, inputs, hold
     - -18.3
     - +2.3
     - u_engine5/in_data[85]

A sample of pins, clock-to-output (min at FF, max at SS) and setup or hold time at the port
against the engine's clk pin, in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner, check
     - View
     - Flat
     - Slack, flat minus view
   * - u_engine0/out_data[88]
     - FF hold
     - 226.9
     - 227.2
     - -3.0
   * - u_engine0/out_data[47]
     - FF hold
     - 222.4
     - 222.2
     - -3.5
   * - u_engine1/out_data[25]
     - FF hold
     - 225.0
     - 222.8
     - -6.4
   * - u_engine4/out_data[122]
     - FF hold
     - 251.3
     - 251.9
     - -2.2
   * - u_engine3/out_valid
     - FF hold
     - 218.9
     - 221.1
     - -0.6
   * - u_engine1/out_data[25]
     - SS setup
     - 475.5
     - 466.0
     - +15.3
   * - u_engine4/out_data[122]
     - SS setup
     - 536.4
     - 530.5
     - +10.3
   * - u_engine5/in_data[85]
     - FF hold
     - 114.5
     - 125.9
     - -11.4
   * - u_engine3/out_ready
     - FF hold
     - 81.7
     - 78.2
     - +3.5
   * - u_engine5/in_data[16]
     - SS setup
     - -105.6
     - -91.1
     - -14.6

Two effects add up. The view puts the engine's clock input (9.9 fF, most of it the engine's own
wire to its root buffer) on the clk pin as one capacitance. Flat, the clock reaches the pin
3.3 to 3.6 ps earlier at FF and 3.4 to 4.5 ps earlier at SS on every engine, which takes that
much hold slack from every output and gives it to every input. Behind the pin, the flat
clock-to-output differs from the view's by -2.8 to +3.3 ps at FF and by up to -11.4 ps at SS.
The worst input (in_data[85]) needs 11.4 ps more hold at FF than its view states, but hold into
the engines has 47.0 ps flat, and setup into them 62.0 ps.

Two endpoints miss flat and pass sign-off, both at FF in func and shift:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - From
     - Flat
     - Views session
     - Sign-off top-s4
   * - g_station[0].u_station.word_q[88]$_SDFF_PP0_/D
     - u_engine0/out_data[88]
     - -0.78
     - +2.3
     - +2.24
   * - g_station[0].u_station.word_q[47]$_SDFF_PP0_/D
     - u_engine0/out_data[47]
     - -0.23
     - +3.3
     - +3.29

The views session agrees with sign-off within 0.1 ps on both, so the whole miss is the view's
error. The worst flat loss on an engine-to-top hold path at FF is 6.4 ps, so the top's hold repair
must leave at least 6.4 ps of hold slack, as sign-off reads it with the views, on every path that
starts at an engine output. We recommend 8 ps on those paths only. A margin on every path would
cost setup at the ports, where the egress budget is tight. The lumped clock pin could also be
mended at the engine, by putting its clock root buffer beside the clk pin, which the layout of
engine-s4 does not do.

Bad inputs
~~~~~~~~~~

Each was run with the same make target and the same inputs, into ``build/flat_timing/bad``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
     - Exit
   * - scratch copy of the SDC with setup uncertainty 400 ps (``FLAT_SDC``)
     - SS: ``setup all worst -370.2 ps`` with 59,859 failing endpoints in func and 59,032 in off, and
       ``flat timing SS: FAIL, negative slack in func setup, func hold, off setup, off hold, shift hold``
     - 2 (make)
   * - sign-off report with the clk means of the old flat reference, 897.9 ps at SS and 569.3 ps
       at FF (``FLAT_SIGNOFF``)
     - ``cannot run: our mean of clk (918.36 ps) is more than 1.0 ps off the sign-off mean (897.90 ps)``,
       at both corners and in both sessions
     - 2 (make)
   * - engine-s4's sign-off folder as the top's (``FLAT_SIGNOFF``)
     - ``cannot run: .../effective.sdc has no input delay on pclk with a reference pin``
     - 2 (make)

Shift setup stayed at +340.6 ps with the 400 ps uncertainty, because its worst path is a
``set_max_delay -ignore_clock_latency`` bound, which takes no uncertainty. The real inputs fail
hold in every mode at both corners, so the verdict of every mode was seen to fail. A netlist with
a hold buffer removed was not tried.

A first version of the boundary table ran ``-through`` the unloaded sts_sched_valid pins. The
timer drops a ``-through`` that selects nothing and returns the worst path of the design instead,
so such pins are now left out and counted (6), and each boundary path must start or end inside
its engine or the run stops.

Not checked
~~~~~~~~~~~

The typical corner, setup at FF, pulse width and check_setup's unconstrained endpoints are not
part of the flat run. The view session times func only. Paths through the SRAMs rest on the
typical-only SRAM model, so their figures are estimates. The timer gap to sign-off was looked at
on one egress path. Whether the 8 ps margin holds on the re-laid-out top with the new egress
stage is for its own flat run. The whole target (four sessions) took about 2 minutes on two threads
and at most 1.85 GB.
