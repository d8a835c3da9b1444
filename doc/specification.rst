Starnberg-FEC specification
===========================

Starnberg-FEC is a RaptorQ (RFC 6330) systematic source-block encoder for a broadcast head-end and CDN origin chip. It takes source blocks split into 32-byte sub-symbol stripes and returns their intermediate symbols. The block runs at 1.41 GHz in ASAP7 and holds about 303,000 cells and 48 SRAM macros.

The chip holds no matrix logic. Host software compiles, for each extended source-block size K', the Gaussian elimination that solves the constraint matrix A of RFC 6330 section 5.3.3.4.2 into a list of GF(256) row operations, the schedule. The block loads a schedule once, takes the K' source stripes of a block, replays the schedule over them in SRAM and returns the L intermediate stripes. A stripe is one 256-bit beat on the block's streams and two 128-bit words inside an engine.

The ports, packets, registers and outcomes are in the interface document (interface.rst). The reference model and the schedule compiler are described in model.rst, and the protocol models in protocol_models.rst.

Partitions
----------

Six identical engines (fec_engine, instances u_engine0 to u_engine5) do the replay. They are hardened blocks on the switched supply VDDS. The always-on top level (fec_top) holds the two streams, the dispatcher, the APB register file, the power sequencer and the isolation clamps, on VDD.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells planned
     - Signal layers
     - Supply
   * - fec_engine
     - six copies of one hardened block
     - 46,000 each
     - M1 to M6
     - VDDS and VSS, own grid to M7 with pins on M7
   * - fec_top
     - one
     - 27,000 of its own
     - M1 to M7
     - VDD in the spine, M8 and M9 grids for VDD, VDDS and VSS

Data flow
---------

A host packet on the ingress stream starts with a header beat and ends with tlast. A schedule load carries K', L, the operation count and an engine mask, and a source block carries a tag, K' and its stripes.

The dispatcher keeps its own scoreboard of the engines: the K' that each holds, whether that schedule is valid, and whether the engine is busy. Engine status is many cycles old by the time it reaches the west end, so the dispatcher never decides on it. It sets an entry in the cycle it sends a load or deals a block, and only the engine's done event clears busy. An engine sends that event after writing the last schedule word of a load, and after the last output word of a block has left it. Loads set busy for this reason: a power-down or an MBIST start that came during a load would otherwise see an idle engine while the load's tail is still in the spine.

A load waits until every engine in its mask is idle and then goes to all of them. A block goes to the lowest-numbered idle engine whose valid schedule is for the block's K'. A block for which no engine holds a valid schedule is consumed and dropped, its tag is logged, and a header-only packet with status 1 is returned in its place. This avoids a head-of-line deadlock behind a block that can never be dealt. The dispatcher also counts outstanding packets: up when a block is dealt or a status-1 packet is queued, and down when egress sends a packet's last beat.

Each engine returns its L intermediate stripes as one packet, led by a header that repeats the tag and K'. An arbiter at the east end grants the egress stream to one ready station at a time for a whole packet, so packets never interleave. Packets leave in completion order, so short blocks don't wait behind a long one.

Engine
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - loader
     - writes stripes and schedule words from the 128-bit input port into the banks, and zero-fills the constraint and padding rows
   * - fetch
     - streams schedule words (four operations each) from the banks into a 16-entry window
   * - issue
     - picks in one cycle the oldest window entry with no row hazard, a free unit and free banks, and updates the hazard and bank state in the same cycle
   * - row-operation units
     - ROW_UNITS units of 16 GF(256) byte lanes, field polynomial x^8+x^4+x^3+x^2+1
   * - bank crossbar
     - 128-bit read and write paths between the eight banks and the units, fetch, loader and drain
   * - drain
     - reads result rows in the order of the schedule's EMITs, through a buffer sized for the read latency, and sends them on the 128-bit output port
   * - MBIST
     - March C- test of all eight banks, started and read from the top

