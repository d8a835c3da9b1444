IR trial of the top grid
========================

The review found (R10) that one source point at each bump centre would read about 4.7% of drop
on VDDS at the planned 40 mW an engine, well over the 2.4% that the workload's power may take.
This trial checks the grid of the floorplan against the top's share of that limit before RTL
freeze. All figures are estimates, since they rest on the engines' estimated power, a toggle
rate chosen for the top and the typical-only SRAM view inside the engines' estimate.

Grid and sources
----------------

``flow/top/pdn.tcl`` builds the grid. M8 straps (1.6 um wide, 1.0 um apart, a pair every
5.2 um) carry VDD and VSS over the spine and VDDS and VSS over the engine row. M9 straps of the
same width repeat VDD, VDDS and VSS every 7.8 um across the whole block, and the grid generator
trims each VDD strap to the spine and each VDDS strap to the engine row. The spine's VDD goes
down through M7 (0.544 um every 10.8 um), M6, M5 and the M2 and M1 rails. Each engine's M7
supply pins join the M8 straps above them, and each engine's VDD pin is on VDDS.

The bumps form a 50 um array at half a pitch from the block's origin, 29 columns by 4 rows. The
row over the spine alternates VDD and VSS. The three rows over the engines alternate VDDS and VSS
in both directions. Each bump feeds its net at points every 2.5 um along each of that net's M9
straps under a 20 um pad, which gives 280 points for the 15 VDD bumps, 657 for the 44 VDDS
bumps and 928 for the 57 VSS bumps. The same points are the sign-off sources
(``signoff/fec_top.sources.toml``, written by the trial).

Power
-----

Each engine draws 40 mW, 17 mW of which is its eight SRAMs at 2.0 mW each above their Liberty
power. The top's own power comes from the timer's power report on the synthesized netlist at
the typical corner and 709 ps, with a toggle rate of 0.15 a cycle on every data net and input.
That gives 30.6 mW for the placed cells (22.8 mW of it the flops' internal power). The clock tree
is not built yet, so a third of the flops' internal power (7.5 mW) is added for it and spread
over the spine's tap cells. The top's estimate is therefore 38.1 mW, and the block's 278 mW.

Method
------

``make top-ir`` runs ``scripts/ir_trial.tcl`` in OpenROAD on the latest saved DEF, with the
platform's RC for M1 to M7 and 0.01 kohm/um for M8 and M9 (0.4 ohm a square, as sign-off takes).
Each engine's power is set with set_pdnsim_inst_power, and OpenROAD's analyze_power_grid solves
each net from the listed source points. The drop is read off the voltage at every instance's
supply pin, engine pins included, so it is the top's share (bumps to engine pins and bumps to the
spine's cells). The engine adds its own 0.3% on top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Net
     - Floorplan, power spread over taps
     - Placed, cells in the margins (top_place3)
     - Placed, cells in the spine only (top_place4)
     - top_place4 at 1.25 times the power
   * - VDD
     - 0.314%
     - 1.915% (13.4 mV)
     - 0.269% (1.9 mV)
     - 0.336%
   * - VDDS
     - 0.445%
     - 0.445%
     - 0.445% (3.1 mV)
     - 0.556%
   * - VSS
     - 0.702%
     - 0.702%
     - 0.702% (4.9 mV)
     - 0.878%

.. code-block:: text

   top cells 52515 (52515 placed), top power 38.12 mW (cells 30.60, clock tree allowance 7.52), engines 40.0 mW each
   net    bumps  points   drop_mV   drop_pct at_1.25x
   VDD       15     280      1.88      0.269    0.336
   VDDS      44     657      3.11      0.445    0.556
   VSS       57     928      4.92      0.702    0.878

The worst top drop is 0.70% on VSS against the top's share of 2.1%, so the whole chain with the
engine's 0.3% is about 1.0% of the 2.4% at the workload's power. The grid was not changed. The
one change came from placement. In top_place3 the west-end units had spread into the margin above
the spine, where VDD arrives only through the spine's M7 straps from 80 um below, and the drop
there reached 13.4 mV. The engine band has had no rows since top_place4.

An earlier run on a test floorplan with the same straps, the engines' 40 mW and no top cells read
1.45% on VDDS with a 2 um source square at each bump centre, against 0.38% with a 20 um square.
That confirms the review's point that the pad's footprint matters.

Not covered: the clock tree's own placement and power, the real activity of the workload run,
the engines' own grids (their 0.3% is taken from the plan), electromigration, and decap. The
trial stops on a bump that lies over no strap of its net, which was seen with a VDD bump moved
into the engine row. It also stops on a drop above 2.1%, which no run has reached yet.
