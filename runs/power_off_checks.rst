Clamp and power-off checks on the final top
===========================================

The six engines sit on VDDS, which the board switches off, and every engine output reaches the
top through an AND clamp in its spine station (doc/power_domains.rst). While a station's clamp
flop holds 0 and test_mode is 0, its 143 clamp outputs must be 0 whatever the engine drives.
These checks were run on the final netlist of the top's sign-off run top-s4
(``build/snap/top-s4/layout/final.v``, written by the sign-off export, so without fill and tap
cells), with the engine of run engine-s4. That top was laid out before the egress output stage
(commit 25dd37a), which changes nothing near the clamps.

.. list-table::
   :header-rows: 1

   * - Check
     - Run on
     - Result
   * - clamp netlist check
     - top-s4 final netlist
     - pass
   * - four-state run, clamps on, engine outputs unknown
     - top-s4 final netlist; RTL at 25dd37a
     - pass on both
   * - power-down and power-up, rst_n in each sequencer state (test=power, seed 6)
     - RTL at c40a0bd and 25dd37a; top-s4 and engine-s4 final netlists
     - pass, except from an all-unknown start on the netlists
   * - MBIST, then a block and a reload (test=mbist, seed 1)
     - RTL at c40a0bd and 25dd37a; top-s4 and engine-s4 final netlists
     - pass
   * - off-mode timing
     - sign-off run top-s4
     - setup met, hold missed at the egress port as in func
   * - each check failing once on a bad input
     - broken copies of the top-s4 netlist and of the station RTL
     - every copy failed

