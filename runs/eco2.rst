ECO 2: the scan_out gates beside their port buffers
===================================================

Release 1.3 is release 1.2's routed top (layout top-r20) with ECO 2. The 24 scan_out gates that
stood beside their stations move to their port buffers at the east end, scan_en reaches every gate
over a repeater branch of its own from the west pin, and the cells of the old scan_en tree that
served only the gates are removed. The RTL, the testbench, the constraints, the engine and release
1.2's flow scripts are unchanged, and make still builds release 1.2's top byte for byte (final DEF
5ebdaeb8...) as the ECO's start.

Cause
-----

Each scan_out bit is its chain's last flop ANDed with scan_en (``u_scan_gate.g_bit[N].u_and``).
The region hook of release 1.2's placement gives each unnamed cell the region most of its
neighbours belong to, and a gate's neighbours are its chain's flops, so the gates of chains 0 to
19 went to their stations' regions and those of the top's own chains 24 to 27 to station 0's:

.. list-table:: scan_out gates in top-r20
   :header-rows: 1

   * - Bits
     - Gates at x (um)
     - Repeaters from the gate to the port buffer
   * - 0 to 3, 24 to 27
     - 260
     - 14 to 24 (18 to 24 on the top's own chains)
   * - 4 to 7
     - 493
     - 10 to 12
   * - 8 to 11
     - 727
     - 9 or 10
   * - 12 to 15
     - 960
     - 6 or 7
   * - 16 to 19
     - 1,193
     - 2
   * - 20 to 23
     - 1,426
     - none

Every string from a gate to its port buffer has an even number of inverters. The 28 port buffers
(``scan_out_buffer_N``, BUFx2) stand in the strip above the east region, at x 1,420.7 to
1,438.3 um and y 45.9 to 49.1 um, and their pins lie on the east edge at y 52.8 to 176.4 um.
scan_en enters at the west edge (y 145.8 um) and drives a tree of 925 buffers and inverters that
serves 13,362 other loads along the whole spine, the scan flops among them, and was repaired for slew
with many small stages.

``eco/scan_en_split.tcl`` splits the delay of each bit at its gate, timed as the scan_en check
times the whole path (``make eco2-scan-en-split``). Release 1.2's worst bit at both corners:

.. list-table:: scan_out[2] on top-r20 (ps)
   :header-rows: 1

   * - Corner
     - scan_en tree to the gate
     - Gate
     - Gate to the pin
     - Total
   * - SS
     - 3,560.2
     - 96.2
     - 1,347.4
     - 5,003.9
   * - FF
     - 1,881.7
     - 39.0
     - 721.0
     - 2,641.6

71% of the delay is the shared tree and most of the rest the string of repeaters from x = 260 um
to the east edge. The tree reaches the gates of bits 20 to 23 at the east end after 2.35 ns, so
moving the gates alone and taking scan_en from the tree's nearest leaf, as ECO 1 did, would leave
about 2.5 ns at SS. That is inside the 3.0 ns target with little room, and the tree's stages are
shaped by repair for the scan flops, so scan_en gets a path of its own.

Room at the east end
--------------------

The strip above the regions (rows from y 43.4 to 49.4 um) is almost all fill and decap between
x 1,340 and 1,420 um (more than 93% of the sites of each 20 um bin and row), and 27 to 85% free
beside the port buffers at x 1,420 um and above. Release 1.2's global-route overflow lies at x
1,430 to 1,440 um and y 41.6 to 42.8 um, on vertical edges under the port buffers. The gates are
small (AND2x2, 0.32 um wide), and their nets replace the last leg of each string, so the crossing
count over those edges does not grow.

Plan
----

* Move the 24 gates with repeaters behind them beside their port buffers (one site west of the
  buffer, legalized into the nearest free site). The chain net from each chain's last flop then
  feeds the first repeater of the string, the last repeater feeds the gate, and the gate feeds the
  port buffer. The strings keep their polarity, so the function is the same and the netlist proves
  equal to the same RTL. The gates of bits 20 to 23 stay.
* Take scan_en from its pin to the gates on a branch of its own: 15 BUFx4f at a 100 um pitch along
  the strip, from the row nearest the pin to the gates, and a BUFx6f among the gates that drives
  all 28 B pins.
* Remove the cells of the old tree whose every load is a gate or another such cell (202 cells),
  with their nets.
* Leave every other cell, the clock tree, the pins and the outline as they are.

.. list-table:: planned change against release 1.2
   :header-rows: 1

   * - Figure
     - Count
     - Reason
   * - cells added
     - 16
     - the branch: 15 repeaters and the driver of the gates
   * - cells removed
     - 202
     - old scan_en tree cells that served only the gates
   * - cells moved
     - 24
     - the gates of bits 0 to 19 and 24 to 27
   * - cells resized
     - 1
     - one LVT inverter on a hold path swapped for its RVT twin, added after run eco2-a (below)
   * - nets rerouted
     - 300
     - 80 nets whose pins change (3 for each moved gate: its chain net, the gated net and the last
       repeater's net; the 7 tree nets that lose a load; the scan_en port net), 16 new branch
       nets, 202 nets removed with their cells, and 2 neighbouring nets that the detailed router
       moved (eco2-b)

For a later rebuild, release 1.2's flow needs the rule where the regions are made
(flow/top/regions.tcl): the ``u_scan_gate`` cells must stay out of the neighbour vote and go with
the port buffers in the strip at the east end, and scan_en to them needs a branch that is built
before repair, so that repair buffers each chain net instead of the gated net. This ECO does not
change that flow.

The change as made
------------------

``make eco2-layout`` (eco/eco2.mk) runs ``eco/eco2.tcl`` in the router on a copy of release
1.2's ``6_final.odb`` and writes the result as the fill stage of the flow variant ``eco2``, from
which the flow's final report, DEF, netlist, extraction and GDS follow as for any layout. The
script finds the gates by their instance name, the ports by name and the branch's ends from the
scan_en pin and the port buffers. It checks each string and the polarity of the tree, takes fill
and decap out within 6 um of where cells go (1,545 cells), makes the edits, legalizes only the new
and moved cells with every other cell locked, fills again (1,907 cells, the removed cells' sites
among them), routes the changed nets incrementally and runs the detailed router. It stops on a
string it cannot read, a cell more than 20 um from its aim, a router violation or an unrouted net.
The stage takes about 90 s, most of it in the final report.

``eco/frozen_except.py`` writes the [frozen] except list of signoff/fec_top_eco2.toml from the
ECO's change list, and the stage fails when the two differ (seen with an empty list: 226 cells not
listed, exit 1).

Run eco2-b placed the branch at y 48.1 to 49.1 um, one repeater every 95.3 um from x 1.5 to
1,431.1 um, and the gates at x 1,420.4 to 1,437.7 um beside their buffers. The detailed router
ended with no violation after five iterations (9 violations at the first). The incremental global route stored no congestion
marker (GRT-1279), so the rerouted nets add no overflow.

What failed on the way
----------------------

* The first run stopped at ODB-0370: the flow marks the gates dont_touch. The script now frees the
  cells and nets that it edits and marks them again.
* The second run put the moved gates back in their stations' regions, up to 1,183.5 um from their
  aims, and stopped on the 20 um rule, since the legalizer keeps a region's members inside it. The
  moved gates now leave their regions, as the port buffers belong to none.
* Run eco2-a (no swap) met every target but the hold goal: sign-off's slack check (run eco2-a-s)
  read hold +4.85 ps at FF from m_axis_tready into ``u_egress_port.u_port.in_ready``, against
  +5.86 ps in release 1.2 and the goal of +5 ps. The removed tree's wires had coupled into the long
  clock nets of the spine, whose capacitance fell with them (clk_engine_0_feed_1 by 0.92 fF,
  clk_west_2 by 0.65 fF, clk_east_2 by 0.62 fF in the final report's extraction). The west port
  tree's leaf then clocks 1.3 ps earlier, and sign-off launches the input ports from the earliest
  register. Of the LVT cells on that hold path, ``_074154_`` (INVx2) has the room for its RVT twin:
  +0.9 ps of hold at FF there, and the setup it costs (``entry_valid[1]``, 18.2 to 14.6 ps at SS in
  OpenSTA) leaves the goal of +10 ps. The other two candidates took ``entry_valid[1]`` to 8.4 and
  8.2 ps.
* The first swap came before routing, and the router then moved five neighbouring nets, among them
  the clock net ``clknet_leaf_69_clk_quarter_2``. The swap now comes after routing, since the twin
  has the same footprint and pins, and only two neighbouring signal nets move.
* The first count of rerouted nets left out the 7 tree nets that lose a load to a removed cell.
  Their wires were removed and routed anyway (GRT-1278), and the script now counts them.

Result
------

Sign-off run eco2-s1 judged the layout of eco2-b: every check passed but ``record``, which
waited for the layout's first row in runs/signoff.csv. The frozen check read exactly the plan's
counts, kept ports, pins, pin order, outline, clock tree and placement but for the 226 cells of the
except list, and every goal passed. Release 1.2's figures are those of top-s11.

.. list-table:: release 1.2 (top-r20, top-s11) against ECO 2 (eco2-b, eco2-s1)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 2
   * - scan_en to scan_out, SS, latest
     - 5,003.9 ps, scan_out[2]
     - 1,229.6 ps, scan_out[23] (branch 1,090.2, gate 45.5, to the pin 94.0)
   * - scan_en to scan_out, FF, latest and earliest
     - 2,641.6 ps, scan_out[2]; 1,093.6 ps, scan_out[22]
     - 712.9 ps, scan_out[26]; 570.3 ps, scan_out[0]
   * - ``make top-scan-en-delay`` at 6 ns
     - fails (7,503.9 ps with the 2.5 ns budget)
     - passes (3,729.6 ps)
   * - cells added, removed, moved, resized
     -
     - 16, 202, 24, 1 (goals 16, 202, 24, 1)
   * - nets rerouted
     -
     - 300 (goal 300)
   * - exceptions
     - 18
     - 18 (goal 18)
   * - setup, func and off, SS / TT / FF
     - +11.9 / +117.6 / +170.6 ps
     - +12.2 / +116.3 / +169.8 ps
   * - hold, func and off, SS / TT / FF
     - +43.8 / +20.0 / +5.9 ps
     - +45.7 / +20.8 / +5.9 ps (5.94; eco2-a: 4.85)
   * - setup, shift, SS / TT / FF
     - +363.6 / +486.2 / +551.7 ps
     - +363.6 / +486.2 / +551.7 ps
   * - hold, shift, SS / TT / FF
     - +43.8 / +20.0 / +5.9 ps
     - +45.7 / +20.8 / +5.9 ps
   * - mean clock arrival at the top's registers, SS / FF
     - 710.0 / 471.8 ps
     - 708.4 / 470.6 ps
   * - port registers from their mean, SS / FF
     - 7.3 / 4.0 ps
     - 6.9 / 3.7 ps
   * - full first global route of the final database (``make eco2-overflow``)
     - 2 edges (x 1,194.2 and 1,429.0 um)
     - 1 edge (x 1,430.7, y 41.6 um)
   * - router violations; sign-off drc
     - 0; pass
     - 0; pass
   * - cell area, wire length
     - 10,489 um2, 1,462,602 um
     - 10,467 um2, 1,450,260 um
   * - power at the workload, TT
     - 329.22 mW
     - 329.22 mW

The clock tree is kept: its cells, places and sinks are release 1.2's (frozen clock_tree), and no
clock net's wires changed (the two nets that the router moved are signal nets, net26630 and
net4326). Its latencies are not equal to top-r20's, though. The levels of the table from ``make
eco2-clock-latency`` lie between 0.2 ps later and 2.3 ps earlier at SS (1.9 ps at FF), because the wires of the
removed scan_en cells ran beside the spine's long clock nets and took coupling capacitance with
them. The full global route is a scratch session that routes every signal net of the final
database again with the flow's layer settings. The flow's own first route of release 1.2, on the
database before the repairs and hold buffers, gave 10 edges; the scratch route is not the same
measure and is given only to compare the two layouts alike. The incremental route of the ECO
stored no congestion marker.

Own checks on ECO 2's netlist and layout, run one by one on eco2-b before the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-flow-check``
     - FLOW CHECK PASS; OpenSTA setup +12.1 ps at SS and hold +6.0 ps at FF in func, off and shift
   * - ``make eco2-eqcheck``
     - EQUIVALENT with the RTL, scan_out compared with scan_en at 0
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS, 28 chains, two captures
   * - ``make gate-run``
     - workload and power pass, scan_out_low checked 30,641 and 15,683 times, never failed
   * - ``make power-off-checks``
     - CLAMP CHECK PASS, UNKNOWN CHECK PASS
   * - ``make top-scan-en-delay``
     - SCAN EN DELAY PASS at 6 ns at SS and FF
   * - ``make eco2-early``
     - SIGNOFF PARTIAL, nothing failed (140 s)
   * - ``make flat-timing`` on eco2-s2's layout
     - SS and FF PASS in every mode: setup +12.2 ps, hold +30.0 ps at SS and +5.9 ps at FF; setup
       into and out of the engines +95.3 and +58.1 ps at SS, hold +33.1 and +51.0 ps at FF
   * - ``make vt-share``
     - VT SHARE PASS, no SLVT cell
   * - ``make handoff``
     - all 21 views present; the top's GDS is ECO 2's final GDS byte for byte, and its netlist
       holds the 28 gates and the 16 branch cells

The route checks of the stage (``eco/route_checks.tcl``) were seen to fail on bad inputs: a router
report with one short (1 router violation), no report, and the ECO's database with the wires of
``scan_en_branch_3_net`` removed (1 net without wires).

The four-state runs and the random-start resets (``make xprop``, ``make reset-random``) run on the
RTL, which the ECO does not change; the release run repeats them. ``make scan-shift-top-break`` on ECO
2's netlist fails, as it must, on the copies with the gate of scan_out[5] or scan_out[25] held
closed.
