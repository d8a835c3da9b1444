Hand-off views
==============

``make handoff`` collects the views that chip integration needs into ``build/handoff``, from the
final layouts of both levels. It copies what the flow already wrote (both GDS files, the engine's
LEF and Liberty views, the UPF) and runs router sessions on the final DEFs for the rest: one
extraction session a level for the netlists and the SPEF, one session a corner for the top's
Liberty view (the SS one also writes the top's LEF), and one session a mode for the SDC. A last
step (``flow/handoff/check_views.py``) fails the target when a view is missing, empty, cut short
or not of its level.

.. list-table:: Where each view comes from
   :header-rows: 1

   * - View
     - Folder
     - Source
   * - GDS of fec_top with its six engines, GDS of fec_engine
     - gds/
     - the flows' own stream-out, copied; the top's flow merges the engine's GDS itself
   * - LEF of fec_engine, Liberty of fec_engine at SS, TT and FF
     - lef/, lib/
     - the engine flow's views (``make engine-views``), the ones the top was built and signed
       off with
   * - LEF of fec_top, Liberty of fec_top at SS and FF
     - lef/, lib/
     - ``write_abstract_lef`` and ``write_timing_model`` on the top's final DEF and its SPEF,
       mode func, one corner a session, from the top's SDC without its set_driving_cell lines
   * - netlists, with and without supply pins
     - netlist/
     - ``write_verilog`` from each final DEF, without taps, fill and decap cells
   * - SPEF
     - spef/
     - OpenROAD's extraction of each final DEF with the platform's RC rules and via resistances,
       as in the top's flow (``flow/top/extract.tcl``)
   * - SDC by mode (engine func and shift, top func, off and shift)
     - sdc/
     - the committed SDC read with SIGNOFF_MODE set, on the extracted layout with the SS
       libraries, and written out with ``write_sdc`` (ps and fF)
   * - UPF
     - upf/
     - upf/fec_top.upf, copied

Release 1.4.1
-------------

``make handoff`` ran in the release clone of commit f2fe2b3, right after the ``make signoff``
that signed off engine-s18 and top-s16. It found every stage built, wrote the views in 184 s,
and the last step passed with all 21 views present (532 MB):

.. code-block:: text

   gds/fec_engine.gds             82,047,224  ok
   lef/fec_engine.lef                 45,422  ok
   netlist/fec_engine.v            5,440,757  ok
   spef/fec_engine.spef          105,366,688  ok
   gds/fec_top.gds               202,068,858  ok
   lef/fec_top.lef                12,286,314  ok
   netlist/fec_top.v               8,199,254  ok
   spef/fec_top.spef             118,587,894  ok
   lib/fec_top_SS.lib              1,615,705  ok
   lib/fec_top_FF.lib              1,585,372  ok
   all views present

The top's GDS equals the final GDS byte for byte (``cmp``), and the netlist holds the 28 gates
``u_scan_gate.g_bit[N].u_and``. Both levels' views are new: the engine's come from engine-b1's
layout, the top's from top-b6's.

Release 1.4
-----------

``make handoff`` ran in the release clone of commit bb53df2, right after the ``make signoff`` that
signed off engine-s16 and top-s13. The top's views come from the top's own final database again
(build/fec_top/fec_top_final.def and .gds), since ECO 2 is folded into the flow. It found every
stage built, wrote the views in 87 s, and the last step passed with all 21 views present
(525 MB):

.. code-block:: text

   gds/fec_top.gds               201,697,690  ok
   lef/fec_top.lef                12,286,314  ok
   netlist/fec_top.v               8,289,620  ok
   spef/fec_top.spef             122,780,709  ok
   lib/fec_top_SS.lib              1,624,758  ok
   lib/fec_top_FF.lib              1,603,938  ok
   sdc/fec_top_func.sdc              325,084  ok
   sdc/fec_top_off.sdc               325,552  ok
   sdc/fec_top_shift.sdc             322,909  ok
   all views present

We checked by hand that the top's GDS is the final GDS byte for byte (``cmp``) and that the
netlist holds the 28 gates ``u_scan_gate.g_bit[N].u_and``, the 16 cells of the scan_en branch and
the port buffer scan_in_buffer_27. The engine's views are release 1.3's.

Release 1.3
-----------

``make handoff`` ran in the release clone of commit 203160c, right after the ``make signoff``
that signed off engine-s14 and eco2-s3. The top's views now come from ECO 2's final database
(``HANDOFF_TOP_DEF`` and ``HANDOFF_TOP_GDS`` default to build/fec_top_eco2/fec_top_eco2_final.def
and .gds in the Makefile) and its SDC from constraints/fec_top.sdc, which the ECO does not change.
It found every stage built, wrote the views in 167 s, and the last step passed with all 21 views
present (542 MB):

.. code-block:: text

   gds/fec_top.gds               209,179,730  ok
   lef/fec_top.lef                12,286,314  ok
   netlist/fec_top.v               9,111,156  ok
   spef/fec_top.spef             130,844,017  ok
   lib/fec_top_SS.lib              1,618,106  ok
   lib/fec_top_FF.lib              1,603,830  ok
   sdc/fec_top_func.sdc              305,802  ok
   sdc/fec_top_off.sdc               306,270  ok
   sdc/fec_top_shift.sdc             303,627  ok
   all views present

We checked three things by hand on these views: the top's GDS is ECO 2's final GDS byte for byte
(``cmp``), and the top's netlist holds the 28 gates ``u_scan_gate.g_bit[N].u_and`` and the 16
cells of the scan_en branch (``scan_en_branch_N``). The engine's views are release 1.2's. The port
comparison of handoff-t1 was not repeated on these views.

Release 1.2
-----------

``make handoff`` ran in the release clone of commit e108159, right after the ``make signoff``
that signed off engine-s12 and top-s10. The top's views come from the top's own final database
again (build/fec_top/fec_top_final.def and .gds) and its SDC from constraints/fec_top.sdc. It
found every stage built, wrote the views in about three minutes, and the last step passed with
all 21 views present (543 MB):

.. code-block:: text

   gds/fec_top.gds               209,529,132  ok
   lef/fec_top.lef                12,286,314  ok
   netlist/fec_top.v               9,125,571  ok
   spef/fec_top.spef             131,413,330  ok
   lib/fec_top_SS.lib              1,617,264  ok
   lib/fec_top_FF.lib              1,603,592  ok
   sdc/fec_top_func.sdc              324,106  ok
   sdc/fec_top_off.sdc               324,574  ok
   sdc/fec_top_shift.sdc             321,931  ok
   all views present

We checked three things by hand on these views: the top's GDS is the final GDS of top-s10 byte for
byte (``cmp``), the top's netlist holds the 28 gates ``u_scan_gate.g_bit[N].u_and``, and the func
SDC keeps only the scan_in multicycle pair (the shift SDC has none). The SDC's port budgets count
from a register near release 1.2's mean clock arrival, 710 ps at SS (doc/integration.rst). The
port comparison of handoff-t1 was not repeated on these views.

Release 1.1
-----------

``make handoff`` ran in the release clone of commit f0e2e53, right after the ``make signoff`` that
signed off engine-s10 and eco1-s1. The top's views now come from ECO 1's final database
(``HANDOFF_TOP_DEF`` and ``HANDOFF_TOP_GDS`` default to build/fec_top_eco1/fec_top_eco1_final.def and .gds) and its SDC from
the patched constraints. It found every stage built, wrote the views in 125 s, and the last step
passed with all 21 views present (532 MB):

.. code-block:: text

   gds/fec_engine.gds             77,644,674  ok
   spef/fec_engine.spef           98,237,674  ok
   gds/fec_top.gds               204,253,560  ok
   lef/fec_top.lef                12,286,314  ok
   netlist/fec_top.v               8,748,631  ok
   spef/fec_top.spef             126,495,160  ok
   lib/fec_top_SS.lib              1,607,494  ok
   lib/fec_top_FF.lib              1,581,695  ok
   sdc/fec_top_func.sdc              293,550  ok
   sdc/fec_top_off.sdc               294,018  ok
   sdc/fec_top_shift.sdc             291,375  ok
   all views present

We checked three things by hand on these views: the top's GDS is the ECO's final GDS byte for
byte (``cmp``), the top's netlist holds the 28 gates ``u_scan_gate.g_bit[N].u_and``, and the func
SDC keeps only the scan_in multicycle pair (the shift SDC has none). The engine's GDS has release 1.0's size. The port comparison of handoff-t1 was not repeated on these views.

Release 1.0
-----------

``make handoff`` ran with its stage prerequisites in the release clone of commit 1a9f2b5, right
after the ``make signoff`` that signed off engine-s7 and top-s6, so every view comes from the
signed-off layouts. It found every stage built, wrote the views in about two minutes, and the
last step passed with all 21 views present (532 MB in build/handoff):

.. code-block:: text

   gds/fec_engine.gds             77,644,674  ok
   lib/fec_engine_FF.lib             780,649  ok
   gds/fec_top.gds               204,236,932  ok
   spef/fec_top.spef             126,471,329  ok
   lib/fec_top_SS.lib              1,653,710  ok
   sdc/fec_top_shift.sdc             291,375  ok
   all views present

The port comparison below was not repeated on these views.

Run handoff-t1
--------------

The top was being laid out again after the egress port change, so the run took the engine's
final layout (the one of sign-off run engine-s4) and a copy of the top's final DEF and GDS that
the flow had written just before. That top is not signed off. The target was run with the stage
prerequisites emptied and the two top files pointed at the copy:

.. code-block:: text

   make handoff HANDOFF_STAGES= HANDOFF_TOP_DEF=build/handoff-trial/top/fec_top_final.def \
     HANDOFF_TOP_GDS=build/handoff-trial/top/fec_top_final.gds

It took 43 s with 3 threads in the last of three runs and ended with ``all views present``.
The folder held 556 MB:

.. list-table::
   :header-rows: 1

   * - File
     - fec_engine (bytes)
     - fec_top (bytes)
   * - gds/LEVEL.gds
     - 77,644,674
     - 202,324,248
   * - lef/LEVEL.lef
     - 45,422
     - 12,286,314
   * - lib/LEVEL_SS.lib
     - 771,678
     - 1,663,909
   * - lib/LEVEL_TT.lib
     - 757,287
     -
   * - lib/LEVEL_FF.lib
     - 780,649
     - 1,635,437
   * - netlist/LEVEL.v
     - 5,355,169
     - 8,782,313
   * - netlist/LEVEL.pg.v
     - 6,656,911
     - 10,865,433
   * - spef/LEVEL.spef
     - 88,376,051
     - 163,497,612
   * - sdc/LEVEL_func.sdc
     - 117,916
     - 303,789
   * - sdc/LEVEL_off.sdc
     -
     - 304,257
   * - sdc/LEVEL_shift.sdc
     - 118,200
     - 299,383
   * - upf/fec_top.upf
     -
     - 2,692

The top's LEF is large because its three supply pins carry the whole M8 and M9 grids.

The view check was seen to fail on a folder with ``lib/fec_top_FF.lib`` removed,
``sdc/fec_top_off.sdc`` emptied, the top's SPEF cut to 80 MB, one engine instance deleted from
the top's GDS, and one shape deleted from the engine's GDS:

.. code-block:: text

   gds/fec_top.gds               202,324,194  5 engines placed
   gds/fec_top.gds               202,324,248  engine shapes differ from the engine's own GDS
   spef/fec_top.spef              80,000,000  48206 nets, 48205 ends
   lib/fec_top_FF.lib                      0  missing or empty
   sdc/fec_top_off.sdc                     0  missing or empty

GDS
---

The top's flow GDS already holds the engines, because its final stage merges the engine's GDS
(ADDITIONAL_GDS), so no separate merge is needed. The check holds the ``fec_engine`` cell inside
the top to the engine's own GDS (shapes on every layer, instance count and outline) and counts
six instances of it. Note that ``fakeram_256x128`` is an empty cell in both files, because the
platform's SRAM has an abstract and no layout. The check allows that one cell, and integration
must put the memory's real layout in its place.

Parasitics
----------

The platform's RC rules hold one corner, and sign-off reads that one extraction at SS, TT and FF,
so each level has one SPEF. The first extraction ran without Liberty loaded, and the platform's
setRC.tcl then set no via resistance. Loading the SS libraries first mended that. The SPEF now
equals the flow's own ``6_final.spef`` (same total capacitance on the engine). We compared the
net totals with sign-off's parasitics of the same layouts using ``flow/handoff/compare_spef.py``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Total C, ours / sign-off (pF)
     - C per net, median ratio (5%, 95%)
     - R per net, median ratio (5%, 95%)
   * - engine-s4, no Liberty loaded
     - 109.811 / 102.408
     - 1.161 (1.041, 1.489)
     - 0.333 (0.079, 0.772)
   * - engine-s4
     - 109.811 / 102.408
     - 1.161 (1.041, 1.489)
     - 0.981 (0.972, 0.992)
   * - top-s4
     - 261.869 / 242.791
     - 1.180 (0.998, 1.465)
     - 0.985 (0.975, 0.995)
   * - top of handoff-t1, against sign-off's run on that layout
     - 249.218 / 232.788
     - 1.177 (0.999, 1.465)
     - 0.984 (0.975, 0.996)

.. list-table:: Single nets of top-s4
   :header-rows: 1

   * - Net
     - C, ours / sign-off (fF)
     - R, ours / sign-off (ohm)
   * - clk
     - 3.351 / 3.485
     - 422.1 / 426.3
   * - m_axis_tready
     - 4.369 / 4.571
     - 413.7 / 418.0
   * - s_axis_tdata[0]
     - 9.969 / 9.721
     - 1,098.4 / 1,110.0
   * - m_axis_tdata[0]
     - 9.965 / 9.666
     - 1,171.0 / 1,183.6

Resistance agrees within 2%, but the router's extraction gives most nets about 17% more
capacitance than sign-off's. Our SPEF has 31 nets more, the unread APB inputs, each a bare port
of about 0.02 fF. On top-s4 the egress outputs read slower with our SPEF than with sign-off's
(m_axis_tdata[32] setup 36.6 ps against -28.9 ps at SS, in the router's timer). Part of that can
come from the budgets' reference register, which each session picks again, and we did not
separate the two.

Constraints
-----------

The SDC of each mode is what the timer holds after reading the committed SDC, so it needs no
environment variable and no procedure file. The port budgets name the clock pin of the register
nearest the mean clock arrival, which this session picks at SS on our SPEF. We compared the
SDCs written for top-s4 and engine-s4 (``make handoff-sdc`` in build/handoff-trial) line by line
with sign-off's effective SDC of the same mode at SS, with sign-off's times scaled from ns to
ps and the reference pins masked. Every line of ours is in sign-off's, in all five modes, and
sign-off's has two more at the top, the SRAM derates, which match no cell there. The reference
registers differ between sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - clk
     - pclk
   * - handoff, top-s4 at SS
     - g_station[2].u_station.fifo[243]
     - u_apb_bridge.apb_prdata[21]
   * - sign-off top-s4, func at SS
     - g_station[5].u_station.fifo[450]
     - u_apb_bridge.apb_prdata[27]
   * - sign-off top-s4, func at FF
     - g_station[3].u_station.u_ingress_stage.out_data[142]
     - u_apb_bridge.hold_addr[3]
   * - handoff, engine-s4 at SS
     - u_issue.raw_q[5][12]
     -
   * - sign-off engine-s4, func at SS and FF
     - u_issue.depend_q[13][1] and u_fetch.arriving_bank_q[6]
     -

Port timing of the top's views
------------------------------

We wrote the top's views on top-s4 (``make handoff-views`` with HANDOFF_DIR in
build/handoff-trial) and compared their port arcs with the top's sign-off timing of that layout
through ``make handoff-ports`` (HANDOFF_PORTS_SPEF pointing at sign-off's SS.spef). It times
every stream and APB port twice in the router's timer. The first session reads sign-off's files as sign-off did (final DEF, sign-off's SS.spef, the SS
or FF libraries with the engine's views, the top's SDC in mode func). The second holds the top's
Liberty view in a wrapper netlist, with clocks that start at the view's pins, the same port
drivers, loads and uncertainties, and each budget moved by the clock arrival at the first
session's reference register. That arrival comes from the first session's reports, early and
late, and enters as HANDOFF_REFERENCE_SS and HANDOFF_REFERENCE_FF. Its early clk arrival at SS
(859.42 ps) is the one in sign-off's hold report (859.4 ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early / late (ps)
     - FF early / late (ps)
   * - clk
     - 859.42 / 977.27
     - 549.88 / 623.50
   * - pclk
     - 52.43 / 62.56
     - 30.76 / 36.21

The sign-off column is the worst slack of the endpoints whose worst path starts or ends at the
port, read from sign-off's sta.tsv. Where such an endpoint's worst path starts elsewhere, the
port's own path is not listed there, so that figure can stand above the port's worst (hold of
s_axis_tdata[0]).

.. list-table:: Setup and hold slack at the ports, top-s4, func (ps)
   :header-rows: 1

   * - Port
     - Corner
     - Sign-off
     - Router on sign-off's files
     - Liberty view
   * - s_axis_tdata[0] (in)
     - SS
     - 16.66 / 74.57
     - 16.48 / 62.27
     - -28.07 / 113.28
   * - s_axis_tready (out)
     - SS
     - 126.01 / 206.65
     - 45.21 / 125.75
     - 104.88 / 107.93
   * - m_axis_tdata[0] (out)
     - SS
     - 87.75 / 199.52
     - 71.73 / 183.61
     - 68.10 / 99.70
   * - m_axis_tready (in)
     - SS
     - 15.11 / -6.43
     - 14.66 / -12.21
     - -27.87 / 35.46
   * - apb_psel (in)
     - SS
     - 2,007.14 / 94.01
     - 2,006.78 / 93.96
     - 1,981.22 / 112.74
   * - apb_prdata[0] (out)
     - SS
     - 2,205.46 / 205.47
     - 2,201.07 / 201.08
     - 2,218.91 / 201.60
   * - s_axis_tdata[0] (in)
     - FF
     - 195.00 / 16.99
     - 194.61 / 12.87
     - 157.32 / 54.32
   * - s_axis_tready (out)
     - FF
     - 272.93 / 100.56
     - 224.06 / 51.88
     - 268.46 / 28.46
   * - m_axis_tdata[0] (out)
     - FF
     - 238.49 / 96.67
     - 201.89 / 60.20
     - 233.16 / 25.20
   * - m_axis_tready (in)
     - FF
     - 155.98 / -9.61
     - 155.54 / -12.83
     - 121.91 / 25.00
   * - apb_psel (in)
     - FF
     - 2,254.97 / 40.48
     - 2,254.81 / 40.50
     - 2,243.74 / 48.74
   * - apb_prdata[0] (out)
     - FF
     - 2,356.87 / 93.95
     - 2,354.08 / 91.29
     - 2,362.15 / 92.37

The first session follows sign-off on input setup within 0.6 ps and on input hold within
6.3 ps on the worst path of each interface (m_axis_tready at SS, -12.2 against -6.4 ps). Its
stream output slacks differ from sign-off's by 16 to 81 ps. The most likely cause is that the
procedure picks the reference register again in every session (here
g_station[5].u_station.fifo[174] for clk at SS), and with it the shared clock path that is
credited back (101.7 ps on m_axis_tdata[32] and 36.8 ps on s_axis_tready at SS). We did not read
sign-off's own credit on those paths.

Against the layout, the view reads stream input setup 34 to 46 ps tighter and stream input hold
38 to 52 ps looser, at both corners (APB inputs 8 to 26 ps). For example, m_axis_tready
must hold at SS until 826 ps after the clk pin's edge by the view, and until 869 ps by
sign-off's hold report (its required time less the path from the port, without the
uncertainty), of which 13.5 ps is the clk port's driver. These causes are known:

* The view's SDC has no set_driving_cell, so the clk port's driver (9.7 ps early, 11.7 ps late
  at SS) is not in its arcs. That is intended, since a neighbour's clock comes from its own
  tree.
* The view's clock insertion is 827 to 917 ps at SS (its min and max clock tree path), where the
  port registers of s_axis_tdata[0] see 826 to 938 ps in the layout without the driver. The
  late end is 21 ps lower, which loosens hold by as much.
* The view has no reference register, so no shared clock path is credited on its outputs, and
  its clock-to-output starts about 90 ps before the layout's late launch (m_axis_tdata[32] at
  SS). Egress output setup lands within 6 ps of the layout's at SS and 31 ps above it at FF,
  s_axis_tready's 44 to 60 ps above, and output hold 18 to 86 ps below.
* The timing model writer leaves out path exceptions with -through or -to, so the
  multicycle to scan_out and the bound on pmu_vdds_req are not in the view, which is too tight
  there.

After these, about 35 ps of input setup and 18 ps of input hold at SS were not traced to a cause.

What failed or stays open
-------------------------

* The top's views hold the boundary only to some 50 ps. At m_axis_tready the view shows 35 ps
  of hold margin at SS where sign-off misses by 6.4 ps. Integration must time the top's ports on
  its netlist, SPEF and SDC, or leave that margin on input hold when it uses the views.
* The comparison above was made with the router's extraction, about 17% above sign-off's
  capacitance. The target has since moved to OpenROAD's extraction, which sign-off also uses.
* The port comparison was made on a top that is not signed off. ``make handoff`` has since run
  with its stage prerequisites on the release layouts (above), but the comparison was not repeated
  there.
* The engine's views were reused as the engine flow wrote them, in the flow mode of its SDC
  (scan_en free), and were not compared with the engine's sign-off timing here.
* The top's views are of mode func only, and no TT view of the top is written.
