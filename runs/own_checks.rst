Power-domain boundary: clamp netlist check, four-state runs and UPF read
========================================================================

These are the project's own checks of the boundary between PD_TOP and PD_ENGINE, as run on
the RTL and netlists of the top level. Each one was also run on a broken input and seen to
fail. The broken inputs were scratch copies under ``build/checks``, and nothing in the tree was
changed for them.

Clamp netlist check
-------------------

``scripts/check_clamps.py`` was run on three netlists of fec_top, each with the six engines as
black-box instances and the slow-corner RVT and LVT Liberty of the kit for cell directions and
functions:

.. code-block:: make

   python3 scripts/check_clamps.py $(TOP_NETLIST) $(addprefix --liberty ,$(TOP_SLOW_LIBS)) \
     --engine-ports rtl/engine/fec_engine.sv --package rtl/fec_pkg.sv --engines 6

``--engine-ports`` also takes the engine's LEF view or a Verilog module with its ports.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Per engine
     - Result
   * - top synthesized for area with black-box engines (``build/checks``)
     - 46,545
     - 143 outputs, 142 clamped, 0 unclamped, 1 unloaded
     - PASS, exit 0
   * - top synthesized by the top flow (``build/fec_top/synth/fec_top.v``), engine pins from its LEF view
     - 40,047
     - 143 outputs, 142 clamped, 0 unclamped, 1 unloaded
     - PASS, exit 0
   * - top after placement (``build/fec_top/fec_top_placed.def``, written out as Verilog)
     - 60,757 (12,942 of them taps)
     - 8 to 87 clamped, 55 to 134 unclamped
     - FAIL, 650 unclamped, exit 1

The unloaded output is sts_sched_valid on every engine, which the top never reads.

The placed top fails. Placement repair has remapped most clamp cells into wider gates that
also hold the next logic stage, and has buffered engine output nets ahead of their clamps. Of
the 858 clamp AND cells of the RTL, 168 are left under their own names. Some lines of the
report:

.. code-block:: text

   u_engine0: 143 outputs, 13 clamped, 129 unclamped, 1 unloaded, clamp flop g_station[0].u_station.clamp_q$_SDFF_PP0_
     u_engine0.scan_out[3]: net _12681_ loads load_slew17037 (BUFx2_ASAP7_75t_R) pin A
     u_engine0.in_ready: net _12539_ loads remap13072 (AO21x2_ASAP7_75t_L) pin A2
   u_engine1.out_data[127]: net _13249_ loads remap13129 (AND3x1_ASAP7_75t_R) pin C
   CLAMP CHECK FAIL: 650 unclamped engine outputs

The fix belongs in the top's layout scripts: every clamp cell (``*u_clamp_*``), every clamp
gate (``*u_clamp_gate*``), the clamp flops and the nets on engine output pins must be
dont_touch from the floorplan on. The check has not yet been run on a placed or routed top
with that change.

Bad inputs, each a copy of the synthesized netlist or a small netlist written by hand:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
     - Exit
   * - one status clamp of engine 3 replaced by a buffer
     - ``u_engine3.sts_busy: net _012966_ loads ...u_clamp_status.g_bit[0].u_and (BUFx2_ASAP7_75t_R) pin A``
     - 1
   * - one scan clamp of engine 5 removed, the engine pin joined to scan_out[22]
     - ``u_engine5.scan_out[2]: net _013256_ reaches port scan_out[22]``
     - 1
   * - test_mode taken off the clamp gate of station 1
     - ``u_engine1: 143 outputs, 0 clamped, 142 unclamped``
     - 1
   * - a line of behavioural Verilog added
     - ``cannot read "@(posedge clk) stray <= 1'b0;"``
     - 2
   * - every engine instance removed
     - ``no instance of fec_engine in fec_top``
     - 2
   * - hand netlist, clamp flop read without its inverter
     - ``u_or pin A takes clamp_q inverted``
     - 1
   * - hand netlist, clamp enabled from the flop alone
     - ``enable is driven by clamp_q (DFFHQNx1_ASAP7_75t_R), not an OR cell``
     - 1
   * - hand netlist, an engine output also loading a flop
     - ``net busy loads status_q (DFFHQNx1_ASAP7_75t_R) pin D``
     - 1

Four-state runs
---------------

