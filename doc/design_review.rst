Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the plan against the requirements added the cases S1 to S4, and the protocol models found P1 and P2. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - SCALE_ADD A writes row 7 and issues at t. XOR B reads row 7 and enters the window at t+1, after A issued, so no countdown was loaded for it. B would issue at t+1 and read row 7 at t+2, before A writes it at t+5.
     - An entering operation is compared with the in-flight table, and its countdown starts at the largest match. Countdowns only ever take the larger value.
     - issue model (formal/issue.m); bench run test=hazards, with the reader entering the window in each of the six cycles after its producer issues
   * - R2
     - high
     - EMIT r12 waits on a countdown while the younger EMIT r13 has no hazard and issues first, so C_8 leaves before C_7.
     - Each EMIT depends on every older EMIT.
     - issue model; bench checks the order of every result packet; test=hazards emits a late-written row before an early one
   * - R3
     - high
     - Egress stalls for hundreds of cycles while an engine reaches its EMITs. Without a drain term in the ready rule, 16 EMITs issue and up to 64 words arrive at a drain with no room.
     - An EMIT is ready only with room for its two words in a drain buffer sized for the read latency.
     - issue model (drain credit with a stalling port); bench run test=stalls
   * - R4
     - high
     - Engine status takes 6 to 16 cycles to reach the dispatcher. A block sent right after a load is dropped as unmatched, a short block is dealt to a busy engine, power-down clamps an engine whose block was just dealt, and a load overwrites a busy engine's schedule.
     - The dispatcher keeps its own scoreboard, set when it sends and cleared only by the engine's done event, and an outstanding count. Loads wait for idle engines, and power-down waits for zero outstanding and one round trip.
     - message model (formal/messages.m); bench runs test=dispatch and test=power
   * - R5
     - medium
     - With egress in dispatch order and mixed K', small blocks wait behind a large one and the ingress head waits with them, so three engines sit idle.
     - Packets leave in completion order, tagged, with an east-end arbiter granting one station a whole packet at a time.
     - bench run test=mixed and its throughput figure
   * - R6
     - high
     - A clock trunk from the west edge along 1.4 mm puts the ingress and egress port registers 400 to 555 ps apart, against sign-off's 30 ps window, and egress misses its output window.
     - The clock runs unloaded to the spine's middle, then a balanced tree feeds stations, both ends' port registers and the engine clock pins with their insertion delay counted in.
     - balanced tree at the top: port registers 23 ps from the mean at SS after routing (runs/top_route.rst); sign-off clocks at the top not run yet
   * - R7
     - high
     - During scan shift the clamp flops and the supply request flop shift pattern data, so engine scan outputs are forced to 0 in half the cycles and the supply request can drop.
     - The clamp opens while test_mode is 1, and pmu_vdds_req is the request flop ORed with test_mode. The off mode holds test_mode at 0.
     - clamp netlist check (scripts/check_clamps.py, test_mode in every clamp gate); four-state clamp run; scan shift simulation through every chain not written yet
   * - R8
     - medium
     - After power-up with random flop states the reset clears the busy flags, the idle clock gates close, and the flops behind them never see the synchronous reset.
     - Every clock gate's enable is ORed with its domain's reset.
     - four-state run from all X through the minimum reset (tb/xprop, make xprop-reset); sign-off gatesim from random starts (engine run engine-s1 failed on a testbench reading since changed)
   * - R9
     - medium
     - MBIST rewrites bank words 80 to 255, which hold the schedule, yet the schedule stays valid. MBIST during a replay corrupts the block.
     - MBIST starts only through the sequencer's stop-and-idle path, and its end marks every schedule invalid in the engines and the dispatcher.
     - bench run test=mbist: load, MBIST, block (status 1), reload, block (right result)
   * - R10
     - high
     - At about 40 mW an engine, each VDDS bump serves about 7 mW. With one source point at each bump centre the drop reads about 4.7%, over the whole 2.4% at the workload's power.
     - Sources are points on the M9 straps under each pad footprint, the M8 and M9 meshes are dense by pitch, and the limit is split 0.3% in the engine and 2.1% at the top.
     - IR trial on the floorplan grid (runs/ir_trial.rst); sign-off ir at both levels
   * - S1
     - high
     - The sequencer has clamped the engines and dropped pmu_vdds_req, but pmu_vdds_ack is still 1 when rst_n pulses. A sequencer that resets into the running state raises the request again, reads the old acknowledge as a good supply and opens the clamps, and VDDS then collapses with the clamps open.
     - The sequencer resets into DOWN_WAIT with the clamps on, the engine reset asserted and the request low, waits for the acknowledge to be low, and then runs the normal power-up.
     - message model; bench run test=power, with rst_n in every sequencer state
   * - S2
     - high
     - A load produces no output, so if loads don't set busy, a power-down or MBIST start during a load's last beats sees idle engines and zero outstanding. Beats backed up in the stations then stay in the spine when the clamps close, and enter the engine after power-up ahead of the next packet.
     - Loads set busy too. Each engine sends a done event after writing the load's last schedule word, and power-down and MBIST wait for it.
     - message model; bench runs test=power and test=mbist with a load just before the command
   * - S3
     - medium
     - With a balanced clock tree the egress registers are clocked 400 to 550 ps after the clk pin. Budgets measured from the pin leave no room, and a neighbour clocked in phase with the pin can change s_axis data about 400 ps before our capture edge.
     - Port budgets are defined at the port registers' clock arrival (signoff's mean arrival in the constraints). The integration notes give that latency per corner as the one that neighbours must match.
     - constraints (at_mean_arrival); sign-off sdc and clocks checks; integration notes
   * - S4
     - medium
     - If a compiler spreads EMITs over the second half of a long replay, the first engine to emit holds egress for about 5,600 cycles, the others' drain buffers and windows fill behind blocked EMITs, and six blocks take about 33,000 cycles instead of about 11,000.
     - Every EMIT follows the schedule's last row operation, and the model checks this rule on every schedule. A granted packet then streams at two cycles a stripe.
     - model check (model/compile.py --check); bench run test=workload with all six engines loaded; the bench's stripe_gap rule on every run and test=emit_gaps
   * - P1
     - high
     - XOR r0 ^= r1 issues in cycle 1, and XOR r2 ^= r0 enters the window in the same cycle. The in-flight table holds only operations of earlier cycles, and countdowns are loaded only into entries already in the window, so the consumer issues in cycle 2 and reads row 0 three cycles before it is written.
     - An entering entry is also compared with the operation issued in the same cycle, and takes the full countdown.
     - issue model (formal/issue.m, broken rule no_same_cycle_compare); bench run test=hazards with the reader entering 0 to 6 cycles after its producer
   * - P2
     - high
     - The sequencer turns the clamps on, asserts the engine reset and drops pmu_vdds_req in one step. The clamp flops sit in the stations, so VDDS can start to switch off while the far stations are still open.
     - The request drops only after DOWN_CLAMP has waited one round trip (32 cycles), so the clamp command has passed the last station.
     - message model (formal/messages.m); bench run test=power with a controller that answers one cycle after the request falls

