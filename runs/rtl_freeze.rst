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
