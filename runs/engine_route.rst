Engine clock tree and routing
=============================

These runs took the placed engine (35,990 synthesized cells, 6,672 flops) through the clock
tree, global and detailed routing, fill and the final report (``make engine-views``). Timing is
the flow's own report (``*_engine_timing.rpt``) at the slow corner for setup and the fast corner
for hold. The layout of run engine-r2 is the one that sign-off read as engine-s1
(``runs/engine_signoff.rst``).

Clock tree
----------

The tree is built from the clk port to 6,680 sinks with its skew bounded at 25 ps, because the
port registers must stay within 30 ps of the mean arrival. With skew left to the tree builder,
setup repair would have moved the drain's port registers, and ``-useful_skew`` gained nothing
under that bound, so the tree is balanced. The first tree had 7 levels and a latency of 285 to
292 ps with 6 ps of skew. The 5% clock derates then cost the out_ready port path 43 ps, and
engine-c1 missed setup by 21.7 ps there (TNS -1,528 ps, all at ``u_drain.out_data``).

Every bank clock pin sits behind its own clock gate, which drives that bank alone. The tree
treats the gate's clock pin as a register sink, so no separate tree forms for the banks. In
engine-c1 the bank clock pin of g_bank[3] was reached at 301.6 ps against 301.7 ps for the
flops, and hold into the banks was +27.2 ps at the fast corner after repair. The bank clock pins
were therefore left connected.

Global route
------------

After the tree, the global route overflowed by 781 tracks, 463 of them on M6. The congestion
map puts them in the columns along the pin edges of banks 3, 4 and 5 (x = 90, 123 and 144 um)
from y = 30 to 80 um, and at the channel mouths. The nets there are broadcast words of the
crossbar (one driver, loads at x = 75 to 145 um) and bank read data going to units 60 um away.
Over a bank only M5 and M6 are free, and M6 is the only horizontal layer there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at placement
     - Overflow after repair at global route
     - WNS (ps)
   * - engine-c1
     - none (density 0.60, 0.25 on M2 to M6)
     - 1,223
     - 781 (trial, no repair)
     - -21.7 after the tree
   * - trial
     - 0.15 reserve on M5 and M6
     - 70
     - 35 (trial, no repair)
     -
   * - engine-e1
     - lower channels held to 50% density
     - 18,168
     - not run
     - -17.0 at placement
   * - engine-e2
     - soft blockage 4 um high under each channel mouth
     - 306
     - not run
     - +10.7 at placement
   * - engine-r2
     - 0.15 on M5 and M6, PLACE_DENSITY 0.50
     - 31
     - 39
     - -3.1 final (+0.2 at sign-off)
   * - engine-r3
     - as r2, newer RTL (6,680 flops) and scan_out buffers
     - not measured
     - 223
     - -47.0 final

M5 and M6 hold no cell pins, and the grid's straps on them are already taken out of their
capacity, so they now keep a reserve of 0.15 in place of the flow's 0.25. A placement density of
0.50 is the uniform density of the free area (the placer raises any lower value to it) and
spreads the crossbar away from the pin columns. It also placed better (+20.2 ps at placement
against +10.7 ps). Holding cells out of the lower channels or the mouths moved them into the
band, which then overflowed far worse, so both were taken back.

The detailed route of engine-r2 started with 39 overflowed tracks left after the repairs at
global route (767 hold buffers among them), against the rule of starting it with none. It ended
with 0 violations after 6 iterations, and sign-off's routing and drc checks passed on it.

Not checked
-----------

No stage stops on overflow yet, because the router's global route does not fail on it. Run
engine-r3 read an RTL that changed during these runs, so its figures are not comparable with
r2's. The SRAM paths rest on the typical-only bank view and are estimates. No ECO stage was
written.