**Memory.** Each engine has eight single-port banks (fakeram_256x128, 256 words of 128 bits, 32 KB in all). Row r (0 to 319) keeps its low half in bank 2(r mod 4) and its high half in bank 2(r mod 4)+1, both at word r div 4, so rows take words 0 to 79 of every bank. Schedule word w (0 to 1,407) is at bank w mod 8, word 80 + w div 8, so the schedule has the remaining 176 words of each bank. One word holds four operations, so a schedule has at most 1,408 x 4 = 5,632 operations with its EMITs. A block's source stripe i goes to row S+H+i, where S+H = L - K'. The loader writes zeros into the S+H constraint rows and the padding rows in the cycles before and after the stripes arrive. It can write four rows a cycle because a row's two halves lie in two banks and four consecutive rows cover all eight.

**Row-operation pipeline.** Each unit has one 128-bit read port and one 128-bit write port on the crossbar. A SCALE_ADD reads four half-rows and writes two, so a unit takes one operation every four cycles and an engine with U units peaks at U/4 operations a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Work
   * - 0
     - issue decision, operation registered into the unit
   * - 1
     - address of src low through the address crossbar, bank samples
   * - 2
     - src low read data into the unit register, address of src high
   * - 3
     - src low times c in the GF lanes, src high captured, address of dst low
   * - 4
     - src high times c, dst low captured, address of dst high
   * - 5
     - dst low from the unit register, src high product delayed, dst high captured
   * - 6
     - dst low XOR product through the write crossbar, bank writes dst low
   * - 7
     - bank writes dst high

The last half is written seven cycles after issue, which is the bound. Every word read from a bank is registered in the unit before it is used, so the slowest stage starts at the register after the crossbar and not at the SRAM output. That register took the spare cycle of the bound, because the routed engine missed the read stage by 33 ps (run engine-s2, ``runs/engine_signoff.rst``). An operation reserves bank(src low) at cycle 1, bank(src high) at 2, bank(dst low) at 3 and 6 and bank(dst high) at 4 and 7. SCALE uses the dst slots, XOR all of them, and an EMIT reads dst low at 3 and dst high at 4.

**Issue loop.** Hazards among window entries (read-after-write, write-after-read and write-after-write on rows) are computed when an entry enters the window and kept as a 16 by 16 dependency matrix. An EMIT depends on every older EMIT, so that results leave in schedule order, and it takes every older row operation as a producer, whatever its row, so that it issues only after all of them have written back. When an entry issues, each dependant whose hazard is on the row that it writes gets a countdown to its last write. An EMIT writes no row, so the EMITs behind it wait only for its issue. An entry that enters the window after its producer has issued is compared with the in-flight table, which holds the destination row and remaining write time of every row operation issued in the last seven cycles, and its countdown starts at the largest match (for an EMIT, every entry matches). An entry that enters in the same cycle as its producer issues is compared with that operation too, and takes the full countdown. A countdown is only ever loaded with the larger of its current and new value. The bank state is an 8 by 7 reservation table that shifts every cycle, one column for each of the cycles 1 to 7 after issue.

In one cycle the issue unit finds the ready entries, picks the oldest, merges its slots into the table and starts its dependants' countdowns. An entry is ready when it has no older unissued dependency, its countdown is zero, a unit is free (for an EMIT, the drain buffer has room for its two words), and its bank slots don't overlap the table. Because table and countdowns change in the same cycle, the operation issued in the previous cycle is always seen. Fetch takes a bank only in a cycle that no issued operation has reserved.

**Schedule rules.** The host's compiler orders the operations to hide the write-back latency, so that an engine with U units sustains at least U/8 operations a cycle on the largest schedule. Every EMIT comes after the schedule's last row operation. An engine that starts emitting early would hold egress for a whole packet while its row operations go on, and the other engines' EMITs would back up behind it. With the EMITs last, a granted packet streams at one stripe every two cycles. The hardware does not rely on the compiler's order for correctness.

