ECO 1: scan_out gated with scan_en
==================================

In release 1.0 each of the 28 scan_out ports is driven, through its port buffer, by the last
flop of its chain (chains 0 to 23 through the stations' clamps), so it toggles with functional
data at 1.41 GHz next to the east-edge neighbour. The constraints gave scan_out a 14-cycle
multicycle path in func and off that rested on the tester reading it only in shift, with no
proof or assertion (doc/design_review.rst F5). ECO 1 puts an AND cell with scan_en in front of
every port buffer, so scan_out holds 0 whenever scan_en is 0, and drops the two multicycle paths:
with scan_en at 0 by case analysis no path reaches scan_out in func or off.

Release 1.0 itself is left as it was built. Its RTL, testbench, constraints and layout scripts are
unchanged, and make still builds its database. The change is three patches in eco/ that make
applies to a copy of rtl/, tb/ and constraints/ in build/fec_top_eco1/src:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - 01_scan_out_gate.patch
     - fec_top: ``u_scan_gate``, one kit AND cell per scan_out bit (the fec_clamp wrapper) with
       scan_en as its second input
   * - 02_scan_out_sdc.patch
     - the two scan_out multicycle lines leave the func and off block; the flow's own mode, where
       scan_en is free, keeps them, since scan_out then moves only while scan_en is high
   * - 03_scan_out_tb.patch
     - the testbench's scan_out_low rule: every scan_out bit is 0 at every clk edge with scan_en
       at 0, in every run

Steps
-----

``make eco1-layout`` (flow/top_eco1.mk) runs the ECO as a stage of its own on release 1.0's final
database:

1. The patched RTL is synthesized with the top's own settings. Its netlist names the 28 gates
   ``u_scan_gate.g_bit[N].u_and`` (AND2x2_ASAP7_75t_R). No tool computes the patch.
2. flow/top_eco1/eco.tcl reads release 1.0's ``6_final.odb`` and copies the gates by name. Each
   goes in front of ``scan_out_buffer_N``, the buffer that the scan stitch placed next to the
   port, so the buffer still drives the port. The top's own chains end on a tie in the RTL and
   on their last flop in the layout, so their gates take the net that the buffer read before,
   as the engine chains' gates do.
3. scan_en enters on the west edge and its buffer tree already runs the whole spine to the scan
   flops at the east end. One new buffer (``scan_out_gate_enable``, BUFx4) next to the gates
   drives their enable inputs, and its input joins the leaf of that tree nearest the port
   buffers with scan_en's own polarity (net24527, 5.0 um away). The tree gains one load on one
   net.
4. Fill and decap cells within 12 um west of the port buffers are taken out (90 cells), the new
   cells are legalized with every other cell locked, and the gaps are filled again (81 cells).
5. Global routing runs incrementally, the wires of the 58 touched nets are removed and routed
   again, and detailed routing ends with no violation.
6. The database is written as the fill stage of the flow variant ``eco1``, and the flow's final
   report, DEF, netlist, extraction and GDS merge follow as for any layout.

The stage takes about two minutes. ``make eco1-eqcheck``, ``make eco1-flow-check``, ``make
scan-shift-top`` and ``make eco1-gate-run`` check its result.

Change against release 1.0
--------------------------

signoff/fec_top_eco1.toml includes the same locked limits as fec_top and adds a [frozen] table
whose start is release 1.0's final DEF. It keeps ports, pins, pin order, outline, clock tree and
placement, with no exception, and goals hold the change to what it needs.

.. list-table:: sign-off's frozen figures, run eco1-d4
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - cells added
     - 29 (28 gates, one scan_en buffer)
     - at most 29
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0 each
   * - nets rerouted
     - 58 (28 chain nets cut at the gates, 28 gate outputs, the scan_en leaf, the enable net)
     - at most 58
   * - exceptions
     - 18 (20 in release 1.0, top-s7)
     - at most 18

Fill and decap cells are not counted by the frozen check, and no other cell moved. Every keep item
(ports, pins, pin order, outline, clock tree, placement) read 0 changes.

The two exceptions that went are the scan_out multicycle lines (setup 14, hold 13) of the func and
off modes, so the goal on ``exceptions`` holds the count of multicycle paths down by them: sign-off
still reads the two scan_in lines (constraints lines 129 and 130) as the only multicycle paths that
need the project's proof, where release 1.0 also had the two scan_out lines. What the exceptions
cover fell from 496 to 432 endpoints. Sign-off's figure ``multicycles`` reads 27 in both runs: it
did not change when the two scan_out lines went, so it is not a count of them, and no goal is set on
it.

Timing
------

The ECO touches no clock and no timed path of func or off, and the shift paths to scan_out gain
one gate. Worst slack in ps, sign-off run top-s7 (release 1.0) against eco1-d4 (ECO 1), each from
its report's figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - +1.2
     - +1.2
     - +36.6
     - +36.6
   * - func
     - FF
     - +165.0
     - +165.0
     - +0.6
     - +0.6
   * - off
     - SS
     - +1.2
     - +1.2
     - +36.6
     - +36.6
   * - off
     - FF
     - +165.0
     - +165.0
     - +0.6
     - +0.6
   * - shift
     - SS
     - +340.5
     - +340.5
     - +36.6
     - +36.6
   * - shift
     - FF
     - +541.3
     - +541.3
     - +0.6
     - +0.6

The release run eco1-s1 read the same figures (runs/release.rst). No endpoint is negative in any mode or corner. The worst hold at FF moved from 0.568 to 0.567 ps
(sign-off's ``hold_slack_ns``), and every other figure above is the same to 0.1 ps.

In shift the scan_out ports are timed against the 2.5 ns output budget, and their slack is far
from the worst. From scan_en to scan_out the ECO's final layout reads at most 3.37 ns at SS (to
scan_out[11]) and at least 1.42 ns at FF, in OpenSTA with the flow's extraction, 5% derate, a
BUFx4 driving scan_en and 10 fF on each port. About 3.2 ns of it is the scan_en tree along the
spine. No sign-off mode times this path, because scan_en is a constant in each, so the tester's
scan_en setup of at least 6 ns before the first shift edge is stated in doc/interface.rst and
doc/integration.rst.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - On the ECO
     - On release 1.0 (the bad input)
   * - equivalence with the patched RTL, scan_en at 0, scan_out compared (``make eco1-eqcheck``)
     - EQUIVALENT (exit 0)
     - NOT-EQUIVALENT (exit 1), first difference at scan_out[0]
   * - scan shift with capture (``make scan-shift-top``)
     - SCAN SHIFT PASS: 28 chains read 0 with scan_en low, show their first bit, then unload
     - SCAN SHIFT FAIL on all 28 chains: scan_out read 1 before and after the capture edge with
       scan_en at 0
   * - patched testbench on the final netlists, scan_en at 0 (``make eco1-gate-run``)
     - workload and power pass, scan_out_low 30,641 and 15,683 checks, 0 failed
     - BENCH FAIL at 0.354 ns, scan_out_low
   * - layout checks (``make eco1-flow-check``)
     - FLOW CHECK PASS, slack as release 1.0 in every mode and corner
     -

In the scan shift run, four chains (1, 5, 9 and 17) captured a 0 in their last flop, so for them
the first-bit read cannot tell an open gate from a closed one. The rest of each of those chains
unloads through the gate, which shows it open.

What failed on the way
----------------------

The first synthesis of the patched RTL took the scan_out multicycle out of every mode, the flow's
own mode included. With scan_en free there, the chains' last flops reach scan_out in one 709 ps
cycle against a 2.5 ns output delay, and synthesis read a worst slack of -2,148.8 ps. The patch
now keeps the 14 cycles in the flow's mode only, and synthesis reads -131.9 ps, as it reads
-183.4 ps on release 1.0's RTL before any layout repair.

The first sign-off run of the ECO (eco1-d1) failed parasitics: 57 of the 58 rerouted nets read
as partly extracted. The database keeps the brackets of a flattened name escaped, and the gates
had been created with bare brackets, so the timer did not find their pins under the SPEF's names.
The gates are now created with escaped names, as every other cell, and the next run passed
parasitics.

That run (eco1-d2) passed every check up to the constraints and was then stopped when the machine
ran out of memory, because two flat timing sessions of about 9 GB each ran beside it. eco1-d3 was
cut off with its session. eco1-d4 ran alone, with --record, beside the engine's run engine-s9, and
gave SIGNOFF PASS; its figures are the ones in runs/signoff.csv.

The flow's own final report of the ECO read -5.3 ps of hold at FF in its two-corner session,
where release 1.0 read +13.6 ps, because the ECO wrote its flow SDC again in a session without
parasitics, which picked other port reference registers. The flow's mode is the same in both
releases and the clock tree is unchanged, so the ECO now reads release 1.0's flow SDC. Sign-off
and the layout check's OpenSTA sessions time the sign-off modes and were not affected.

What is not checked
-------------------

No sign-off mode times scan_en to scan_out, since scan_en is a constant in each. The figure above
is from an OpenSTA session of our own. Capture itself is simulated only for the one capture edge
of the scan shift run, not with ATPG patterns.
