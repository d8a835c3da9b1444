Release runs
============

Release 1.4.1 run
-----------------

Release 1.4.1 was built and signed off by one ``make signoff`` in a fresh clone of commit
f2fe2b3, with an empty build folder, so every stage ran from the committed files:

.. code-block:: sh

   git clone <repository> rel141 && cd rel141
   make signoff SIGNOFF_FLAGS=--release

The target builds the engine to GDS and writes its views, builds the top on them in a make of its
own, runs ``signoff run --release`` on fec_engine and fec_top, and then the project's own checks
on both final netlists. The sign-off runs are named engine-s18 and top-s16. The record check
compared every main figure with ``runs/signoff.csv``, whose rows come from engine-s17 and top-s15
with --record on the same layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
   * - fec_engine
     - engine-s18
     - SIGNOFF PASS, release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +21.1 ps
     - +9.6 ps
   * - fec_top
     - top-s16
     - SIGNOFF PASS, release: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +12.8 ps
     - +7.4 ps

.. code-block:: text

   PASS  power        4 of 4 items passed, 1111 s
           note: each fec_engine counts with the 48.88 mW of its own run
   PASS  clocks       24 of 24 items passed, 1206 s
   PASS  ir           3 of 3 items passed, 1924 s
   PASS  drc          3 of 3 items passed, 4213 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's goals are the three setup and three hold goals (+12.8 ps at SS and +7.4 ps at FF in
func, off and shift), cell_area_um2 at most 9,800 (9,665.3 um2), power_mw at most 335.58
(335.57 mW), the exceptions (18), the sustained rate and the outline. The engine's are its setup
and hold goals in func and shift (+21.1 and +9.6 ps), the sustained rate and the outline.
Sign-off's reference arrival is 711.30, 558.45 and 471.89 ps at SS, TT and FF, the port skew
21.1 ps at SS, and the clock network power 13.03 mW. The IR drop at the workload's power is
0.612%, 0.665% and 1.264% on the top's VDD, VDDS and VSS, and 0.244% and 0.214% on the engine's
VDD and VSS (estimates). The final DEFs are byte for byte those of the layouts before: engine-b1's
(SHA-256 8955d567...) and top-b6's (bb255daf...).