Top
---

The spine is a pipeline along the south edge from west to east. Both 256-bit streams flow east in it: ingress enters on the west edge and passes one station for each engine, and egress collects engine output at each station and leaves on the east edge. Each station has a register stage for both streams, the 256-to-128 and 128-to-256 converters of its engine, the clamps and clamp flop of that engine, and the register stage of the engine's status. Stations are about 240 um apart, so no stream wire crosses more than one engine pitch in a cycle. Status and control travel the spine in both directions through the same stations. The synchronized core reset travels east too, one station a cycle, and each station resets on its own copy. Words to an engine leave from a one-word buffer in the station whose output register is the only load of the engine's in_ready, so that in_ready reaches its registers in the first half of the cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Clock
   * - ingress port, header parse, dispatcher
     - west end
     - clk
   * - spine stations 0 to 5
     - under each engine
     - clk
   * - egress arbiter and port
     - east end
     - clk
   * - APB bridge and register file
     - west end
     - pclk and clk
   * - power sequencer and pmu_vdds_ack synchronizer
     - west end
     - clk

**APB.** The register file lives in the clk domain. The APB bridge carries each access across with a four-phase request and acknowledge, with the address and data held in registers that change only while the handshake is idle. Every value that crosses is therefore held data qualified by a synchronized control bit. An access takes three to eight pclk cycles at the rated clocks, which is ample for configuration and status.

**Power sequencing.** Power-down is requested over APB. The sequencer stops dealing, waits until the scoreboard shows every engine idle, the outstanding count is zero and one spine round trip (32 cycles) has passed, turns the clamps on and asserts the engine reset, waits one more round trip so that the clamp command has passed the last station, then drops pmu_vdds_req and waits for pmu_vdds_ack to fall. Power-up raises the request, waits for the acknowledge, holds the engine reset for 16 cycles, releases it, waits one round trip, turns the clamps off and marks every schedule invalid. Blocks are then answered with status 1 until a schedule is loaded.

The sequencer resets into the waiting state of power-down, with the clamps on, the engine reset asserted and the request low, and powers up by itself once the acknowledge is low. A reset in the middle of a power-down therefore never opens the clamps while the controller is still switching VDDS off. A reset that found the sequencer in the running state would otherwise raise the request again, take the old acknowledge for a good supply and open the clamps on a collapsing rail.

**Isolation.** The clamps are ordinary AND cells of the kit on every engine output, scan outputs included, each driven by the always-on clamp flop of its station through an OR cell that opens the clamp while test_mode is 1. All engine outputs have 0 as their inactive level, so no OR clamp is needed. pmu_vdds_req is the request flop ORed with test_mode. Scan then passes engine data, and shifting never drops the supply request.

**MBIST** is started only through the same stop-and-idle path. When it ends every schedule is marked invalid in the engines and in the dispatcher, because the March test overwrites the schedule words.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func, off
     - shift
   * - clk
     - clk
     - 0.709 ns (1.41 GHz)
     - 10 ns
   * - pclk
     - pclk
     - 5.0 ns (200 MHz), asynchronous to clk
     - 10 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - What is timed
   * - func
     - everything, with scan_en and test_mode at 0
   * - off
     - the top alone, with every clamp on by case analysis on the clamp flops
   * - shift
     - scan shift at 100 MHz on both clock ports, with scan_en and test_mode at 1

The engine level has the modes func and shift. Resets are synchronous inside the design. rst_n and presetn pass through two-stage reset synchronizers, and each engine takes a synchronous rst_n from the sequencer. Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. Derates are 5% early and late, plus 10% on the SRAMs, whose Liberty is typical only.

