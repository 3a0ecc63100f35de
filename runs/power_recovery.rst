.. =============================================================================
.. power_recovery.rst    Power recovery of the 148.5 MHz grade
.. =============================================================================

Power Recovery of the 148.5 MHz Grade
=====================================

The grade (``duc_148``) is rebuilt from the frozen RTL with the locked bench's
workload power at most 39.25 mW, 5% below release 1.1's 41.32 mW, and every
other limit of the grade kept. The savings come from synthesis and layout.
Every recovery setting is switched by ``POWER_RECOVERY``, which only
``make GRADE=148`` sets (specification section 18). The released layout of
this record was built at commit 7f801c6 and recorded by sign-off at that
commit (SIGNOFF PASS, 29 passed); its power on the workload is 38.94 mW.

1. Split Before Recovery
------------------------

The split is made by ``scripts/power_split.py`` from sign-off's power report
(``power/instances.tsv``), with each register traced to its clock root in the
final DEF (``make GRADE=148 power-split``). Its classes add up to sign-off's
``power_mw`` to 0.01 mW or the script fails. The table below gives the
release 1.1 grade (DEF MD5 5249a69a4a216d745221aa04fbeab81c, the release
record's), at 148.5 MHz.

========================================  ========  ========
Class                                     Cells     mW
========================================  ========  ========
registers behind an RTL clock gate        3,957     11.883
load-enable registers, free-running       480       2.695
other registers, free-running             567       3.953
SRAMs                                     13        8.813
clock tree buffers and inverters          2,171     7.120
clock gates                               73        0.248
setup repair buffers                      3,985     1.338
setup repair, rebuilt logic               235       0.055
hold buffers                              1,885     0.589
other repair buffers                      794       0.352
logic                                     26,994    4.214
fill, decap and antenna cells             100,830   0.057
total                                               41.315
========================================  ========  ========

A load-enable register is one whose own Q returns to its D through at most two
cells of logic. The rule finds 479 in the base, against the 464 that synthesis
names as enable flops, because 15 registers feed back without an enable (for
example ``u_cfg_sync.sticky_q``). The other classes match the base's figures of
the plan to the cell.

2. Lever Budget
---------------

Before any layout the levers were budgeted from the split above and the
Liberty figures (a scan flop's clock pin 0.026 pJ a cycle, an
``sg13g2_slgcp_1`` 0.022 pJ a cycle and 0.015 pJ in each open cycle), at
148.5 MHz. The goal needs 2.07 mW. The table below sets each budget beside the
saving measured on the released layout.

=============================  ===============================================  ========  ========
Lever                          Basis of the budget                              Budget    Measured
                                                                                (mW)      (mW)
=============================  ===============================================  ========  ========
clock gating by synthesis      392 bits on 93 gates found by synthesis,         1.00      1.52
                               3.86 uW a closed register, about 85% closed,
                               less 3.3 uW a gate
clock tree                     5 to 10% of 7.37 mW by cloned gates and fewer    0.50      0.67
                               tree cells
setup repair buffers           a third of the 1.30 mW on data nets              0.40      0.04
hold buffers                   none, the margin stays (section 8)               0         0.22
other classes                  not budgeted                                     0         -0.08
total                                                                           1.90      2.38
=============================  ===============================================  ========  ========

The budget fell 0.17 mW short of the 2.07 mW, as stated before the first run.
Gating gave more than budgeted because most inferred gates sit on enables
that open once a line or less (section 5). The measured gating saving counts
the load-enable registers, the registers behind inferred gates and every
clock gate, copies included. Hold buffers fell with the margin unchanged,
because the new tree left 919 endpoints short of it after the tree against
1,634 before (section 8). The setup repair buffers gave almost nothing
(section 7).

3. Attempts
-----------

Each attempt was built with ``make GRADE=148 final`` (eight threads; attempts
in scratch copies used four, and the flow gave the same DEF at four and eight
threads), judged by its flow timing at the tree and global route and by the
power estimate of section 9, and then given sign-off's power check alone
(``signoff run signoff/duc_148.toml --only power``, 3.5 minutes). The table
below lists them with the estimate at the product's duty from the split
script (valid on 92.0% of cycles against the workload's 59.6%).

=====  ==============================================  ========  =========  ===========================
Run    Change                                          Workload  Product    Outcome
                                                       (mW)      est. (mW)
=====  ==============================================  ========  =========  ===========================
1.1    release 1.1 grade                               41.315    57.649     before
A1     gating, test enables, clones over 700 um,       n/a       n/a        -2.18 ns at the tree, -0.66
       placement keeps no repair buffers                                    at global route; stopped
A2     A1 with placement's buffers kept, spare         n/a       n/a        flow -0.01 ns after
       slack given to area and power                                        routing; dropped
A3     A2 without giving slack away, the repair after  39.565    55.785     9 gates cost power at the
       the tree kept to failing paths                                       product's duty
A4     A3 with those 9 gates' registers ungated, leaf  39.691    55.759     tree 7.10 mW, more
       slew aim 0.22 ns                                                     internal power
A5     A4 with a leaf slew aim of 0.30 ns              39.019    55.106     released
A6     A4 at 0.15 ns, cluster diameter 100 um          39.121    55.212     close second
A7     A4 at 0.15 ns, synthesis with a power weight    39.850    56.063     logic and tree up
A8     A4 at 0.15 ns, gates also behind RTL gates      39.812    55.753     130 gates, tree 8.0 mW est.
A9     A5 with cluster diameter 100 um                 39.576    55.612     not additive
A10    A5 with clones cut into windows of equal span,  38.940    54.960     released
       and only gates of eight registers or more
=====  ==============================================  ========  =========  ===========================

A5 was signed off in full and recorded at commit 0806d8d (SIGNOFF PASS, 29
passed, setup +0.188 ns, hold +0.071 ns). Its clones had cut each gate's
registers into runs of equal count, so that one copy of the working
configuration gate still spanned 1,243 um and set the latest sink. A10
cuts by span instead and became the release, with setup at +0.547 ns.

The tree's power moved by up to 0.7 mW between attempts that changed only
the tree's settings (A4, A5, A6, A9), more than any setting's own trend, so
the released layout is the best of the attempts, not the end of a trend.

4. Split After Recovery
-----------------------

The table below gives the released layout's split beside release 1.1, with
the estimate at the product's duty.

========================================  ========  ========  ========  ==========
Class                                     Cells     1.1 (mW)  Now (mW)  Product
                                                                        est. (mW)
========================================  ========  ========  ========  ==========
registers behind an RTL clock gate        3,957     11.883    11.798    18.212
registers behind an inferred clock gate   356       0         0.364     0.562
load-enable registers, free-running       121       2.695     0.566     0.672
other registers, free-running             570       3.953     3.977     4.987
SRAMs                                     13        8.813     8.815     13.614
clock tree buffers and inverters          1,931     7.120     6.453     6.453
clock gates                               165       0.248     0.492     0.492
setup repair buffers                      4,249     1.338     1.343     2.073
setup repair, rebuilt logic               57        0.055     0.011     0.016
hold buffers                              1,224     0.589     0.366     0.566
other repair buffers                      794       0.352     0.423     0.652
logic                                     26,667    4.214     4.277     6.603
fill, decap and antenna cells             101,269   0.057     0.057     0.057
total                                               41.315    38.940    54.960
========================================  ========  ========  ========  ==========

The buffer counts by cause are those of the table: 4,249 setup repair
buffers (3,985 before), 1,224 hold buffers (1,885), 794 other repair buffers
(794) and 1,931 tree buffers and inverters (2,171).

At the product's duty the estimate falls from 57.65 to 54.96 mW, so the
recovery saves power in the product as well as on the workload.

5. Inferred Clock Gates
-----------------------

Synthesis infers gates only under ``POWER_RECOVERY``, on registers of the
free-running clocks that load on an enable, with ``sg13g2_slgcp_1`` and at
least two registers behind a gate. The kit's fanout limit of eight on the gate
output splits an enable's registers over several gates of at most eight. The
test enable that synthesis ties is joined to ``scan_en`` by
``flow/scan_swap_148.tcl`` after the scan swap, and its tie cell removed.

A gate pays on the workload if its width n is at least
(0.022 + 0.015 d) / (0.026 (1 - d)) for its enable's duty d, and the same at
the product's duty, taken as d x 0.920 / 0.596. A first synthesis gated 392
bits on 93 gates. Nine of them, on the pixel counts and the rear corrector's
outputs, open with valid (d = 0.596, product 0.920) with 3 to 5 registers
against a break-even of 17.3 at the product, so their registers are listed in
``flow/ungated_148.txt`` and keep their multiplexers. The released synthesis
has 84 gates over 356 registers. Grouped by register, they are:

======================================  =====  =====  ============  ============
Registers                               Gates  Width  Duty on the   Break-even
                                                      workload      (workload /
                                                                    product)
======================================  =====  =====  ============  ============
``u_coef_writer.skid_word_q``           14     66     0.000-0.001   0.8 / 0.8
``u_blur_engine.release_line``          12     48     0.000         0.8 / 0.8
``u_coef_writer`` line and presence     12     52     0.000         0.8 / 0.8
words
``u_line_control`` line counts          11     46     0.001         0.8 / 0.8
``u_coef_decoder`` start lines, banks,  8      35     0.001         0.8 / 0.8
states
``u_coef_decoder`` fetch groups         4      14     0.074-0.076   1.0 / 1.0
``u_blur_engine`` row and column        14     59     0.000-0.172   0.8-1.1 /
state                                                               0.8-1.4
``u_coarse_accum.memory_address``       2      8      0.151         1.1 / 1.3
``u_coef_writer.word_address_q``        2      8      0.228         1.3 / 1.6
``u_residual_divider.read_column``      2      8      0.249         1.3 / 1.7
``u_blur_engine.front_line_seen``       3      12     0.001         0.8 / 0.8
total                                   84     356
======================================  =====  =====  ============  ============

Every inferred gate pays at both duties; the widest break-even is 1.7
registers. Of the RTL's own gates, ``u_residual_divider.u_stage_12_gate`` (16
registers on valid, as in release 1.1) does not pay at the product's duty, and
neither do three pieces of the rear corrector's gates after the cloning of
section 6 (10, 12 and 15 registers). Against a clone the comparison is the
sub-tree wire that it saves rather than ungated registers, so they were kept;
each costs about 5 uW at the product's duty. The gate table of every run is printed
by ``make GRADE=148 power-split``.

6. Clock Tree
-------------

Gates of eight registers or more whose registers span more than 700 um are
copied before the tree is built (``flow/gate_clones_148.tcl``, in the grade's
``PRE_CTS_TCL``). The span is cut into windows of at most 700 um, and each copy
shares the gate's clock, enable and test enable and drives the registers of
its window. The table below lists the seven gates cloned into eight copies.

======================================================  =========================
Gate                                                    Registers, west to east
======================================================  =========================
``u_rear_corrector.u_product_gate``                     10, 51
``u_rear_corrector.u_scaled_gate``                      15, 22
``u_rear_corrector.u_level_gate``                       35, 12
``u_cfg_sync.u_working_gate``                           48, 6, 6
``u_coarse_accum.u_line_gate``                          28, 11
``u_coarse_accum.u_output_gate``                        40, 10
``u_blur_engine.u_capture_gate``                        31, 33
======================================================  =========================

The grade also aims the leaves at 0.30 ns at the slow corner, against the
base's 0.15 ns, and the tree builder's skew bound is 0.45 ns. The table below
gives the own clock tree report and trace (slow corner, extracted, every sink
but in the counts of cells and wire, which are of clk_pix) and sign-off's clock
figures.

==================================  ============  ============
Figure                              Release 1.1   Released
==================================  ============  ============
clk_pix insertion, slow (ns)        2.479         2.765
clk_pix skew, slow (ns)             0.243         0.238
clk_pix insertion, fast (ns)        1.043         1.185
ring_clk insertion, slow (ns)       1.240         1.328
clk_pix buffers and inverters       2,058         1,803
clk_pix clock gates                 73            157
clock wire (um)                     168,240       147,222
clock-pin slew, typical (ps)        72.3          108.2
tree power, buffers and gates (mW)  7.368         6.945
==================================  ============  ============

The tree has 12% less clock wire and 255 fewer buffers and inverters, and its
power falls by 0.42 mW. It is not faster: the slower leaf aim adds delay at
every level, so insertion rises by 0.29 ns, within the 3.0 ns limit, while
skew stays as it was. The latest sinks now sit behind short inferred gates
and the coefficient decoder's wide gates, no longer behind a gate that
spans the strip.

7. Setup Repair Buffers
-----------------------

The release 1.1 grade ended with 3,985 buffers of the setup repair and
+0.42 ns. All of them come from the repair that timing-driven placement runs
at an overflow of 0.18 and keeps, after it has taken out synthesis's
buffers. Traced to the net that
each buffers, 1,812 lie on the fanout trees of ``scan_en`` and the two reset
bypasses, nets that do not switch on the workload, and 2,252 on data nets,
1.30 mW in all.

Two fixes were tried. Keeping no buffers of placement's repair (A1,
``GPL_KEEP_OVERFLOW = 0``) left
repair_design to build the same trees without timing (3,627 buffers), and the
test enable paths from ``scan_en`` missed by 2.18 ns at the tree. Taking the
2,252 data-net buffers out of A3's global-routed database by hand removed only
1,007 (1,001 are inverters of the same trees) and left setup at -2.53 ns and
fanout up to 70, so the data-net buffers are needed for fanout and timing, not
kept in excess. The cause of the excess was found in the sizing of the repair
after the tree instead: with 29 failing endpoints it sized 4,385 cells (3,348
up), most of them on paths that met. The grade's copy of that step
(``flow/cts_repair_148.tcl``) keeps the repair to failing paths with an option
of the layout tool (tools/README.rst), which changed no cell there; the repair
at global route then sized 1,240 cells and closed setup. Sizing down by ``repair_timing -recover_power 100`` on A3's
global-routed database lowered the estimate by 0.14 mW at a 0.25 ns margin
(1,086 cells down, setup +0.465 to +0.343 ns by the flow) and was not adopted,
since the flow's only hook after that repair runs after the routing guides
are written.

