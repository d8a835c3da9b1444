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
