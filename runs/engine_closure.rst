Engine timing closure: runs engine-r4 to engine-r6 and sign-off run engine-s3
=============================================================================

Run engine-s2 missed setup by 32.7 ps on the SRAM read stage, from a bank's ``rd_out`` through
the read crossbar and the XOR into the row unit's ``write_q``. The plan had kept the seventh
cycle of the write-back bound for one register there, and we spent it. Every word read from a
bank now waits a cycle in ``read_q``, and the A products wait with it in ``product_delay_q``,
so the stage after the crossbar starts at a register. The last half of a row operation is now
written 7 cycles after issue. The issue model and the message model pass with the new bank
slots, the schedules in tests/cases were compiled again for the longer latency, and the
workload runs at 759 row operations per 1,000 cycles (747 in the sign-off run below, whose
bench has more runs ahead of it).

The same runs sized the outline for 63% after placement. Placement adds port, repair and tie
buffers, which on engine-s2 came to 5.8% of the synthesized cell area (sized at 63.0%, placed
at 64.1%). ``flow/engine/floorplan.py`` now makes room for them, and the floorplan check holds
the placed engine to 62.5% to 63.5%.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed util.
     - Setup after routing (ps)
     - Hold after routing (ps)
     - Worst path
   * - engine-r4
     - read register, outline for 63% placed
     - 63.00%
     - -4.5
     - +8.9
     - ``out_ready`` into ``u_drain.out_data``, with half the period outside
   * - engine-r5
     - ``out_ready`` budget 250 ps
     - 62.88%
     - +23.5
     - +9.1
     - into the banks, +37.0
   * - engine-r6
     - BUFx4 port buffers, 20 fF output load
     - 62.89%
     - +26.9
     - +10.3
     - into the banks, +36.1

``out_ready`` is the one engine input that meets logic before a register, since it enables the
drain's output register in its own cycle. With half the period outside (354.5 ps) it missed by
20 ps after the clock tree of engine-r4, on a buffer tree to the 130 output registers. The
station drives it straight from its ready register below the engine, so the engine now gives
the top 250 ps and keeps the rest. The top times the whole path through the engine's view.

Engine-r6 also fixed what the top's first sign-off run (top-s1) found at the engine's pins. The
flow's default port buffer, the smallest usable one (HB1xp67), took 186 ps to drive the wire
down to the clamp and gave 0.41 ns of slew there against 0.32 ns. The ports now get BUFx4, and
the engine is repaired for 20 fF on each output.

Sign-off run engine-s3
----------------------

The whole sign-off of engine-r6 passed every layout, timing and logic check. The function
checks failed only on a testbench run that was being written at the time (``test=mbist_fault``)
and that relies on an SRAM model with an injected fault, which sign-off's bench does not use.
The ``sdc`` check held ``out_ready`` to half the period, which the configuration now lists
with its reason; ``--only sdc`` then passed on the same layout. The slack check failed only on
its stale pending row.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row fec_engine:slack: remove the row
   PASS  clocks       10 of 10 items passed
   FAIL  sdc          18 of 20 items passed
           fail input_delay/func: out_ready: [0, 0.25] ns against the mean clock arrival at SS
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  bench        14 of 15 items passed
           fail run/test=mbist_fault,sram_fault=4,0,9,40,0: BENCH FAIL: 2853.116 ns: MBIST with a stuck cell

.. list-table::
   :header-rows: 1

   * - Figure (engine-s3)
     - Value
   * - setup slack, worst over modes and corners
     - +32.3 ps (func, SS)
   * - hold slack, worst
     - +6.5 ps (func, FF)
   * - clock latency and skew at SS
     - 291.5 ps, 31.4 ps
   * - core
     - 220.32 x 125.82 um (27,721 um2), die 222.48 x 128 um
   * - synthesized cells, placed cells
     - 36,734 and 43,382
   * - utilization as sign-off counts it after routing
     - 63.9%
   * - power at the workload (typical corner)
     - 47.2 mW, an estimate because the SRAM view is typical only
   * - static IR drop
     - 0.237% against the engine's 0.3%
   * - router and DRC violations
     - 0 and 0

Not judged in this run: the engine's mutants and gate-level simulation, which wait for every
bench run to pass, and the coverage figure.

Sign-off run engine-s4
----------------------

The same layout, rebuilt from the checkout (run engine-r7, identical views to engine-r6), was
signed off again once both configurations loaded the testbench's SRAM model and the
testbench's new runs were in. Every check passed, and the figures are recorded in
runs/signoff.csv.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     lines 97.868 % (at least 90), branches 96.013 % (at least 90)
   PASS  mutants      all 26 of 30 caught; control 17 of 20 caught
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Gate-level simulation of the final netlist passed every bench run from four start states,
test=mbist (all eight banks) and test=mbist_fault (one stuck cell, flagged on exactly the
faulty engine) among them. Setup +32.3 ps, hold +6.5 ps, power 47.8 mW at the workload (an
estimate, typical-only SRAM view), IR drop 0.238%.