Findings after layout
---------------------

The rows below came from the sign-off runs of the frozen design and from reading their reports. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - ``m_axis_tready`` is the load enable of the egress port's 257 output flops and of its skid flop. One input with a 320 ps budget fans out to about 260 endpoints through a buffer tree, and at 918 ps of clock latency hold repair cannot pad the net without taking setup from the other leg of each enable multiplexer (run top-s4: hold -6.4 ps at SS on 42 endpoints, -9.6 ps at FF on 255).
     - A two-entry output stage (``fec_output_stage``) writes its entries only from the internal side and selects its output by a registered read pointer, so ``m_axis_tready`` reaches five flops. The flow now extracts in OpenROAD for its routed repair, the tree's delay buffers are LVT like the rest of the tree, the trunk is spaced four tracks from its neighbours, and an ECO on the routed layout mends the last port paths (runs/top_closure.rst).
     - bench assertions on the AXI4-Stream rules in every run, and test=emit_stalls with a long stall in every engine's result packet; whole sign-off of the top (runs/README.rst)
   * - F2
     - medium
     - Flat timing counted the port budgets from the mean clock arrival over every register, the engines' included, while the top's sign-off counts from the top's own registers. Port paths then read 33.7 ps worse in setup and 35.1 ps in hold than the design is. Separately, hold out of the engines reads up to 6.4 ps worse flat than through the engine's views (2 station registers at -0.8 ps at FF in top-s3 with engine-s4).
     - The flat check takes the reference register of the top's sign-off and compares every engine pin with the views. The routed ECO keeps 8 ps of hold on every path out of an engine. The check runs in OpenSTA, as sign-off does, because the router's timer read the egress outputs 76.7 ps away from sign-off through its handling of ``-reference_pin``.
     - ``make flat-timing`` on the release layouts: no failing endpoint in any mode at SS or FF, hold out of the engines at most 6.1 ps worse flat at FF (runs/flat_timing.rst)
   * - F3
     - low
     - The own IR check at 1.25 times the workload's power repeated sign-off's IR check with the platform's estimate wire resistances and read the engine about 40% worse (0.417% against 0.238%).
     - Retired. Static drop is linear in current, so the locked shares at the workload's power (0.3% and 2.1%, 2.4% in all) hold the 3% limit at 1.25 times, and sign-off judges them at each level.
     - sign-off ir at both levels; runs/ir_results.rst sums the rails
   * - F4
     - low
     - The locked ``cells`` limits (92,000 and 54,000) are twice the specification's estimates and were listed as misstatements in signoff/pending.
     - They are ceilings at twice the estimate on purpose, since synthesis settings alone move the count by half, so the rows were removed. runs/sizing.rst compares the counts with the estimates.
     - sign-off size check at both levels
   * - F5
     - medium
     - The top's constraints give ``scan_in`` and ``scan_out`` a 14-cycle multicycle path in the func and off modes, with a written reason but no proof or assertion that the chains stand still there. In the netlist ``scan_out`` is the last flop of each chain, which moves with functional data whenever ``scan_en`` is low.
     - The testbench asserts in every functional run that ``scan_in`` never changes while ``scan_en`` is low and that ``scan_en`` and ``test_mode`` stay low, which closed the ``scan_in`` half. ECO 1 closes the ``scan_out`` half in release 1.1. Each ``scan_out`` bit passes an AND cell with ``scan_en`` in front of its port buffer, so it is 0 in func and off, no path reaches it there, and its multicycle is gone from those modes. The flow's own mode leaves ``scan_en`` free and keeps the 14 cycles on ``scan_out``, which moves only while ``scan_en`` is high. ``scan_en`` must now rise at least 6 ns before the first shift edge (doc/integration.rst). The record is runs/eco1.rst, and sign-off runs eco1-d4 and eco1-s1 (release 1.1) of the ECO's layout passed with these constraints and this netlist.
     - every bench run (scan_in_static); for ``scan_out``, sign-off's equiv and rtl checks, which compare ``scan_out`` with ``scan_en`` at 0, the equivalence check of the ECO's final netlist against the patched RTL with ``scan_out`` compared (release 1.0's netlist fails it at ``scan_out[0]``), and the bench assertion scan_out_low in every run; scan shift simulation for the shift side

Review of the faster clock at the top
-------------------------------------

The plan's faster clock at the top was read by a reviewer who had no part in it, who worked
cases through it. The two rows below are the result, kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high (as raised), rejected
     - Port paths would lose only 5% of the latency on each side, if the budgets counted from an ideal mean arrival. Cutting 870 ps to 770 ps would then gain 5 ps, and setup would reach +6.2 ps and hold at FF about +3.9 ps, both short of the goals.
     - Not taken as stated. The budgets count from a reference register's clock pin, and sign-off derates that register's clock path as well as the port register's, so each side loses 10% of the latency. The slack goals, not the latency figure, are the acceptance test, so a smaller gain than planned shows as a failed goal.
     - ``scripts/port_derate.py`` on sign-off's reports: 86.2 ps on the worst ingress setup path at SS and 56.8 ps on the worst egress hold path at FF in release 1.1 (eco1-s1), 10% of 870 and 565 ps; the figures of the new layout in runs/clock_trunk.rst; the slack goals in signoff/fec_top.toml
   * - C2
     - medium
     - A spread target that allowed any spread inside the 30 ps window would let a port register arrive early and lose that much of its input budget. A spread of 15 ps on one side, against about 6.5 ps, takes back 8.5 ps and can leave setup negative on a build that meets every clock figure.
     - The spread of the port registers around their mean must be no wider than release 1.1's by the same measure, and the slack goals are the acceptance test. The port registers of each end now hang on one small tap tree of their own, balanced with the rest on global-route parasitics.
     - ``make top-clock-latency`` on release 1.1 and on the new layout, and sign-off's port skew figure (runs/clock_trunk.rst)

Findings after release 1.2
--------------------------

The row below came from timing the path from scan_en to scan_out on release 1.2's final layout,
which no sign-off mode does. It is kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Release 1.2 placed its ``scan_out`` gates (``u_scan_gate``) beside their stations in the spine, so ``scan_en`` to ``scan_out`` takes 5.00 ns at SS on its layout (``scan_out[2]``, 3.56 ns of it in the ``scan_en`` tree shared with every scan flop and 1.35 ns after the gate). With the 2.5 ns output budget of ``scan_out`` that makes 7.5 ns, against the 6 ns ``scan_en`` setup that release 1.2's interface first asked. No sign-off mode times the path, because func and off hold ``scan_en`` at 0 and shift holds it at 1.
     - ECO 2 on release 1.2's routed top, which is release 1.3 (runs/eco2.rst). The 24 gates that stood in the spine move beside their ``scan_out`` port buffers at the east end, and each chain's repeater string now runs from its last flop to the gate with its polarity kept. ``scan_en`` reaches all 28 gates over a separate branch from the west pin (15 BUFx4f repeaters at a 100 um pitch along the strip above the placement regions and a BUFx6f driving the gates), and the 202 cells of the old tree that served only the gates are removed. One LVT inverter on an ``m_axis_tready`` hold path is replaced by the same inverter in RVT. The clock tree, the pins, the outline and all other cells are release 1.2's. For a chip built from release 1.2 the documents ask for 8 ns of ``scan_en`` setup.
     - ``make top-scan-en-delay`` at 6 ns, run as part of ``make signoff``, which passes on ECO 2's layout (1.23 ns at SS) and fails on release 1.2's layout. Whole sign-off of ECO 2's layout in run eco2-s1 (runs/README.rst).

Review of the release 1.4 recovery plan
---------------------------------------

The plan to rebuild the top with less hold padding was read by a reviewer who had no part in it,
who worked cases through it without running a flow. The rows below are the result, kept in the
same form. runs/hold_recovery.rst gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - A margin of a few picoseconds read with the engine's timing view leaves a path into an engine at about +3 ps, which flat timing reads up to 11.7 ps worse at FF (6.4 ps out of the engines), so the flat check fails while sign-off passes.
     - Each path class has its own hold margin in each repair (``flow/top/hold_margins.tcl``): paths into the engines are padded to 18 ps at the routed repair and paths out of them to 13 ps, which cover the view's error. On release 1.3's layout the flat error measured -12.0 ps into the engines and up to -30.0 ps out of them on one pin (mean -2.7 ps). The engines whose trees come early are aimed 5 ps after the top's trees instead of 30 ps; the farthest engines set the balance target and stay where their trees put them, since moving them would move the top's reference (H4).
     - the class margins and their reasons in runs/hold_recovery.rst; ``make flat-timing`` at SS, TT and FF with the boundary table
   * - H2
     - high
     - Trial top-x1d's placement brought the clock 36 ps later and missed the slack goals, and the balance only adds delay.
     - Found in trial top-r25: the trunk's nets carry 16 to 31% more capacitance to ground, because the placement leaves more repair and hold buffers, and their wires, in the strip under the trunk. The balance's estimates do not see it. The full placement change is not taken; a narrower one (top-r26) cleared the two overflow causes it targets but missed setup and the reference.
     - the runs top-r25 and top-r26 in runs/hold_recovery.rst
   * - H3
     - high
     - A hold repair that times one corner a session cannot see setup at SS, and on the stream port cones each picosecond of hold at FF costs 2.3 to 2.7 ps of setup at SS.
     - Every repair keeps both corners loaded. The stream inputs take the base margin at the early repairs and none at the routed repair, whose reading of them was 2.7 ps low on release 1.3 and 16.9 ps high in top-r21. The routed ECO, timed one corner a session over every endpoint, makes the last trade, with its delay buffers on the endpoint or, where the endpoint's setup has no room, on the branch into its driver.
     - the slack goals of signoff/fec_top.toml in every mode; the ECO's before-and-after lines in the route log
   * - H4
     - high
     - Sign-off counts the port budgets from the block's own mean arrival, so a tree a few picoseconds later would still sign off while a neighbour clocked to the published figures loses that much hold.
     - ``flow/top/clock_trim.tcl`` measures the mean over the top's registers on the routed layout and trims the taps' delay buffers to 710.0 and 471.8 ps at SS and FF before the routed repair, aiming 1.1 ps early because its moves come out later once they are routed again.
     - sign-off's clock_arrival figures at SS, TT and FF against the integration notes
   * - H5
     - medium
     - CI runs 2,209 s against its 30-minute aim, and the plan gives the routed ECO and the route stage more work.
     - The routed ECO's two corner sessions run side by side, its rounds stay bounded (five before and three after its reroute), and ECO 2's stage and checks leave CI.
     - the time of ``make ci`` on a fresh clone: 1,015 s at commit 9164de6 (README)
   * - H6
     - low
     - The baseline of about 4,351 hold buffers counts the routed repair only.
     - ``make top-hold-census`` counts every stage's hold cells by stage and path class, with area and power, and runs the same way on both releases.
     - the hold cell tables in runs/hold_recovery.rst

Review of the release 1.5 recovery plan
---------------------------------------

The plan to rebuild the engine and then the top on it was reviewed in the same form. The rows
below give each failing case, the fix and what covers it so far. runs/engine_recovery.rst gives
the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - high
     - New engine views change the top's synthesis and placement, so the whole top is clocked again, and the trim, whose swaps move SS about three times as far as FF, left top-r30 and top-r31 at about +4 and -4 ps against the 2 ps window.
     - The routed trim keeps its swaps only where they reach the tolerance, and otherwise resizes the quarter taps' chain and tap buffers, whose sizes split their delay between the corners in every proportion, or, while the mean is more than 2 ps from its aim, adds or removes a chain buffer, each step and pair of steps weighed on deltas measured at a register of the tap. The port taps take no joint step.
     - trial top-r30b: 710.2, 558.2 and 471.8 ps at SS, TT and FF on the final layout; trials top-e1 and top-e3, the top on a new engine: 711.4, 559.8 and 473.3 ps, and 711.7, 559.8 and 473.2 ps. Open: trial top-r31b reached no final layout (the routed ECO failed on the stream inputs), so its trim is only the trim's own reading, 710.3 and 471.6 ps. Trial top-b6 on the mended RTL: 711.3, 558.4 and 471.9 ps.
   * - J2
     - high
     - The balance target was the farthest engines' tree, so an engine change moved every tree of the top and the reference.
     - The targets are pinned at release 1.4's 829.8 and 793.1 ps. ``make engine-insertion-bound`` derives from release 1.4's flat boundary table that the engine's insertion delay may come up to 49.8 ps later at SS, set by hold into the engines at FF with the routed margin of 18 ps kept.
     - trial top-r33 and top-r33b: the flow with the pinned target on release 1.4's engine builds release 1.4's final DEF byte for byte (5f133618...); the CI run on the landing builds it too
   * - J3
     - high
     - The top's area goal of 9,800 um2 leaves 5.3 um2 over release 1.4, about 60 hold cells.
     - The goal is kept; the hold-cell allowance follows from it.
     - sign-off's goals on a rebuilt top, not yet run (the top has not been rebuilt on a released engine)
   * - J4
     - high
     - The block's power counts each engine at the engine run's power, so the top's power goal could pass with no engine saving, and the top's clock network row was missing.
     - The top's power goal is 335.58 mW, what the layouts with the mended EMIT hazard draw (335.570 mW in top-s15, against release 1.4's 328.91 mW); the requirements bound power only through the static IR drop. The engine's power is judged on its own power_mw, group by group (``make engine-power-groups``). The recovery engine (engine-a11) draws 47.808 mW against 47.771 mW: the SRAMs +0.231 mW and the registers +0.172 mW, against -0.230 mW on the clock network and -0.089 mW on hold cells, so its power goal of 47.77 mW is not yet met.
     - signoff/fec_top.toml; the power tables in runs/engine_recovery.rst
   * - J5
     - medium
     - A new engine's views can err at the boundary by more than the top's margins allow.
     - The view error is measured on the new engine before the top is built on it: release 1.4's top with engine-a11 linked flat and as views. Into the engines the views read hold up to 16.5 ps high at FF and 25.3 ps at SS (release 1.4's engine: 12.1 and 17.0 ps), so the routed margin into the engines must rise from 18 ps to about 23 ps before the top is rebuilt on that engine.
     - ``make engine-view-error`` on trial flat-a11 (runs/engine_recovery.rst); the margins are not yet changed

