Global-route overflow of the top: cause, and a placement trial
================================================================

Release 1.2's top (layout top-r20) routes with no detailed-routing violation, but its global
route is not free of overflow, which release 1.2 aims at. This record finds where the overflow
comes from, tries placement changes that remove it, and says why release 1.2 keeps top-r20.
The trial's flow changes are in ``runs/top_congestion_trial.patch`` (variant d below); release
1.2 does not use them.

Overflow at each step of top-r20's global route
-----------------------------------------------

The global-route stage routes, repairs on the global routes and routes the changed nets again
three times. The runs table and runs/clock_trunk.rst gave the first figure only. All four, from
top-r20's log (tracks over the adjusted capacity, each on its own gcell edge, none short of
tracks):

.. list-table::
   :header-rows: 1

   * - Step
     - top-r20
   * - first global route
     - 10
   * - after repair_design
     - 7
   * - after repair_timing
     - 22
   * - after power recovery, where detailed routing starts
     - 19

Causes
------

Read from top-r20's congestion report and its global-route database, in the router's Tcl:

1. **East end.** Nine of the ten first edges lie at x 1,430 to 1,440 um, y 41.6 to 42.8 um, and
   are vertical. The east region (egress arbiter and port) fills the spine's band from the bottom
   up to 43.41 um, and the strip above it stays free for cells of no region. The stock step
   buffers the ports after the region hook, so its buffers belong to no region, and the placer put
   them all in the strip: 285 cells on port nets stand there in top-r20, the output buffers among
   them. Each of the 256 egress bits
   then runs from its register up to the strip and back down to its pin, which lies anywhere from
   1 to 49 um: 637 nets cross the line y = 42 um within 15 um of the east edge, every m_axis_tdata
   net among them.
2. **Boundary of stations 4 and 5.** 1,501 nets cross x = 1,193.8 um, the boundary of the regions
   of stations 4 and 5, against 746 to 808 at the other four boundaries. regions.tcl gives each
   unnamed cell the region of most of its neighbours. The skid buffer's input multiplexers of
   station 5 (OA331, data from station 4's out_data and station 5's skid_data) went to station 4,
   because synthesis removed station 5's east outputs (its east neighbour takes nothing), which
   leaves those cells fewer neighbours in station 5. Each such bit then crosses the boundary
   three times. The gcell column that holds a pair of M5 straps has 19 to 24 tracks across it
   there, against about 28 elsewhere, and the overflow lies in such a column (x 1,194.7 um).
3. **West region.** Cells cover 84 to 106% of each 4 um tile of the west region (ingress,
   dispatcher, registers; cells counted by their centre) in top-r20, and 79 to 106% in the trial's
   variant d. It has no room for more cells.

Trial top-x1
------------

Each variant ran from placement to global route in a scratch copy of the checkout, on release
1.2's synthesis, floorplan and engine, four threads; the figures are the router's. At global
route the input ports launch at 707 ps at SS, the mean over the top's registers, while the port
registers are clocked at 785 to 815 ps; routed, top-r20's port registers lie at 708.4 ps beside
the mean of 710.0 ps. The hold figures of the inputs at global route are therefore low.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Overflow: first route, after the three repairs
     - Setup at SS, hold at SS / FF (ps)
     - Outcome
   * - top-r20
     - release 1.2
     - 10; 7, 22, 19
     - -0.9; +41.3 / +2.4
     - release 1.2's layout
   * - top-x1a
     - the ports are buffered in a hook before global placement, kept from the buffer removal
       that precedes it, and each buffer whose pin lies beside an end region joins that region
     - 7; 7, 8, 8
     - +3.7; -70.5 / -63.3 on the ingress inputs
     - east end clear; 7 edges at the station 4 and 5 boundary. A first try ran the hook before
       the stock step bars the dont-use cells, and the buffers came out as HB1xp67, a barred
       cell: seen in the log, the hook now bars them first.
   * - top-x1b
     - a, and each unnamed cell whose fan-out reaches the registers of one region only joins it
       before the vote (28,186 cells; 1,892 left to the vote)
     - 0; 1, 8, 6
     - -10.0; -62.9 / -60.9
     - 484 nets cross x = 1,193.8 um (others 362 to 556), wire length 1,317,950 um against
       1,599,691. The repair at global route filled the ingress inputs with delay buffers
       (seven, 232 ps, on s_axis_tdata[131]) for the estimate's skew, and setup paid for them.
   * - top-x1c
     - b, and no hold repair from the clk stream inputs at global route (an exception for that
       repair only)
     - 0; 1, 1, 1
     - +5.7; -84.8 / -68.6
     - routed: the routed hold repair found no room for more than 1,125 hold buffers in the full
       west region, and the routed ECO ended with hold -53.1 ps at FF on the ingress. Stopped.
   * - top-x1d
     - b, but only output buffers join the regions; the input buffers stay in the strip, whose
       wire gives the input ports the delay that their hold needs
     - 1; 0, 2, 1
     - -5.7; +15.8 / -13.8
     - routed and finished, see below

