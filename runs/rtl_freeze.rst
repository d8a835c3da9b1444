RTL freeze
==========

The RTL is frozen at commit d7b5be5 ("Register bank read data in the row units before the
XOR"). No file under rtl/ has changed since, and the runs that followed (engine-r4 to engine-r7,
top-t1 to top-t9, engine-s3, engine-s4, top-s2 and top-s3) asked for no further change: their
misses were mended in the constraints, the flow and the testbench, or are physical and listed
in signoff/pending. A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at the freeze
   * - engine utilization, placed (``scripts/check_floorplan.py``, run engine-r6)
     - 62.89%, which is the specification's 63%
   * - engine outline
     - die 222.48 x 128.00 um, core 220.32 x 125.82 um at (1.08, 1.08)
   * - engine banks
     - eight fakeram_256x128 in four mirrored pairs along the north edge, channels of 21.64 um
   * - top outline
     - die 1,440 x 180 um, six engines in one row along the north edge, channels of 10.8 um
       between them, spine of 48 um along the south edge
   * - synthesized cells
     - engine 36,734, the top's own 43,802

The engine's outline follows from the synthesized netlist (``flow/engine/floorplan.py``): the
cells, the growth of the scan swap, the buffers that placement adds (5.8% of the cell area, as
measured on run engine-s2) and the taps, with the eight banks, at 63%. The top's outline is
fixed by the specification's 8:1 shape and the engines' width.

Known points that the freeze leaves as they are:

* The engine's ``sts_sched_valid`` output is registered and clamped at the top but read by no
  logic there, because the dispatcher keeps its own scoreboard of valid schedules.
* The egress port's output register takes ``m_axis_tready`` in its own cycle, as a sender on
  valid/ready must. Its hold and setup windows at the top overlap by less than hold repair
  needs, which leaves the hold misses of ``runs/top_signoff.rst``.

Change after the freeze: the egress output stage
------------------------------------------------

The top's whole sign-off run top-s4 failed hold on 42 endpoints at SS (-6.4 ps) and 255 at FF
(-9.6 ps), every one of them from ``m_axis_tready``. In ``fec_skid_buffer`` the port's ready was
the load enable of the 257 output flops and of the skid flop, so one input with a 320 ps budget
fanned out to about 260 endpoints through a buffer tree on one leg of each enable multiplexer and
a single inverter on the other. Hold repair cannot pad such a net without taking setup from the
other leg, and three attempts at the layout (runs/top_signoff.rst) left the miss in place. That
sign-off report is the reason for an RTL change after the freeze, at commit 25dd37a.

The egress port now uses ``fec_output_stage``, a two-entry stage whose data flops are written
only from the internal side, under a write pointer, and whose output is selected by a registered
read pointer. ``m_axis_tready`` moves only the read pointer, the two entry flags, the registered
ready toward the arbiter and ``packet_sent``: five endpoints instead of about 260. The port
behaves the same cycle by cycle, the ingress and the stations keep ``fec_skid_buffer``, and the
engine is unchanged. The outline stays as frozen; the top's synthesized cell count went from
43,802 to 44,484.

Every bench run passed on the new RTL before layout. The testbench gained the AXI4-Stream rules
as counted assertions and a run with a long stall in every engine's result packet
(runs/verification.rst). Coverage, mutants, the gate-level runs and the equivalence check were
run again in the whole sign-off runs that runs/README.rst lists after this change.

Changes after release 1.4: the EMIT hazard and the MBIST register
-----------------------------------------------------------------

Two failing tests at the ports of fec_top are the reason for the next change, in
rtl/engine/fec_issue.sv (an entering EMIT waits for every older row operation) and in
rtl/top/fec_power_seq.sv, rtl/top/fec_regs.sv and rtl/top/fec_top.sv (the MBIST register reads
as running from the accepted MBIST_START and hides the previous test's bits). The testbench's
emit_gaps and mbist_repeat runs fail on release 1.4's RTL and pass on the mended RTL
(runs/stripe_gap_mbist.rst). The outlines stay as frozen. The engine's synthesized cell count
went from 36,734 to 36,675.