The minimum reset length is four cycles of the reset's own clock. The synchronizer samples the raw reset on two edges, so a reset shorter than two cycles can be missed, and two more give margin for the input's timing. Four cycles are enough for the rest, because every flop has a synchronous reset and clears in one cycle of the synchronized reset. The engine reset is not an input: the sequencer holds it for 16 cycles in every power-up, which covers the spine delay to the farthest engine (7 cycles) with margin. A handshake between the clocks needs no longer reset, because each side of the APB bridge waits for the other side's handshake to end before it starts a new one.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
   * - ingress (s_axis_*)
     - west
     - clk
     - 280 ps in and out
   * - egress (m_axis_*)
     - east
     - clk
     - 320 ps in and out
   * - APB (apb_*)
     - west
     - pclk
     - 2.5 ns in and out
   * - power handshake (pmu_*)
     - west
     - asynchronous
     - synchronizer
   * - clocks, resets
     - west
     -
     -
   * - scan_en, test_mode, scan_in
     - west
     - shift
     -
   * - scan_out
     - east
     - shift
     -

The mission gives one budget for each stream. We apply it to both directions of that interface, so s_axis_tready must leave within 280 ps of the period's end and m_axis_tready arrives 320 ps into it. Both are registered at the port, and the streams need two-entry skid buffers because of it. Budgets count from the clock's mean arrival at the port registers. The balanced tree puts that arrival several hundred picoseconds after the clk pin, and a neighbour clocked in phase with the pin would see the egress data late and could break hold on ingress. The integration notes give that latency per corner, and a neighbour must clock its registers with it.

The engine's ports are all registered inside the engine, so the partition budgets are half the period on each side.

Floorplan
---------

The outline is about 1,440 by 180 um (8:1), with neighbours on both long edges and no ports there. The six engines sit in one row along the north side, about 225 by 128 um each, with channels of at most 12 um. The spine is the south strip, about 48 um high, under the single VDD bump row. Ingress, APB and the power handshake enter on the west edge and egress leaves on the east edge.

The engines stand unmirrored (R0), in order from u_engine0 at the west end, so that each engine's pins face the spine with its inputs west of its outputs, as both streams flow. VDD reaches the top's cells only in the spine, so they are placed there alone. The spine's rows end four rows (1.08 um) below the engine row, and no cell of the top stands in the engine band, its channels or the margins beside it.

Inside an engine the eight SRAMs (16.72 by 84 um, pins on the west edge on M4) stand in a row along the north edge in mirrored pairs, so that each pair's pins face one shared channel. Read data leaves the lower 37 um of that edge, nearest the datapath. The crossbar and the units fill the band south of the SRAMs, sliced by byte lane. Issue and fetch sit in its centre, and the loader and drain sit at the south edge beside the ports.