8. Hold
-------

The repair's hold at global route was compared with sign-off's on the port
paths and SRAM data and address inputs of the release 1.1 grade
(``make GRADE=148 hold-compare``, ``scripts/hold_compare.tcl``), one factor
changed at a time. The table below gives the five worst of sign-off's
endpoints.

==========================================  ========  ========  ===============  ===============  ===========
Endpoint (fast corner)                      Repair    Sign-off  Estimate model   Routed wires     Capacitance
                                            (ns)      (ns)      (ps)             (ps)             x 0.88 (ps)
==========================================  ========  ========  ===============  ===============  ===========
``u_coef_bank_b_2`` A_DIN[25]               0.175     0.065     -59.2            -20.1            -30.7
``front_data_q[33]``                        0.155     0.075     -66.2            +18.5            -4.0
``rear_data_q[0]``                          0.174     0.080     -71.1            +12.6            -7.7
``u_blurred_row_2`` A_ADDR[5]               0.159     0.091     -45.9            +0.8             -22.5
``u_blurred_row_3`` A_DIN[22]               0.155     0.101     -46.4            -0.5             -7.1
==========================================  ========  ========  ===============  ===============  ===========

The gap comes from the repair's wire estimate: the platform's layer values
against the kit's extraction rules, which read the data nets 50 to 90 ps
faster at the fast corner, and from global routes against the routed wires.
Loading the corners together or apart, the flow mode against func, the derates
and the uncertainty each moved it by 0.1 ps or less. The port budgets' reference
pin, chosen at the tree on placement estimates, adds about 28 ps on the port
paths. A grade-only estimate from the extraction rules brought 157 of 647
endpoints within 5 ps (79 before) but left up to 97 ps on SRAM inputs. The
5 ps agreement that a lower margin needs was therefore not reached, and
``HOLD_SLACK_MARGIN`` stays 0.15 ns. On the released layout the comparison
gives 73 of 647 endpoints within 5 ps, with the repair up to 183 ps better
than sign-off on a port path. The released layout has 1,224 hold buffers
(1,885 before) and +0.061 ns of hold at sign-off.

