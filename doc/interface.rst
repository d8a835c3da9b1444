Interface of fec_top
====================

The encoder is seen from outside through two 256-bit AXI4-Stream ports, an APB slave, a supply handshake with the chip's power controller, and the scan ports. The host sends schedule loads and source blocks on the ingress stream and receives one result packet for every source block on the egress stream. This document gives what is seen at those ports and in the registers, fully enough to verify the block from it. The engine partition's own ports are given at the end, because the engine is delivered as a hardened block of its own.

Ports
-----

Every port lies on a short edge of the block. Inputs are sampled and outputs are driven by registers on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk
     - in
     - 1
     -
     - west
     - core clock, 709 ps (1.41 GHz)
   * - rst_n
     - in
     - 1
     - clk
     - west
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - west
     - APB clock, 5 ns (200 MHz), asynchronous to clk
   * - presetn
     - in
     - 1
     - pclk
     - west
     - APB reset, active low
   * - s_axis_tdata
     - in
     - 256
     - clk
     - west
     - ingress data
   * - s_axis_tvalid, s_axis_tlast
     - in
     - 1 each
     - clk
     - west
     - ingress valid and end of packet
   * - s_axis_tready
     - out
     - 1
     - clk
     - west
     - ingress ready
   * - m_axis_tdata
     - out
     - 256
     - clk
     - east
     - egress data
   * - m_axis_tvalid, m_axis_tlast
     - out
     - 1 each
     - clk
     - east
     - egress valid and end of packet
   * - m_axis_tready
     - in
     - 1
     - clk
     - east
     - egress ready
   * - apb_paddr
     - in
     - 12
     - pclk
     - west
     - byte address; bits 1:0 are ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - west
     - APB control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - west
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - west
     - read data, valid while apb_pready is 1
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - west
     - transfer end and error
   * - pmu_vdds_req
     - out
     - 1
     - clk
     - west
     - VDDS supply request, 1 = supply wanted
   * - pmu_vdds_ack
     - in
     - 1
     - async
     - west
     - VDDS supply state, 1 = VDDS is fully on
   * - scan_en, test_mode
     - in
     - 1 each
     -
     - west
     - scan shift enable and test mode, 0 in functional use
   * - scan_in
     - in
     - 28
     -
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 28
     -
     - east
     - scan chain outputs, 0 while scan_en is 0

The streams follow AXI4-Stream. A beat is transferred in a cycle in which tvalid and tready are both 1. tkeep, tstrb, tid, tdest and tuser are not used. The block never drops m_axis_tvalid before the beat is taken, except in reset.

Port budgets are 280 ps of the period outside the block on every s_axis port, 320 ps on every m_axis port and 2.5 ns on every APB port, in both directions. They count from the clock's arrival at the port registers, not from the clk pin. The latency between the two is given per corner in the integration notes, and a neighbour must clock its own registers with that latency.

Packets
-------

A packet is one header beat followed by its payload, and its last beat carries tlast. A stripe is one 32-byte sub-symbol, carried as one beat. Byte j of a sub-symbol is in bits 8j+7:8j of the beat. Only bits 127:0 of a header beat have fields, and bits 255:128 of an ingress header are ignored.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Schedule load (ingress)
     - Source block (ingress)
     - Result (egress)
   * - 3:0
     - type = 1
     - type = 2
     - type = 3
   * - 7:4
     - 0
     - 0
     - status
   * - 10:8
     - 0
     - 0
     - source: engine 0 to 5, or 7 for the dispatcher
   * - 31:16
     - K'
     - K'
     - K' of the block
   * - 47:32
     - operation count n
     - K, the number of stripes that follow
     - number of stripes that follow
   * - 56:48
     - L, rows of the schedule
     - 0
     - 0
   * - 69:64
     - engine mask, bit e for engine e
     - 0
     - 0
   * - 95:80
     - 0
     - tag
     - tag of the block

All other header bits are 0 on egress and ignored on ingress.

