Power domains
=============

The encoder has two power domains at one voltage (0.7 V nominal, 0.63 V at the slow corner).
The top level's own logic is always on, and the six engines sit on a rail that the board
regulator switches off when the head-end idles. ``upf/fec_top.upf`` holds this intent in
IEEE 1801 (UPF 2.0) form.

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
     - Switched
   * - PD_TOP
     - VDD, VSS
     - fec_top: streams, dispatcher, spine stations with the clamps, registers, sequencer
     - never
   * - PD_ENGINE
     - VDDS, VSS
     - u_engine0 to u_engine5
     - by the board, through the supply handshake

VDD, VDDS and VSS are supply ports of fec_top. The hardened engine calls its own rail VDD, so
at the top each engine's VDD pin joins VDDS and its VSS pin joins VSS. No level shifters are
needed, because both rails have the same voltage.

Isolation
---------

Every engine output passes a clamp in the spine station under that engine before anything in
the top reads it. A clamp is one kit AND cell (AND2x2_ASAP7_75t_R, instantiated by
``fec_clamp``) with the engine output on A and the station's clamp enable on B. The enable is the
station's always-on clamp flop ORed with test_mode (OR2x2_ASAP7_75t_R, ``fec_or_cell``), so the
clamps pass data while the flop is 1 or while test_mode is 1, and hold the outputs at 0
otherwise. Every engine output is inactive at 0, so no output needs an OR clamp.

.. list-table::
   :header-rows: 1

   * - Engine outputs
     - Bits
     - Clamp instance in the station
   * - out_data, out_valid, out_last
     - 130
     - u_clamp_out
   * - in_ready
     - 1
     - u_clamp_in_ready
   * - sts_busy, sts_done, sts_sched_valid, sts_error, sts_mbist_done, sts_mbist_fail, sts_replay, sts_op_issue
     - 8
     - u_clamp_status
   * - scan_out
     - 4
     - u_clamp_scan

That is 143 clamps for each engine and 858 in all. The top does not read sts_sched_valid,
because the dispatcher keeps its own scoreboard, so synthesis removes that clamp and its status
flop and the engine pin is left open. An open pin loads nothing in the top, which is why the
netlist check counts it as unloaded rather than unclamped.

The UPF gives one isolation strategy for each engine (ISO_ENGINE0 to ISO_ENGINE5), because each
station has its own enable: outputs only, clamp value 0, isolation supply VDD, location parent,
isolation signal ``g_station[e]/u_station/clamp_open`` with sense low. The cells already exist
in the RTL, so no step of the flow inserts isolation from the UPF. The router must still leave
the engine output nets alone, because a buffer between an engine pin and its clamp would sit on
VDD with a floating input while VDDS is off.

Supply handshake
----------------

The top asks for VDDS and the chip's power controller answers when the rail is up.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - pmu_vdds_req
     - out
     - 1 while the top wants VDDS; the sequencer's request flop ORed with test_mode
   * - pmu_vdds_ack
     - in
     - 1 only while VDDS is fully on; synchronized to clk, so each edge is seen two or three cycles late

In the UPF this pair is the control of a power switch SW_VDDS on PD_ENGINE, with the request as
its control port and the acknowledge as its ack port. The switch is the board regulator, so it
maps to no cell on the die.

Power states
------------

The power state table has two states. In RUN both rails are on. In ENGINES_OFF VDD is on and
VDDS is off. The sequencer moves between them as the interface document describes, and the
table below gives what it holds in each of its states.

.. list-table::
   :header-rows: 1

   * - Sequencer state
     - pmu_vdds_req
     - Clamps
     - Engine reset
     - VDDS may be off
   * - OFF, DOWN_WAIT
     - 0
     - on
     - asserted
     - yes
   * - UP_WAIT
     - 1
     - on
     - asserted
     - yes, until pmu_vdds_ack rises
   * - UP_RESET, UP_RELEASE
     - 1
     - on
     - asserted, then released
     - no
   * - RUN, STOP, MBIST
     - 1
     - off
     - released
     - no
   * - DOWN_CLAMP
     - 1
     - on
     - asserted
     - no

The clamps are on in every state in which VDDS may be off, and they close one state before
the request drops. After rst_n the sequencer starts in DOWN_WAIT, so a reset in the middle of a
power-down never opens the clamps on a falling rail. While test_mode is 1 the clamps are open
and pmu_vdds_req is 1, so scan shifts engine chains through the top and never drops the supply.

Checks
------

Two checks of our own cover the boundary, and ``runs/own_checks.rst`` records their results.

* ``scripts/check_clamps.py`` reads the top's gate-level netlist, with the engines as black
  boxes, and shows that every net driven by an engine output reaches the top only through the A
  or B pin of an AND clamp whose other pin is the OR of a clamp flop and test_mode.
* The four-state runs in ``tb/xprop`` hold the clamps on with every engine output unknown and
  show that no top signal outside the engine-side nets becomes unknown. Two more runs start
  from an unknown state and apply the shortest resets (rst_n for 4 clk cycles and presetn for 4
  pclk cycles at the top, rst_n for 16 cycles at an engine) and show that no control output is
  unknown afterwards.