The own checks ran in the same make, after both sign-off runs, on both final netlists and the
sign-off folders of engine-s18 and top-s16. Every one passed, and the make ended with exit 0
after 190 minutes (about 11,400 s), with the machine otherwise idle but for a hold census and a
clock latency table of top-b6 in another clone during the first 15 minutes. The top's DRC took
4,213 s of it (release 1.4's run: 1,826 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - engine 4 chains (3,675 cycles), top 28 chains with two captures (17,895 cycles), SCAN SHIFT PASS
   * - gate-run
     - workload and power pass on the final netlists, scan_out_low 30,648 and 15,972 checks, 0 failed
   * - flat-timing
     - PASS at SS, TT and FF in func, off and shift, no failing endpoint: setup +12.8, +122.5 and
       +167.5 ps, hold +25.0, +15.9 and +7.4 ps; at FF hold +52.7 ps into the engines and +15.1 ps
       out of them; flat less views at FF, hold, at worst -11.2 ps into and -3.5 ps out of the
       engines; the flat mean arrival equals sign-off's at every corner
   * - vt-share
     - 0% SLVT, VT SHARE PASS
   * - xprop, reset-random, power-off-checks
     - UNKNOWN CHECK PASS, clamp checks pass (6 of 6 engines), start states differ in 3 of 3 seeds
       for both resets
   * - flow-check
     - FLOW CHECK PASS for fec_engine and fec_top
   * - eqcheck
     - EQUIVALENT for both levels, scan_out compared at the top
   * - top-scan-en-delay
     - 1.46 ns at SS (scan_out[27]), 0.84 ns latest and 0.68 ns earliest at FF, SCAN EN DELAY PASS
       at 6 ns

After the run, in the same clone, ``make scan-shift-top-break`` passed (the copies with the gate
of scan_out[5] or scan_out[25] held closed failed, as they must), ``make handoff`` wrote all 21
views in 184 s (runs/handoff.rst), and ``make top-hold-census`` and ``make top-clock-latency``
gave the hold cell and engine clock figures of the README: 2,034 hold cells (160.3 um2; release
1.4: 2,223), and the engines' registers 5.6 to 42.3 ps after the top's at SS and 12.2 to 0.7 ps
before them at FF.

Release 1.4 run
---------------

Release 1.4 was built and signed off by one ``make signoff`` in a fresh clone of commit bb53df2,
with an empty build folder, so every stage ran from the committed files:

.. code-block:: sh

   git clone <repository> rel14 && cd rel14
   make signoff SIGNOFF_FLAGS=--release

The target builds the engine to GDS and writes its views, builds the top on them in a make of its
own, runs ``signoff run --release`` on fec_engine and fec_top, and then the project's own checks
on both final netlists. The sign-off runs are named engine-s16 and top-s13. The record check
compared every main figure with ``runs/signoff.csv``, whose fec_top rows come from top-s12 with
--record on top-r29, the same layout but for the port buffer of scan_in[27].

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
   * - fec_engine
     - engine-s16
     - SIGNOFF PASS, release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +32.3 ps
     - +6.5 ps
   * - fec_top
     - top-s13
     - SIGNOFF PASS, release: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +12.3 ps
     - +7.5 ps

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 360 s
   PASS  clocks       24 of 24 items passed, 754 s
   PASS  ir           3 of 3 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1826 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals are the three setup and three hold goals (+12.3 ps at SS and +7.5 ps at FF in func, off
and shift), cell_area_um2 at most 9,800 (9,794.7 um2), power_mw at most 329.22 (328.91 mW), the
exceptions (18), the sustained rate and the outline. Sign-off's reference arrival is 709.57,
558.21 and 471.55 ps at SS, TT and FF, clock network power 12.78 mW and port skew 13.0 ps. The
final DEFs are byte for byte those of the layouts before: the engine's is release 1.1's (SHA-256
c4a217e1...) and the top's is top-r32's (5f133618...).

The own checks ran in the same make, after both sign-off runs, on both final netlists and the
sign-off folders of engine-s16 and top-s13. Every one passed, and the make ended with exit 0
after 80 minutes (4,772 s), with the machine otherwise idle but for a few short runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - engine 4 chains (3,675 cycles), top 28 chains with two captures (17,895 cycles), SCAN SHIFT PASS
   * - gate-run
     - workload and power pass on the final netlists, scan_out_low 30,641 and 15,683 checks, 0 failed
   * - flat-timing
     - PASS at SS, TT and FF in func, off and shift, no failing endpoint: setup +12.3, +113.6 and
       +154.3 ps, hold +30.0, +16.6 and +7.5 ps; at FF hold +46.5 ps into the engines and +35.1 ps
       out of them (release 1.3: +33.1 and +51.0 ps); flat less views at FF at worst -12.1 ps into
       and -8.8 ps out of the engines
   * - vt-share
     - 0% SLVT, VT SHARE PASS
   * - xprop, reset-random, power-off-checks
     - UNKNOWN CHECK PASS, clamp checks pass, start states differ in 3 of 3 seeds for both resets
   * - flow-check
     - FLOW CHECK PASS for fec_engine and fec_top
   * - eqcheck
     - EQUIVALENT for both levels, scan_out compared at the top
   * - top-scan-en-delay
     - 1.18 ns at SS (scan_out[9]), 0.67 ns at FF, SCAN EN DELAY PASS at 6 ns

After the run, in the same clone, ``make scan-shift-top-break`` passed (the copies with the gate
of scan_out[5] or scan_out[25] held closed failed, as they must), and ``make handoff`` wrote all
21 views in 87 s (runs/handoff.rst).

Release 1.3 run
---------------

Release 1.3 was built and signed off by one ``make signoff`` in a fresh clone of commit 203160c,
with an empty build folder, so every stage ran from the committed files:

.. code-block:: sh

   git clone <repository> rel13 && cd rel13
   make signoff SIGNOFF_FLAGS=--release

The target builds the engine to GDS and writes its views, builds release 1.2's top on them in a
make of its own, makes ECO 2 on that top's final database, runs ``signoff run --release`` on
fec_engine and on fec_top_eco2, and then the project's own checks on the engine's and the ECO's
final netlists. The sign-off runs are named engine-s14 and eco2-s3. The record check compared
every main figure with ``runs/signoff.csv``, whose fec_top_eco2 rows come from eco2-s2 with
--record on the same layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
   * - fec_engine
     - engine-s14
     - SIGNOFF PASS, release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +32.3 ps
     - +6.5 ps
   * - fec_top_eco2
     - eco2-s3
     - SIGNOFF PASS, release: 31 passed; not applicable: antenna, rebuilt, faults
     - +12.2 ps
     - +5.9 ps

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 323 s
   PASS  slack        54 of 54 items passed, 385 s
   PASS  drc          3 of 3 items passed, 2744 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fec_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The goals are the ECO's change counts (16 cells added, 202 removed, 24 moved, 1 resized, 300 nets
rerouted, all met exactly), the exceptions (18), the three setup and three hold goals, the
sustained rate and the outline. The final DEFs are byte for byte those of the layouts signed off
before: the engine's is release 1.1's (SHA-256 c4a217e1...), release 1.2's top, the ECO's start,
is top-r20's (5ebdaeb8...), and ECO 2's is eco2-b's (0cec04e7...).

