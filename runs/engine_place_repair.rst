Engine placement: setup repair at placement
===========================================

The first full-size runs of fec_engine took a copy of the engine RTL through synthesis,
floorplan, scan swap, placement and stitching (``make engine-place``). They were timed at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, the clock gates in place, 5% OCV, 15% on
the banks and 25 ps of setup uncertainty. The target at placement is a worst slack of -35 ps
or better at 709 ps.

Cause
-----

Run engine-p1 placed the cells with timing-driven global placement and slew repair only, as
the stock placement stage does. It missed by 104 ps, on 631 endpoints. The paths fell into
four groups:

.. code-block:: text

   register                        start                      slack  logic buffer  wire  dist
   g_bank[3].u_bank.u_macro/addr   u_loader.kprime_q         -104.4  337.9  218.1  124.4  150
   g_bank[7].u_bank.u_macro/wd_in  g_unit[1].u_unit.read_q   -100.9  217.3  276.8  163.2  157
   u_drain.out_data                out_ready                  -42.6  202.0  117.0   18.5   57
   g_unit[2].u_unit.coef_q         u_issue.reserved_q[5]      -31.8  449.9   70.3   99.4  117

The write crossbar path (unit read register, XOR, crossbar, bank ``wd_in``) had 4 gates but
440 ps of buffers and wire over 157 um, at 1,104 ps/mm where the best buffering gives 407.
Slew repair alone had left the long nets of the crossbar weakly buffered.

Fix
---

The placement stage now ends with setup repair (``repair_timing -setup``) and a new detailed
placement before the timing report (``flow/engine/place_timing.tcl``). Hold repair waits for
the clock tree. The same RTL then met timing at placement (engine-p2), as did the next copy of
the RTL (engine-p3):

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Flops
     - Placed cells (buffers, taps)
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - engine-p1
     - 34,352
     - 6,016
     - 41,798 (2,698, 3,436)
     - 209.952 x 125.820
     - 64.5%
     - -104.4
     - -6,902
   * - engine-p2
     - 34,352
     - 6,016
     - 41,798 (2,698, 3,436)
     - 209.952 x 125.820
     - 63.9%
     - +19.2
     - 0
   * - engine-p3
     - 34,604
     - 6,018
     - 42,163 (2,751, 3,436)
     - 210.384 x 125.820
     - 64.0%
     - +16.4
     - 0

The repair also takes about 14,700 cells from RVT to LVT and rebuilds some 700 cones of logic,
which equivalence checking must prove. Registers keep their names.

Paths left for the RTL
----------------------

After repair the worst paths of the latest run (engine-p8 in ``runs/engine_congestion.rst``,
35,990 cells, +22.8 ps) show where the RTL is deep or breaks the port rule:

- out_ready reaches ``u_drain.out_data[*]`` through 8 cells, so that port is not registered
  inside the engine (+27.8 ps). Every other port is one register and one port buffer away.
- ``u_loader.skid_head_q[0]`` to ``u_loader.state_q[1]`` runs through 15 cells (+22.8 ps).
- ``u_issue.reserved_q[2][1]`` to ``u_issue.countdown_q[14][1]`` runs through 20 cells and
  ``u_issue.countdown_q[15][1]`` to ``u_issue.countdown_q[11][1]`` through 16, inside the one-cycle
  issue loop (+26.2 to +27.0 ps).
- ``u_issue.depend_q[2][6]`` to ``g_unit[0].u_unit.a_word_q[0]`` runs through 18 cells from the
  issue decision into a unit (+29.7 ps).

In engine-p1 the loader's address arithmetic (``u_loader.kprime_q`` to the banks' ``addr_in``,
``ce_in`` and ``we_in``, 11 to 12 gates over 150 um) was the worst path. It no longer appears
among the 30 worst.

Not checked
-----------

Hold is not repaired at placement. With ideal clocks it read -6.2 ps in engine-p3 and +9.1 ps
in engine-p8. The bank Liberty is
typical only, so every figure here that runs through a bank is an estimate. The clock tree,
routing and extraction are still to come, and they will take some of the slack.