The core clock enters on the west edge and runs unloaded to the middle of the spine, in repeater stages of at most 160 um (BUFx12f, on M6 and M7 at the layer's own width with four times its spacing). An unbalanced trunk along 1.4 mm would put the west and east port registers 400 to 550 ps apart, far outside sign-off's 30 ps window for port registers. From the root at the middle, each half has three branches:

* a chain to the middle of the half, which feeds the tap of each quarter of the spine; the tree builder makes a tree below each quarter tap for the stations' registers;
* a branch from the half's buffer to the region at that end of the spine, whose own tap tree clocks the stream port registers and the rest of the west or east logic, so that the port registers of each end share one small tree;
* a chain out to the far engine's clock pin, with a tap buffer beside each nearer engine's pin.

Delay buffers in front of the taps balance the trees. The engines count with their own insertion delay (270 ps at SS, the mean of the view's clock tree paths). The balance takes its target from the latest tree with the engines counted 30 ps after the top's registers, which is the far engines' own tree, and aims the other engines 5 ps after the top's registers, so that the paths into and out of the engines keep about the same hold without padding once flat timing's error on the engine views is counted. On the routed layout the delay buffers ahead of the top's six register taps are trimmed (an RVT twin, or one buffer fewer) until the mean arrival at the top's registers is within a picosecond or two of the figures that the integration notes publish. Every sink is at least 1,440 um of wire from the clk pin, as far as the east port registers are, so the tree cannot be shorter than that, and the mean arrival at the top's registers is about 710 ps at SS and 470 ps at FF (the integration notes give the figures of the released layout). Each port path loses 10% of that latency to sign-off's derate, because the port budgets count from a reference register that shares no credited clock path with the port register.

Sizes and margins
-----------------

**Throughput.** The largest schedule has about 5,600 operations. At the required U/8, an engine with four units replays it in about 11,200 cycles, or 8 us. Loading its source stripes takes two cycles a stripe through the engine port, and sending its result the same, so a block of about 100 stripes adds under 500 cycles of transfer to the replay. Six engines then keep ingress busy for a small fraction of the time, and the egress arbiter seldom makes a packet wait.

**Banks.** An operation uses at most six bank cycles, and the eight banks give eight a cycle, so banks alone would allow 1.33 operations a cycle against the units' peak of U/4 = 1 at U = 4.

**Engine area.** At 63% utilization (standard cells plus macros over the core area) and about 6,500 um2 of cells with 8 x 16.72 x 84 = 11,236 um2 of SRAM, an engine core is about 28,000 um2, for example 225 by 125 um. The eight SRAMs in a row take 134 um of the width with their channels.

**Outline.** Six engines of 225 um with five channels of 12 um take 1,410 um. The engine row (128 um) over the spine (48 um) takes 176 um. 1,440 by 180 um leaves a few microns of margin at every edge.

**Pins.** The west edge carries about 380 signal pins (259 of ingress, 81 of APB, two of the power handshake, four clocks and resets, 30 of test), and the east edge about 290. On 180 um that is one pin every 0.47 um, well above the horizontal layers' track pitch. An engine's south edge carries about 280 pins on 225 um.

**Timing.** Budgets at the slow corner, as estimated for the plan: the SRAM read stage about 545 of 709 ps (clock-to-output 218 ps plus 10% derate, the read crossbar and the capture flop), the SRAM write and address stages about 475 ps, the GF stage about 460 ps, the issue loop about 580 ps (the least margin), and a 240 um spine hop about 235 ps.

**Spine routing.** Both streams, status and control need about 800 wires along the spine, against 1,200 to 1,600 usable tracks in its 48 um on M2 to M7. The clamps and the M7 routing share this strip with the always-on grid, and it is the main source of congestion.

**IR drop.** The limit is 3% at 1.25 times the workload's power. Static drop is linear in current, so that is 2.4% at the workload's power, which is the power sign-off uses. It is shared out as 0.3% inside the engine (fed from its M7 pins) and 2.1% at the top (bumps to engine pins, and bumps to the spine's cells), because the drops of the two levels add. An engine is estimated at 40 mW, 17 mW of it SRAM (2.0 mW for each active macro on top of its Liberty power), or about 1.4 W/mm2 and 7 mW for each VDDS bump. With one source point at each bump centre, the drop would read about 4.7%. The sources are therefore points on the M9 straps under each bump's pad footprint, and the M8 and M9 meshes are dense by pitch (their straps are at most 2 um wide).

Power domains
-------------

The UPF has two domains at one voltage: PD_TOP on VDD and PD_ENGINE (the six engines) on VDDS. At the top, each engine's supply pin joins VDDS. Bumps are a 50 um array. VDDS and VSS bumps alternate over the engines, and VDD and VSS alternate in the single bump row over the spine.

Test
----

Full scan with synchronous resets. Flip-flops are swapped to scan flops after the floorplan, and chains are stitched by location after the first global placement. Each engine has four chains of its own, brought out through the top's clamps, and the top has four. No chain ends on a synchronizer's first stage. Clock gates (the kit's ICG behind a wrapper) gate each row-operation unit, the fetch unit and the bank clocks when idle, with their test enable on test_mode. Each gate's enable is ORed with its domain's reset, so a synchronous reset reaches every flop behind a gate.