9. Power Estimate
-----------------

Attempts are judged at global route by ``scripts/power_estimate.tcl``
(``make GRADE=148 power-estimate``): the typical corner on global-route
parasitics, with the pins of named instances and the ports taking the
workload's activity of a sign-off run and the rest propagated, and the clock
behind every gate passed at its enable's duty. With release 1.1's activity for
all runs, the estimate against sign-off's figure was:

=====  ==========  ========  ==========
Run    Estimate    Sign-off  Difference
       (mW)        (mW)      (mW)
=====  ==========  ========  ==========
1.1    44.387      41.315    +3.07
A3     43.636      39.565    +4.07
A5     43.111      39.019    +4.09
A6     43.116      39.121    +4.00
A7     43.586      39.850    +3.74
A8     43.834      39.812    +4.02
A9     43.632      39.576    +4.06
A10    42.932      38.940    +3.99
=====  ==========  ========  ==========

The correlation over the eight layouts is 0.95 (0.95 over the seven with
inferred gates). The estimate reads 3 to 4 mW high, most of it in logic whose
activity is propagated, and 1 mW more on a gated netlist, whose gate enables
are propagated too. It ranks the attempts as sign-off does but for A3 against
A9, which differ by 11 uW in sign-off's figure. With a run's own activity and
its synthesis cells annotated (``DUC_SAME_SYNTHESIS=1``), the estimate read
A3 at 34.11 mW, 5.5 mW low, so that mode is for differences only.

