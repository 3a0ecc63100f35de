.. =============================================================================
.. late_change.rst    Late change on the signed-off base
.. =============================================================================

Late Change
===========

1. Runs
-------

The late change (Litchfield-DUC Block Specification, section 16) moves the 35
pins of the coefficient stream from the west edge to the free east span of the
north edge, and raises the port budgets of the coefficient stream to 4.0 ns and
of the video streams to 3.6 ns. It is built by ``make eco`` as a script on the
routed base database, with the constraints of ``eco/duc_eco.sdc`` and the
sign-off configuration ``signoff/duc_eco.toml``. The figures in this record
come from the runs in the table below.

=====================  =================================================================
Run                    What was run
=====================  =================================================================
precheck, second       ``make eco-timing-precheck`` on a copy of the second layout
precheck, rebuilt      the same on the base rebuilt with buf_8 SRAM leaves
base sign-off          the full sign-off of the rebuilt base whose figures stand in
                       runs/signoff.csv (29 checks passed, record open)
first try              ``make eco`` on the second layout, hold repair unbounded
late-change run        ``make eco`` on the rebuilt base, as committed
partial sign-off       ``signoff run signoff/duc_eco.toml --only frozen,placement,goals,``
                       ``slack,clocks,electrical,routing,sdc,antenna`` on the
                       late-change run
=====================  =================================================================

The prechecks and the late-change run time with the router's own timer, on
parasitics extracted with the kit's rules and scaled by 1.12 (slow) and 0.88
(fast) as sign-off scales them. On the second layout that timer read the worst
setup path (``u_residual_divider.ratio[3]`` to
``u_front_corrector.ratio_low_13[22]``) at +0.609 ns where sign-off read
+0.698 ns.

2. Base Against the New Budgets
-------------------------------

The precheck timed each base's routed DEF in functional mode with the late
change's constraints, one corner a session. No endpoint failed on either base.
Precheck, rebuilt, printed:

.. code-block:: text

   check  corner  worst ns  failing   total ns
   setup  slow      0.489        0      0.000
   hold   slow      0.179        0      0.000
   setup  fast      2.162        0      0.000
   hold   fast      0.040        0      0.000

Precheck, second, gave +0.609, +0.175, +2.190 and +0.042 ns in the same order,
also with no failing endpoint. The worst setup path of the rebuilt base is
``coef_tdata[2]`` into ``u_coef_writer.tdata_q[2]``, which still runs along the
band through two inverters. The raised budgets therefore need no repair on the
base, and the work of the change is the pin move and the hold of the
coefficient registers once their paths are short.

3. Script
---------

The script reads the base's ``6_final.odb`` with both corners and the late
change's constraints in the flow's mode, and works in two rounds. Each round
locks every unchanged cell around the legalizer, takes the wires off the nets
whose pins, cells or port shapes changed, routes those nets alone (global route
between ``-start_incremental`` and ``-end_incremental``, then the detailed
router) and repeats the base's antenna repair.

