Engine floorplan: outline, banks, pins and grid
===============================================

The engine's floorplan is derived by ``flow/engine/floorplan.py`` from the synthesized
netlist, every time the netlist changes. This record gives the derivation with the figures of
the engine RTL as synthesized at full size (35,990 cells, 6,672 flops, 13 clock gates, 8
banks), and the checks that the placed design passed.

Outline
-------

The die is 128 um high, because the top stacks one row of engines above its 48 um spine in an
outline of about 180 um. The core keeps four rows (1.08 um) clear on every side, which leaves
466 rows, 125.82 um. The width then follows from 63% utilization, counted as OpenROAD's
``report_design_area`` counts it (standard cells and macros over the core):

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - synthesized standard cells
     - 5,112.9
   * - growth of the scan swap (6,672 flops, about 0.073 um2 each)
     - 485.4
   * - taps, at most two end caps and one every 25 um in each row
     - 68.0
   * - eight banks of 16.72 x 84 um
     - 11,235.8
   * - total
     - 16,902.0

16,902.0 / 0.63 = 26,829 um2 of core, so the core is 26,829 / 125.82 = 213.2 um wide, rounded
up to 8 sites: 213.408 um. The die is 215.568 x 128 um. The plan's estimate of 46,000 cells
gave about 225 um; the RTL synthesizes smaller.

Banks
-----

Row r keeps its low half in bank 2(r mod 4) and its high half in bank 2(r mod 4)+1, so a row
operation reads banks 2k and 2k+1 back to back. These two banks form a pair: bank 2k is
mirrored (MY) and bank 2k+1 is not, so both pin edges face one channel between them. The
pairs abut back to back, and the outer banks stand flush with the core's west and east edges,
so no narrow row is left beside a bank. Each pair takes a quarter of the core (53.352 um), and
the channel is 53.352 - 2 x 16.72 = 19.91 um. The banks stand flush with the north edge of the
core, at y = 42.864 um, which keeps their M4 pins on the M4 tracks (the origin is a multiple of
the 48 nm pitch). Read data leaves the lower 37 um of each pin edge, next to the band of units
below. The rows are cut 1.08 um round each bank, and a soft blockage keeps global placement out of
the upper part of each channel (``runs/engine_congestion.rst``).

Pins
----

All ports are on the south edge on M5, because the top's spine station lies below the engine.
Both streams run eastward through the station, so words from the top (in_*, ctl_*) enter in the
west half and words to the top (out_*, sts_*) leave in the east half. Valid, ready and last
stand at the inner end of each group, and clk, rst_n, scan_en and test_mode take the middle
4 um. Each scan chain has its scan_in and scan_out in its own quarter of the edge, in the middle
of that quarter's data bits.

Grid
----

The engine grid has M1 and M2 rails, M5 straps (0.12 um at 2.16 um), M6 straps (0.288 um at
4.32 um) and M7 straps (0.544 um at 8.64 um), which are also the supply pins VDD and VSS.
M5 straps over each bank pick up its M4 supply rails. The M6 to M7 vias use a cut pitch of
78 nm, because pdngen's default of 34 nm breaks the kit's V6 spacing. The first trial had the
M6 strap offset at 1.504 um, where one strap pair crossed the lower edge of the bank grid and
lost 67 vias to M5 (PDN-0110). An offset of 2.0 um keeps the pairs clear of that edge, and no
warning remains. ``check_power_grid`` finds every shape of VDD and VSS connected.

Check
-----

``scripts/check_floorplan.py`` holds the placed DEF to these targets. On the placed engine it
printed::

   cells 44360, 41067 without buffers, 3293 buffers, 6672 flops, 3436 taps
   ok    outline sized at 62.9% utilization (target 63%)
   ok    placed utilization 64.1% within 62% to 68%
   ok    banks in pairs MY then R0, pins facing a channel of at least 12 um
   ok    no cell within 1.0 um of a bank
   ok    inputs from the top in the west half, outputs in the east half
   ok    chain lengths [1668, 1668, 1668, 1668] differ by at most one
   check_floorplan: every target met

The check was seen to fail on four bad inputs: the floorplan DEF, whose cells are unplaced and
whose chains are not stitched yet (6 targets missed), a copy of the placed DEF with bank 2 not
mirrored, a copy with in_data[5] moved to the north edge (1 target missed each), and a copy cut
to a third (exit 2, no NETS section). On the first trial of the flow it also found a real fault:
out_valid had landed just west of the middle, because the pins were spread evenly over one list.
The west and east groups are now spread over their own halves.
