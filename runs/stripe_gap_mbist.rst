Stripe gaps after an early EMIT, and the MBIST register after a restart
=======================================================================

Two defects of release 1.4's RTL were found at the ports of fec_top. Both inputs are legal and
neither corrupts data. This record gives the cause and mend of each, the tests that show them,
and the new layouts that the mends need. The engine changes for the first and the top for the
second.

Stripe gaps inside a granted packet
-----------------------------------

The interface promises one stripe every two cycles for a granted packet whose schedule has its
EMITs last. A K' 100 schedule on engine 5 broke it: 40 SCALE_ADDs over rows 60 to 99, then 32
SCALE_ADDs from row 26 into rows 100 to 123 with the last one into row 107, then the EMITs of
row 0, row 107 and the other rows in order. Stripe 1 (row 107) left 14 cycles after stripe 0.

An entering EMIT depended only on older writers of its own row and on older EMITs, and the
in-flight table was matched on its row alone. The issue unit picks the oldest ready entry, so the
EMIT of row 0, which no remaining operation writes, issued while the last row operations were
still in the window. The drain released the header with its first word, the station took egress
for the whole packet, and the EMIT of row 107 then waited for its row's write-back, with every
other engine's result behind it.

The mend (rtl/engine/fec_issue.sv) makes an entering EMIT take every older row operation as its
producer, in the window and in the in-flight table. The hazard is formed when the EMIT enters the
window, so the issue loop itself gains no logic. The EMITs now wait for the last row operation's
write-back, and their words then leave back to back. The sustained rate of the workload
run is unchanged at 747 row operations per 1,000 cycles (187 per unit against the goal of 125).

The testbench gained a rule on egress, stripe_gap: in a packet whose schedule has every EMIT
after its last row operation, each beat comes at most two cycles after the one before, from the
header on, while m_axis_tready stays 1. It applies to every run. The run emit_gaps replays the
schedule above.

.. list-table:: The gap rule on release 1.4's RTL and on the mended RTL
   :header-rows: 1

   * - Run
     - Release 1.4
     - Mended
   * - emit_gaps
     - ``stripe_gap: tag 2580 stripe 1 came 14 cycles after the beat before it, with m_axis_tready at 1``
     - BENCH PASS, 128 beats checked
   * - the twelve sign-off runs
     - 7 of 12 fail on stripe_gap, every late stripe waiting on a row operation still pending when the EMITs were issued
     - 12 of 12 pass

Two of the release 1.4 misses were gaps of 3 and 4 cycles (reset_apb, row 25, and mbist_fault,
rows 8, 11 and 12) whose last writes lie 56 to 115 operations before the end. Their cause was not
traced further, and they are gone with the mend.

The protocol model of the issue unit (formal/issue.m) and the timing model (model/timing.py)
follow the new rule. The issue model asserts that no EMIT issues while an older row operation is
unissued or in flight. With the old rule it fails after 782 states, and with the new one the
model passes with 2,002,492 states (2,578,289 before). The mutant with the old rule
(emit_waits_on_own_row_only) is caught. The timing model's rate for K' 280 stays at 0.421,
0.551 and 0.646 row operations a cycle at two, three and four units.

The MBIST register after a second MBIST_START
---------------------------------------------

Software polls the MBIST register after MBIST_START until bit 16 falls. After a first test had
ended, a second MBIST_START written while engine 0 was still replaying a long block read
0x0000003F at once: bit 16 at 0 and every done bit set, while the sequencer waited in STOP for the
engine. Once the test ran, the far engines still showed the previous test's bits for several
cycles (0x0001103C after a test that had found a fault in engine 4).

The sequencer set bit 16 only in its MBIST state, and the register file read the done and fail
bits straight from the engines, which clear them only when their start arrives over the spine.
The mend sets bit 16 from the cycle after the command is taken until the sequencer is back in RUN
(rtl/top/fec_power_seq.sv), and hides the done and fail bits in STOP ahead of a test and for the
first round trip (32 cycles) of the test (rtl/top/fec_regs.sv, rtl/top/fec_top.sv). No flop is
added.

The run mbist_repeat runs a test to its end, loads an 800-operation chain on engine 0, sends its
block and writes MBIST_START again 200 cycles after the block's last beat. It then polls as the
integration notes say, and the rule mbist_poll checks every read. It follows mbist_fault in the
same run, so the stuck cell of engine 4 is still there and its fail bit must not show before the
second test has found it again.

.. list-table:: The MBIST poll on release 1.4's RTL and on the mended RTL
   :header-rows: 1

   * - Check
     - Release 1.4
     - Mended
   * - first read after the second MBIST_START
     - ``mbist_poll: read 1 gives MBIST 0000003f with the block still in flight, expected 00010000``
     - 0x00010000, in STOP
   * - after mbist_fault
     - 0x0000103F, the old fail bit
     - 193 reads checked, none failed
   * - the poll ends
     - at the first read, on the previous result
     - when the new test has ended, back in RUN, with the new result

The review of both rules is in doc/design_review.rst, rows K1 to K6.

The new engine
--------------

The engine was built by its flow, unchanged since release 1.1, from the mended RTL (trial
engine-b1). Its whole sign-off, engine-s17 with --record, gives SIGNOFF PASS with every check
and goal. The layout is new, so its figures moved and were recorded.