The checks run from ``tools/xprop.mk``. ``POWER_OFF_NETLIST`` names the netlist (default: the
flow's ``6_final.v``) and ``POWER_OFF_BUILD`` the results folder (default ``build/power_off``):

.. code-block:: make

   make -f tools/xprop.mk power-off-checks POWER_OFF_NETLIST=build/snap/top-s4/layout/final.v
   make -f tools/xprop.mk clamp-check-break xprop-clamp-netlist-break POWER_OFF_NETLIST=...
   make -f tools/xprop.mk xprop-clamp xprop-clamp-break XPROP_BUILD=build/power_off/xprop_rtl

Clamp netlist check
-------------------

``scripts/check_clamps.py`` follows every engine output net of the netlist and passes it only if
each of its loads is pin A or B of an AND cell whose other pin is, through buffers and inverters
of even count, the OR of a clamp flop and test_mode. Two rules were added for this record. The
check now takes the list of engine outputs that the top may leave unread (``--unloaded``, here
sts_sched_valid alone) and fails on any other unloaded output, because a netlist that cut an
output from its clamp and fed the clamp from elsewhere used to pass with that output counted as
unloaded. It also fails when one engine's clamps follow more than one clamp flop, or when two
engines share one, because each station powers its own engine down.

.. code-block:: text

   u_engine0: 143 outputs, 142 clamped, 0 unclamped, 1 unloaded, clamp flop g_station[0].u_station.clamp_q$_SDFF_PP0_
     unloaded: sts_sched_valid
   ...
   u_engine5: 143 outputs, 142 clamped, 0 unclamped, 1 unloaded, clamp flop g_station[5].u_station.clamp_q$_SDFF_PP0_
     unloaded: sts_sched_valid
   nets: 858 engine output nets, 852 clamps, 898 clamp output and enable nets written to build/power_off/clamps/nets.txt
   CLAMP CHECK PASS: 6 of 6 engines clamped

The run takes about 12 s. Its nets file lists the 858 engine output nets and the 898 nets that
must hold 0 while the clamps are on (852 clamp outputs and 46 enable nets, the OR outputs and
their buffers). The four-state run reads it.

Four-state run with the clamps on
---------------------------------

The bench ``tb/xprop/xprop_clamp_tb.sv`` holds pmu_vdds_ack at 0, so after reset the sequencer
powers up into UP_WAIT and stays there with every clamp on. Each engine is the stand-in
``tb/xprop/fec_engine_unknown.sv``, which drives X on every output. The bench offers a header at
ingress, reads every register, writes each command and reads every register again, then idles
for 2,000 cycles. It checks every output port each cycle, and at the end it reads STATUS, which
must show UP_WAIT with the clamps on, pmu_vdds_req at 1 and the acknowledge at 0.

For the netlist the bench is built with ``XPROP_NETLIST``, which leaves out its checks of RTL
signals and dumps only the netlist's own nets, and the kit's cell models run without timing.
Registers start at a stored 0, as in the RTL run, so the engines are the only unknown source.
``tb/xprop/check_unknown.py`` then reads the VCD from the end of reset on. It fails on any
unknown net of the top other than the engine output nets, on any of the 898 clamp output and
enable nets that is not 0, on an engine output net that is not wholly unknown at the end, and on
a listed net that the VCD lacks. Each of the 13,326 registers of the netlist drives a net of the
top, so the net check covers the registers. The RTL run uses the same checker with patterns in
``tb/xprop/clamp_check.args``, which now also hold every clamp output and enable at 0.

.. list-table::
   :header-rows: 1

   * - Design
     - Bench
     - VCD check
   * - top-s4 final netlist
     - 4,915 clk cycles checked, STATUS 00000071
     - 68,193 signals (68,484 bits) from 40,470 ps, 858 engine output nets, 898 held at 0,
       0 unknown, 0 not 0
   * - RTL at 25dd37a
     - 4,915 clk cycles checked, STATUS 00000071
     - 1,768 signals (22,517 bits) from 40,470 ps, 961 boundary nets, 906 held at 0, 0 unknown,
       0 not 0

The clamped values therefore equal those of doc/power_domains.rst: every clamp output is 0 for
the whole run, and so are the clamp enables. The netlist run takes about 25 s.

We also ran the netlist bench once with every register starting at a stored 1, which puts the
six clamp flops at 1 until the reset reaches them. X then enters during the reset window and
stays in registers that no reset clears: 7,275 nets were unknown after reset, among them
m_axis_tdata, m_axis_tlast and scan_out[26:24]. The clamps hold only once rst_n has been applied
with clk running, so nothing guarantees them between VDD power-on and the first reset. That is
outside the four-state check, which assumes clamps on, but it belongs in the integration notes.

As a preview, the same targets were run on a copy of the flow's ``6_final.v`` of the top being
laid out with the egress output stage (SHA-256 3c75b80f..., taken at 21:40). Both passed: 142
clamped outputs an engine, 895 clamp output and enable nets, and 68,657 signals with no unknown
and none not 0. That layout is not signed off.

Power sequence and MBIST in the testbench
-----------------------------------------

test=power (seed 6) powers down right after a block is dealt, gives commands that do not apply,
powers up with the states in order, reloads, and applies rst_n in each of the nine sequencer
states, each followed by a power-up, a block (status 1) and a reload. test=mbist (seed 1) loads,
runs MBIST, sends a block (status 1), reloads and sends it again, then runs MBIST against
traffic. Both ran from the RTL of commit c40a0bd, which top-s4 was built from, and of 25dd37a,
with the testbench of the same commit, and then on the top-s4 and engine-s4 final netlists with
the kit's cell models and the SRAM model, without timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Design and start
     - Result
   * - test=power
     - RTL, c40a0bd and 25dd37a
     - BENCH PASS, 12,963 cycles, 25 result packets, rst_n in states 0 to 8
   * - test=mbist
     - RTL, c40a0bd and 25dd37a
     - BENCH PASS, 17,219 cycles, 12 result packets
   * - test=power
     - netlists, random start states 1 and 2
     - BENCH PASS, 12,963 cycles
   * - test=mbist
     - netlists, random start states 1 and 2
     - BENCH PASS, 17,219 cycles
   * - test=power
     - netlists, every register unknown at start
     - BENCH FAIL at 40 ns, ``scan_out is unknown``

The state 7 (DOWN_CLAMP) reset needed a second try, which the bench does by itself
(``note: state 7 ended before the reset; trying again``). Sign-off run top-s4 also passed both
runs in its own gate-level simulation of the final netlist from four start states (gatesim
final/test=power,seed=6 and final/test=mbist, "passes from seed1, seed2, seed3, ones").

The failure from an all-unknown start is the top's own scan chains. Their last flops have no
reset, so scan_out stays unknown after rst_n, and the bench checks every output after reset. The
RTL ties scan_out, so the RTL reset run cannot see this.

The testbench lacks some pieces of these sequences, and the bench's owner has them:

* After rst_n it waits for RUN and never reads STATUS before the power-up, so the restart in
  DOWN_WAIT with the clamps on and the request at 0 is not seen at the registers.
* The target state of a reset is confirmed for every state but UP_RESET and UP_RELEASE, which
  are reached by waiting a number of cycles after pmu_vdds_ack rises. A sequencer with other
  state lengths would be reset in another state without a message.
* Each state gets one reset at one point. A reset in the cycle that pmu_vdds_ack falls in
  DOWN_WAIT is not tried.

Off-mode timing
---------------

In mode off, ``constraints/fec_top.sdc`` holds scan_en and test_mode at 0 and sets case analysis
on the output of each of the six clamp flops (``g_station[e].u_station.clamp_q$_SDFF_PP0_/QN`` at
1, a stored 0 on the inverting output). Every clamp enable is then 0 and every clamp output a
constant, so the timer carries no path from an engine output through a clamp. The SDC stops if it finds other than six
clamp flops. Figures from run top-s4 (``build/snap/top-s4/report.json`` and
``timing/off/*/``), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Failing hold endpoints
     - Output setup
     - Output hold
   * - SS
     - +5.1
     - -6.4
     - 42 of 26,636
     - +52.7
     - +162.7
   * - TT
     - +106.8
     - -9.5
     - 67 of 26,636
     - +163.6
     - +109.1
   * - FF
     - +156.0
     - -9.6
     - 255 of 26,636
     - +223.5
     - +75.0

These equal the func figures, because the worst paths are port paths away from the clamps. Every
hold miss is m_axis_tready into the egress port registers, which the egress output stage
addresses (fec_top:slack in signoff/pending). Mode off times 26,636 endpoints against 27,469 in
func. Slew, capacitance, clock and constraint checks of mode off all passed in that run.

Bad inputs
----------

``tb/xprop/netlist.py break`` writes each broken copy of the netlist under
``build/power_off/broken``. The break targets pass only when every copy fails with exit 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Printed
   * - clamp of u_engine2.sts_busy removed, its output net joined to the engine net
     - clamp check
     - ``u_engine2.sts_busy: net _013473_ loads _073902_ (AND2x2_ASAP7_75t_R) pin B: enable is
       driven by g_station[2].u_station.rst_n$_DFF_P_ (SDFHx4_ASAP7_75t_L), not an OR cell``
   * - clamp of u_engine4.out_valid with its enable tied to 1
     - clamp check
     - ``u_engine4.out_valid: net _013758_ loads ...u_clamp_out.g_bit[128].u_and (AND2x2_ASAP7_75t_R)
       pin A with no enable net``
   * - clamp of u_engine1.sts_busy enabled by station 3
     - clamp check
     - ``u_engine1 has its clamps on 2 clamp flops`` and ``clamp flop
       g_station[3].u_station.clamp_q$_SDFF_PP0_ holds the clamps of u_engine1, u_engine3``
   * - the first copy above
     - four-state run, netlist
     - ``19 unknown, 1 not 0``, first ``_044279_ unknown at 40470 ps`` and ``_044279_ not 0``
   * - the second copy above
     - four-state run, netlist
     - bench: ``m_axis_tvalid or m_axis_tlast unknown``, ``m_axis_tdata unknown``; VCD:
       ``3337 unknown, 1 not 0``
   * - station RTL with the status clamps passing (``.pass(1'b1)``)
     - four-state run, RTL
     - bench: ``engine status chain unknown``; VCD: ``118 unknown, 60 not 0``, first
       ``busy_chain``

In the first four-state copy no output port turned unknown, only the status nets behind the
station, so there the VCD check alone found the fault. The station-swap copy is not run in the
four-state run, because every clamp is on there and a swapped enable changes nothing.

Not run and open
----------------

* The flow's own stage checks (``TOP_CLAMP_CHECK`` in flow/top.mk) do not yet pass
  ``--unloaded sts_sched_valid``, so they still count any unloaded output as harmless.
* The clamp check reads connectivity only. It cannot see whether a clamp cell sits on VDD, and
  the clamps are ordinary AND cells whose A input floats while VDDS is off.
* The off mode was not timed flat across the engines for top-s4. The last flat run (top-s1 with
  engine-s2, runs/own_checks.rst) found no path out of the engines in mode off.
* The netlist runs are zero-delay. No run covers the timing of the clamp enable against a falling
  VDDS.
* MBIST with a stuck cell (test=mbist_fault) was not rerun here. Sign-off run top-s4 passed it on
  RTL and on the final netlist.