The one edge left in top-x1d after the repairs lies in the west region (x 17.1 um, y 36.5 um,
capacity 15 tracks across a strap column); that of its first route lay over station 3 (x 882 um).

Top-x1d routed
--------------

Detailed routing ended with no violation, the routed hold repair added 4,239 hold buffers
(top-r20: 4,351), and the DEF has 336,589 components against 343,324. Timing misses release
1.2's goals: the flow's final report gives setup -0.1 ps at SS and hold +3.4 ps at FF (goals: at
least +10 and +5 ps), and the routed ECO ended at setup +2.7 and hold +3.0 ps in its own timing.
Sign-off's slack check alone (``signoff run signoff/fec_top.toml --only slack``, run top-x1d-s)
passes all 54 items with setup +2.3 ps and hold +3.6 ps, so the layout closes, but short of the
goals.

Two things moved against it, read with ``make top-clock-latency`` on both layouts:

* The clock comes 36 ps later: the mean arrival at the top's registers is 746.0 ps at SS and
  494.4 ps at FF, against 710.0 and 471.8 ps in top-r20. The trunk's buffers stand where
  top-r20's do and its nets have the same lengths (clk_trunk_2's route is the same point for
  point), but its stages take 46.4, 48.3, 51.0 and 55.3 ps against 43.2, 43.2, 42.0 and 52.4 ps.
  In the final report's extraction three of the four trunk nets measured carry 3 to 9% more
  capacitance (clk_trunk_2: 16.65 against 15.47 fF, its coupling part 2.49 against 1.14 fF), the
  fourth 1% less; that does not account for all of it, and the cause is not settled. The port
  trees add the rest. The port registers still lie within 3.2 ps of their own mean at SS.
* The ingress inputs bind both ways: setup at SS into skid_data and out_data, and hold at FF
  into skid_data[18] and skid_data[66]. The ECO's last rounds moved the same input and hold
  buffers back and forth between the two (setup +12.1 and hold +0.5 ps, or +2.7 and +3.0 ps).

Conclusion
----------

The overflow of release 1.2 has three causes, two of them in placement: the port buffers that no
region takes and the last station's multiplexers given to its neighbour. The trial's changes
clear both at global route (one edge left, in the west region, where cells fill the area). Its
routed layout misses the slack goals, because its clock came out later and the ingress window
closes from both sides, so release 1.2 keeps top-r20, with the overflow of the table above.
Adopting the trial needs a new round of the clock work on its placement (the trunk's load in the
strip, the port trees' target), and the last edge needs room in the west region, which the
floorplan that release 1.2 keeps does not give.

After this record, whole sign-off runs of release 1.2's layouts, with the sources, constraints
and layouts unchanged, gave SIGNOFF PASS again: engine-s13 (setup +32.3 ps, hold +6.5 ps) and
top-s11 (setup +11.9 ps at SS, hold +5.9 ps at FF), the figures of engine-s12 and top-s10.
