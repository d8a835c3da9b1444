Top synthesis and timing at placement
=====================================

The top was synthesized with the engines as hardened blocks, read as their provisional timing
view (``make top-synth``). That view carries the partition budget, so an engine output leaves
its pin 354.5 ps after the clock and an engine input must arrive 354.5 ps before it. Every figure
below rests on that view and on the platform's average wire RC at placement, so all of them are
estimates.

.. list-table:: Synthesized top (run top_synth1)
   :header-rows: 1

   * - Cells
     - Own cells
     - Flip-flops
     - Clock gates
     - Engines
     - Worst slack before placement
   * - 40,140
     - 40,134
     - 12,538
     - 0
     - 6
     - -144 ps (register read multiplexer, ideal wires)

The plan's estimate for the top's own cells was 27,000. The registers are 31% of the cells,
because each of the six stations holds two 256-bit stream stages, the 128-bit words to and from
its engine and a six-word result buffer.

The placed top (run top_place4, after the regions of ``runs/top_floorplan.rst``) reports:

.. code-block:: text

   worst slack max -258.44
   tns max -38876.84
   worst slack min 42.73
   Design area 173257 um^2 68% utilization.

The target at placement is a worst slack of -35 ps. These paths miss it:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Levels
     - Cause
   * - rst_n
     - u_reset_sync_east.meta
     - -258.4
     - 0 (32 buffers, 1,431 um)
     - wire across the whole block
   * - rst_n
     - g_station[5].u_station.u_reset_sync.meta
     - -153.1
     - 0 (30 buffers, 1,213 um)
     - as above
   * - u_engine0/in_ready
     - g_station[0].u_station.u_ingress_stage.out_data (260 ends)
     - -190.3
     - 6
     - engine output used before a register
   * - u_engine0/in_ready
     - g_station[0].u_station.engine_in_data (105 ends)
     - -58.3
     - 5
     - as above
   * - u_dispatcher.outstanding
     - u_dispatcher.engines_idle
     - -79.5
     - 4
     - wide AND of the scoreboard and the count, rebuffered
   * - g_station[3].u_station.read_select
     - g_station[3].u_station.sending
     - -29.8
     - 4
     - within the target

rst_n is bounded by one core period (709 ps) because the specification has m_axis_tvalid fall
two cycles after rst_n, which needs the east synchronizer to see rst_n within a cycle. At
placement the 1.43 mm wire is costed at the platform's average RC of 0.032 kohm/um. M7 has
0.0125 kohm/um, and a repeated wire on it should take about 0.57 times as long, which would meet
the bound. This can only be shown after global routing. If it does not hold there, the RTL should
carry a pipelined reset to the east end and the specification should give m_axis_tvalid's fall
in more cycles.

Each station uses its engine's in_ready before a register (``fec_station.sv``, "in_ready is the
one engine output used before a register"). It feeds send_slot, local_fire and head_ready, which
enables the 258-bit ingress stage, so the top gets 330 ps for a clamp, five gates and a 260-load
tree. Even the engine's measured view will not leave the 180 ps that the path needs. The RTL
should register in_ready at the station and send against a credit of words, so that the engine
port stays registered on both sides as the partition budget assumes.

Once the engine flow had written its own views (``build/fec_engine/views``), the stages take
them in place of the provisional ones. Run top_place5 on them (39,707 cells after synthesis of
the latest RTL) reports a worst slack of -356.8 ps and a TNS of -58,456 ps. rst_n to the east
synchronizer is again the worst path, and in_ready now leaves the engines' view 465 to 478 ps
after the ideal clock, which is the engine's insertion delay on top of its port flop. The top's
clock tree will reach each engine's clock pin earlier by that delay, so the in_ready paths must
be judged again after the tree. The RTL fix above is needed either way.

The sign-off's early run on top_place4 with the provisional views
(``signoff run signoff/fec_top.toml --early build/fec_top/fec_top_placed.def -D
engine_views=build/fec_top/provisional``) passes lock, placement, constrained, exceptions and sdc
in all three modes (SIGNOFF PARTIAL). Its first try failed sdc on the scan ports, which had no
budget in any mode, on the stream and APB ports in shift, and on the engines' derate, because
the three provisional views were alike and read as a typical view only. The scan budget and the
shift entries are now in ``signoff/fec_top.toml``, and the typical and fast views scale the
budget by the kit flop's clock-to-output delay. It notes that the multicycle paths on scan_in and
scan_out need the project's own proof or assertion.

Not run: the clock tree, routing, hold repair and any corner but the slow one. The engines' real
views did not exist yet.
