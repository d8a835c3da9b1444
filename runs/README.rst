Runs
====

Each row is a run that decided something; its record is named in the last column. Slack is the
worst at the slow corner (setup) and at either corner (hold), in ps. Figures through an SRAM rest
on its typical-only view and are estimates.

Overflow counts the tracks over the adjusted capacity in the router's global route, at its first
route and, where given, after the stage's repairs, whose result detailed routing starts from.
Note: the rows engine-s5 to engine-s12 gave 0 here until this correction, which is not the global
route's figure. Those runs judge the engine layout of release 1.0, whose global route (the same
in the release 1.1 and 1.2 builds) ends with 133 tracks over at its first route and 572 on 556
gcell edges after its repairs, none short of tracks; detailed routing then ends with no
violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - engine-p1
     - engine
     - placement
     - -104.4
     - -6,902
     - not repaired
     -
     -
     - 26,415 core
     - engine_place_repair.rst
   * - engine-p2
     - engine
     - placement, setup repair
     - +19.2
     - 0
     - not repaired
     -
     -
     - 26,415 core
     - engine_place_repair.rst
   * - engine-p8
     - engine
     - placement, global-route trial
     - +22.8
     - 0
     - +9.1 ideal clocks
     - 1,151 tracks
     -
     - 26,851 core
     - engine_congestion.rst
   * - engine-r2
     - engine
     - routed, final report
     - -3.1
     -
     - +8.2
     - 39 tracks before detailed routing
     - 0
     - 26,851 core
     - engine_route.rst
   * - engine-r3
     - engine
     - routed, newer RTL with scan_out buffers
     - -47.0
     -
     -
     - 223 tracks
     -
     - 26,851 core
     - engine_route.rst
   * - engine-s1
     - engine
     - routed, GDS, whole sign-off
     - +0.2
     - 0
     - +8.4
     - not recorded
     - 0
     - 26,851 core
     - engine_signoff.rst
   * - engine-s2
     - engine
     - routed, GDS, whole sign-off
     - -32.7
     - -223
     - met
     - not recorded
     - 0
     - 26,851 core
     - engine_signoff.rst
   * - top_place1 to top_place5
     - top
     - placement
     - -202.9 to -356.8
     - -122,594 to -58,456
     - not repaired
     -
     -
     - 259,200 die
     - top_place.rst
   * - top-route1, placement
     - top
     - placement, after the RTL timing fixes
     - -30.8
     - -56
     - +13.3
     -
     -
     - 259,200 die
     - top_route.rst
   * - top-cts7
     - top
     - clock tree
     - -27.0
     -
     - -126.1
     -
     -
     - 259,200 die
     - top_route.rst
   * - top-route1
     - top
     - routed, GDS
     - -56.6
     -
     - -123.1
     - 0
     - 0
     - 259,200 die
     - top_route.rst
   * - engine-r4
     - engine
     - routed, read register in the units
     - -4.5
     - 
     - +8.9
     - 
     - 0
     - 27,721 core
     - engine_closure.rst
   * - engine-r5
     - engine
     - routed, out_ready budget 250 ps
     - +23.5
     - 
     - +9.1
     - 
     - 0
     - 27,721 core
     - engine_closure.rst
   * - engine-r6
     - engine
     - routed, views; BUFx4 port buffers
     - +26.9
     - 
     - +10.3
     - 135 before detailed routing
     - 0
     - 27,721 core
     - engine_closure.rst
   * - engine-s3
     - engine
     - whole sign-off of engine-r6
     - +32.3
     - 0
     - +6.5
     - 
     - 0
     - 27,721 core
     - engine_closure.rst
   * - engine-s4
     - engine
     - whole sign-off of engine-r7, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     -
     - 0
     - 27,721 core
     - engine_closure.rst
   * - top-s1
     - top
     - whole sign-off of top-route1, stopped in DRC
     - -242.8
     - 
     - -108.0
     - 
     - not run
     - 259,200 die
     - top_signoff.rst
   * - top-t1
     - top
     - trial: names, engine taps per half, top scan
     - -469.5
     - 
     - -7.5
     - 
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-t2
     - top
     - trial: trunk on M6 and M7
     - +3.5
     - 0
     - -102.2
     - 
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-t3, top-r3
     - top
     - trial and build: LVT tree
     - -1.2
     - 
     - -9.5
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-s2
     - top
     - whole sign-off of top-r3
     - +9.3
     - 0
     - -16.3
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-t4
     - top
     - trial: flow hold margin 25 ps
     - -4.1
     - 
     - -9.7
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-t6, top-t7
     - top
     - trials: hold repair on the routed layout
     - -35.8, -34.6
     - 
     - +1.8, +0.4
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-t9, top-r7
     - top
     - trial and build: routed hold repair without the m_axis_tready cone
     - -4.1
     - -7.3
     - -9.4
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-s3
     - top
     - whole sign-off of top-r7
     - +5.1
     - 0
     - -9.4
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-s4
     - top
     - whole sign-off of top-r8, SIGNOFF OPEN
     - +5.1
     - 0
     - -9.6
     - 0
     - 0
     - 259,200 die
     - top_signoff.rst
   * - top-r9
     - top
     - routed, egress output stage; sign-off slack only
     - met
     - 0
     - -26.5
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - top-r10
     - top
     - routed, OpenROAD extraction in the flow; sign-off slack only
     - +15.1
     - 0
     - -25.9
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - top-r11
     - top
     - routed, LVT delay chains, trunk spacing; sign-off slack only
     - -5.6
     - -22.6
     - -0.4
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - top-t12
     - top
     - routed, LVT repair buffers only (dropped)
     - -17.8 (flow)
     - -221.5 (flow)
     - -65.5 (flow)
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - top-r13
     - top
     - routed with the ECO, 7 swaps; ECO's own timing
     - +1.2
     - 0
     - -0.4
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - top-r14
     - top
     - routed with the ECO, 8 swaps; sign-off slack
     - +1.2
     - 0
     - +0.6
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - engine-s5
     - engine
     - whole sign-off of engine-r7, SIGNOFF FAIL on record only (the bench's mixed figure moved with the new run)
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - top_closure.rst
   * - engine-s6
     - engine
     - whole sign-off of engine-r7 with --record, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - top_closure.rst
   * - top-s5
     - top
     - whole sign-off of top-r14 with --record, SIGNOFF PASS
     - +1.2
     - 0
     - +0.6
     - 0
     - 0
     - 259,200 die
     - top_closure.rst
   * - engine-s7
     - engine
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 1a9f2b5, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - release.rst
   * - top-s6
     - top
     - release 1.0, the same make, SIGNOFF PASS
     - +1.2
     - 0
     - +0.6
     - 0
     - 0
     - 259,200 die
     - release.rst
   * - engine-s8
     - engine
     - second clean ``make signoff SIGNOFF_FLAGS=--release``, at the tag v1.0 (516ca3e), SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - release.rst
   * - top-s7
     - top
     - the same make, SIGNOFF PASS
     - +1.2
     - 0
     - +0.6
     - 0
     - 0
     - 259,200 die
     - release.rst
   * - eco1-d1
     - top, ECO 1
     - whole sign-off of the ECO's first layout, FAIL at parasitics: 57 of the 58 rerouted nets read as partly extracted (gate names with bare brackets)
     -
     -
     -
     -
     -
     -
     - eco1.rst
   * - eco1-d2
     - top, ECO 1
     - whole sign-off after the name fix; every check through the constraints passed before the run was stopped by the machine running out of memory beside two flat timing sessions
     -
     -
     -
     -
     -
     -
     - eco1.rst
   * - eco1-d3
     - top, ECO 1
     - whole sign-off, cut off by the end of its session before a verdict
     -
     -
     -
     -
     -
     -
     - eco1.rst
   * - engine-s9
     - engine
     - whole sign-off beside eco1-d4, for the level check of the top, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - eco1.rst
   * - eco1-d4
     - top, ECO 1
     - whole sign-off with --record of the ECO's layout (final report on release 1.0's flow SDC), SIGNOFF PASS; frozen: 29 cells added, 0 removed, moved or resized, 58 nets rerouted
     - +1.2
     - 0
     - +0.6
     - 0
     - 0
     - 259,200 die
     - eco1.rst
   * - engine-s10
     - engine
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of f0e2e53, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - release.rst
   * - eco1-s1
     - top, ECO 1
     - release 1.1, the same make, SIGNOFF PASS; frozen 29 added, 0 removed, moved or resized, 58 nets rerouted; every own check passed, exit 0
     - +1.2
     - 0
     - +0.6
     - 0
     - 0
     - 259,200 die
     - release.rst
   * - top-t13
     - top
     - global route; first faster clock, balance aimed at each round's latest tree (flow timer)
     - -4.0
     - 
     - -9.2
     - 9 gcells congested
     - 
     - 259,200 die
     - clock_trunk.rst
   * - top-t14
     - top
     - global route; fixed balance target, one chain to the engines (flow timer)
     - -5.6
     - 
     - +4.6
     - 3 gcells congested
     - 
     - 259,200 die
     - clock_trunk.rst
   * - top-r15
     - top
     - routed, stopped in the routed ECO: hold at FF -13.8 ps on the tready registers before it (OpenSTA)
     - +13.3
     - 
     - -13.8
     - 2 gcells congested
     - 0
     - 259,200 die
     - clock_trunk.rst
   * - top-r16, top-s8
     - top
     - routed, whole sign-off with --record: SIGNOFF FAIL on slack and goals; latency 764 ps at SS, port skew 21.6 ps
     - +12.6
     - 0
     - -8.2
     - 
     - 0
     - 259,200 die
     - clock_trunk.rst
   * - top-r17
     - top
     - routed; trunk of the routed study, routed hold margin 30 ps (OpenSTA, flow check PASS)
     - +7.6
     - 0
     - +12.1
     - 4 gcells congested
     - 0
     - 259,200 die
     - clock_trunk.rst
   * - top-r18
     - top
     - stopped in the routed ECO: a larger cell found no room (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 259,200 die
     - clock_trunk.rst
   * - top-r19
     - top
     - routed; ECO legalization with free neighbours (ECO's OpenSTA)
     - +5.3
     - 
     - +7.4
     - 
     - 0
     - 259,200 die
     - clock_trunk.rst
   * - top-r20
     - top
     - routed, GDS; ECO times the routed result again (OpenSTA, flow check PASS): latency 710 ps at SS
     - +12.1
     - 0
     - +5.7
     - 10 tracks over the adjusted capacity on 10 gcell edges, 0 edges short of tracks; 19 after the repairs (top_congestion.rst)
     - 0
     - 259,200 die
     - clock_trunk.rst
   * - engine-s11
     - engine
     - whole sign-off with --record on the testbench with ECO 1 folded in, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - clock_trunk.rst
   * - top-s9
     - top
     - whole sign-off with --record of top-r20, SIGNOFF PASS, goals 9 of 9
     - +11.9
     - 0
     - +5.9
     - 10 tracks, 19 after the repairs
     - 0
     - 259,200 die
     - clock_trunk.rst
   * - engine-s12
     - engine
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of e108159, SIGNOFF PASS, record 21 of 21
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - release.rst
   * - top-s10
     - top
     - release 1.2, the same make, SIGNOFF PASS, goals 9 of 9, record 23 of 23; final DEF byte for byte top-r20's
     - +11.9
     - 0
     - +5.9
     - 10 tracks, 19 after the repairs
     - 0
     - 259,200 die
     - release.rst
   * - top-x1a
     - top
     - global route trial: port buffers beside the end regions join them
     - +3.7
     - 
     - -70.5
     - 7 tracks; 8 after the repairs
     - 
     - 259,200 die
     - top_congestion.rst
   * - top-x1b
     - top
     - global route trial: and unnamed cells join the one region that their fan-out reaches
     - -10.0
     - 
     - -62.9
     - 0; 6 after the repairs
     - 
     - 259,200 die
     - top_congestion.rst
   * - top-x1c
     - top
     - routed trial, stopped in the routed ECO: no room for hold buffers in the west region, hold -53.1 ps at FF
     - +5.7
     - 
     - -84.8
     - 0; 1 after the repairs
     - 
     - 259,200 die
     - top_congestion.rst
   * - top-x1d, top-x1d-s
     - top
     - routed trial, GDS, only output buffers in the regions; sign-off's slack check alone (--only slack) passes below the goals; latency 746 ps at SS
     - +2.3
     - 
     - +3.6
     - 1 track; 1 after the repairs
     - 0
     - 259,200 die
     - top_congestion.rst
   * - engine-s13
     - engine
     - whole sign-off of release 1.2's layouts after the records' corrections (sources, layouts and constraints unchanged), SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - top_congestion.rst
   * - top-s11
     - top
     - the same for the top, SIGNOFF PASS
     - +11.9
     - 0
     - +5.9
     - 10 tracks, 19 after the repairs
     - 0
     - 259,200 die
     - top_congestion.rst
   * - eco2-a
     - top, ECO 2
     - ECO 2 on top-r20 without the twin swap, routed and finished; sign-off's slack check alone (eco2-a-s) passes, hold below the goal of +5 ps
     - +12.4
     - 0
     - +4.9
     - none added by the incremental route
     - 0
     - 259,200 die
     - eco2.rst
   * - eco2-b
     - top, ECO 2
     - eco2-a with ``_074154_`` swapped to RVT after routing; the layout of release 1.3
     - +12.1 (OpenSTA)
     - 0
     - +6.0 (OpenSTA)
     - none added by the incremental route; 1 edge in a full first route (top-r20: 2)
     - 0
     - 259,200 die
     - eco2.rst
   * - eco2-s1
     - top, ECO 2
     - whole sign-off of eco2-b: all passes but record, which needs the layout's first row; frozen: 16 cells added, 202 removed, 24 moved, 1 resized, 300 nets rerouted
     - +12.2
     - 0
     - +5.9
     - as eco2-b
     - 0
     - 259,200 die
     - eco2.rst
   * - eco2-s2
     - top, ECO 2
     - whole sign-off of eco2-b with --record, SIGNOFF PASS; writes fec_top_eco2's rows of runs/signoff.csv
     - +12.2
     - 0
     - +5.9
     - as eco2-b
     - 0
     - 259,200 die
     - eco2.rst
   * - engine-s14
     - engine
     - release 1.3 run, whole sign-off with --release in a fresh clone of 203160c, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs (see the note)
     - 0
     - 28,477 die
     - release.rst
   * - eco2-s3
     - top, ECO 2
     - release 1.3 run, whole sign-off with --release of the ECO's layout, SIGNOFF PASS; frozen and record pass
     - +12.2
     - 0
     - +5.9
     - as eco2-b
     - 0
     - 259,200 die
     - release.rst
   * - ir trial
     - top
     - floorplan grid
     -
     -
     -
     -
     -
     -
     - ir_trial.rst
   * - eco2-h1
     - top, ECO 2
     - sign-off of eco2-b with --only parasitics,slack,power,clocks, for the hold census
     - +12.2
     - 0
     - +5.9
     - 10; 7, 22, 19 (top-r20's flow)
     - 0
     - -
     - hold_recovery.rst
   * - top-r21a
     - top
     - the class margins and the engine offset of 5 ps alone; stopped in routing
     - -
     - -
     - -
     - -
     - -
     - -
     - hold_recovery.rst
   * - top-r21
     - top
     - the class margins, engines 1 to 4 aimed at 5 ps; 2,006 hold cells; sign-off --only parasitics,slack,power,clocks,placement
     - +17.3
     - 0
     - +2.2
     - 3; 3, 5, 4
     - 0
     - 9,680.7 cells
     - hold_recovery.rst
   * - top-r22
     - top
     - scan_out gate rule, stream inputs at the base margin, trim of the port registers' mean; stopped
     - +12.2 (ECO)
     - -
     - +3.1 (ECO)
     - 4; 4, 4, 4
     - -
     - -
     - hold_recovery.rst
   * - top-r23
     - top
     - without the trim, ECO buffers on any hold-path pin
     - -29.5 (ECO)
     - -
     - +5.3 (ECO)
     - 4; 4, 4, 4
     - -
     - -
     - hold_recovery.rst
   * - top-r25
     - top
     - top-x1d's placement on top-r23's flow
     - +12.0 (ECO)
     - -
     - +5.3 (ECO)
     - 0; 0, 0, 0
     - -
     - -
     - hold_recovery.rst
   * - top-r26
     - top
     - the narrow placement change (output port buffers, station 5's fan-out rule)
     - -5.9 (ECO)
     - -
     - +6.2 (ECO)
     - 1; 4, 2, 2
     - -
     - -
     - hold_recovery.rst
   * - top-r27
     - top
     - ECO on the endpoint or its driver's pin from the SS hold path
     - +10.6 (ECO)
     - -
     - -0.6 (ECO)
     - 4; 4, 4, 4
     - -
     - -
     - hold_recovery.rst
   * - top-r29
     - top
     - the flow of release 1.4 (endpoint first, the reference trim); make top-flow-check
     - +12.3
     - 0
     - +7.4
     - 4; 4, 4, 4
     - 0
     - -
     - hold_recovery.rst
   * - top-r30
     - top
     - top-r29's flow with the scan_in port buffer put in at placement; tree trim left +3.9 / -4.0 ps at SS / FF
     - -
     - -
     - -
     - -
     - -
     - -
     - hold_recovery.rst
   * - top-r31
     - top
     - the scan_in port buffer after global placement; trim left +4.2 / -4.3 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - hold_recovery.rst
   * - engine-s15
     - engine
     - whole sign-off with --record of the engine for release 1.4's candidate, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs
     - 0
     - 28,477 die
     - hold_recovery.rst
   * - top-s12
     - top
     - whole sign-off with --record of top-r29: SIGNOFF FAIL on one item, scan_in[27] without a port buffer; goals 12 of 12; reference 709.6 / 558.2 / 471.6 ps; 328.91 mW
     - +12.3
     - 0
     - +7.6
     - 4; 4, 4, 4
     - 0
     - 9,794.6 cells
     - hold_recovery.rst
   * - top-r32
     - top
     - release 1.4's flow: top-r29 with scan_in[27] buffered on the routed layout; make top-flow-check
     - +12.3
     - 0
     - +7.4
     - 4; 4, 4, 4
     - 0
     - -
     - hold_recovery.rst
   * - engine-s16
     - engine
     - release 1.4 run, whole sign-off with --release in a fresh clone of bb53df2, SIGNOFF PASS
     - +32.3
     - 0
     - +6.5
     - 133 tracks at the first global route, 572 after its repairs
     - 0
     - 28,477 die
     - release.rst
   * - top-s13
     - top
     - release 1.4 run, whole sign-off with --release of top-r32, SIGNOFF PASS; goals 12 of 12, record 23 of 23
     - +12.3
     - 0
     - +7.5
     - 4; 4, 4, 4
     - 0
     - 9,794.7 cells
     - release.rst
   * - top-r33
     - top
     - release 1.4's engine and placement with the pinned balance target: final DEF equals release 1.4's (5f133618...); reference 709.6 / 558.2 / 471.6 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - engine_recovery.rst
   * - top-r30b
     - top
     - top-r30 rebuilt (runs/top_r30_trial.patch) with the joint trim: reference 710.2 / 558.2 / 471.8 ps on the final layout; ECO's own timing
     - +21.5
     - -
     - +5.2
     - -
     - 0
     - -
     - engine_recovery.rst
   * - top-r31b
     - top
     - top-r31 rebuilt (runs/top_r31_trial.patch): trim's reading 710.3 / 471.6 ps; routed ECO failed on the stream inputs (-51.8 ps hold, DPL-0038)
     - -12.2
     - -
     - -51.8
     - -
     - -
     - -
     - engine_recovery.rst
   * - engine-a1
     - engine
     - hold margins by class, delay cells, no output hold repair (4 threads); 1,711 hold cells; sign-off --only slack
     - +15.7
     - -
     - +3.6
     - 133; 111
     - -
     - -
     - engine_recovery.rst
   * - engine-a2
     - engine
     - a1 with the chains regrouped by clock leaf; 341 hold cells; sign-off --only slack
     - +32.3
     - -
     - +2.8
     - 137; 459
     - -
     - -
     - engine_recovery.rst
   * - engine-a3
     - engine
     - a2 with the lower parts of channels 1 and 2 blocked; 371 hold cells
     - -
     - -
     - -
     - 57; 308
     - -
     - -
     - engine_recovery.rst
   * - engine-a4
     - engine
     - a3 with the inner channels widened by 3.84 um
     - -
     - -
     - -
     - 309; 416
     - -
     - -
     - engine_recovery.rst
   * - engine-a5
     - engine
     - a3 with hold alone after global routing; extracted setup -9.8 ps into the banks (flow)
     - -9.8
     - -
     - -
     - 92; 125
     - -
     - -
     - engine_recovery.rst
   * - engine-a7
     - engine
     - a5 with setup margins after the tree (15 ps, banks 65 ps); sign-off --only slack
     - +8.8
     - -
     - +8.1
     - 91; 99
     - -
     - -
     - engine_recovery.rst
   * - engine-a8
     - engine
     - a3 with the inputs at 20 ps and setup repair after global routing; sign-off --only slack
     - +8.1
     - -
     - +10.9
     - 47; 936
     - -
     - -
     - engine_recovery.rst
   * - engine-a9
     - engine
     - hold alone after global routing, routed setup and hold repair at 12 ps; 454 hold cells; 47.807 mW
     - +7.5
     - -
     - +10.7
     - 114; 158
     - 0
     - -
     - engine_recovery.rst
   * - engine-a11
     - engine
     - engine-a9 with the routed setup margin at 30 ps (runs/engine_recovery_trial.patch); 454 hold cells, 6,266.8 um2, 47.808 mW; sign-off --only parasitics,slack,power
     - +11.1
     - -
     - +10.7
     - 114; 158
     - 0
     - 28,477 die
     - engine_recovery.rst
   * - flat-a11
     - chip
     - release 1.4's top with engine-a11 flat and as views, func: view error into the engines +16.5 ps at FF, +25.3 ps at SS
     - -
     - -
     - -
     - -
     - -
     - -
     - engine_recovery.rst
   * - top-e1
     - top
     - the current flow on engine-a11; quarter 2 tree skew 125.8 ps; reference 711.4 / 559.8 / 473.3 ps; make top-flow-check FAIL (setup)
     - -2.7
     - -2.7
     - +6.0
     - -
     - 0
     - -
     - engine_recovery.rst
   * - top-e2
     - top
     - top-e1 with the routed margins at 23 ps into the engines and 22 ps of setup; ECO's own timing +10.0 / +6.0 ps; make top-flow-check FAIL, the same end at -2.7 ps
     - -2.7
     - -2.7
     - +6.0
     - -
     - 0
     - -
     - engine_recovery.rst
   * - engine-a12
     - engine
     - engine-a11 with strips along the inner channels' pin edges left open; 518 hold cells, 48.423 mW; sign-off --only parasitics,slack,power: FAIL (setup)
     - -36.1
     - -
     - +10.5
     - 48; 105
     - 0
     - -
     - engine_recovery.rst
   * - top-e3
     - top
     - top-e1 with the tree's slew bounded (-max_slew 60): quarter 2 skew 15.7 ps; reference 711.7 / 559.8 / 473.2 ps; 9,572.1 um2; make top-flow-check PASS
     - +21.9
     - 0
     - +5.3
     - -
     - 0
     - 9,572.1 cells
     - engine_recovery.rst
   * - engine-x1
     - engine
     - whole sign-off of engine-a11 with the patch's goals: SIGNOFF FAIL on power_mw (47.808 mW), IR drop on VDD (0.329%) and the record; 26 groups passed
     - +11.1
     - 0
     - +10.7
     - 114; 158
     - 0
     - 6,266.8 cells
     - engine_recovery.rst
   * - top-x1
     - top
     - whole sign-off of top-e3 on engine-a11: SIGNOFF FAIL on levels (the engine run failed) and the record; goals 12 of 12, 327.9 mW; 28 groups passed
     - +21.8
     - 0
     - +5.3
     - -
     - 0
     - 9,572.1 cells
     - engine_recovery.rst
   * - top-f1
     - top
     - placement from an empty build folder; make top-floorplan-check: every target met (channels 10.8 um, 28 chains); make top-floorplan-break: 6 of 6 broken copies fail
     - -102.1
     - -516
     - +13.5
     - -
     - -
     - -
     - top_floorplan.rst
   * - engine-b1
     - engine
     - the engine's flow, unchanged since release 1.1, on the mended issue unit; final DEF SHA-1 aa5fc38b...; the same layout was signed off as engine-p1 from an earlier wording of the mend with the same synthesized netlist (SIGNOFF FAIL on the record only: 48.88 mW and 591,455 um against 47.771 mW and 550,769 um)
     - +21.1
     - 0
     - +9.6
     - 125
     - 0
     - 6,428.1 cells
     - stripe_gap_mbist.rst
   * - engine-b2
     - engine
     - engine-b1 with the spare slack after the clock tree spent on power (repair_timing -recover_power 100) and setup and hold repaired again; sign-off --only power,slack: 48.875 mW, no gain; not taken
     - +14.6
     - 0
     - +10.1
     - -
     - -
     - -
     - stripe_gap_mbist.rst
   * - engine-s17
     - engine
     - whole sign-off of engine-b1 with --record: SIGNOFF PASS, 28 checks, goals 7 of 7; 48.88 mW; 747 row operations per 1,000 cycles
     - +21.1
     - 0
     - +9.6
     - 125
     - 0
     - 6,428.1 cells
     - stripe_gap_mbist.rst
   * - top-b1
     - top
     - the top's flow on engine-b1 with release 1.4's top RTL; make top-flow-check PASS with setup below the goal
     - +9.5
     - 0
     - +7.0
     - -
     - 0
     - -
     - stripe_gap_mbist.rst
   * - top-f2
     - top
     - placement of the mended top: the floorplan check stopped chain 24 after 1,358 flops at a clock inverter (CKINVDCx20) that the repair used as a rebuffer, 10,262 of 13,328 flops on chains; with CKINV taken as a buffer every target met
     - -
     - -
     - -
     - -
     - -
     - -
     - stripe_gap_mbist.rst
   * - top-b2
     - top
     - the top's flow on engine-b1 with the mended RTL; make top-flow-check PASS, hold at FF 4.96 ps at a scan input in station 4; reference 712.1 / 558.6 / 471.5 ps; port registers within 7.0 ps of their mean
     - +12.2
     - 0
     - +4.96
     - -
     - 0
     - -
     - stripe_gap_mbist.rst
   * - top-b3
     - top
     - top-b2 with the tree's slew bounded (-max_slew 60); the routed ECO ended at setup +3.3 ps on the ingress port after 318 twin swaps; make top-flow-check PASS, below both goals; not taken
     - +3.3
     - 0
     - +3.0
     - -
     - 0
     - -
     - stripe_gap_mbist.rst
   * - top-s14
     - top
     - whole sign-off of top-b2 with --record: SIGNOFF FAIL on goals, hold 4.96 ps at FF against 5 ps (three modes) and power 335.51 mW against 328.91 mW (the top's own 42.23 mW); 28 checks passed; reference 712.1 / 558.6 / 471.5 ps
     - +12.1
     - 0
     - +4.96
     - 4
     - 0
     - 9,663.6 cells
     - stripe_gap_mbist.rst
   * - engine-b3
     - engine
     - the engine recovery flow (runs/engine_recovery_trial.patch) on the mended netlist: placement 535,947 um, routed wire 604,902 um; sign-off --only parasitics,slack,power: 48.797 mW, setup below the goal; not taken
     - +4.5
     - 0
     - +10.8
     - 1,487
     - 0
     - -
     - stripe_gap_mbist.rst
   * - engine-b4
     - engine
     - engine-b1 without routability-driven placement: placement 503,400 um, routed wire 603,895 um; sign-off --only parasitics,slack,power: 49.111 mW; not taken
     - +29.3
     - 0
     - +6.3
     - 785
     - -
     - -
     - stripe_gap_mbist.rst
   * - engine-b5
     - engine
     - engine-b1 at a placement density of 0.60: routed wire 582,656 um, 323 clock cells (395); sign-off --only parasitics,slack,power: 48.031 mW; not taken, see stripe_gap_mbist.rst
     - +22.3
     - 0
     - +8.8
     - 109
     - 0
     - -
     - stripe_gap_mbist.rst
   * - engine-b6
     - engine
     - engine-b1 at a placement density of 0.70: routed wire 564,475 um; sign-off --only parasitics,slack,power: 48.705 mW; not taken
     - +30.3
     - 0
     - +9.4
     - 114
     - 0
     - -
     - stripe_gap_mbist.rst
   * - engine-b7
     - engine
     - engine-b1 with the placement repair limited to the cells of failing paths (repair_timing -few_cells): the repair changed no cell (-151.9 ps on 185 endpoints), and the placement check stopped the flow at 63.61% utilization (window 62.5 to 63.5%); not taken
     - -151.9
     - -5,623
     - -
     - -
     - -
     - -
     - stripe_gap_mbist.rst
   * - top-b4
     - top
     - top-b2 with the routed ECO timing every endpoint and the trim allowed 30 rounds: make top-flow-check PASS (hold at FF +6.2 ps, the two station scan inputs mended); reference 712.8 / 559.5 / 472.7 ps, after a whole-buffer pair in the trim; final DEF SHA-256 2760bbb3...
     - +13.9
     - 0
     - +6.2
     - 4
     - 0
     - -
     - stripe_gap_mbist.rst
   * - top-b5
     - top
     - top-b4 with whole-buffer steps of the trim only beyond 2 ps: make top-flow-check PASS; reference 712.1 / 559.0 / 472.3 ps, 1.3 ps later than the trim read at both corners; final DEF SHA-256 2f0c8d2e...
     - +12.3
     - 0
     - +7.6
     - 4
     - 0
     - -
     - stripe_gap_mbist.rst
   * - top-b6
     - top
     - top-b5 with the trim aimed 1.1 ps early at SS and FF for the rerouting after it: the trim read 709.4 and 470.2 ps; make top-flow-check PASS; reference 711.3 / 558.4 / 471.9 ps; final DEF SHA-256 bb255daf...
     - +13.2
     - 0
     - +7.4
     - 4
     - 0
     - -
     - stripe_gap_mbist.rst
   * - top-s15
     - top
     - whole sign-off of top-b6 with --record: SIGNOFF FAIL on goals, power 335.57 mW against 328.91 mW (the top's own 42.29 mW), and the pending row of the hold goal, under which nothing fails any more; 28 checks passed; hold +7.4 ps at FF in func, off and shift; reference 711.3 / 558.4 / 471.9 ps
     - +12.8
     - 0
     - +7.4
     - 4
     - 0
     - 9,665.3 cells
     - stripe_gap_mbist.rst
   * - engine-s18
     - engine
     - release 1.4.1's release run, --release in a fresh clone of f2fe2b3 on engine-b1's layout (final DEF SHA-256 8955d567..., byte for byte): SIGNOFF PASS, 29 checks, goals 7 of 7, record 21 of 21; 48.88 mW
     - +21.1
     - 0
     - +9.6
     - 125
     - 0
     - 6,428.1 cells
     - release.rst
   * - top-s16
     - top
     - release 1.4.1's release run, --release in the same clone on top-b6's layout (final DEF SHA-256 bb255daf..., byte for byte): SIGNOFF PASS, 30 checks, goals 12 of 12 with the power goal at 335.58 mW, record 23 of 23; 335.57 mW; reference 711.3 / 558.4 / 471.9 ps
     - +12.8
     - 0
     - +7.4
     - 4
     - 0
     - 9,665.3 cells
     - release.rst
