Sizing: the number of row-operation units
=========================================

The specification plans about 46,000 cells an engine and 303,000 in all, and accepts 2 to 4
row-operation units an engine (ROW_UNITS in rtl/fec_pkg.sv). We counted cells at the first
full-size synthesis of each level and chose the value that comes nearest those figures.

.. list-table::
   :header-rows: 1

   * - Level
     - ROW_UNITS
     - Synthesized cells
     - Flops
     - Run
   * - fec_engine
     - 4
     - 35,039
     - 6,307
     - engine-p0, first full-size synthesis (runs/engine_floorplan.rst)
   * - fec_engine
     - 4
     - 35,990
     - 6,672
     - engine-p8, the RTL of the first complete testbench run
   * - fec_engine
     - 2
     - 24,798
     -
     - synthesis trial of the same RTL at two units
   * - fec_top, own cells
     -
     - 39,707
     - 12,538
     - top_place5 (runs/top_place.rst)
   * - fec_top, own cells
     -
     - 43,696
     - 13,326
     - top-route1, after the spine's reset pipeline and the engine input buffers

At four units the engine synthesizes to about 36,000 cells, below the plan's 46,000, and two
units give about 25,000. Four is the top of the accepted range and the nearest to the plan, so
ROW_UNITS stays at 4. Six engines and the top then synthesize to 6 x 35,990 + 39,707 = 255,647
cells. Placement adds taps (3,436 an engine), buffers and repair, which gives 44,360 cells for a
placed engine (run engine-p8) and about 266,000 for the six, so the whole lands near the planned
303,000 once the top is placed. No logic was added to reach a size.

The top's own logic is larger than the plan's 27,000, mostly in the spine stations (about 6,900
cells each), whose 256-bit register stages and converters the estimate undercounted.

Counts against the plan at the freeze
-------------------------------------

The locked ``cells`` limits of sign-off (92,000 an engine, 54,000 for the top's own logic) are
ceilings at twice the specification's estimates, because synthesis settings alone move a count
by half. They are not the plan. Against the plan itself the frozen design stands as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Specification's estimate
     - Synthesized
     - Run
   * - fec_engine, four row units
     - about 46,000
     - 36,734
     - engine-s4
   * - fec_top, own cells
     - about 27,000
     - 44,484
     - top-r14, after the egress output stage (43,802 at the freeze)

The corrected planned size is about 37,000 cells an engine at four units and about 44,000 of the
top's own, about 266,000 synthesized in all and near the specification's 303,000 once placement
adds taps, buffers and the tree. The engine is smaller than estimated at four units (35,990 to
36,734 cells in every synthesis since engine-p8). The top is larger because each
of the six spine stations carries 256-bit register stages and converters, about 6,900
cells a station, which the estimate undercounted.
