Engine sign-off run engine-s1
=============================

The first whole sign-off run of fec_engine (``signoff run signoff/fec_engine.toml``) read the
routed engine of the flow's final stage: 43,053 placed cells, core 213.4 x 125.8 um, eight
banks, four scan chains. Every layout, timing and logic check passed except the port buffer of
one scan output. The function checks failed on one testbench reading that was changed later.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   FAIL  bench        0 of 1 items passed
           BENCH FAIL: 213.116 ns: after rst_n: register 00c reads 000000c4, expected 000000d4
   figures: synth_cells=36092 core_area_um2=26851 power_mw=49.419 setup_slack_ns=0.000177 hold_slack_ns=0.00842

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +0.2 ps
   * - hold slack, worst
     - +8.4 ps
   * - clock skew, latency
     - 32.7 ps, 304.6 ps
   * - utilization after routing
     - 65.4%
   * - power at the workload (typical corner)
     - 49.4 mW, an estimate because the SRAM view is typical only
   * - static IR drop
     - 0.287% against the engine's 0.3%
   * - router and DRC violations
     - 0 and 0 (55,841 markers in rules that stock blocks break too, not judged)

Cause and fix. The bench failure came from the testbench reading STATUS bit 4 (dealing stopped)
as a copy of the sequencer state; the interface document now defines it as the dispatcher's
own state, which trails the sequencer, and the testbench reads it so. Gate-level simulation,
coverage and mutants failed only because every run must pass first. The scan output without a
buffer was a chain that ended on a flop driving its own logic and the port; the stitching script
now puts a buffer beside every scan_out port. Neither fix has been through a whole run yet.

Run engine-s2
-------------

The second whole run read the engine as rebuilt with the scan_out buffers and with the
testbench of the top as it stands. The testbench, coverage (97.3% of lines), the scan_out port
buffer, drc, lvs, routing, ir (0.281%) and power (49.0 mW, an estimate) pass, and the goal of
125 row operations per 1,000 cycles per unit is met (190). Three checks fail:

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.032706 ns, g_bank[1].u_bank.u_macro/rd_out[64] to
                   g_unit[0].u_unit.write_q[64]$_DFF_P_/D; 39 of 14468 endpoints miss, by 0.2232 ns in all
   FAIL  gatesim   fails from seed2: fec_station.sv:377: Assertion failed (before the first reset)
   FAIL  mutants   all: 25 of 30 caught (at least 85%); control: 13 of 20 caught (at least 70%)

The rebuilt layout lost 33 ps on the read path from the banks into the units, which had passed
by 0.2 ps in engine-s1. That path is the plan's SRAM read stage, and the spare seventh cycle of
the write-back bound is kept for one register there; it is not added yet. The assertions now
arm on the first reset, and the workload run from seed 2 passes on the synthesized netlist, but
the whole gatesim check has not been rerun. The engine-level mutants, drawn from the engine's
modules alone, leave more survivors than the top's draw, and have not been answered with tests.