10. Worst Paths
---------------

The five worst setup endpoints of func at the slow corner and the five worst
hold endpoints at the fast corner follow, from ``make GRADE=148
endpoint-report`` on the recording run's parasitics. Shift and capture hold
have the same worst endpoint (+0.061 ns).

=========  ==========================================  ==========================================================
Slack      Startpoint                                  Endpoint
(ns)
=========  ==========================================  ==========================================================
+0.546     ``u_cfg_sync.working_config[44]``           ``u_blur_engine.g_pass[1].g_lane[0].centre_high[21]``
+0.570     ``u_cfg_sync.working_config[44]``           ``u_blur_engine.g_pass[1].g_lane[1].centre_high[21]``
+0.605     ``u_coef_bank_b_0.u_macro`` A_DOUT[11]      ``u_coef_decoder`` capture word_q[11]
+0.607     ``u_blurred_row_3.u_macro`` A_DOUT[9]       ``u_residual_divider.g_capture[3].data[9]``
+0.610     ``u_blurred_row_3.u_macro`` A_DOUT[12]      ``u_residual_divider.g_capture[3].data[12]``
=========  ==========================================  ==========================================================

=========  ==========================================  ==========================================================
Hold (ns)  Startpoint                                  Endpoint
=========  ==========================================  ==========================================================
+0.061     ``rear_in_data[10]``                        ``rear_data_q[10]``
+0.063     ``front_out_data[32]`` register             ``front_out_data[32]``
+0.065     ``front_out_data[33]`` register             ``front_out_data[33]``
+0.067     ``rear_in_data[11]``                        ``rear_data_q[11]``
+0.068     ``front_out_data[24]`` register             ``front_out_data[24]``
=========  ==========================================  ==========================================================

