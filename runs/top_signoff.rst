Top sign-off runs and the clock tree rework
===========================================

Run top-s1
----------

The first whole sign-off run of fec_top read the routed top of run top-route1. It was stopped
during DRC, because its layout was already out of date (the engine had been rebuilt since, so
lvs found the engine's GDS unlike its LEF). What it had found by then decided the next runs:

.. code-block:: text

   ERROR rtl          yosys: Cannot add cell `\clk_east_0' because a signal with the same name was already created
   FAIL  parasitics   61 of 70830 loaded nets have no or partial parasitics: clk_east_0, clk_east_1, clk_east_half, ...
   FAIL  electrical   slew/func/SS: u_engine4/out_data[122] 0.4124 ns (at most 0.32)
                      capacitance/func/SS: g_station[0].u_station.u_clamp_scan.g_bit[0].u_and/Y 255.9 fF (at most 92.16)
                      port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], ...
   OPEN  slack        setup/func/SS: -0.24283 ns, u_engine4/out_data[122] to g_station[4].u_station.word_q[122]
                      hold/func/SS: -0.10797 ns, m_axis_tready to u_egress_port.packet_sent; 814 endpoints
                      hold/shift/SS: -0.83797 ns, u_apb_bridge.request to u_apb_bridge.u_request_sync.meta

* The clock trunk's buffers had the names of the nets they drive, which the netlist reader
  refuses. The trunk nets also lost their parasitics, so every latency read 300 ps short.
* The engine's outputs had the flow's smallest port buffer (HB1xp67), and the scan clamps
  drove the wire to the east edge unbuffered, because the clamps are dont_touch.
* In shift the pclk-to-clk paths of the APB bridge were timed as synchronous, so the two trees'
  latencies (75 ps against 1.25 ns) fell on their hold checks.
* The top's own flops were not yet scan flops, and its four scan outputs were still tied.

Clock tree
----------

Every stream port register adds 10% of its clock latency to its path's setup and hold, because
the port budgets count from a reference register near the mean arrival and the two share no
credited clock path. At 1.25 ns of latency that was 125 ps on each side, which no repair could
fit between the 280/320 ps port budgets and the hold checks. The trials below were run in a
copy of the tree, one change at a time, on the engine of run engine-r6.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers' mean arrival, SS (ps)
     - Setup / hold after routing (ps, flow's report)
   * - top-route1
     - as routed before
     - 1,232
     - -56.6 / -123.1
   * - top-t1
     - buffers named apart from their nets, engines tapped beside each half's buffer, top scan
     - 1,017 (global route)
     - -469.5 / -7.5 (scan_en to the APB flops under the pclk bound)
   * - top-t2
     - trunk, halves and upper tree on M6 and M7 with double-width wires, scan_en freed from pclk
     - 1,017
     - +3.5 / -102.2
   * - top-t3
     - tree of LVT buffers, estimated with M5's wire resistance, balance buffer counted as 30 ps
     - 884
     - -1.2 / -4.5 at SS, -9.5 at FF

A trunk stage of 120 um took about 50 ps at SS in top-t1, most of it in the wire. M6 alone
did not change that, and the LVT buffers and a tree built from better estimates took 130 ps
off the latency. The trunk from the west pin to the middle of the spine still takes about
380 ps of it, which the plan's clock structure requires.

Run top-s2
----------

The whole sign-off of top-t3 as built in the checkout (run top-r3) passed every layout check,
and timing except hold:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VDD 0.72471 %, drop/VDDS 0.64171 %, drop/VSS 1.3073 % (at most 2.1)
   PASS  power        326 mW on the run test=workload, mode func, corner TT
   PASS  clocks       port_skew/func/SS/clk 0.030248 ns (at most 0.03545); 0 of 789 port registers over
   PASS  electrical   19 of 19 items passed
   OPEN  slack        hold/func/SS: -0.011553 ns, m_axis_tready to u_egress_port.u_port.skid_valid; 115 endpoints
                      hold/func/FF: -0.016323 ns, u_engine0/out_data[101] to g_station[0].u_station.word_q[101]; 351 endpoints
   FAIL  structure    24 combinational loops ... (g_station[0].u_station.u_clamp_scan.g_bit[0].u_and, load_slew28529, ...)
                      24 nets with drivers that can fight: scan_out[0], scan_out[10], ...
   FAIL  bench        run/test=mbist_fault: MBIST with a stuck cell

Setup met at every corner and mode (+9.3 ps at SS). Gate-level simulation of the final top
passed every run but test=mbist_fault from four start states, the MBIST run among them. The
structure, rtl and equiv checks failed on one fault of the stitching script: it moved each
engine scan port onto a new net and left the old net, which carries the port's name, on the
clamp, so the netlist reader joined the two into a loop. The stitching now gives the clamp the
new net and leaves the port on its own. The unread APB inputs (penable, paddr[1:0],
pwdata[31:4]) are listed in the configuration with their reason, and the crossing entry for
shift, which matched nothing, was removed. test=mbist_fault injects a stuck cell through the
testbench's SRAM model, which sign-off's bench does not load.

Hold repair on the routed top
-----------------------------

Neither the lower latency nor a hold margin of 25 ps in the flow's repairs (trial top-t4) closed
hold: the flow's repairs after the tree and after global routing left about -4 ps at SS and
-10 ps at FF once the routed wires were extracted, and sign-off read up to 7 ps worse. The route
stage now repairs hold once more on the extracted routed layout (``flow/top/route_hold.tcl``),
legalizes only the new and resized cells and routes their nets again.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed hold repair
     - Setup / hold after routing (ps, flow's report)
   * - top-t5
     - timed on placement estimates (the extraction was not read back)
     - -8.8 / -9.8
   * - top-t6
     - on the extracted layout, 15 ps margin
     - -35.8 / +1.8
   * - top-t7
     - and a 15 ps setup margin
     - -34.6 / +0.4
   * - top-t9
     - m_axis_tready's cone (283 nets, 282 gates) kept out of it
     - -4.1 / -9.4
   * - top-t10
     - and repair_design after it
     - -5.3 / -9.4

In top-t6 and top-t7 the repair mended the paths from m_axis_tready into the egress port's
registers by slowing the shared port net, which broke their setup by 36 ps. Those paths leave
less room between hold and setup than repair needs: setup allows 709 - 320 - 25 ps less 10% of
the latency (about 240 ps of logic), hold asks for 10% of the latency plus uncertainty and hold
time (about 120 ps at SS), and the select of the 258 output multiplexers reaches them through a
buffer tree on one leg and a single inverter on the other. They are kept out of the repair, and
every other endpoint is mended.

Runs top-s3 and top-s4
----------------------

Run top-s3 read the layout of top-t9 as built in the checkout (run top-r7). Every check passed
but electrical, on the slew of one gate that the hold repair had sized down (0.40 ns against
0.32 ns), and slack, on hold from m_axis_tready alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   slew/func/SS: 3 pins over; worst hold69510/A 0.3968 ns (at most 0.32)
   OPEN  slack        hold/func/SS: -0.006006 ns, m_axis_tready to u_egress_port.u_port.skid_valid; 41 endpoints
                      hold/func/FF: -0.009419 ns, m_axis_tready to u_egress_port.u_port.out_data[65]; 254 endpoints
   SIGNOFF FAIL fec_top (not signed off): 27 passed; failed: electrical; open: slack

repair_design now follows the routed hold repair (top-t10, built as run top-r8), and run top-s4
read that layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        hold/func/SS: -0.006426 ns, m_axis_tready to u_egress_port.u_port.skid_valid; 42 endpoints
                      hold/func/FF: -0.009605 ns, m_axis_tready to u_egress_port.u_port.out_data[65]; 255 endpoints
   SIGNOFF OPEN fec_top (not signed off): 28 passed; open: slack

Every other check of top-s4 passed, DRC, LVS, IR (1.47% worst rail), gate-level simulation of
the final netlist (MBIST and the stuck-cell run among its 24 items), coverage and mutants
among them. Setup met by 5.1 ps. The figures are recorded in runs/signoff.csv.
