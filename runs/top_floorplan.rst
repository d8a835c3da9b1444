Top floorplan and placement regions
===================================

The first placed top (``make top-place``, run top_place1) had the six engines in their row and
the spine below them, but no placement regions. The placer strung each station along the two
256-bit chains, and most stations ended up far from their own engine:

.. list-table:: Median x of each station's registers in top_place1 (um)
   :header-rows: 1

   * - Station
     - Engine spans
     - Ingress stage
     - Word to engine
     - Egress stage
   * - 0
     - 55 to 270
     - 133
     - 148
     - 781
   * - 5
     - 1188 to 1403
     - 812
     - 820
     - 1244

Station 5's words to its engine came from 430 um away (``u_engine5/in_data``, slack -168 ps)
and the egress arbiter sat at x = 882 instead of the east end. A chain of equal register stages
between two edges has the same wire length wherever its stages sit, so nothing but the engine
ports held a station in place, and the timing-driven placer did not either.

Fix
---

``flow/top/floorplan.py`` now derives a region for each station (the spine under its engine and
half of each channel), one for the west-end units (ingress, dispatcher, registers, APB bridge,
power sequencer, error source and their reset synchronizers) and one for the east-end units
(egress arbiter and port). ``flow/top/regions.tcl`` finds the members by instance name.

The router's placer keeps every cell that is not a member out of every region, and synthesis
names only registers and kit cells. The first try with named members only (top_place2) pushed
about 25,000 unnamed gates into the channels between the engines, and slack fell to -4.8 ns.
Each unnamed gate now joins the region that most of its neighbours belong to, over nets of at
most 32 pins first and then over all nets. The four tie cells of the unstitched scan outputs
reach only ports and join the region of their port's edge. A 6 um strip along the top of the
spine stays outside every region for the buffers that repair and the clock tree add later.

The IR trial on top_place3 then showed 13.4 mV (1.9%) on VDD at the west margin above the
spine, where the west-end units had spread. VDD reaches the cells only in the spine, under its
own bump row, so the margins beside the engine row are no place for them. The rows of the whole
engine band are now removed before the taps go in (top_place4), and the west and east regions
cover the spine only. The west units fill 883 um2 of the 2,280 um2 that this leaves them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst VDD drop
   * - top_place1
     - no regions
     - -202.9
     - -122,594
     - not run
   * - top_place2
     - regions, named registers only
     - -4,818.1
     - -7,769,947
     - not run
   * - top_place3
     - regions with every gate, free strip
     - -262.3
     - -30,467
     - 1.915% (west margin)
   * - top_place4
     - no rows in the engine band
     - -258.4
     - -38,877
     - see ``runs/ir_trial.rst``

All four ran on the provisional engine views (partition budget of 354.5 ps on each side), so
every slack here is an estimate. What is left is described in ``runs/top_place.rst``.

Floorplan check
---------------

Until this check, only the engine's placement stage held its DEF to the floorplan. A change to
``flow/top/floorplan.py`` or to the top's settings could have put a pin on a long edge or widened
a channel past 12 um and still passed CI, because the final layout checks judge only that the
engines lie inside the core and apart, with their pins on the tracks. ``scripts/check_floorplan.py
--level top`` now holds the placed top and its settings to the specification's floorplan and
scan targets, and the top's placement stage fails when one is missed.

.. list-table::
   :header-rows: 1

   * - Target
     - Held as
   * - pins
     - Every signal pin is placed on M4 at the west or east edge, and none on the north or south
       edge. Ingress, APB, power handshake, clocks, resets, scan_en, test_mode and scan_in are on
       the west edge, egress and scan_out on the east edge.
   * - engine row and orientation
     - u_engine0 to u_engine5 stand from west to east, all R0, in one row within one placement row
       of the core's north edge, with channels of at most 12 um.
   * - keep-outs
     - Every cell is placed, and none reaches above 1.08 um below the engine row. The settings cut
       rows at least 1.08 um round the engines.
   * - routing layers
     - The settings route signals on M2 to M7.
   * - scan chains
     - There are 28 chains. Chain 4e+j enters engine e at its scan_in[j], and the engine's
       scan_out[j] reaches scan_out[4e+j] through a two-input gate that scan_en does not drive
       (the clamp) and then through the gate that it does. Chains 24 to 27 run through the top's
       own scan flops and their scan_en gate, and every scan flop of the top is on one of them.

The check finds the engines by their master and instance names and the gates by their cell
function and by whether scan_en drives them, so it does not rest on names inside the top's RTL.
The specification gives no utilization target for the top, so none is checked.

Run top-f1 built the engine (``make engine-views``) and then the top through placement (``make
top-place``) from an empty build folder, with setup at -102.1 ps at SS before the clock tree.
The placement stage printed::

   ok    engines in one row within 0.27 um of the core's north edge (y = 50.490, gap 0.250 um)
   ok    channels between engines at most 12.0 um (10.800, 10.800, 10.800, 10.800, 10.800)
   ok    no cell of the top above y = 49.410 um, 1.08 um below the engine row
   ok    ingress, APB, power handshake, clocks, resets and test inputs on the west edge, egress and scan_out on the east edge
   ok    chain 9 runs from scan_in[9] into u_engine2 scan_in[1], and from its scan_out[1] through its clamp and the scan_en gate to scan_out[9]
   ok    chain 24 runs from scan_in[24] through 4424 of the top's flops and the scan_en gate to scan_out[24]
   ok    13328 of the top's 13328 scan flops on chains 24 to 27
   check_floorplan: every target met

Two more placements of the same inputs gave the same DEF, byte for byte (SHA-256 f6fa0c23...).

``make top-floorplan-break`` copies that DEF and the settings with one target broken in each
copy. It passes only when the check fails on every copy, and on nothing but the change. On
top-f1 it printed ``floorplan break: all 6 broken copies fail the check: PASS``.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Verdict
   * - apb_psel moved to the north edge
     - FAIL no signal pin on the north or south edge (apb_psel on the north edge), and FAIL on
       the west edge rule for the same pin
   * - u_engine5 moved 1.728 um east
     - FAIL channels between engines at most 12.0 um, not u_engine4 to u_engine5 12.528 um
   * - u_engine3 mirrored
     - FAIL every engine R0 (not u_engine3 MY)
   * - one inverter moved into the channel east of u_engine2
     - FAIL no cell of the top above y = 49.410 um
   * - u_engine2 scan_out[1] joined to its clamp's output net
     - FAIL chain 9 (gates on the way out: scan_en)
   * - settings with MAX_ROUTING_LAYER = M8
     - FAIL signals routed on M2 to M7 (flow: M2 to M8)

The check also fails on the top's floorplan DEF, whose cells are not placed and whose own chains
are not stitched yet (6 targets missed), and exits with 2 on a DEF cut short. It takes about 4 s,
and the six copies about 30 s, which CI spends in the top's early sign-off lane.

The clamp is recognised only as a gate that scan_en does not drive. The clamp netlist check of
each stage judges the clamps themselves. The check runs on the placed DEF alone, and a whole
``make ci`` was not run for this change.
