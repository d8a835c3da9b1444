Integration notes
=================

fec_top is one hard block of about 1,440 by 180 um. It sits between neighbours on both long
edges, so every port is on the west or the east edge. The engines are hardened partitions inside
it and are not seen from outside.

Timing at the boundary
----------------------

The block has two functional clocks, which are asynchronous to each other, and a test mode in
which both clock ports run at the shift rate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func and off
     - Period in shift
   * - core clock
     - clk
     - 709 ps (1.41 GHz)
     - 10 ns
   * - APB clock
     - pclk
     - 5 ns (200 MHz)
     - 10 ns

In shift the tester drives clk and pclk with one waveform, so the two are timed together there.
The mode off is the top alone with every engine clamp on. It is timed at the functional periods
and places no extra demand on a neighbour.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the block. An input must be valid that long before the capture
edge at the block's port registers, and an output is valid no later than that long before the
neighbour's capture edge. Every budget applies at the slow corner with the setup uncertainty of
25 ps and the 5% derates, and the hold side of each is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget in and out
   * - ingress
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready
     - west
     - clk
     - 280 ps
   * - egress
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - clk
     - 320 ps
   * - APB
     - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
     - west
     - pclk
     - 2.5 ns
   * - scan
     - scan_in (west), scan_out (east)
     - both
     - clk in shift
     - 2.5 ns, shift only

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to see 10 fF.

The budgets count from the mean arrival of the clock at the block's own port registers, not from
the clk or pclk pin. The clock tree is balanced from the middle of the spine to both ends, so that
arrival lies some hundreds of picoseconds after the pin, and a neighbour must clock the registers
that face these ports with the same latency. As an example, an ingress beat launched by a
neighbour register that is clocked in phase with the clk pin would reach the block that much
early, which eats into hold, while egress data would reach the neighbour that much late.

.. list-table:: Clock latency from the pin to the mean arrival at the port registers
   :header-rows: 1

   * - Clock
     - Slow (SS, 0.63 V, 100 C)
     - Typical (TT)
     - Fast (FF)
   * - clk
     - 918 ps
     - 707 ps
     - 587 ps
   * - pclk
     - 58 ps
     - 42 ps
     - 33 ps

The figures come from the top's sign-off run top-s3 (runs/top_signoff.rst), timed with the
extracted parasitics of each corner, where the port registers of both ends lay within 30.2 ps of
that mean at the slow corner. The top still misses hold by up to 9.4 ps at its egress port, so a
later layout can move these figures by a few picoseconds.

Asynchronous ports
~~~~~~~~~~~~~~~~~~

rst_n, presetn and pmu_vdds_ack have no timing relation to any clock. Each enters two-flop
synchronizers, and the block bounds its inner wire to them by one period of the clock that takes
it (709 ps for rst_n and pmu_vdds_ack, 5 ns for presetn). rst_n is taken by one synchronizer at the west
end, which passes the reset along the spine one station a cycle. The minimum length of each reset is given in the interface specification.

pmu_vdds_req leaves the block within 709 ps of the edge that sets the request flop, and the power
controller samples it without a clock. During test it is held at 1 by test_mode.

Between pclk and clk the APB bridge passes each access by a four-phase request and acknowledge
with held data, so nothing in the neighbour's timing depends on the phase of the two clocks.