Review of the EMIT rule and the MBIST register
---------------------------------------------

The issue rule that makes an entering EMIT wait for every older row operation, and the MBIST
register that reads as running from the accepted MBIST_START with the previous test's bits hidden,
were reviewed in the same form from the requirements, the plan and the two rules. The reviewer
worked the issue rule through a cycle model of the window, the in-flight table, the banks and the
drain, with 400 random schedules under each rule. Rows K3 and K4 were reported as faults and do
not fail in the design, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - medium
     - A schedule with an EMIT among its row operations (SCALE_ADD r1 to r0, EMIT r0, 600 row operations, then the other EMITs) sends one stripe and then holds egress for about 630 cycles, under either rule.
     - None in the hardware. Such a schedule is legal, and doc/interface.rst states that its packet streams only as fast as the replay writes its rows. The compiler puts every EMIT last (row S4).
     - the reviewer's cycle model; model/compile.py --check on every compiled schedule
   * - K2
     - low
     - The plan did not say which countdown an issuing EMIT gives its dependants. Read literally, each EMIT would wait seven cycles for the one before it.
     - doc/specification.rst gives the countdown only to dependants on the row that the issuing operation writes. An EMIT writes no row, so the EMITs behind it wait only for its issue.
     - bench stripe_gap rule and test=emit_gaps (two cycles a stripe)
   * - K3
     - high as reported
     - A poll that starts right after the MBIST_START write might read the register before the command reached the clk domain, and report the previous test as the new one.
     - No change. The APB bridge carries every access into the clk domain and ends it there, so the write has been taken before its apb_pready, and a later read sees bit 16 at 1.
     - test=mbist_repeat, whose first read follows the write at once
   * - K4
     - high as reported
     - The sequencer could leave the MBIST state on the previous test's done bits, before the engines have cleared them.
     - No change. The sequencer leaves MBIST only after its round-trip count of 32 cycles, by which time every engine's clear has returned.
     - test=mbist_repeat (every engine's done bit falls and rises again)
   * - K5
     - medium
     - MBIST_START in the same write as POWER_DOWN, or outside RUN, is ignored, so bit 16 stays 0 and a poll reads the previous test's bits.
     - None. The interface's command table states that such a start is ignored, and a status bit for it would be a new feature.
     - test=power (commands outside their state)
   * - K6
     - low
     - An engine whose done bit never rises holds the sequencer in MBIST, and only rst_n ends it.
     - None. No bound is specified, and a time-out would be a new feature.
     - none