.. list-table:: The engine against release 1.4's
   :header-rows: 1

   * - Figure
     - Release 1.4 (engine-s16)
     - engine-s17
   * - setup at SS, hold at FF (ps)
     - +32.3, +6.5
     - +21.1, +9.6
   * - cell area (um2)
     - 6,380.6
     - 6,428.1
   * - wire (um)
     - 550,769
     - 591,455
   * - power at TT with the workload (mW, estimate)
     - 47.771
     - 48.880
   * - global route overflow, first route (tracks)
     - 133
     - 125
   * - synthesized cells
     - 36,734
     - 36,675

The power rises by 1.11 mW, and six engines put 6.7 mW on the block. ``make engine-power-groups``
places it in the combinational logic (5.550 against 4.629 mW) and the SRAM inputs (10.975
against 10.813 mW). The extracted nets hold 110.4 pF against 102.4 pF, and all of the difference
lies on the nets that the timing repair made (50.2 against 41.8 pF on 7,684 against 6,870 nets).
The placer's first routability estimate already reads 573,813 um of wire against 536,022 um for
release 1.4's netlist, and it then raised the density three times where release 1.4's run raised
it once. Setup repair at placement inserted 1,332 buffers against 388. The netlists differ only
in the issue unit, so we take the rise as the placer's response to a small change, not as a
fault of the mend.

Two trials looked for the power. Trial engine-b2 spent the spare slack after the clock tree on
power (``repair_timing -recover_power 100``) and repaired setup and hold again: 48.875 mW, no
gain, because the second repair took the slack back. A trial without routability-driven
placement started from the same 573,813 um and was stopped. Neither is in the flow.

The new top
-----------

The top was built by its flow on engine-b1 from the mended RTL (trial top-b2). Its whole
sign-off, top-s14 with --record, passes 28 checks and fails its goals on two figures::

   FAIL  goals        8 of 12 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.004957 (at least 0.005)
           fail hold_slack_off_FF_ns: 0.004957 (at least 0.005)
           fail hold_slack_shift_FF_ns: 0.004955 (at least 0.005)
           fail power_mw: 335.51 (at most 328.91)

.. list-table:: The top against release 1.4's
   :header-rows: 1

   * - Figure
     - Release 1.4 (top-s13)
     - top-s14
   * - setup at SS, hold at FF (ps)
     - +12.3, +7.5
     - +12.1, +4.96
   * - cell area (um2)
     - 9,794.7
     - 9,663.6
   * - power at TT with the workload (mW, estimate)
     - 328.91, of it the top's own 42.28
     - 335.51, of it the top's own 42.23
   * - clock network (mW)
     - 12.78
     - 12.96
   * - reference arrival at SS, TT and FF (ps)
     - 709.6, 558.2, 471.6
     - 712.1, 558.6, 471.5
   * - global route overflow, first route (tracks)
     - 4
     - 4

The power misses by 6.6 mW, all of it the six engines' rise. The top's own power is 0.05 mW
lower than release 1.4's. The hold miss is one scan input in station 4
(``g_station[4].u_station.fifo[224]``). The routed ECO ended with its worst hold at FF at 7.1 ps
on its own extraction, and the final extraction reads that input at 4.96 ps. The reference misses the 2 ps window at SS by 0.1 ps:
the trim ended at 711.2 and 470.6 ps by its own reading (+1.2 and -1.2 ps), short of its 0.5 ps
tolerance, and the routing after it added 0.9 ps at SS. Both goal misses stand in signoff/pending.

Before the mend of the MBIST register, the same flow on engine-b1 with release 1.4's top RTL
(trial top-b1) ended at setup +9.5 ps, below the goal, so the top's result moves by several ps
with small changes of its netlist. A trial with the tree's slew bounded (top-b3,
``-max_slew 60``, which had helped on another engine in runs/engine_recovery.rst) ended at setup
+3.3 ps and hold +3.0 ps, and is not taken.

The placement check of the new top stopped chain 24 after 1,358 flops (trial top-f2), at a clock
inverter (CKINVDCx20) that the timing repair had put on the scan path as a rebuffer. The check
now takes CKINV cells as buffers, and every target is met.

runs/top_b2_routed.png is the flow's picture of top-b2's final layout, reduced to 1,440 pixels
wide with ImageMagick.

Flat timing of top-b2 with its engines flat (``make flat-timing``) reads, in func at SS, setup
+12.1 ps with +65.5 ps into and +73.2 ps out of the engines, and at FF hold +5.0 ps over all, the
same scan input, with +51.8 ps into and +15.1 ps out of the engines. It passes at SS, TT and FF
in func, off and shift, with no failing endpoint.

What was not run on the new layouts: the own checks of ``make signoff`` other than the flow
check, the clock latency table and flat timing, and a release run. The engines' equivalence, scan
shift and the gate-level runs ran in the CI run below on the same final DEFs (SHA-256
8955d567... and e7243bba...), and sign-off's own equivalence and gate-level checks ran in
engine-s17 and top-s14. No release is made from these layouts, because the top fails its goals.

A local ``make ci`` in a fresh clone of commit 73d3a47 passed all 29 steps in 3,283 s, beside the
whole sign-off of the top and flat timing, and built both final DEFs byte for byte.
