Engine placement: crossbar kept out of the channel tops
=======================================================

The placed engine met timing (run engine-p4, +17.8 ps), but a global-route trial on its
database showed 2,818 overflowed tracks, 2,253 of them on M6. Routing is not part of the
placement stage, but the floorplan decides it, so the trial was read before going on. The
trial ran OpenROAD's ``global_route`` on ``3_place.odb`` with signals on M2 to M6 and the
platform's 0.25 layer adjustment:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M3        529428   227643     43.00%        0 /  3 / 243
   M6        414658   208411     50.26%        2 /  0 / 2253
   Total    2314524   924928     39.96%        6 /  4 / 2818

Cause
-----

The overflow lay over banks 3 and 4, between x = 80 and 140 um and above y = 48 um, and it was
horizontal. Over a bank only M5 (north and south) and M6 (east and west) are free, so every
wire that crosses a bank runs on M6. The nets there were the address, enable and write-data
inputs of banks 4, 6 and 7, driven by crossbar cells at the top of the channel of banks 2 and
3 (x = 80 to 90 um, y = 112 to 126 um), and the unit and loader words that feed those cells.
The banks' address and control pins stand at the top of their pin edges and the write data
just below, so the placer had pulled the crossbar up beside them and then carried its
broadcast inputs across the banks. The layout picture showed the channels of the middle two
pairs filled to the top.

Fix
---

A soft blockage over the upper part of every channel, from 38 um above the bank's lower edge
(just above the read data) to the core's top, keeps global placement out of it. The crossbar
then stays in the band south of the banks, as the plan has it, and only its outputs climb the
channels on M3 and M5. The boxes come from ``floorplan.py`` and are made in ``macros.tcl``.

A blockage with a density limit (10%) was tried first. It failed detailed placement
(DPL-0033), because 1,368 fixed end caps lie under it, so the blockage is soft.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel blockage
     - PLACE_DENSITY
     - WNS (ps)
     - Overflow, total
     - Overflow, M6
   * - engine-p4
     - none
     - 0.60
     - +17.8
     - 2,818
     - 2,253
   * - engine-p5
     - none
     - 0.70
     - +15.4
     - 2,308
     - 1,556
   * - engine-p6
     - upper channels
     - 0.70
     - +25.1
     - 1,247
     - 446
   * - engine-p7
     - whole channels
     - 0.70
     - +23.3
     - 1,551
     - 276
   * - engine-p8
     - upper channels
     - 0.60
     - +22.8
     - 1,151
     - 476

Blocking the whole channel (engine-p7) moved the overflow into the band (898 on M4), so only
the upper channels are blocked. Engine-p8, with the stock density, has the least overflow and
is the setting kept. What overflow remains sits at the mouth of the middle channel (x = 120
to 150 um, y = 40 to 56 um), vertical on M3 and M5, where the read data of banks 4 and 5 comes
down as their write data goes up.

Not checked
-----------

The trial is a global route only, with the platform's layer adjustment. Detailed routing, the
clock tree and antenna repair have not been run on the engine.