The own checks ran in the same make, after both sign-off runs, on the engine's and ECO 2's final
netlists and the sign-off folders of engine-s14 and eco2-s3. Every one passed, and the make ended
with exit 0 after 126 minutes (7,563 s), part of it beside a local ``make ci``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - engine 4 chains, top 28 chains on ECO 2's netlist, two captures at the top: SCAN SHIFT PASS
       at both levels
   * - ``make gate-run``
     - workload and power on ECO 2's netlist: BENCH PASS, scan_out_low checked 30,641 and 15,683
       times, never failed
   * - ``make flat-timing``
     - SS and FF PASS in every mode: setup +12.2 ps, hold +30.0 ps at SS and +5.9 ps at FF
   * - ``make vt-share``
     - VT SHARE PASS, no SLVT cell
   * - ``make xprop``, ``make power-off-checks``
     - CLAMP CHECK PASS (6 of 6 engines), UNKNOWN CHECK PASS
   * - ``make reset-random``
     - reset_core and reset_both from three random starts each: pass
   * - ``make flow-check``
     - FLOW CHECK PASS for the engine and for ECO 2's layout; the top's OpenSTA sessions read setup
       +12.1 ps at SS and hold +6.0 ps at FF in func, off and shift
   * - ``make eqcheck``
     - EQUIVALENT (exit 0) for the engine and for ECO 2's netlist, the top with scan_out compared
   * - ``make top-scan-en-delay``
     - SCAN EN DELAY PASS on ECO 2's layout at 6 ns: 1,229.6 ps at SS (scan_out[23]), 712.9 ps at
       FF (scan_out[26])

``make handoff`` then ran in the same clone and wrote all 21 views in 167 s (runs/handoff.rst).

A local ``make ci`` in a fresh clone of commit 2491719 (the release commit with ECO 2's early
sign-off and frozen check in lanes of their own), run alone on the machine, passed all 28 steps in
2,300 s (38.3 minutes), over the 30 minutes that CI aims at. The top's route stage took 1,392 s
and ECO 2's stage and checks 291 s after the top's final layout (README, Continuous integration). A second one in a fresh clone of commit fe233a2, on a newly
started machine, passed all 28 steps in 2,209 s (36.8 minutes), the top's route stage 1,513 s of it,
and built the final DEFs of top-r20 and eco2-b byte for byte (5ebdaeb8... and 0cec04e7...).

Release 1.2 run
---------------

Release 1.2 was built and signed off by one ``make signoff`` in a fresh clone of commit e108159,
with an empty build folder, so every stage ran from the committed files:

.. code-block:: sh

   git clone <repository> rel12 && cd rel12
   make signoff SIGNOFF_FLAGS=--release

The target builds the engine to GDS and writes its views, builds the top on them in a make of its
own, runs ``signoff run --release`` on fec_engine and on fec_top, and then the project's own checks
on the final netlists. The sign-off runs are named engine-s12 and top-s10. The record check
compared every main figure with ``runs/signoff.csv``, whose rows come from engine-s11 and top-s9
with --record on the same layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
   * - fec_engine
     - engine-s12
     - SIGNOFF PASS, release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +32.3 ps
     - +6.5 ps
   * - fec_top
     - top-s10
     - SIGNOFF PASS, release: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +11.9 ps
     - +5.9 ps

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals are the three setup and three hold goals of signoff/fec_top.toml (at least +10 ps at SS
and +5 ps at FF in func, off and shift), the sustained rate and the outline. The top's figures
are top-s9's: mean clock arrival 710.0 ps at SS, port skew 8.5 ps, clock power 12.97 mW. The
final DEFs are byte for byte those of the layouts signed off before: the engine's is release
1.1's (SHA-256 c4a217e1...), and the top's is top-r20's (5ebdaeb8...).

