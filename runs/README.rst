Runs
====

Each row is a run that decided something; its record is named in the last column. Slack is the
worst at the slow corner (setup) and at either corner (hold), in ps. Figures through an SRAM rest
on its typical-only view and are estimates.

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
