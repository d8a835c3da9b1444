Top route run top-route1
========================

The first routed top took the RTL with the spine's reset pipeline, the clamp cells protected
from the floorplan on, the unloaded trunk to the middle of the spine and a balanced tree from
there (``make top-final``), against the routed engine's own views. The global router's last pass reported
2 overflowed tracks (after an incremental pass that started from 34), so the rule of no overflow
before detailed routing was not quite kept. The detailed router's DRC report is empty and no antenna
violation was found. The final stage's timing report (with
the SPEF of each corner read in its own right) gave:

.. code-block:: text

   slow  setup worst    -56.6
   slow  hold  worst   -123.1
   fast  setup worst    152.6
   fast  hold  worst    -79.8
   slow  port registers 778, mean arrival 1231.9, west 1217.7 to 1225.0, east 1251.4 to 1254.9, worst 23.0 from the mean
   fast  port registers 778, mean arrival 707.2, west 693.3 to 701.8, east 718.2 to 723.0, worst 15.8 from the mean

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Port registers from the mean (ps)
   * - top-cts7, after the tree
     - -27.0
     - -126.1
     - -82.5
     - 6.7
   * - top-grt4, global route
     - -40.5
     - -135.1
     - -90.0
     - 44.8
   * - top-route1, routed
     - -56.6
     - -123.1
     - -79.8
     - 23.0

The port registers of both ends lie within sign-off's 30 ps window after routing, which the
balanced tree was built for (review R6). Hold is not repaired in these stages and misses at both
corners, and setup misses by 57 ps. The clamp netlist check passes on the placed, tree and
global-route netlists (142 of 143 outputs of each engine clamped, one output unloaded). The
sign-off command has not been run at the top, so drc, lvs, ir and the function checks of the
routed top are not known. All figures that run through an SRAM or an engine view are estimates.