The own checks ran in the same make, after both sign-off runs, on the final netlists and the
sign-off folders of engine-s12 and top-s10. Every one passed, and the make ended with exit 0
after 111 minutes (6,648 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - engine 4 chains, top 28 chains, two captures at the top: SCAN SHIFT PASS at both levels
   * - ``make gate-run``
     - workload and power on the final netlists: BENCH PASS, scan_out_low checked throughout
   * - ``make flat-timing``
     - SS and FF PASS in every mode: setup +11.9 ps, hold +30.0 ps at SS and +5.9 ps at FF
   * - ``make vt-share``
     - VT SHARE PASS, no SLVT cell
   * - ``make xprop``, ``make power-off-checks``
     - CLAMP CHECK PASS (6 of 6 engines), UNKNOWN CHECK PASS
   * - ``make reset-random``
     - reset_core and reset_both from three random starts each: pass
   * - ``make flow-check``
     - FLOW CHECK PASS at both levels; the top's OpenSTA sessions read setup +12.1 ps at SS and
       hold +5.7 ps at FF in func, off and shift
   * - ``make eqcheck``
     - EQUIVALENT (exit 0) at both levels, the top with scan_out compared

The scan break copies (``make scan-shift-top-break``) are not part of the target and were run on
top-r20's netlist before (runs/own_checks.rst).

CI on the landing of release 1.2, the 25 steps of ``scripts/ci.sh`` without the ECO's, passed in
1,789 s (29.8 minutes), within the 30 minutes that CI aims at.

The engine's timing views that the top reads are written one corner to a session
(flow/engine/views.tcl), so the fast view keeps the fast corner's delays: in the release build,
out_valid's first clock-to-output entry reads 228.7 ps in fec_engine_FF.lib against 426.7 ps in
fec_engine_SS.lib, and max_clock_tree_path 168.4 ps against 292.7 ps. The hand-off views of both
levels are written the same way (tools/handoff.mk): in the release build's hand-off folder,
m_axis_tvalid's first clock-to-output entry reads 569.0 ps in fec_top_FF.lib against 913.1 ps in
fec_top_SS.lib. Sign-off times the top with the engine's views.

Release 1.1 run
---------------

Release 1.1 was built and signed off by one ``make signoff`` in a fresh clone of commit f0e2e53,
with an empty build folder, so every stage ran from the committed files:

.. code-block:: sh

   git clone <repository> rel11 && cd rel11
   make signoff SIGNOFF_FLAGS=--release

The target builds the engine to GDS and writes its views, builds release 1.0's top on them in a
make of its own, runs ECO 1 on that top's final database, runs ``signoff run --release`` on
fec_engine and on fec_top_eco1, and then the project's own checks on the ECO's final netlist. The
sign-off runs are named engine-s10 and eco1-s1. The record check compared every main figure with
``runs/signoff.csv``, whose fec_top_eco1 rows come from the run eco1-d4 with --record.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
     - Time
   * - fec_engine
     - engine-s10
     - SIGNOFF PASS, release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +32.3 ps
     - +6.5 ps
     - 13 minutes
   * - fec_top_eco1
     - eco1-s1
     - SIGNOFF PASS, release: 31 passed; not applicable: antenna, rebuilt, faults
     - +1.2 ps
     - +0.6 ps
     - 43 minutes

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 295 s
   PASS  slack        54 of 54 items passed, 360 s
   PASS  drc          3 of 3 items passed, 2569 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=44265 die_area_um2=2.592e+05 core_area_um2=69489 cell_area_um2=10091
     wire_length_um=1.4128e+06 power_mw=329.11 period_ns=0.709 setup_slack_ns=0.001236
     hold_slack_ns=0.000567 timed_endpoints=82510 exceptions=18 ...
   SIGNOFF PASS fec_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The frozen figures against release 1.0's routed top: 29 cells added, 0 removed, 0 moved, 0 resized,
58 nets rerouted; ports, pins, pin order, outline, clock tree and placement 0 changes each. Worst
slack of eco1-s1 in ps by mode (setup at SS, hold at FF): func +1.2 and +0.6, off +1.2 and +0.6,
shift +340.5 and +0.6, the figures of release 1.0 (top-s7) and of eco1-d4 (runs/eco1.rst).

The final DEFs are those of the release 1.0 runs, byte for byte (SHA-256 c4a217e1... for the
engine, 160a9300... for release 1.0's top), and the ECO's final DEF equals that of eco1-d4's build
(3bb003af...). The layout took 21 minutes: engine, release 1.0's top and the ECO stage.

Own checks
~~~~~~~~~~

The own checks ran in the same make, after both sign-off runs, on the ECO's final netlist and the
sign-off folders of engine-s10 and eco1-s1. Every one passed, and the make ended with exit 0 after
112 minutes (6,731 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release 1.1 run
   * - scan shift (``make scan-shift``)
     - pass: engine 4 chains, 3,675 cycles; top 28 chains (24 through the clamps) with one capture
       edge and the unload of every chain, first bit included, 13,405 cycles
   * - patched testbench on the final netlists with scan_en at 0 (``make eco1-gate-run``)
     - pass: workload and power, scan_out_low 30,641 and 15,683 checks, 0 failed
   * - flat timing (``make flat-timing``)
     - pass at SS and FF in every mode, no failing endpoint: setup +1.2 ps (shift +340.5 ps), hold
       +30.0 ps at SS and +0.6 ps at FF; every register of both levels clocked in every mode
       (13,328 at the top and 7,226 in each engine; the engines' left out in off)
   * - SLVT share (``make vt-share``)
     - pass: 0% of 329,269 logic cells (top and six engines), 82,794 of them LVT
   * - four-state runs (``make xprop``)
     - pass: clamp run (4,915 cycles, 1,768 signals, no unknown), shortest resets of the top and the
       engine
   * - random-start resets (``make reset-random``)
     - pass: six runs
   * - clamp netlist check and four-state clamp run on the ECO's final netlist
       (``make power-off-checks``)
     - pass: 852 clamps on 858 engine output nets, 6 of 6 engines clamped; no unknown in 68,686
       signals
   * - layout checks (``make flow-check``)
     - pass at both levels; the top's slack in OpenSTA, with no pending row: func and off setup
       +1.2 ps and hold +36.6 ps at SS, setup +165.0 ps and hold +0.6 ps at FF; shift setup +340.5
       and +541.3 ps
   * - equivalence (``make eqcheck``)
     - both final netlists EQUIVALENT to their RTL, the ECO's to the patched RTL with scan_out
       compared (exit 0)

``make handoff`` ran next in the same clone and wrote release 1.1's views from the ECO's database
(runs/handoff.rst).

Release 1.0 run
---------------

Release 1.0 was built and signed off by one ``make signoff`` in a fresh clone of commit 1a9f2b5,
with an empty build folder, so every stage ran from the committed files:

.. code-block:: sh

   git clone <repository> rel && cd rel
   make signoff SIGNOFF_FLAGS=--release

The target builds the engine to GDS and writes its views, builds the top on those views in a make
of its own, runs ``signoff run --release`` on both levels and then the project's own checks. The
sign-off runs are named engine-s7 and top-s6. With ``--release`` sign-off applies its release bars,
under which nothing may be open, and its record check compares every main figure with
``runs/signoff.csv``.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
     - Time
   * - fec_engine
     - engine-s7
     - SIGNOFF PASS, release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +32.3 ps
     - +6.5 ps
     - 17 minutes
   * - fec_top
     - top-s6
     - SIGNOFF PASS, release: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +1.2 ps
     - +0.6 ps
     - 61 minutes

.. code-block:: text

   PASS  slack        36 of 36 items passed, 230 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3665 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=44478 die_area_um2=2.592e+05 core_area_um2=69489 cell_area_um2=10089
     wire_length_um=1.4128e+06 power_mw=329.11 period_ns=0.709 setup_slack_ns=0.001236
     hold_slack_ns=0.000568 timed_endpoints=82542 ...
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of engine-s6 and top-s5, and the record check passed at both levels, so
``runs/signoff.csv`` stands as it is. Sign-off cannot record in a release run ("CI and releases
compare figures with the record"). The flow is deterministic at its fixed thread counts: an
earlier build from another fresh clone (commit fe03317, the same flow and design) gave the same
final DEF of both levels, byte for byte (SHA-256 c4a217e1... for the engine, 160a9300... for the
top). Its GDS files differ in their bytes. A GDS carries the time it was written, and the
difference was not examined further.

The layout took 18.5 minutes (engine 3, top 15, with its routed ECO), the engine's sign-off 17 and
the top's 61, of which the deck took most. Two flat timing runs shared the machine during the top's
sign-off.

Own checks
~~~~~~~~~~

The own checks ran in the same make, after both sign-off runs. All passed but flat timing,
which stopped on a fault of its own script, so the make ended with exit 2 after 125 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release run
   * - scan shift (``make scan-shift``)
     - pass: engine 4 chains, 3,675 cycles; top 28 chains (24 through the clamps), 8,915 cycles
   * - flat timing (``make flat-timing``)
     - stopped at both corners with ``cannot run: clk does not reach u_engine0/clk``, a fault of the
       script at 1a9f2b5 (below)
   * - SLVT share (``make vt-share``)
     - pass: 0% of 329,240 logic cells (top and six engines), 82,794 of them LVT
   * - four-state runs (``make xprop``)
     - pass: clamp run (4,915 cycles, 1,768 signals, no unknown), shortest resets of the top and the
       engine
   * - random-start resets (``make reset-random``)
     - pass: six runs, and the start states differ between the three seeds of each test
   * - clamp netlist check and four-state clamp run on the final top netlist
       (``make power-off-checks``)
     - pass: 852 clamps on 858 engine output nets, 6 of 6 engines clamped; no unknown in 68,657
       signals
   * - layout checks (``make flow-check``)
     - pass at both levels; the top's slack item is accepted by the row fec_top_flow_slack
   * - equivalence (``make eqcheck``)
     - both final netlists EQUIVALENT to their RTL (exit 0)

Flat timing
^^^^^^^^^^^

The script at 1a9f2b5 had moved to OpenSTA, the timer that sign-off uses, after its session with
the engine views was seen to read sign-off's figures there. Its flat session had not run in
OpenSTA before, and in the release run it stopped at both corners, because OpenSTA gives the
engine's hierarchical clk pin no clocks. Two more faults showed once that was mended: OpenSTA drops
the netlists once linked, so the second mode did not link, and in shift a register without a clock
arrival made the reference mean no number. Commits fcc0c68, 002d9e1 and ee6e1f1 mend the three,
and ``make flat-timing`` at ee6e1f1 on the release run's sign-off folders and engine views passes:

.. code-block:: text

   flat timing SS func (flat)
     clk  ports count from u_regs.error_count[3]$_SDFFE_PP0P_/CLK, early 810.4 late 922.5 ps
          mean of 13274 top registers 870.50 ps, sign-off fec_top 870.50 ps, flat minus sign-off +0.00 ps
     setup all             worst       1.2 ps      0 failing endpoints
     hold  all             worst      30.0 ps      0 failing endpoints
   flat timing SS: PASS
   flat timing FF func (flat)
     hold  all             worst       0.6 ps      0 failing endpoints
     hold  out of engines  worst      17.0 ps      0 failing endpoints
   flat timing FF: PASS

runs/flat_timing.rst gives every mode and the boundary. A ``make signoff`` at the tag would run the
mended script. It was not run again whole, because the layouts, constraints and sign-off
configuration are those of 1a9f2b5.

Second clean run, at the tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of the tagged commit
516ca3e, with an empty build folder. It built the same final DEF of both levels (SHA-256
c4a217e1... and 160a9300...) in 19 minutes and gave SIGNOFF PASS under the release bars again, as
engine-s8 (06:25 to 06:42) and top-s7 (06:43 to 07:27), with the same slack (+32.3 and +6.5 ps,
+1.2 and +0.6 ps). Every own check passed in it, and the make ended with exit 0 after 107 minutes: scan shift at
both levels, flat timing at SS (setup +1.2 ps, hold +30.0 ps) and FF (hold +0.6 ps) in every mode
with no failing endpoint, the SLVT share, the four-state runs, the random-start resets, the clamp
netlist check with the four-state clamp run, the layout checks of both levels (the top's slack
item through the row fec_top_flow_slack) and the equivalence of both final netlists.

Open
~~~~

The items that stay open are listed in the README's Release 1.0 section and in signoff/pending.