``make -f tools/xprop.mk xprop`` runs the three benches of ``tb/xprop`` in the simulator with
seed 1. A run passes only if the simulator exits 0 and the bench prints its summary line.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Printed
   * - clamp
     - fec_top, every engine output unknown (``fec_engine_unknown.sv``), registers starting at 0,
       pmu_vdds_ack held at 0
     - ``4879 clk cycles checked, sequencer state 1, clamps 0000000`` and, from the VCD,
       ``1690 signals (19901 bits) below xprop_clamp_tb.dut checked from 40470 ps, 961 boundary nets, 0 unknown``
   * - reset
     - fec_top with its RTL engines from an unknown state, rst_n low for 4 clk cycles and
       presetn for 4 pclk cycles
     - ``5627 clk and 795 pclk cycles checked, engines checked for 5585 cycles, state 4``
   * - engine
     - fec_engine alone from an unknown state, rst_n low for 16 cycles
     - ``2967 cycles checked, MBIST ended after 2566 cycles``

In the clamp run the bench checks every output port each cycle after reset, and the spine's
status, arbitration and egress chains, the scoreboard and the sequencer state. It also checks
that the clamps stay on and that the engine outputs really are unknown. The VCD check
(``tb/xprop/check_unknown.py``) then covers every signal of the top, flops and nets alike, but
for the boundary nets between an engine pin and its clamp. Each boundary net must be wholly
unknown at the end, so that the exclusion cannot hide top logic. The registers start at 0
because otherwise flops without a reset, which only traffic loads, would stay unknown while
the engines are off, and the engines are then the only unknown source.

In the reset run the top powers up by itself, reads every register, powers down to OFF, powers
up again and runs MBIST on all six engines (the MBIST register reads 0x3F done, no failure).
Its control outputs (s_axis_tready, m_axis_tvalid, pmu_vdds_req, scan_out, apb_pready and
apb_pslverr, and the data outputs while they are valid) and every engine output at the clamps
are checked each cycle from the end of reset. The engine run checks the same for the engine's
own outputs, checks that its status is 0 for 200 cycles after reset, and then runs MBIST.

.. list-table::
   :header-rows: 1

   * - Bad input (scratch copy of the RTL)
     - Printed
   * - clamp run, status clamps of every station passing (``.pass(1'b1)``)
     - ``ERROR: ... engine status chain unknown`` and ``117 unknown``, first ``busy_chain``
   * - clamp run, a boundary pattern widened over clamp_pass_chain
     - ``boundary net clamp_pass_chain is not wholly unknown``
   * - reset run, ingress open flag without reset
     - ``ERROR: ... s_axis_tready unknown`` (72 times)
   * - reset run, MBIST fail flag without reset
     - ``ERROR: ... engine status unknown`` and ``apb_prdata unknown``
   * - engine run, MBIST fail flag without reset
     - ``test or replay status unknown`` and ``engine not idle after reset: ... status 00000x00``

The fault of review R8 itself, a clock gate whose enable misses the reset term, was also
tried in the fetch unit and in a row-operation unit. Neither run failed. An unknown gate enable
gives an unknown gated clock, and the simulator takes its change from 0 to x as a rising edge,
so the flops behind the gate still see the reset. That fault needs the random-start
netlist simulation of R8, which these runs do not replace. A first try of the engine bench
from a random two-state start (seed 1) stopped at the crossbar's assertion at
``rtl/engine/fec_bank_crossbar.sv:87`` in the first cycle, before reset.

UPF read
--------

``upf/fec_top.upf`` was read by ``read_upf`` in an OpenROAD session on the synthesized top
netlist, linked with ``-hier`` and an empty fec_engine module. The whole file stops at its first
line, ``invalid command name "upf_version"``, because OpenROAD's reader implements only
create_power_domain, create_logic_port, create_power_switch, set_isolation,
use_interface_cell, set_domain_area, map_power_switch, set_level_shifter and
set_domain_voltage, and none of the supply commands. A copy that keeps those commands and
the options that they take read without a message, and the database then held:

.. code-block:: text

   domain PD_TOP elements {}
   domain PD_ENGINE elements {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}
   isolation ISO_ENGINE0 domain PD_ENGINE applies_to outputs clamp 0 signal g_station[0]/u_station/clamp_open sense low location parent cells {AND2x2_ASAP7_75t_R}
   power switch SW_VDDS domain PD_ENGINE

The copy left out the supply ports, nets and connections, the port states and the power state
table, upf_version, and the options -include_scope, -elements, -isolation_power_net,
-isolation_ground_net, -ack_port and -off_state. The reader does not check names: an element
changed to u_engine9 was read the same way. We therefore checked by hand that the six engine
instances and the six signals ``g_station[e].u_station.clamp_open`` exist in the RTL, in the
VCD of the clamp run. No tool here reads the file whole, so the supply and power-state parts
are unchecked.
