.. =============================================================================
.. grade_148.rst    Layout runs of the 148.5 MHz grade
.. =============================================================================

148.5 MHz Grade
===============

The grade is a new layout of the frozen RTL (commit bbd61a2) at a clk_pix
period of 6.734 ns, in the die, core, rows, SRAM slots and power grid of the
base, with the late change's pin plan built in from the floorplan. It is
built by ``make GRADE=148`` into ``build/g148`` and signed off by
``signoff/duc_148.toml``. Two layouts were made; the second is the one
signed off and recorded in release 1.1. Release 1.3 replaces it with the
power-recovered layout of run record power_recovery, and the figures below
are those of release 1.1.

1. Runs
-------

Each run below was made on eight pinned cores. The table gives the commit
and what each run decided.

=====  ========  ===========================================  ====================================
Run    Commit    Change                                       Outcome
=====  ========  ===========================================  ====================================
1      f80c60e   grade constraints, pin plan and decap cells  SIGNOFF PASS, hold +0.038 ns, under
                 on the base's flow settings                  the base's +0.041 ns
2      8ee6783   hold margin of the repair 0.1 to 0.15 ns     SIGNOFF PASS, hold +0.065 ns,
                                                              recorded in runs/signoff.csv
=====  ========  ===========================================  ====================================

2. Placement
------------

Placed timing is taken by ``make GRADE=148 placed-timing``: slow corner,
func mode, scan flops and clock gates in, 5% derates and 0.22 ns setup
uncertainty, ideal clocks and wires estimated from placement. The first
layout's placement gave +0.451 ns with no failing endpoint, so routing was
started on it unchanged. Both runs share this placement (the second changed
only the repair after the tree).

Before the run, the base's placed database was timed the same way against
both sets of constraints, to see where 6.734 ns would bind. The table below
lists the worst endpoints.

================================  ===========  ==================================================
Placement and constraints         Worst (ns)   Worst path
================================  ===========  ==================================================
base, 7.27 ns                     +0.586       ``u_residual_divider`` stage 10 partial
                                               (``partial_low_10[24]``)
base, 6.734 ns grade budgets      -0.107       ``coef_tvalid`` to ``u_coef_writer.tvalid_q``,
                                               TNS -0.164 ns
base, 6.734 ns, divider only      +0.050       ``partial_low_10[24]``, arrival 6.096 ns
grade run 1, 6.734 ns             +0.451       ``u_rear_corrector.product_offset[0]`` to
                                               ``scaled_level[13]``
grade run 1, divider only         +0.559       ``partial_high_10[22]``, arrival 5.588 ns
================================  ===========  ==================================================

Two causes were found and each is removed by the grade's own build rather
than by a setting:

* The only failing paths of the base at 6.734 ns are the coefficient ports.
  Their pins sit on the west edge, their registers in the east span, and the
  grade's 55% budget leaves 3.03 ns for the crossing. With the pins on the
  north edge above those registers, the coefficient ports have +1.89 ns or
  more in run 2 (``coef_tready``, output setup).
* The divider's carry chains are built by synthesis for the clock it is
  given. Synthesized at 6.734 ns, the divider's worst arrival falls from
  6.096 to 5.588 ns on the same floorplan, for a synthesized area 0.03%
  below the base's (1,147,500 against 1,147,884 um2, SRAMs included). No
  adder architecture or placement constraint had to be forced.

3. Routed Result
----------------

Both layouts routed with no violation of the router's checker and passed
sign-off. The first left 38 ps of hold at the fast corner on
``front_in_data[31]``, 3 ps under the base. The repair after the tree and at
global route aims at ``HOLD_SLACK_MARGIN`` by its own timing, which read these
port paths about 60 ps better than the extracted sign-off, so the grade's
margin was raised to 0.15 ns (``flow/cts_148.mk``). That added about 1,040
hold buffers (1,534 after the tree and 351 at global route in run 2) and took
setup from +0.511 to +0.419 ns. The sign-off lines of run 2 are:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS duc_148: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recording run wrote the grade's rows of runs/signoff.csv, a file that the
sign-off's --record option generates.

4. Worst Paths
--------------

The five worst setup endpoints of func at the slow corner and the five worst
hold endpoints at the fast corner of run 2 follow, from ``make GRADE=148
endpoint-report`` on the sign-off's own parasitics. Shift and capture hold
have the same worst endpoints (+0.076 and +0.065 ns).