**Schedule load.** The payload holds the n operation words of the schedule, eight to a beat, word i of a beat in bits 32i+31:32i and the earliest operation in word 0 of the first beat. A load has ceil(n/8) payload beats, and the unused words of the last beat are 0. The schedule for K' has exactly L EMITs, at most 320 rows and at most 5,632 operations with its EMITs (1 <= L <= 320, K' <= L, L <= n <= 5,632). An EMIT may also stand among the row operations. The results are still those of list order, but the packet then streams only as fast as the replay writes its rows. The engines named by the mask store the schedule. A load with an empty mask is consumed and has no effect. The effect of a load that breaks these bounds is undefined.

**Source block.** The payload holds the source stripes in order, one a beat, and its length is set by tlast. The hardware does not use K. Source stripe i (0 <= i < K') is placed in row S+H+i of the engine, where S+H = L - K'. Rows that no stripe fills, the S+H constraint rows and the padding rows of a block with fewer than K' stripes, are written with zeros. Stripes beyond the K'-th are discarded.

**Result.** For every source block, egress carries exactly one result packet: its header, then the L intermediate stripes C[0] to C[L-1] of RFC 6330 section 5.3.3.4 in index order, with tlast on the last stripe. Status codes:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Stripes
   * - 0
     - intermediate symbols of the block
     - L
   * - 1
     - no engine holds a valid schedule of the block's K'; the block was dropped
     - 0, tlast on the header
   * - 2
     - the engine that got the block held no valid schedule of its K'
     - 0, tlast on the header

Status 2 cannot occur while the dispatcher and the engines agree. It is kept so that an engine never hangs on a block it cannot replay.

Operation word
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - opcode: 0 END, 1 XOR, 2 SCALE, 3 SCALE_ADD, 4 EMIT, 5 to 7 reserved
   * - 28:20
     - source row
   * - 19:11
     - destination row
   * - 10:3
     - coefficient c, an element of GF(256) with field polynomial x^8+x^4+x^3+x^2+1
   * - 2:0
     - 0

XOR computes dst = dst + src, SCALE computes dst = c * dst, SCALE_ADD computes dst = dst + c * src, and EMIT sends row dst to egress as the next result stripe. Addition is the XOR of bytes and multiplication is bytewise in the field. A replay ends at the first END or reserved opcode, or after n operations. The results equal those of executing the operations one after another in list order, whatever order the engine issues them in.

APB registers
-------------

The APB slave follows APB3 with wait states. Every access ends with apb_pready = 1 after at least three and at most eight pclk cycles at the rated clocks, while the clk domain is out of reset, because it is carried out in the clk domain. apb_pslverr is 1 for an address outside the table below and for a write to a read-only register, and such a write changes nothing. Reads of reserved bits return 0. After rst_n every register reads 0 except ID, CONFIG and STATUS.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4645_4301
   * - 0x004
     - CONFIG
     - RO
     - 3:0 engines (6), 7:4 row-operation units per engine, 15:8 window entries (16)
   * - 0x008
     - COMMAND
     - WO
     - 0 POWER_DOWN, 1 POWER_UP, 2 MBIST_START, 3 CLEAR_ERRORS; write 1 to request, reads return 0
   * - 0x00C
     - STATUS
     - RO
     - 3:0 sequencer state, 4 dealing stopped (the dispatcher's own state, which changes only between packets), 5 clamps on, 6 pmu_vdds_req, 7 synchronized pmu_vdds_ack, 13:8 engine busy, 21:16 schedule valid
   * - 0x010
     - OUTSTANDING
     - RO
     - 7:0 packets dealt or queued whose last egress beat has not been sent; a packet leaves the count up to 16 cycles after its last beat, when the event has travelled back to the west end
   * - 0x014
     - ERROR_COUNT
     - RO
     - 15:0 dropped source blocks, saturating at 0xFFFF, cleared only by rst_n
   * - 0x018
     - ERROR_TAG
     - RO
     - 15:0 tag and 31:16 K' of the last dropped block
   * - 0x01C
     - MBIST
     - RO
     - 5:0 done per engine, 13:8 fail per engine, 16 running. Once MBIST_START is taken, bit 16 is 1 until the sequencer is back in RUN, and bits 5:0 and 13:8 show no result of an earlier test. A power-down and rst_n clear bits 5:0 and 13:8.
   * - 0x020 + 4e
     - ENGINE_STATE e
     - RO
     - 15:0 K' of the engine's last load, kept while its schedule is invalid, 16 schedule valid, 17 busy (the dispatcher's scoreboard), for e = 0 to 5
   * - 0x040 + 8e
     - REPLAY_CYCLES e
     - RO
     - cycles in which engine e replayed, since a block was last dealt to it
   * - 0x044 + 8e
     - REPLAY_OPS e
     - RO
     - row operations engine e issued, since a block was last dealt to it
   * - 0x070
     - ENGINE_ERROR
     - RO
     - 5:0 set when engine e returned status 2, cleared by CLEAR_ERRORS (an error in the cycle of the clear stays set)

An engine replays from the cycle in which it issues the first row operation of a block to the cycle in which it writes back the last one. REPLAY_OPS divided by REPLAY_CYCLES is the engine's sustained rate on that block. Both counters wrap at 2^32 and are cleared by rst_n and in the cycle that a block is dealt to the engine.

Sequencer states, as read in STATUS bits 3:0:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - pmu_vdds_req
     - Clamps
     - Engine reset
   * - 0
     - OFF, waiting for POWER_UP
     - 0
     - on
     - asserted
   * - 1
     - UP_WAIT, waiting for pmu_vdds_ack = 1
     - 1
     - on
     - asserted
   * - 2
     - UP_RESET, 16 cycles
     - 1
     - on
     - asserted
   * - 3
     - UP_RELEASE, 32 cycles
     - 1
     - on
     - released
   * - 4
     - RUN, dealing
     - 1
     - off
     - released
   * - 5
     - STOP, waiting for idle engines
     - 1
     - off
     - released
   * - 6
     - MBIST, test running
     - 1
     - off
     - released
   * - 7
     - DOWN_CLAMP, 32 cycles
     - 1
     - on
     - asserted
   * - 8
     - DOWN_WAIT, waiting for pmu_vdds_ack = 0
     - 0
     - on
     - asserted

Dealing
-------

The dispatcher takes one ingress packet at a time and decides on it from its own scoreboard, which holds for each engine the K' of its schedule, whether that schedule is valid, and whether the engine is busy. s_axis_tready is 1 only while a packet's beats can move on, except that the two-entry ingress buffer can take up to two beats of the next packet while its header waits for a decision (for example while the engines are powered down).

* A schedule load waits until every engine in its mask is idle, and then goes to all of them at once. Each of them becomes busy, holds the load's K' and is valid. Each clears busy when it has written the load's last schedule word.
* A source block goes to the lowest-numbered idle engine whose valid schedule has the block's K'. That engine is busy until it has sent the block's last result word.
* A source block for which no engine holds a valid schedule of its K' is consumed and dropped. ERROR_COUNT counts it, ERROR_TAG keeps its tag and K', and a result packet with status 1 takes its place on egress. Up to four status-1 packets wait for egress. While four wait, a block that would be dropped waits, and the packets behind it wait too.
* A source block whose K' is held only by busy engines waits, and the packets behind it wait too.
* A packet of any other type is consumed and dropped without a result.

The dispatcher deals only in the RUN state, and it stops only between packets.

Egress
------

Result packets leave in the order in which they are ready at their engines (completion order), not in the order of their source blocks. One packet is sent whole before the next starts. The tag identifies the block. A granted result streams at one stripe every two cycles while m_axis_tready is 1, when the schedule's EMITs follow its last row operation, because an engine's output port carries half a stripe a cycle. A stall on egress stalls only the engines whose results wait.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - schedule load for a busy engine
     - the load and every packet behind it wait until every engine in the mask is idle
   * - two source blocks for one engine
     - the second waits until the first result has left that engine
   * - block right after the load of its K'
     - waits for the load's end, then is dealt to an engine of the mask
   * - two results ready in one cycle
     - the lower engine number goes first; the dispatcher's status-1 packets go after engine 5
   * - COMMAND write during a packet transfer
     - the transfer completes; the command acts at the next packet boundary
   * - POWER_DOWN or MBIST_START in RUN
     - dealing stops, and the sequencer waits until every engine is idle, OUTSTANDING is 0 and 32 further cycles have passed
   * - POWER_DOWN and MBIST_START in one write
     - POWER_DOWN is taken and MBIST_START is ignored
   * - a command in a state where it does not apply
     - ignored (POWER_DOWN and MBIST_START act in RUN only, POWER_UP in OFF only)
   * - MBIST against traffic
     - blocks in flight finish, then the test runs, then every schedule is invalid and later blocks of those K' return status 1 until a new load
   * - power-down against an in-flight block
     - the block's result is sent in full before the clamps close
   * - APB read of a counter while it counts
     - returns the value of one clk cycle, never a mixture of two

Power sequencing
----------------

Power-down is requested by COMMAND.POWER_DOWN. Once the engines are idle (state STOP), the sequencer turns the clamps on and asserts the engine reset (DOWN_CLAMP), drops pmu_vdds_req (DOWN_WAIT) and waits for pmu_vdds_ack to fall, and then rests in OFF. Power-up is requested by COMMAND.POWER_UP in OFF. The sequencer raises pmu_vdds_req and waits for pmu_vdds_ack (UP_WAIT), holds the engine reset for 16 cycles (UP_RESET), releases it and waits 32 cycles with the clamps on (UP_RELEASE), and then opens the clamps and marks every schedule invalid (RUN). pmu_vdds_ack is synchronized to clk, so each of its edges is seen two or three cycles late.

The power controller must hold pmu_vdds_ack at 1 only while VDDS is fully on, and may take any time to answer. While test_mode is 1, pmu_vdds_req is 1 and the clamps are open.

MBIST
-----

COMMAND.MBIST_START in RUN stops dealing as a power-down does. Once the engines are idle, every engine runs a March C- test over all words and bits of its eight banks, which takes about 2,600 cycles. MBIST bits 5:0 show each engine's completion and bits 13:8 its failure. When every engine is done, every schedule is marked invalid in the engines and in the dispatcher, and the sequencer returns to RUN.

Resets
------

Both resets are synchronous inside the block and enter through two-stage synchronizers. pclk may stop between accesses once presetn has been applied. The clk domain needs no pclk edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - rst_n
     - 4 clk cycles
     - the clk domain: ingress, dispatcher, spine, egress, registers and sequencer, and through the sequencer the engines
   * - presetn
     - 4 pclk cycles
     - the pclk side of the APB bridge

**rst_n alone.** From the cycle that rst_n is seen low until the sequencer reaches RUN again, s_axis_tready is 0 and no ingress beat is taken. s_axis_tready falls at the third clk edge after rst_n falls (the fourth if rst_n falls close to an edge), and a beat taken before then is lost with its packet. m_axis_tvalid is 0 from ten cycles after rst_n falls (the synchronized reset travels east along the spine one station a cycle), so a result packet being sent is cut short and the host must discard it. A packet whose ingress was cut must be sent again from its header. After rst_n rises the sequencer is in DOWN_WAIT with the clamps on, the engine reset asserted and pmu_vdds_req at 0. It waits for pmu_vdds_ack to be 0 and then powers the engines up without a command, so every rst_n cycles VDDS. Every schedule is then invalid and every register holds its reset value. An APB access that is in progress when rst_n falls ends in one of two ways. If the clk side had already carried it out, it completes with that result, possibly while the clk domain is still in reset. Otherwise it waits with apb_pready at 0 and is carried out once the clk domain has left reset.

**presetn alone.** While presetn is seen low, apb_pready, apb_pslverr and apb_prdata are 0 and no access is taken. An access in progress when presetn falls is abandoned. If it was a write that had already reached the clk domain, it is carried out once, whole, and otherwise not at all. The first access after presetn completes normally. presetn does not change the clk domain, so traffic on the streams goes on.

**Both together.** Each side behaves as above. The APB bridge starts no new transfer until the handshake left by the reset is over, so an access in the first pclk cycle after presetn rises waits for it.

Scan and test
-------------

Every flip-flop is on one of 28 scan chains, shifted at 100 MHz on clk with scan_en and test_mode at 1. Chains 4e to 4e+3 run through engine e, and chains 24 to 27 through the top's own flops. In test mode the clamps are open and pmu_vdds_req is 1, so engine chains pass through the top and the supply stays on during shift. Clock gates pass the clock while test_mode is 1.

Each scan_out bit is the last flop of its chain ANDed with scan_en. scan_out therefore reads 0 whenever scan_en is 0, which includes functional operation, reset and powered-down engines. When scan_en rises, scan_out shows the first bit of each chain (the value that its last flop captured) before the first shift edge. scan_en must rise at least 6 ns before that edge. In release 1.3 the gates stand beside the scan_out port buffers at the east edge and scan_en reaches them over a separate branch from the west pin. The path from scan_en to scan_out then takes up to 1.23 ns at SS, and the 2.5 ns output budget of scan_out brings this to 3.73 ns. The figure comes from ECO 2's final layout, timed in OpenSTA (``make top-scan-en-delay``), and the integration notes give the detail. Release 1.1 asked for the same 6 ns, against 5.87 ns on its layout. A chip built from release 1.2 (commit e108159) has its gates in the spine and needs scan_en at least 8 ns before the first shift edge, because its path takes up to 5.00 ns at SS (7.50 ns with the budget).

The gate came with ECO 1 in release 1.1. In release 1.0, scan_out carries the last flop of each chain in every mode and moves with functional data.

Engine partition
----------------

Each engine (fec_engine) is a hardened block on the switched supply VDDS. All of its ports lie on its south edge, and every one of them is registered just inside it, so that half the period is left on each side. The one exception is out_ready, which enables the engine's output register in the same cycle, as valid/ready requires of a sender. The station drives it straight from its ready register below the engine, so it must arrive within 250 ps of the mean clock arrival, and the engine takes the rest of the period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1 each
     - clock and synchronous reset (active low, from the sequencer)
   * - in_data, in_valid, in_last, in_ready
     - in, in, in, out
     - 128, 1, 1, 1
     - words from the top
   * - out_data, out_valid, out_last, out_ready
     - out, out, out, in
     - 128, 1, 1, 1
     - words to the top
   * - ctl_mbist_start
     - in
     - 1
     - one-cycle pulse that starts the March test
   * - sts_busy
     - out
     - 1
     - a packet or a test is in progress
   * - sts_done
     - out
     - 1
     - one-cycle done event: the last schedule word of a load is written, or the last result word of a block has left
   * - sts_sched_valid
     - out
     - 1
     - a valid schedule is held
   * - sts_error
     - out
     - 1
     - one-cycle pulse when a block gets status 2
   * - sts_mbist_done, sts_mbist_fail
     - out
     - 1 each
     - test ended, and a bank failed; cleared by the next start and by reset
   * - sts_replay
     - out
     - 1
     - 1 in every cycle from a replay's first row-operation issue to its last row-operation write-back
   * - sts_op_issue
     - out
     - 1
     - one-cycle pulse for each row operation issued
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

The in port carries valid/ready packets of 128-bit words. The first word is the low half of the host's header beat, unchanged. A load then carries two words for each payload beat (low half first), and a block carries two words for each stripe (bits 127:0 first). in_last marks the last word. The out port carries the result header word, with bits 10:8 at 0, then two words for each result stripe, low half first, with out_last on the last word. The top fills in the engine number and joins the words into beats.

A block may arrive only when the engine is idle, and the top guarantees that. The engine's memory is eight banks of 256 words of 128 bits. Row r (0 to 319) keeps its low half in bank 2(r mod 4) and its high half in bank 2(r mod 4)+1, both at word r div 4. Schedule word w (0 to 1,407, four operations) is at bank w mod 8, word 80 + w div 8. A row operation's last half-row is written at most 7 cycles after its issue when it meets no bank conflict, and the issue decision takes one cycle.
