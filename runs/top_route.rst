Top clamps, clock tree and routing
==================================

All runs below use the committed RTL with the pipelined reset, the engines' real views
(``build/fec_engine/views``) and repair at the slow and fast corners.

Clamps
------

Placement repair had merged clamp cells into wider gates and buffered engine outputs ahead of
them (650 unclamped outputs, ``runs/own_checks.rst``). ``flow/top/clamps.tcl`` now walks from
every engine output pin to its clamp, from each clamp to its OR gate and from the gate back to
the clamp flop, and sets all of these dont_touch before the floorplan's first repair. It reports
852 clamp cells on 858 output nets, 6 gates and 6 flops. The placement, clock tree and global
route stages now run the clamp netlist check on their own netlist and stop on a failure. The
check was seen to fail inside the flow once: test_mode had reached station 5 through 66 hold
buffers, beyond the check's trace depth, after a constraint change that we then took back.

.. code-block:: text

   CLAMP CHECK PASS: 6 of 6 engines clamped      (placed, tree, global route, final netlist)

Clock tree
----------

The tree builder, grown from one root at the middle of the spine, placed its first inverter at
the west end in one run (slews of 1.6 ns on its root net) and balanced the engines' insertion
by padding whole branches, which left 130 to 770 ps between registers. We now build the top
levels by hand (``flow/top/clock_trunk.tcl``): six trunk buffers from the west pin to the middle,
a mirrored chain to each half and one tap in each quarter, all 120 um apart or less. The engine
pins get a tap of their own at the root, because their insertion would otherwise hold back
their quarter's registers. ``flow/top/clock_balance.tcl`` then adds delay buffers ahead of each
early tap until the mean arrivals agree, counting an engine with its own insertion.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Port registers from the mean (SS / FF)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - top_cts4
     - one tree from the root
     - 26.1 / 23.3
     - -278.8
     - 11.7 (10,903 hold buffers)
   * - top_cts5
     - quarter taps, engines inside
     - not measured (quarter skew 29 to 170 ps)
     - -90.1
     - -171.5
   * - top_cts7
     - quarter taps, engine tap, balanced
     - 6.7 / 7.5
     - -27.0
     - -126.1

The balance overshoots, because its first estimate of 20 ps a buffer is low (about 32 ps at
the slow corner). The trees ended between 1,241 and 1,308 ps.

Routing and final
-----------------

Global route has no overflow on any layer (the router's crosstalk buffering is off, which had
added 14,300 buffers). The detailed route to M7 ended with no violations.

.. list-table::
   :header-rows: 1

   * - Stage (run top_route1)
     - Setup WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
     - Port registers (SS / FF)
     - DRC
   * - placement
     - -30.8 / -56
     - 41.6 / 13.3
     - ideal
     -
   * - global route
     - -40.5 / -18,134
     - -135.1 / -90.0
     - 44.8 / 32.2
     - overflow 0
   * - final, extracted
     - -56.6 / -2,451
     - -123.1 / -79.8
     - 23.0 / 15.8
     - 0

The hold misses are the 778 port registers. Sign-off counts a port delay from a reference
register near the mean arrival, and no common clock path is credited between that register and
a port register, so 5% of the whole latency (about 1.2 ns at SS) shows up on each side. The
setup misses are 15 registers on spine hops and engine inputs. Not run: sign-off itself, IR
drop on the routed grid, and the clamp check inside the route stage (it was run by hand on
the final netlist).
