Verification runs
=================

The testbench's twelve runs pass through sign-off's bench check at the top (16 of 16 items, about
40 seconds), and the same runs reach the engine where it stands (dut.u_engine0). The workload run
measures 761 row operations per 1,000 cycles for one engine replaying the largest schedule
(K' 280, 5,130 row operations in 6,735 cycles), 190 per unit against the 125 required.

Coverage and mutants at the top (``signoff run signoff/fec_top.toml --only
lock,design,bench,coverage,mutants``) pass. The draw left these survivors, which are not yet
answered with better tests:

.. code-block:: text

   survivor 2 (all): rtl/engine/fec_loader.sv:358: u_engine0.u_loader.op_count_q[11] inverted
   survivor 11 (all): rtl/engine/fec_mbist.sv:42: u_engine4.u_mbist.access_write stuck at 1
   survivor 13 (all): rtl/top/fec_ingress.sv:81: u_ingress.header_type[3] stuck at 0
   survivor 23 (all): rtl/common/fec_or_cell.sv:8: test_mode stuck at 1 at a clock gate's OR input
   survivor 101 (control): rtl/engine/fec_bank_crossbar.sv:59: a bank's read select stuck at 1 in its clock-gate enable

Our reading of each, from the RTL and not yet confirmed by a test: bit 11 of the operation count only matters for schedules over 2,048 operations
whose count the replay reaches before END, and the workload's schedule ends on its count.
The MBIST write stuck at 1 turns every read of the March test into a write of the same word,
which the test then never compares, so MBIST does not catch a stuck write enable. Bit 3 of the
header type is only 1 in packets of an unknown type above 7, which the dispatch run sends only
with type 0 and 4 to 15 drawn at random. A clock gate whose test input is stuck open, and a bank
clock that runs when idle, change power and not function, which a functional test cannot see.

At the engine level (run engine-s2) the draw from the engine's modules alone caught 25 of 30
and 13 of 20 in control logic, one short of each bar; this is listed in signoff/pending.

A weakness found by reasoning and not yet tested: the testbench cannot show from the ports that a
reader enters the issue window in each of the six cycles after its producer's issue (review R1);
it sweeps gaps of 0 to 12 operations at every fetch alignment instead, and the issue model and the
RTL assertions cover the rest.
