Top closure: port hold and setup after the RTL freeze
=====================================================

The top's whole run top-s4 (layout top-r8) was SIGNOFF OPEN on one class of misses: hold from
``m_axis_tready`` into the egress port's output and skid registers, -6.4 ps at SS on 42 endpoints
and -9.6 ps at FF on 255. This record follows that class through the RTL change and four layout
changes to the routed ECO. Slack figures are sign-off's (``signoff run --only slack``) unless they
are called the flow's. The windows in the tables were read in single-corner sessions on sign-off's
own parasitics of each layout, which reproduce sign-off's slack to 0.05 ps.

Egress output stage (top-r9)
----------------------------

The cause in top-s4 was structural. ``m_axis_tready`` was the load enable of 258 flops, so a
buffer tree sat on one leg of each enable multiplexer and a single inverter on the other, and no
padding could fit both. The RTL change (runs/rtl_freeze.rst) leaves five flops behind the port.
Sign-off of the new layout still missed hold at the same port, but on 8 endpoints:

.. code-block:: text

   fail hold/func/FF: -0.026493 ns (at least 0), m_axis_tready to u_egress_port.u_port.in_ready$_SDFF_PP0_/D; 8 of 27473 endpoints miss

The flow's own final report read the same path at +4.6 ps. Two differences between the flow and
sign-off came out of comparing the two path reports stage by stage.

Extraction in the flow (top-r10)
--------------------------------

The capture clock of ``in_ready`` arrived at 610.9 ps in sign-off and at 578.5 ps in the flow at
FF. Timing the flow's own layout on sign-off's SPEF gave sign-off's figure, so the difference was
in the parasitics: the router's extractor spreads a long wire's capacitance over many segments,
and the technology LEF gives the via cuts no resistance, where sign-off extracts in OpenROAD with
the platform's via resistances. The routed hold repair and the final report now extract in
OpenROAD the same way (``flow/top/extract.tcl``). The capture clock then agreed, and hold was
still -25.9 ps at FF, now in both.

Clock skew at the east end (top-r11)
------------------------------------

With the parasitics agreed, the east port registers sat 34 ps after the reference register at FF
(582 ps against 548 ps nominal) but on it at SS. Two causes showed in the reports:

* The quarters' delay chains were RVT buffers in an LVT tree. RVT slows more from FF to SS, so a
  balance made at SS left the quarter with one more chain buffer late at FF. The chains now use
  the LVT BUFx4, like the rest of the tree.
* The east half of the trunk carried 9 to 15 fF of coupling a stage to the egress buses, the west
  half 3 to 5 fF, and ran about 10 ps a stage slower. The trunk's spacing rule went from two to
  four times the layer's own.

.. list-table:: Windows of the tready paths (ps)
   :header-rows: 1

   * - Endpoint
     - Check
     - top-r10
     - top-r11
   * - in_ready
     - setup at SS
     - +41.1
     - +3.3
   * - in_ready
     - hold at SS
     - -7.4
     - +33.3
   * - in_ready
     - hold at FF
     - -25.8
     - -0.4
   * - read_pointer
     - setup at SS
     - +26.6
     - -2.5

Sign-off of top-r11 read setup -5.6 ps at SS on 6 endpoints (four ingress registers behind
``s_axis_tdata``, ``read_pointer`` and ``entry_valid[0]``) and hold -0.4 ps at FF on ``in_ready``
alone. A window of a few picoseconds is what the derate leaves on these paths. Every port register
adds 10% of its clock latency to each side of its path, about 87 ps at SS and 57 ps at FF here,
and a picosecond of padding at FF costs about two at SS.

A trial top-t12 restricted the repair to LVT buffers, which slow down less from FF to SS, to win
back part of that ratio. The repair after global routing then resized the whole spine, found 5,585
hold misses and ran out of room for hold cells (RSZ-9913), and the flow's report read hold -65.5 ps
at SS. It was dropped.

Routed ECO (top-r13, top-r14)
-----------------------------

The flow's timer keeps both corners in one session, and there it reads the stream port paths up
to 40 ps worse in setup at SS than sign-off (-35.1 ps where sign-off reads -5.6 ps on top-r11),
because the register nearest the mean arrival, which the port budgets count from, is chosen over
both corners at once. Its repair cannot see a window of a few picoseconds. The last misses are
therefore mended by an ECO at the end of the routed hold repair (``flow/top/eco.tcl``), timed in
OpenSTA one corner a session on OpenROAD's extraction, as sign-off times them:

* an endpoint short of setup at SS gets the LVT twin of an RVT cell on its path, slowest first;
* an endpoint short of hold at FF gets the RVT twin of an LVT cell on its hold path, fastest first;
* a swap stays only if no endpoint through that cell falls below its target at the other corner,
  and cells on the path of another endpoint near its target at the other corner are left alone,
  since the first cells of the tready cone serve both kinds;
* delay buffers go in only where setup has room for a whole one.

A twin has the same footprint, so the swaps need no new wiring. The targets are 1 ps, and 8 ps of
hold on paths out of the engines, which flat timing reads up to 6.4 ps worse than the engine's views
(runs/flat_timing.rst).

In top-r13 the ECO still chose hold swaps from the setup path's cells, and ``in_ready``, whose
hold path branches off through its own gates, stayed at -0.4 ps. top-r14 reads the hold path's
own cells.

.. list-table:: Sign-off slack of the top (ps)
   :header-rows: 1

   * - Layout
     - Change
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - top-r8 (top-s4)
     - as frozen
     - +5.1
     - -6.4 (42)
     - -9.6 (255)
   * - top-r9
     - egress output stage
     - met
     - -8.4 (1)
     - -26.5 (8)
   * - top-r10
     - OpenROAD extraction in the flow
     - +15.1
     - -7.2 (1)
     - -25.9 (8)
   * - top-r11
     - LVT delay chain, trunk spacing
     - -5.6 (6)
     - met
     - -0.4 (1)
   * - top-r13
     - routed ECO, 7 swaps
     - +1.2
     - met
     - -0.4 (1)
   * - top-r14 (top-s5)
     - ECO on the hold path's own cells, 8 swaps
     - +1.2
     - +36.6
     - +0.6

Counts of failing endpoints are in parentheses. The top-r13 figures are the ECO's own
single-corner timing, and the top-r14 figures those of sign-off's whole run top-s5. In top-r14 the
ECO swapped seven cells to LVT for setup (four AO cells of the ingress port, one buffer, and the
XNOR and AND gates before ``read_pointer`` and ``entry_valid[0]``) and the OAI21 gate on the hold
path of ``in_ready`` to RVT:

.. code-block:: text

   eco.tcl: before, worst setup at SS -5.6 ps, worst hold at FF -0.4 ps
   eco.tcl: round 1, _074591_ to OAI21x1_ASAP7_75t_R for hold at u_egress_port.u_port.in_ready$_SDFF_PP0_/D
   eco.tcl: u_egress_port.u_port.in_ready$_SDFF_PP0_/D stays short of hold by 0.4 ps, with 3.4 ps of setup at SS
   eco.tcl: after, worst setup at SS 1.2 ps, worst hold at FF 0.6 ps

``in_ready`` ends 0.4 ps short of the ECO's own 1 ps target but meets hold. The flow's two-corner
final report still reads the ingress ports at -28.3 ps, which the layout check accepts through the
row fec_top_flow_slack of signoff/pending.

A faster clock trunk
--------------------

The trunk runs from the west pin to the middle of the spine in six stages of 120 um, and reaches
the root at about 0.29 ns at SS. Each stage is a BUFx12f of about 26 ps and a double-width wire of
about 20 ps. Stronger drivers, shorter stages and wider wires on M6 and M7 could take perhaps
15 ps off each of the nine stages to the halves' buffers, about 135 ps of latency at SS, which
would give back about 13 ps on each side of every port path. This is an estimate from the stage
delays above; it was not built, because the port paths closed without it.

Whole runs
----------

The engine was signed off again (engine-s6, with --record, after engine-s5 failed only on its
record because the testbench's mixed run now carries the EMIT stalls), and the top's layout
top-r14 was signed off whole in run top-s5:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 354 s
   PASS  slack        54 of 54 items passed, 405 s
   PASS  mutants      2 of 2 items passed, 799 s
   PASS  lvs          7 of 7 items passed, 819 s
   PASS  clocks       24 of 24 items passed, 822 s
   PASS  ir           3 of 3 items passed, 969 s
   PASS  drc          3 of 3 items passed, 2161 s
   SIGNOFF PASS fec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