=========  ==================================================  ==================================================
Slack      Startpoint                                          Endpoint
(ns)
=========  ==================================================  ==================================================
+0.419     ``u_residual_divider.ratio[10]``                    ``u_front_corrector.ratio_high_13[86]``
+0.419     ``u_cfg_sync.working_config[50]``                   ``u_blur_engine.g_pass[0].g_lane[1].near_low[21]``
+0.433     ``u_cfg_sync.working_config[50]``                   ``u_blur_engine.g_pass[0].g_lane[1].near_low[22]``
+0.437     ``u_residual_divider.ratio[10]``                    ``u_front_corrector.ratio_high_13[89]``
+0.495     ``u_residual_divider.ratio[12]``                    ``u_front_corrector.ratio_high_13[59]``
=========  ==================================================  ==================================================

=========  ==================================================  ==================================================
Hold (ns)  Startpoint                                          Endpoint
=========  ==================================================  ==================================================
+0.065     ``u_coef_decoder.sram_write_data_q[25]``            ``u_coef_decoder.u_coef_bank_b_2.u_macro/A_DIN[25]``
+0.076     ``front_in_data[33]``                               ``front_data_q[33]``
+0.080     ``rear_in_data[0]``                                 ``rear_data_q[0]``
+0.091     ``u_residual_divider.read_column[5]``               ``u_blur_engine.u_blurred_row_2.u_macro/A_ADDR[5]``
+0.101     ``u_blur_engine.blur_data[22]``                     ``u_blur_engine.g_fourth_row.u_blurred_row_3.u_macro/A_DIN[22]``
=========  ==================================================  ==================================================

The worst setup path is the front corrector's ratio multiply behind the
divider's output register: 20 cells, 14 of them an AND-OR-invert carry chain,
ending in an XOR. The blur engine's near-tap multiply from a configuration
register follows. Both start behind a clock gate of their own.

5. Decoupling
-------------

The kit's decap cells are placed ahead of detailed routing
(``flow/decap_148.tcl``, ``PRE_DETAIL_ROUTE_TCL``): every free gap of the
placed rows takes as many ``sg13g2_decap_8`` cells as fit, and up to seven
sites of each gap stay free for the antenna diodes that the router adds after
its first passes. Run 2 holds 71,520 decap cells (908,000 um2, 39% of the
core). The router sees their Metal1 and keeps
its spacing to it. The sign-off's DRC (main and well rules) and LVS passed on
both runs, so the cells are kept in the grade.

The released base and late change keep plain fillers, as released, because
decap cells placed as fill after detailed routing were held to break rule
M1.b. To test that reason, the base's routed database was filled once with
the platform's default list (``sg13g2_decap_8``, ``sg13g2_decap_4`` and the
fillers, all placed after detailed routing), in a scratch build from commit
c3ec18e with that one line of ``flow/route.mk`` changed, and the result was
checked by the sign-off's DRC alone (``signoff run signoff/duc.toml --only
drc``, 36 minutes on one core). It held 72,027 ``sg13g2_decap_8`` and 6,405
``sg13g2_decap_4`` cells.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2184 s
   Executing rule M1.b
   back.lyrdb: 0 items; front.lyrdb: 0 items; wells.lyrdb: 0 items

No marker was found, M1.b included, so the reason does not hold on this
layout by the sign-off's main and well rules. LVS and the extra rules were not
run on that trial layout, and the released fill was left as released.

6. Clock Trees
--------------

The grade's tree is built anew by the base's settings. The table below gives
the own clock tree report (``make GRADE=148 clock-tree-report``, every sink,
SRAM clock pins included, extracted) and the sign-off's clock-pin slew at the
typical corner.

=========  ======  ==========  ==========  ==========  ==========
Clock      Corner  Run 1 ins.  Run 1 skew  Run 2 ins.  Run 2 skew
                   (ns)        (ns)        (ns)        (ns)
=========  ======  ==========  ==========  ==========  ==========
clk_pix    slow    2.502       0.253       2.479       0.243
clk_pix    fast    1.052       0.106       1.043       0.103
ring_clk   slow    1.234       0.031       1.240       0.032
ring_clk   fast    0.533       0.018       0.535       0.018
=========  ======  ==========  ==========  ==========  ==========

The worst clock pin has 73.2 ps (run 1) and 72.3 ps (run 2) at the typical
corner, against 150 ps, with the base's SRAM leaf drivers. clk_pix inserts
0.21 ns later than in the base (2.266 ns) over the same 5,017 clock pins,
within the 3.0 ns bound. Section 8 traces the cause.

7. Before and After
-------------------

The table below sets the signed-off base beside both grade runs. Figures are
sign-off's unless marked.

==================================  ============  ============  ============
Figure                              Base          Grade run 1   Grade run 2
                                    (7.27 ns)     (6.734 ns)    (6.734 ns)
