Protocol models
===============

Two Murphi models check the ordering rules of the encoder before the RTL of the issue unit and the dispatcher is written. ``formal/issue.m`` follows one engine's issue pipeline cycle by cycle. ``formal/messages.m`` follows the messages between the dispatcher, the spine, the engines, the egress arbiter and the power sequencer. Both are checked by rumur. ``make model`` runs ``formal/run.sh``, which installs rumur if it is missing, compiles each verifier with ``gcc -O2 -mcx16``, runs it on two threads with a limit of five minutes and fails on any error, time-out or missing result. ``formal/mutants.py`` breaks one rule at a time in a copy under ``build/formal/mutants`` and checks that the model then fails with the expected error. Neither runs in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
   * - issue.m
     - 2,002,492
     - 7,674,789
     - 105 s
   * - messages.m
     - 903,067
     - 3,287,907
     - 17 s

Faults found
------------

Both models found a fault in the ordering rules as the plan first stated them. Both fixes are now in the models and both models pass.

**Producer issued in the entry cycle.** The plan compares an entering operation with the in-flight table, which holds the operations issued in earlier cycles, and loads countdowns only into entries already in the window. An operation that enters in the same cycle as its producer issues is covered by neither. In the shortest trace, ``XOR r0 ^= r1`` enters in cycle 0 and issues in cycle 1. ``XOR r2 ^= r0`` enters in cycle 1, issues in cycle 2 with a zero countdown and reads row 0 low in cycle 3, before the producer writes it in cycle 7. We fixed it by comparing the entering operation with the operation issued in the same cycle as well, which then counts as a full countdown of 6. An alternative with the same effect would make an entry eligible one cycle after it is written and let it compare with the in-flight table in that cycle.

**Request dropped before the clamps close.** The clamp flops sit in the spine stations, so a clamp command from the west end reaches station e after e+1 cycles. If the sequencer drops ``pmu_vdds_req`` in the same step in which it commands the clamps on, the power controller can start switching VDDS while the far stations are still open. We fixed it by holding the request until the clamp command has passed the last station. The DOWN_CLAMP state of ``doc/interface.rst`` waits 32 cycles, which covers the six stations. A wait that is one step short still fails.

What the writer had to decide
-----------------------------

The issue model needed these decisions, which the RTL must follow:

* A dependant's countdown is 6 when its producer issues, so it reaches zero in the cycle of the producer's last write and the dependant's first read comes a cycle later. A countdown is loaded only for a read after a write. Because every writing operation also reads its destination, this includes a write after a write. An EMIT counts as a reader of every older row operation, whatever its row, so it issues only after all of them have written back.
* A write after a read and the order between EMITs only keep the younger entry from issuing first, and they load no countdown. The older reader's last read (cycle 4) always comes before the younger writer's first write (cycle 6 after a later issue).
* An EMIT writes nothing, so it is never a producer, and the in-flight compare looks at row operations only. It takes no row-operation unit.
* The dependency row of an entering operation is computed against the entries that stay in the window after this cycle's issue. Fetch writes an entry only if the window had a free place at the start of the cycle.
* The drain credit counts two words from an EMIT's issue and gives one back as each word leaves the output port. The model's drain buffer holds four words.
* With a single countdown value, every load is at least the current count, so the rule that a countdown only takes the larger value never changes the result here. It matters only if countdown values ever differ by hazard type.

The message model needed these:

* A grant covers exactly one packet and is released when the egress port sends that packet's last beat. A station or the error source that has sent its last beat waits for a new grant even if it already holds another packet. Without this rule, two error packets in a row interleave.
* The dispatcher holds one error packet. A second unmatched block waits until the first error packet has entered egress. The model holds one error packet where the RTL queues four.
* A load invalidates the engine's schedule when its header arrives, and the engine sends its done event after the last schedule word.
* Engine status passes the clamps, so a station takes a done or MBIST event only while its clamp is open. The engine holds the event until then.
* rst_n sets every clamp flop and engine reset at once through the reset tree, not over the spine, and clears the spine, the stations and the scoreboard. Accepted blocks are then lost and get no answer.
* Power-up releases the engine reset and then opens the clamps over the same spine path, so every station sees the release first.
* POWER_DOWN and MBIST_START act only in RUN and POWER_UP only in OFF. After rst_n the sequencer powers up without a command, as ``doc/interface.rst`` states.
* After power-up every schedule is invalid, so a block sent before the next load is answered by an error packet with status 1. The architecture's remark that blocks then wait for a load does not hold under the dealing rules.
* ``pmu_vdds_ack`` is 1 exactly while VDDS is fully on. The controller answers each change of the request after any delay, and rst_n does not reach it.

Issue model
-----------

The model has a window of 3 entries, 2 row-operation units, 4 rows on 4 banks (rows 0 and 2 share a bank pair, as rows 0 and 4 do in the engine) and a schedule of 4 operations chosen by fetch one at a time. Each cycle is one rule. In it the in-flight operations use their bank slots, the output port may or may not take a word, the oldest ready entry issues, and fetch may or may not write one entry. XOR stands for SCALE_ADD too, because the two use the same slots and the model carries no coefficients.