The worst setup path is the blur engine's centre-tap multiply from a
configuration register, as in release 1.1, now with +0.546 ns against
+0.419 ns. The divider's ratio multiply, release 1.1's worst, no longer
appears among the five.

11. Checks
----------

The released layout's own checks and proofs gave:

* Equivalence: ``make GRADE=148 equivalence`` proves the placed netlist, gates
  included, equal to the frozen RTL with scan_en held at 0 and the clock gates
  taken as enables (``clock_gates: as_enables``, the key that the synthesis
  hints ask for): EQUIVALENT, exit 0.
* Scan: the CI floorplan check requires every clock gate's test enable on
  scan_en (157 gates at placement, 0 tied; the clones come later, at the tree), and fails on a copy of the placed
  DEF whose holding gate's test enable is moved to a tie cell. The scan shift
  check passes through all eight chains of the routed netlist (682, 682, 682,
  682, 682, 682, 681 and 231 flops).
* Reset: the four-state reset check passes on the routed netlist (20 of 20).

12. Not Done
------------

* The hold margin was not lowered (section 8).
* The setup repair buffers were not reduced (section 7).
* Clock insertion rose by 0.29 ns with the slower leaf aim (section 6).
* The product's power is an estimate from the workload's run, with clock pins
  at 0.026 pJ a cycle; free-running registers measure about 0.032 pJ idle, so
  break-even widths are about a fifth too large.