==================================  ============  ============  ============
Setup WNS, func, slow (ns)          +0.775        +0.511        +0.419
Hold WNS, fast (ns)                 +0.041        +0.038        +0.065
Placed setup, slow (ns, own)        +0.586        +0.451        +0.451
Standard cells                      40,263        40,145        41,186
Cell area (um2)                     649,474       646,108       654,244
Final utilization (own)             55.2%         55.0%         55.4%
Wire length (um)                    2,035,200     1,906,100     1,915,400
clk_pix insertion, slow (ns, own)   2.266         2.502         2.479
clk_pix skew, slow (ns, own)        0.193         0.253         0.243
Clock-pin slew, typical (ps)        73.7          73.2          72.3
IR drop VDD / VSS (%)               0.042/0.041   0.047/0.041   0.047/0.041
Power on the workload (mW)          39.0          41.1          41.3
Decap cells                         none          72,324        71,520
==================================  ============  ============  ============

The clock is 8% faster and the power 6% higher. The decap cells add about
0.057 mW of leakage at the typical corner by their Liberty figure (791 pW
each), most of the grade's 0.067 mW of leakage.

8. Clock Insertion
------------------

The grade's clk_pix tree inserts 0.21 ns later than the base's at the slow
corner (2.479 against 2.266 ns, own report). The cause was traced with
``make clock-path-trace`` and ``make GRADE=148 clock-path-trace``
(``scripts/clock_path_trace.tcl``, an analysis aid that judges nothing), run
on the layouts of commit 269c454, whose DEF files carry the sums of the
release record. It extracts each layout at the slow corner, follows every
clk_pix sink back to the port and groups the sinks by clock gate.

==========================================  ============  ============
Figure (slow corner, own extraction)        Base          Grade
==========================================  ============  ============
Sinks (registers and SRAM clock pins)       4,799         4,799
Tree cells (clock gates included)           2,215         2,131
Clock wire (um)                             171,150       168,240
Tree cells above a sink                     23 to 28      20 to 25
Late arrival, least (ns)                    2.064         2.224
Late arrival, median (ns)                   2.190         2.355
Late arrival, most (ns)                     2.266         2.479
Latest sink behind no clock gate (ns)       2.249         2.423
==========================================  ============  ============

The whole distribution moves, by 0.16 ns at the least and median sinks, while
the grade has three fewer levels and 84 fewer tree cells. The tree builder
balances every branch to its slowest one, and in both layouts the slowest is
a clock gate of the rear corrector whose registers lie along half the strip:

==================================  ======  =======  =======  ======  =====
Gate, latest sink                   Sinks   x span   Gate     Sink    Below
                                            (um)     (ns)     (ns)    (ns)
==================================  ======  =======  =======  ======  =====
base, ``u_scaled_gate``             37      1,530    1.276    2.266   0.990
grade, ``u_product_gate``           61      1,636    1.417    2.479   1.063
grade, ``u_scaled_gate``            37      1,508    1.445    2.440   0.995
==================================  ======  =======  =======  ======  =====

In the grade the slowest gate is ``u_product_gate``, with more registers
spread further than the base's slowest, so its own sub-tree takes 0.07 ns more
below the gate. The trunk that reaches the gate is also slower: ten stages from
the port take 0.93 ns against 0.64 ns in the base, with an sg13g2_inv_4 at
the root and an inv_2 and a buf_4 on the trunk where the base has inv_8 and
inv_16, and a detour of about 450 um west and back (read as the builder's
delay for balancing; its log was not searched for it). The rest of the tree
is then balanced to the later arrival.

The cause is therefore placement, not the constraints: the registers behind
one clock gate are placed along 1.5 to 1.6 mm of the strip next to the
logic that each of them feeds, and the gate's single sub-tree has to reach
them all. A fix would clone such gates by region or keep their registers
together, which changes the signed-off layout; it was not made, since the
insertion stays under the 3.0 ns bar, the skew (0.243 ns) under 0.6 ns and
every port budget passed in sign-off. The figures of the trace are in
``build/g148/flow/clock_tree/trace_slow.log`` and
``build/flow/clock_tree/trace_slow.log``; they are not committed.

9. Not Done
-----------

* The RTL was not changed, and no layout attempt beyond the two above was
  needed.
* The chip's TopMetal2 grid is the same assumption as the base's (integration
  notes, section 5).
* The extra DRC rules are left out of the grade's full sign-off, as of the
  base's (``[decks] extra_rules = false``). They were run on the grade's GDS
  in a run of their own later and found no marker (runs/extra_drc.rst,
  section 4).