Each row half holds the number of the operation that last wrote it. At fetch, every operation records the numbers that sequential execution would give its reads. The model asserts that every read sees them, that no bank is used twice in a cycle, that every write lands at most 7 cycles after issue, that an EMIT issues only after every older row operation has written back, that EMIT words leave in schedule order, and that at the end every row holds its sequential value and every EMIT left exactly once. Deadlock is a state that no rule changes (rumur's stuttering check). Every timer in the model counts down and every table shifts out, so a run that can no longer progress always ends in such a state. A finished schedule restarts, so it is not reported.

The first operation is taken to write row 0 and read row 1 or 2. Every other first operation maps onto one of these by swapping rows within a bank pair or swapping the pairs, and the model is symmetric under those swaps.

Message model
-------------

The model has 2 engines, 2 values of K' and at most 3 host packets, and at power-on it fixes the host's budget of at most one power cycle, one MBIST run and one rst_n. A run that has spent its budget therefore cannot escape a stuck state by a command. The spine has one register stage per station in each direction, so station 0 is one step and station 1 two steps from the west end. Ingress, clamp and reset commands, and status move together in one spine step. The egress stages stall while ``m_axis_tready`` is 0. Every packet is a header beat and a last beat, and an error packet is a header only.

The checks are assertions on unexpected messages and three properties. An engine asserts on traffic while clamped or in reset, a packet while it is busy, and an MBIST start while not idle. The scoreboard asserts on a done event from an engine it shows idle, and the dispatcher on refusing a block whose K' was loaded. The egress port asserts that the beat comes from the granted source, that a result carries status 0 and the K' of its block's schedule, and that each block is answered once. The invariants are that a clamp is open only while VDDS is on and only on an engine that was reset, and a closing clamp asserts that no beat is left in the spine or its station. The liveness property requires that from every state the model can reach RUN with the ingress empty and every accepted block answered. This holds only if egress is eventually ready, the power controller eventually answers, and the host sends POWER_UP after a power-down.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Model
     - Rule removed in a copy
     - Failure
   * - R1
     - issue
     - no in-flight compare at entry
     - a read sees the wrong version
   * - R2
     - issue
     - no order between EMITs
     - an EMIT word leaves out of schedule order
   * - R3
     - issue
     - no drain credit
     - drain buffer overflow
   * - R4
     - messages
     - busy not set at deal
     - a packet for an engine that is not idle
   * - R4
     - messages
     - valid set by the engine's done instead of at send
     - a block refused although its schedule was loaded
   * - R4
     - messages
     - load does not wait for idle engines
     - a done event from an engine that the scoreboard shows idle
   * - R4
     - messages
     - power-down does not wait for zero outstanding
     - a beat is left in the spine when the clamps close
   * - R9
     - messages
     - MBIST end keeps the schedules
     - an engine replayed without the schedule of the block
   * - R9
     - messages
     - MBIST starts without stop and idle
     - a packet for an engine that is not idle

``formal/mutants.py`` also breaks the EMIT's wait for older row operations, the countdown load, the write-after-read dependency, the bank check, the write-back bound, the drain credit size, the power-up invalidation, the done timing, the load's done event and the reset of the clamps, and each of these fails. With an EMIT waiting only for writers of its own row, ``EMIT r1`` issues in the cycle after ``XOR r0 ^= r2``. Without the in-flight compare, the same-cycle compare or the countdown load, the model now fails on a wrong read or on an early EMIT, whichever the verifier's two threads reach first. Without the round-trip wait of power-down the message model still passes, because every message it carries is counted by the scoreboard or the outstanding count. The wait is kept as margin for status that the model leaves out.

Left out
--------

The issue model leaves out coefficients and values, the END operation, the loader, fetch's own bank reads (a nondeterministic stall stands for them), and sizes beyond the ones above. A schedule of 5 operations did not finish in ten minutes (over 19 million states), so schedules that fill a window of 3 twice over, or any window of 4, are not covered. The message model leaves out the six-engine spine, the arbiter's request and grant latency and its lowest-number rule (any ready source may be granted, so completion order is not checked), the APB clock crossing and presetn, the 16 and 32 cycle counts (modelled as spine steps), the ack synchronizer, test_mode and scan, MBIST failures, and schedule contents.

Testbench cases
---------------

Each case is driven at the chip's ports and checked against the reference model's results.

#. Load a schedule in which operation n+1 reads the row that operation n writes, with fetch timed so that n+1 enters the window in the cycle n issues. Repeat with n+1 entering 1 to 6 cycles later. Every result stripe must match.
#. Load ``XOR r0 ^= r2``, ``EMIT r0``, ``EMIT r1`` at the end of a schedule. Stripe 0 must leave before stripe 1.
#. Hold ``m_axis_tready`` at 0 for 500 cycles during the EMIT phase of every engine, then release it. Every packet must be complete and in order.
#. Back-to-back operations on rows r and r+4, which share a bank pair. The write-back and bank assertions of the bench must hold.
#. An operation reads row r as its source, and the next operation writes row r. Results must match.
#. Request POWER_DOWN while the power controller model drops ``pmu_vdds_ack`` one cycle after ``pmu_vdds_req`` falls. Every clamp must be on before ``pmu_vdds_req`` falls.
#. Send two source blocks of a K' that was never loaded, back to back. Two header-only packets with status 1 must leave, each whole.
#. Send two K=1 blocks to one engine while ``m_axis_tready`` is 0, then release it. The two results must leave as two whole packets.
#. Send a load and a block of the same K' back to back. The block must wait for the load's end and return status 0.
#. Send a load for an engine that is replaying a block. The load must wait until that result has left the engine.
#. Request POWER_DOWN one cycle after a block is dealt. Its result must leave in full before the clamps close.
#. Load, run MBIST, then send a block of that K'. It must return status 1. Reload and send it again, which must return status 0.
#. Request MBIST_START during a replay. The test must start only after the result has left.
#. After a power cycle, send a block before any load. It must return status 1.
#. Assert rst_n in each sequencer state, with the power controller answering after 0 and after 200 cycles. The clamps must stay on until VDDS is on and the engines are reset, and the sequencer must reach RUN without a command.
#. Assert rst_n while VDDS is switching up and while it is switching down. The same checks as in the previous case apply.