Round 1 finds the 35 ports by name, in the order they had on the west edge,
north to south. Each input's net is traced through buffers and inverters to
its loads, the repeaters and antenna diodes of the old route are removed, and
one sg13g2_buf_2 in the core's top row under the new pin drives the loads.
``coef_tready`` gets its buffer from ``u_coef_writer.tready_q``'s own net. Of
its old repeaters only ``output1878`` is removed, because the two inverters
before it also drive ``u_coef_writer.tready_delayed_q``. The pins are on
Metal2 with the shape of the other north pins, 2.88 um apart, from x = 3187.20
to 3285.12 um of the die (3177.12 to 3275.04 um from the core's corner). They
start one SRAM gap east of the last SRAM, above the column of coefficient port
registers.

Round 2 extracts the result of round 1 and repairs it with every clock cell,
clock net and register set dont_touch. Hold is repaired to 0.03 ns at the
endpoints that miss it. After round 1 of the late-change run these were six
coefficient registers and one video input register:

.. code-block:: text

   front_data_q[32]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)            0.866    0.888    0.022 (MET)
   u_coef_writer.tdata_q[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    0.845    0.870    0.024 (MET)
   u_coef_writer.tdata_q[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    0.845    0.871    0.026 (MET)

The repair resized six of the new port buffers and added one hold buffer before
``front_data_q[32]``. The change does not alter that register's hold path,
since the video -min delay stays 0. The script's session, with both corners
loaded, reads it 18 ps lower than precheck, rebuilt (+0.040 ns).

The first try let the hold repair keep slack in hand. It added 122 buffers and
resized 51 cells, many on SRAM address and data paths that the change does not
touch, for 277 disturbed cells (0.68%). The repair now works only on endpoints
that miss the margin. Slew, load and fanout are repaired only where a limit is
broken, because the repair otherwise reworked one base net into an SRAM for
sharper edges, which no limit asks for.

4. Results
----------

The late-change run counts standard cells against the base, fillers aside.
Sign-off's frozen check counts the same, except that it leaves antenna diodes
out of its removed cells. The table below gives both counts.

=============================  ================  ================
Figure                         Late-change run   Partial sign-off
=============================  ================  ================
Cells added                    36                36
Cells removed                  94                68
Cells resized                  0                 0
Cells moved                    0                 0
Share of the base's cells      0.32%             0.258%
Nets routed again              85                140
=============================  ================  ================

The 94 removed cells are 68 repeaters and 26 antenna diodes of the old route.
The 36 added are the 35 port buffers and one hold buffer. The goal on the
share is at most 3%.

The base sign-off timed the rebuilt base with the base budgets, and the
partial sign-off timed the late-change run with the late change's budgets. The
table below compares them.

=====================================  =============  ================
Figure                                 Base           Late change
                                       sign-off       partial sign-off
=====================================  =============  ================
Setup WNS, func, slow (ns)             +0.775         +0.799
Hold WNS, func, fast (ns)              +0.041         +0.045
Clock latency, clk_pix, slow (ns)      2.183          2.162
Clock skew (ns)                        0.217          0.201
Port register skew, slow (ns)          0.130          0.123
Clock-pin slew, typical (ps)           73.7           73.7
Placed cells                           40,263         40,205
Cell area (um2)                        649,474        649,098
Wire length (um)                       2,035,159      1,935,921
Router violations                      0              0
=====================================  =============  ================

The worst port paths of each group, from the same two runs, are given below in
ns. The base column is timed with the base budgets of 2.9 ns.

==========================  ===========  ===========  ===========  ===========
Paths                       Setup, slow  Setup, slow  Hold, fast   Hold, fast
                            base         late change  base         late change
==========================  ===========  ===========  ===========  ===========
Coefficient inputs          +1.553       +2.025       +0.318       +0.045
``coef_tready``             +1.877       +2.301       +0.677       +0.202
Video inputs                +2.660       +2.020       +0.041       +0.071
Video outputs               +2.953       +2.248       +0.149       +0.150
==========================  ===========  ===========  ===========  ===========

The coefficient inputs gain setup slack despite 1.1 ns more budget, because
each path shrinks from a run along the band to a few hundred microns, and the
same shortening takes their hold slack down to the margin. The video paths lose
0.64 ns (inputs) and 0.71 ns (outputs) against 0.7 ns more budget. The late-change run's own figures, both corners in one
session, were +0.709 ns setup at slow and +0.030 ns hold at fast. The router
ended with no violation in both rounds.

The frozen check found no change to the clock tree's cells, places and sinks,
and the project's comparison (section 5) found every clock-tree cell, sink and
clock net identical. The extracted insertion delay still falls by up to 22 ps
and the skew by up to 11 ps. The clock nets' wires are unchanged, but their
neighbours are not: the removed coefficient routes ran the length of the band,
and the extracted capacitance of the whole design fell from 294.4 pF to
277.8 pF, with 3,774 nets (every clock net among them) losing more than 1%
of their capacitance. The coefficient nets alone lost up to 0.27 pF each.

5. Clock Tree and Disturbed Cells
---------------------------------

``make compare-clock-tree`` traces both trees from ``clk_pix`` and
``ring_clk`` through every buffer, inverter and clock gate in the base's and
the late change's final DEF, and compares each tree cell (name, master,
location, orientation, input and output net) and each sink (pin and clock
net). Its test (``test-compare-clock-tree``) fails it on a copy of the base
with one tree buffer moved by a site and on one with another resized. On the
late-change run it printed:

.. code-block:: text

   pass clock cells: 2344 identical
   pass sinks: 5017 identical
   note clock wiring: 2346 clock nets wired identically
   compare_clock_tree: identical

The project's clock tree report gave the figures below on both layouts
(``make clock-tree-compare``), over every register and SRAM clock pin.

.. code-block:: text

   clock     corner   base ins    eco ins    delta  base skew   eco skew    delta
   clk_pix   slow        2.266      2.244   -0.022      0.193      0.182   -0.011
   ring_clk  slow        1.278      1.276   -0.002      0.037      0.037   +0.000
   clk_pix   fast        0.968      0.958   -0.010      0.092      0.088   -0.004
   ring_clk  fast        0.551      0.551   +0.000      0.025      0.026   +0.001

``make count-disturbed`` counts standard cells against the base, fill cells
aside, and lists each disturbed one. Its test fails it on a copy with 5% of
the cells moved and on one with an SRAM moved.

.. code-block:: text

   base                    40263
   ECO                     40205
   added                      36
   removed                    94
   resized                     0
   moved                       0
   disturbed                 130   0.323 % of base, 3.000 % allowed

Sign-off's frozen figures give 36 added, 68 removed and a share of 0.258%,
because they leave the 26 removed antenna diodes out. Both are below the 3%
goal.

6. Sign-off
-----------

The recording run of the late change (``signoff run signoff/duc_eco.toml
--record``, at commit 3edeb29, on the late-change run) passed every check and
wrote the late change's rows of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=38.639 period_ns=7.27 setup_slack_ns=0.79946
            hold_slack_ns=0.045208 ... disturbed_cells_pct=0.25847
   SIGNOFF PASS duc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The raised budgets are held by the configuration's own port entries, not by
the 2.9 ns entry that matches every port. A copy of ``eco/duc_eco.sdc`` with
3.9 ns on the coefficient ports and 3.5 ns on the video ports, run with
``--only sdc``, failed as follows (the video part of each line shortened):

.. code-block:: text

   fail input_delay/func: coef_tdata[0], coef_tdata[10], coef_tdata[11] and 31 more:
        [0, 3.9] ns against the mean clock arrival at slow_1p08V_125C
        (min at most 0, max at least 4); front_in_data[0], ... [0, 3.5] ns ...
   fail output_delay/func: coef_tready: [0, 3.9] ns ... (min at most 0, max at
        least 4); front_out_data[0], ... [0, 3.5] ns ...

The equivalence proof of the late change's netlist against the RTL
(``make equivalence-eco``, scan held off) ended EQUIVALENT with exit code 0.
The own checks passed on the late-change run: the floorplan check with the
late change's pin plan (``check-floorplan-eco``, which fails on the base's
layout, and the base's plan on this one), the scan shift through all eight
chains and the four-state reset check on its netlist. The figures against the
base are given below, each from the sign-off of its own revision.

=================================  ==============  ================
Figure                             Base            Late change
=================================  ==============  ================
Port budget, video (ns)            2.9             3.6
Port budget, coefficients (ns)     2.9             4.0
Setup WNS, func, slow (ns)         +0.775          +0.799
Hold WNS, func, fast (ns)          +0.041          +0.045
Clock-pin slew, typical (ps)       73.7            73.7
Static drop, VDD                   0.042%          0.042%
Power, workload (mW)               39.0            38.6
Wire length (um)                   2,035,159       1,935,921
Cell area (um2)                    649,474         649,098
Disturbed cells                    none            130 (0.32%)
Verdict                            SIGNOFF PASS    SIGNOFF PASS
=================================  ==============  ================

The picture below shows the late change's routed layout with Metal2 and Metal4,
the new coefficient pins at the east end of the north edge.

.. image:: duc_eco_routed.png

7. Not Checked
--------------

* The KLayout extra DRC rules were not run on the late change, as on every
  full run of the base (runs/extra_drc.rst).
* The hold margin of 0.03 ns of the script's repair rests on two comparisons
  with sign-off, which read the coefficient registers' hold 12 ps (second
  layout) and 15 ps (rebuilt base) above the script's timer.
* The drop of 0.042% assumes the same chip TopMetal2 grid as the base.
