Verification runs
=================

The testbench of fec_top (tb/README.rst) has twelve runs, the most that sign-off takes, and one of them
runs two tests in turn (``+test=mixed,emit_stalls``). The same runs
reach the engine where it stands, as dut.u_engine0 to dut.u_engine5, so the engine's mutants and
coverage are judged by the top's bench. Every run below used ``-j 4`` and its own folder under
build/verif/. The RTL is that of the commit that registers the bank read data in the row units (the
last half-row is written 7 cycles after issue), and the tests/cases that were compiled for it.

The workload run measures 747 row operations per 1,000 cycles for the lowest engine on the largest
schedule (K' 280, 5,130 row operations in 6,867 cycles), 187 per unit against the 125 required.

Runs
----

.. list-table::
   :header-rows: 1

   * - Folder
     - Configuration and checks
     - Verdict
   * - top.bench
     - signoff/fec_top.toml, lock, design, bench
     - SIGNOFF FAIL: bench 15 of 16, the mbist_fault run fails on the kit's SRAM model
   * - engine.mutants
     - signoff/fec_engine.toml, lock, design, bench, mutants
     - SIGNOFF FAIL: bench as above, and mutants cannot start because that run fails unmutated
   * - top.bench.model
     - the top's configuration with ``model = "tb/models/fakeram_256x128.sv"`` added to its
       fakeram_256x128 macro, lock, design, bench
     - SIGNOFF PARTIAL: bench 16 of 16
   * - engine.mutants.model
     - the engine's configuration with the same line, lock, design, bench, mutants
     - SIGNOFF FAIL, only because signoff/pending still lists fec_engine:mutants: all 26 of 30,
       control 17 of 20, both pass
   * - top.mutants.model
     - as top.bench.model, with mutants
     - SIGNOFF PARTIAL: all 28 of 30, control 19 of 20
   * - engine.mutants.seed2, engine.mutants.seed3, top.mutants.seed2, top.mutants.seed3
     - as the two above, with ``--seed 2`` and ``--seed 3``
     - see the seed table below
   * - top.final, engine.final
     - as the two above, lock, design, bench, coverage, mutants, on the testbench as it now stands
     - top SIGNOFF PARTIAL (all 28 of 30, control 19 of 20, coverage passes); engine SIGNOFF FAIL
       only on the pending row as above (all 26 of 30, control 17 of 20, coverage passes)
   * - top.official
     - signoff/fec_top.toml, lock, design, bench, on the testbench as it now stands
     - SIGNOFF FAIL: bench 15 of 16, the mbist_fault run as in top.bench

The seed runs and the first coverage runs came before the last two tests (completion order in the
stalls run, MBIST behind a load in the mbist run), and the final runs after them. The configurations
with the added line are copies in build/verif/cfg/, run to show what the line changes. The line has
since gone into signoff/fec_top.toml and signoff/fec_engine.toml, and the bench has passed in every
sign-off run from engine-s4 and top-s4 on (runs/engine_closure.rst, runs/top_signoff.rst).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (engine-s2, and the top's last CI run)
     - After (default seed)
     - Bar
   * - engine, all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - engine, control logic
     - 13 of 20
     - 17 of 20
     - 14
   * - top, all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 14

The after column is that of top.final and engine.final. The RTL change moved a few draws between the
two engine runs. Mutants 20 and 28 of engine-s2 are 21 and 29 now, and mutant 10 (the macro's ce_in pin of bank 7 stuck at 1), which engine-s2 set aside by
rule, is a survivor now.

Survivors and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Test now
   * - engine 2: replay_active_q inverted in the replay flag
     - REPLAY_CYCLES then counts only part of the replay, and the bench only bounded it from above
     - workload reads every engine's REPLAY_CYCLES in turn and requires it to rise with every cycle
       that surely lay inside the replay (caught as mutant 3, "engine 0: REPLAY_CYCLES rose by 3107
       over at least 3766 cycles of replay")
   * - engine 103: the busy terms of the replay flag stuck at 1
     - REPLAY_CYCLES kept counting after the replay, and no run read it twice while idle
     - every run that ends in RUN reads all counters twice, 300 cycles apart (caught in every run,
       "end of run: REPLAY_CYCLES of engine 0 went from 1802 to 2606 while idle")
   * - engine 105: the STRIPES case of stripe_q stuck at 0
     - stripes beyond the K'-th are written on past row L-1, which is harmless until row 319, and no
       block was long enough to pass it
     - dispatch sends a block of 328 stripes for L = 40, whose surplus would overwrite the first
       schedule words (caught, "tag 3ac0 stripe 0 of 40: got ffffffffffffffff expected
       09aebbaafae9070a")
   * - engine 26, 91, 100: the MBIST compare of one 16-bit group, the second access, and the end of
       the march
     - no memory was faulty, so an MBIST that never reads or never compares still passed
     - mbist_fault (caught as mutants 27, 91 and 100, "MBIST register 0000003f after the test, expected
       0000103f")
   * - top 11: u_engine4's MBIST write enable stuck at 1
     - as above
     - mbist_fault, whose stuck cell is in engine 4 (caught)
   * - top 2: bit 11 of u_engine0's operation count inverted
     - every schedule either had bit 11 clear and ended on the zero words of its last beat, or never
       went to engine 0
     - hazards replays a schedule of 2,560 operations (bit 11 set, last word full) on all six engines
       over the tail of a full schedule, and checks REPLAY_OPS (caught, "replays ended by the count: 6
       results missing after 39968 cycles")
   * - top 13: bit 3 of the header type stuck at 0
     - types 9 and 10 were sent only by chance, with random headers
     - dispatch sends every type but 1 and 2, each with the header of a load or a block of a held K'
       (caught by dispatch, and first by the random run, where a block came back with status 1 after
       a packet of an unknown type had been decoded as a load)

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These survive the default draw and were read against the RTL. None can change what the ports carry
while the inputs keep to doc/interface.rst, so we leave them as survivors rather than write tests that
would have to look inside the design.

* Engine 9 (the test input of bank 2's clock gate stuck at 1) and top 101 (a unit's read select stuck
  at 1 in the enable of u_engine5's bank 1) keep a bank clock running, or a bank enabled, in idle
  cycles. The macro then sees extra edges with ce_in low, or extra reads that no requester takes. Power
  changes, data does not.
* Engine 10 holds the macro's ce_in at 1 while its clock stays gated, so the macro still sees no edge
  when idle. The only difference is that our SRAM model no longer spoils rd_out after an idle cycle, and
  no reader uses rd_out then.
* Engine 21 writes unit 1's hold countdown into unit 3's, so the issue unit takes unit 1 as busy for
  good and unit 3 as busy most of the time. Results stay right and the engine loses speed: the workload
  run of the mutant measured 646 against 747 row operations per 1,000 cycles, still above U/8 (500).
  The specification requires only that rate, so no run fails on it.
* Engine 29 takes an EMIT in window slot 2 for a writer. It then reserves write slots and holds back
  later operations on its row, which changes the order of issue by a few cycles and nothing else.
* Engine 96 (sts_sched_valid stuck at 1): fec_top carries the engine's sts_sched_valid through the
  stations but reads it nowhere (sched_valid_chain[0] has no load). STATUS bits 21:16 come from the
  dispatcher's scoreboard. No test at the top's ports can see this output.
* Engine 97 keeps the drain's open_q at 1 after the last word, and engine 108 loads header_q a cycle
  late. The first shows only with more than L EMITs, which breaks the bounds of a load, and the second
  only in a status-2 header, which an engine sends only when the dispatcher and the engine disagree
  about its schedule. Neither happens from the ports.
* Top 23 holds station 0's clamp gate open. In this two-state RTL simulation an engine whose clamps are
  on is idle or in reset, and its outputs are 0 or unused, so the clamp changes nothing at the ports.
  The clamp's job is to stop the unknown outputs of an engine without power, which the four-state clamp
  run (``make xprop-clamp``) checks. We ran it on a copy of fec_station.sv whose clamp gate is held open
  in station 0: it failed with "engine status chain unknown" and "engine test or replay chain unknown",
  and the unchanged run passed.

Default draw on release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL with the mended EMIT hazard and MBIST register, the release runs engine-s18 and
top-s16 give engine 27 of 30 and 17 of 20, and top 29 of 30 and 19 of 20. Engine 29
(``writes_q[2]`` stuck at 1 in the issue unit) is caught now, by test=mixed. The other engine
survivors are 9, 10, 21, 96, 97 and 108, as above. The top's survivors are numbered 24 and 102 in
this draw; they are the faults of top 23 (station 0's clamp gate held open) and top 101 (a unit's
read select stuck at 1 in the enable of u_engine5's bank 1) above.

Other seeds
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - engine, --seed 2
     - 25 of 30, short of the bar
     - 15 of 20
     - 1, 11 and 20 add reservations, waits or a drain credit offset (speed only). 24 and 26 lose the
       reset of unit 2's hold countdown and of the reservation table, which clear themselves within
       seven cycles. 92 and 102 change out_data and out_last while out_valid is 0. 96 touches half_q
       between blocks and 107 the status-2 path. 104 loads w_row_q in other cycles, where it holds the
       same row.
   * - engine, --seed 3
     - 27 of 30
     - 17 of 20
     - 12 (extra reservations), 25 (one bit of one MBIST compare group), 27 (the hold countdown of one
       unit read from another, not shown by any run and not analysed to the end), 97 (the fetch clock
       gate kept open), 100 (status-2 header), 111 (engine busy, which the sequencer's round-trip wait
       covers)
   * - top, --seed 2
     - 26 of 30
     - 19 of 20
     - 1 (status-2 path), 9 (the arbiter taking the status-1 source for older than station 2), 10 (the
       MBIST of engine 1), 20 (a clamp gate, as top 23), 107 (emit_seen, which matters only if the
       window ran out of row operations in mid-replay, as no run showed)
   * - top, --seed 3
     - 25 of 30, short of the bar
     - 19 of 20
     - 7 (a bank enabled when idle), 13 (one bit of one MBIST compare group of engine 3), 15 (engines_idle
       taken from the outstanding count alone, which the sequencer's 32-cycle wait covers), 24 (a clamp
       gate), 29 (a header-only load, outside the bounds of a load), 108 (as engine 104)

Two survivors of the seeds were answered with new tests. Top survivor 9 showed that no run checked
completion order, and the stalls run now does (a local repeat of the mutant fails with "completion
order: 4 results missing after 5152 cycles", because the arbiter waits for ever). Top survivor 15
prompted the MBIST-behind-a-load case, which passes on it: the load's tail reaches the banks well within
the sequencer's round trip, so the engines' busy state is only a second guard there. The rest change
speed, outputs that are not valid, state that reset clears in a few cycles anyway, or paths that only a
load or block outside the specification's bounds can reach. The two runs short of the bar were not
repeated with the last two tests.

Checks seen failing
-------------------

Each new check of the testbench was seen to fail once, on a mutant of a sign-off draw or on a changed
copy of one RTL file built under build/verif/ (the project's RTL was not touched).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - REPLAY_CYCLES rises with the replay
     - engine mutant 3 of engine.final
     - engine 0: REPLAY_CYCLES rose by 3107 over at least 3766 cycles of replay
   * - idle counters stay still
     - engine mutant 103 of engine.final
     - end of run: REPLAY_CYCLES of engine 0 went from 1802 to 2606 while idle
   * - MBIST flags the stuck cell, replay shows it
     - the kit's SRAM model
     - MBIST register 0000003f after the test, expected 0000103f
   * - stripes past row 319
     - engine mutant 105 of engine.final
     - tag 3ac0 stripe 0 of 40: got ffffffffffffffff expected 09aebbaafae9070a
   * - REPLAY_OPS after the count test
     - fec_loader.sv with a count of 2,560 read as 3,584
     - engine 0: REPLAY_OPS 3169, the schedule has 2496 row operations
   * - REPLAY_OPS after an END inside the count
     - fec_fetch.sv stopping on reserved opcodes only, built without the RTL assertions (with them, the
       crossbar's one-requester assertion fires first)
     - REPLAY_OPS of engine 5: register 06c reads 0000000a, expected 00000007
   * - unknown packet types
     - top mutant 13 of top.final
     - a block answered with status 1 (header ...0713, expected ...0703)
   * - completion order
     - fec_egress_arbiter.sv granting by source number alone
     - completion order: packet 1 has tag a17e, expected the one of engine 4

Egress output stage and the port rules
--------------------------------------

The egress port's output stage was changed (commit "Egress port: two-entry output stage with a
registered read pointer"), because m_axis_tready enabled about 260 flops and its hold could not be
repaired (top-s4, review finding F1). Its behaviour at the ports is meant to be unchanged. We made the
bench's stream rules explicit and counted, added a run with long stalls inside the result packet of
every engine, and filled the gaps that a line-by-line reading of the reset requirements left. Every
run prints its rules as ``assertion NAME: N checked, M failed`` (tb/README.rst lists them).

All runs below were made from the project's root on the RTL of that commit, with the testbench as it
now stands, in build/tb/ with at most three threads. Verilator runs used the binary of build/tb/v6,
and the simulator's runs build/tb/sim/final. The two simulators draw different random streams, so
their cycle counts differ.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Cycles
     - Simulator
     - Cycles
   * - +test=workload
     - pass
     - 30,587
     - pass
     - 30,583
   * - +test=mixed,emit_stalls
     - pass
     - 21,532
     - pass
     - 20,336
   * - +test=stalls
     - pass
     - 53,351
     - pass
     - 43,241
   * - +test=reset_core +seed=3
     - pass
     - 26,166
     - pass
     - 32,365
   * - +test=reset_apb +seed=4
     - pass
     - 46,703
     - pass
     - 46,119
   * - +test=reset_both +seed=5
     - pass
     - 29,598
     - pass
     - 28,244
   * - +test=power +seed=6
     - pass
     - 15,494
     - pass
     - 16,127
   * - +test=mbist
     - pass
     - 20,291
     - pass
     - 19,475
   * - +test=mbist_fault +sram_fault=4,0,9,40,0
     - pass
     - 10,897
     - pass
     - 10,808
   * - +test=dispatch
     - pass
     - 18,147
     - pass
     - 18,100
   * - +test=hazards
     - pass
     - 26,652
     - pass
     - 26,535
   * - +test=random +seed=11 +passes=2
     - pass
     - 12,341
     - pass
     - 15,351

Over the twelve Verilator runs the rules were checked as follows, and none failed: valid_held and
payload_stable 52,146 stalled cycles, stripe_order 20,631 stripes, packet_length and packet_arrives 850
packets, packet_once 883 headers (those cut by rst_n included), ingress_closed 14,586 cycles,
request_in_reset 3,660 cycles, scan_in_static and test_inputs_low 312,336 clk edges,
down_wait_after_reset 7 resets, power_up_order 10 power-ups. The testbench as it stood before this
work also passed all twelve of its runs on the same RTL (build/tb/base, 8,435 cycles for mixed alone).

In emit_stalls (Verilator) each of the six engines had two long stalls inside its packets, with 556,
871, 825, 750, 669 and 760 stalled cycles, and all twelve results arrived complete and correct.

The sign-off run ``--only lock,design,bench,coverage`` (build/signoff/fec_top.tb) gives SIGNOFF PARTIAL
with those four checks passing: bench 16 of 16 items (all twelve runs, 22.0 s of simulation), lines
98.6% (1,473 of 1,494) and branches 97.7% (582 of 596). Mutants and gate-level runs were not run.

Random start state
~~~~~~~~~~~~~~~~~~

The first reset of reset_core (presetn then rst_n, each alone at its minimum) and of reset_both (both
together at their minimum) also runs under the simulator's random two-state start of fec_top, with
start seeds 1, 2 and 3. ``make reset-random`` (tools/reset.mk) makes these six runs in
build/reset_random, two at a time, and prints one verdict line for each. A run passes when the
simulator exits 0 and its log holds ``BENCH PASS``. A missing log, a time-out (600 s), a crash or a
log without a verdict fails it. The target also fails unless the outputs that the bench prints while
the design still holds its start state differ between every two seeds of a test. reset_core prints
them after 20 clk cycles with both resets high. The resets of reset_both are low from the start, so
the bench now prints its outputs before the first clock edge, at the start of that run. The
simulator's own seed stays at 1, so the start state is all that changes between the seeds.

All six runs pass, and the start states differ in both tests. The bench's seed is the same in every
run, so the cycle counts do not change with the start seed. The times are those of one run at a time
on two cores (about 10 s for the whole target).

.. list-table::
   :header-rows: 1

   * - Run
     - Start seed
     - Verdict
     - Cycles
     - Time
     - Outputs before the first reset (tready, tvalid, tdata[63:0], req)
   * - reset_core
     - 1
     - pass
     - 32,478
     - 1.6 s
     - 0, 0, 755663acea7dcd3d, 1
   * - reset_core
     - 2
     - pass
     - 32,478
     - 1.5 s
     - 0, 0, c4aa464381255a19, 1
   * - reset_core
     - 3
     - pass
     - 32,478
     - 1.4 s
     - 0, 0, 0000000000000300, 1
   * - reset_both
     - 1
     - pass
     - 28,879
     - 1.7 s
     - 1, 1, fa8c86e5ec0d23ff, 1
   * - reset_both
     - 2
     - pass
     - 28,879
     - 1.8 s
     - 1, 1, 5d7dc0437596f47b, 0
   * - reset_both
     - 3
     - pass
     - 28,879
     - 1.4 s
     - 1, 0, 9c8b8ea51add79ab, 0

The new line of reset_both is printed without a delay or a new process, so it changes no random
draw: reset_both ``+seed=5`` still takes 28,244 cycles in the simulator. Built with Verilator 5
(``--binary --timing``) from bench.f, the bench passes reset_core (31,011 cycles) and reset_both
(30,578 cycles), with all outputs 0 before the first reset. The four-state run of reset_core, which
starts from unknown values, passes too.

The target was seen to fail on three bad inputs, given through its override variables. With
``RESET_RANDOM_START=`` every seed runs from the simulator's four-state start. All six runs pass, and
the check fails because every seed prints the same unknown outputs:

.. code-block:: text

   reset-random reset_core seed 3: pass (1.7 s) BENCH PASS
     start state: s_axis_tready x m_axis_tvalid x m_axis_tdata xxxxxxxxxxxxxxxx pmu_vdds_req 0
   reset-random reset_core: FAIL, 1 distinct start states in 3 printed of 3 seeds

With ``RESET_RANDOM_PLUSARGS=+bench_fault=ready_in_reset`` the start states still differ and all six
runs fail. The simulator exits 0 there, so only the missing ``BENCH PASS`` fails them:

.. code-block:: text

   reset-random reset_core seed 1: FAIL, no BENCH PASS (2.0 s) BENCH FAIL: 3095.139 ns: ingress_reset: s_axis_tready is 1 while rst_n is low
   reset-random reset_both seed 1: FAIL, no BENCH PASS (1.3 s) BENCH FAIL: 1247.485 ns: ingress_reset: s_axis_tready is 1 while rst_n is low

With ``RESET_RANDOM_TIMEOUT=1`` and reset_core alone, each run was cut off after a second and failed
with "timed out after 1 s" and no verdict.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Every new check was run once on a bad input given by a plusarg of the bench (tb/README.rst), with the
Verilator binary of build/tb/v6. The faults at the egress port sit between the design and the bench's
slave, because the RTL is not read by the bench's writer.

.. list-table::
   :header-rows: 1

   * - Check
     - Run and fault
     - First error
   * - valid_held
     - emit_stalls, +egress_fault=valid_drop
     - valid_held: m_axis_tvalid dropped before its beat was taken
   * - payload_stable
     - emit_stalls, +egress_fault=data_change
     - payload_stable: m_axis_tdata changed while stalled
   * - payload_stable
     - emit_stalls, +egress_fault=last_change
     - payload_stable: m_axis_tlast changed while stalled
   * - stripe_order (lost)
     - emit_stalls, +egress_fault=stripe_drop
     - stripe_order: tag 955c stripe 2 of 92: got 5a9bbef3bd0cd9ae expected d0c2bc4b6d71948f, which is
       stripe 3
   * - stripe_order (repeated)
     - emit_stalls, +egress_fault=stripe_repeat
     - stripe_order: tag 955c stripe 3 of 92: got d0c2bc4b6d71948f expected 5a9bbef3bd0cd9ae, which is
       stripe 2
   * - stripe_order (swapped)
     - emit_stalls, +egress_fault=stripe_swap
     - stripe_order: tag 955c stripe 2 of 92: got 5a9bbef3bd0cd9ae expected d0c2bc4b6d71948f, which is
       stripe 3, then "2 of 92 stripes differ"
   * - packet_once
     - emit_stalls, +egress_fault=packet_repeat
     - packet_once: result with tag 4e5e arrived twice, header 000000004e5e00000000005c00450003
   * - packet_arrives
     - emit_stalls, +egress_fault=packet_drop
     - packet_arrives: 1 results never arrived, tags 955c (at the watchdog, 107,840 cycles)
   * - stalls for every engine
     - emit_stalls, +bench_fault=stall_skip
     - emit_stalls: engine 3 had no long stall while its packet was on the port
   * - scan_in_static
     - mbist, +bench_fault=scan_in
     - scan_in_static: scan_in changed while scan_en was low
   * - test_inputs_low
     - mbist, +bench_fault=scan_en
     - test_inputs_low: scan_en 1, test_mode 0 in a functional run
   * - ingress_reset
     - reset_core, +bench_fault=ready_in_reset
     - ingress_reset: s_axis_tready is 1 while rst_n is low
   * - request_in_reset
     - reset_core, +bench_fault=request_in_reset
     - request_in_reset: pmu_vdds_req is 1 after rst_n before pmu_vdds_ack fell
   * - apb_wait_in_reset
     - reset_core, +bench_fault=pready_in_reset
     - apb_wait_in_reset: an access begun in rst_n ended at cycle 9218, rst_n rose at 9251
   * - apb_closed_in_reset
     - reset_apb, +bench_fault=apb_in_reset
     - apb_closed_in_reset: a POWER_DOWN offered in presetn was taken, state 5
   * - down_wait_after_reset
     - power, +bench_fault=early_ack
     - down_wait_after_reset: STATUS 000000f2 after rst_n in state 2 with the acknowledge at 1

The first version of apb_closed_in_reset failed on the unchanged design in both simulators ("a
POWER_DOWN offered in presetn was taken, state 5"). The bench had offered the write in the first pclk
cycle after presetn fell, before the two-stage synchronizer can see it, which the specification counts
as an access in progress and allows to be carried out. The offer now starts at the third pclk edge of
the reset. The first version of down_wait_after_reset failed in the simulator's power run for the same
kind of reason: a reset aimed at DOWN_CLAMP had landed in DOWN_WAIT, where the controller's short
answer was already under way. The check now applies only where the reset itself drops an acknowledged
request, or in DOWN_WAIT with its slow answer.

Not seen failing: power_up_order, which reuses the state-order check of the power run, and
ingress_closed, which was only renamed and counted. The bench faults show that each check reads what it
should and can fail. They are not faults of the design, and a fault inside the output stage was not
tried because the bench is written without reading the RTL.

scan_out in functional runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the constraints give scan_out a 14-cycle multicycle path in func and off, which rests
on the tester reading scan_out only in shift. The bench could not back it, because in the netlist
scan_out is the last flop of each chain and moves with functional data whenever scan_en is 0 (review
F5). ECO 1 of release 1.1 gates every scan_out bit with scan_en and drops that multicycle, and its
testbench patch added the assertion scan_out_low to every run; from release 1.2 on the RTL,
testbench and constraints carry the change themselves. Every
scan_out bit must be 0 at every clk edge while scan_en is 0, from the first edge on and in reset too,
and a change of scan_out to any other value between edges also fails. The RTL ties the chains, so in
RTL runs the rule holds trivially. It has something to check in gate-level runs, where the stitched
chains drive the gates.

scan_out_low was seen to fail on a copy of the patched RTL whose scan_out gates always pass and
whose four top-chain gate inputs carry m_axis_tvalid, in place of a stitched last flop, since the
RTL's own gate inputs are all 0. The dispatch run printed ``scan_out_low: scan_out changed to
f000000 while scan_en was low`` (10 failures in 3,152 checks), and workload and power failed too.
On netlists it fails on release 1.0's final top netlist (``make gate-run`` with
GATE_TOP_NETLIST pointing there, run again on release 1.2's sources: 10 failures in 7 checks and
BENCH FAIL at 0.354 ns), and on top-r20's final netlist it holds in 30,641 checks of the workload
run and 15,683 of the power run. The ECO's own runs are recorded in runs/eco1.rst.

Open
~~~~

* ``make reset-random`` repeats the random two-state start runs in CI and in ``make signoff``, but
  sign-off's own RTL bench runs do not use that start.

MBIST with a stuck cell
-----------------------

The SRAM model in tb/models/ takes ``+sram_fault=ENGINE,BANK,WORD,BIT,VALUE``, and the run
``+test=mbist_fault +sram_fault=4,0,9,40,0`` puts word 9, bit 40 of engine 4's bank 0 at 0 for good.
MBIST must then end with done set for all six engines and fail set for engine 4 alone (MBIST register
0x0000_103F). The register names no bank, so the run finds the cell through its row as well: row 36
holds its low half at word 9 of bank 0, so a schedule that works row 36 is replayed on engine 4, and
the result must carry bit 40 of row 36 at 0 through every write, just as the bench's model predicts,
and must differ from the clean result. The five other engines replay such a schedule with clean
results. The normal mbist run shows all 48 macros passing. Sign-off's gate-level simulation repeats
both runs on the final netlists, where they pass from engine-s4 and top-s4 on.

We saw the run fail without a fault in two ways. Built on the kit's SRAM model, as sign-off built it
before its configurations named ours (run top.official), it fails at the register and again at the
replay on engine 4, whose result lacks the stuck bit (byte 5 of the first stripe, where bit 40 lies):

.. code-block:: text

   2853.116 ns error: MBIST with a stuck cell: MBIST register 0000003f after the test, expected 0000103f
   3957.283 ns egress error: tag e2db stripe 0 of 60: got 23d068afed1274ee expected 23d0d2afed1274ee
   4040.945 ns egress error: tag e2db: 60 of 60 stripes differ

Without the plusarg it
fails at once with "this run needs +sram_fault=ENGINE,BANK,WORD,BIT,VALUE with a word below 80". With
the fault, trials on cells in engines 0, 2, 4 and 5, banks 0, 2, 5 and 7, stuck at 0 and at 1, all
passed.

The MBIST compare is 64 copies, one for each 16-bit group of each bank, and a stuck cell exercises only
its own group's copy, because a second fault in the same engine would mask the first. The cell was put
in group 2 of bank 0, where the default draw put survivor 26. A compare mutant in another group would
still survive, and at the top an MBIST mutant in an engine other than 4 would too.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - fec_top (all RTL)
     - 98.1%
     - 98.4% (1,445 of 1,468)
     - 97.0%
     - 97.4% (565 of 580)
   * - fec_engine
     - 97.3%
     - 97.9% (872 of 891)
     - 95.2%
     - 96.0% (289 of 301)

Both levels are above 90%, so no test was added for coverage alone. The new runs reach the END
branch of fetch and the MBIST fail flag. What stays uncovered is in fec_loader (the DROP state and
the status-2 header, which only a block that reaches an engine without its schedule takes, and a load
with no payload, outside the bounds of a load), the sequencer's default state, the saturation of
ERROR_COUNT at 0xFFFF (65,535 dropped blocks, too long for a run) and one branch of a station's
delivery flag (fec_station.sv line 229).

Open
----

Both sign-off configurations (signoff/fec_top.toml, signoff/fec_engine.toml) now carry the ``model``
line for fakeram_256x128. With it the release runs (engine-s7 and top-s6, and engine-s8 and top-s7
at the tag, engine-s10 and eco1-s1 in release 1.1, and engine-s11 and top-s9 on release 1.2's
layouts) passed bench, mutants and gate-level simulation (runs/release.rst), and signoff/pending
has no row for mutants. What stays open is below.

* The engine's sts_sched_valid drives nothing at the top.
* The seed runs short of the bar (engine ``--seed 2``, top ``--seed 3``) were not repeated with the
  last two tests.
* The testbench cannot show from the ports that a reader enters the issue window in each cycle of its
  producer's write-back (review R1). It sweeps gaps of 0 to 12 operations at every fetch alignment
  instead, and the issue model and the RTL assertions cover the rest.
