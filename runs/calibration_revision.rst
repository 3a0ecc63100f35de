.. =============================================================================
.. calibration_revision.rst    Calibration revision on the late change
.. =============================================================================

Calibration Revision
====================

1. Runs
-------

The calibration revision ``duc_eco2`` (Litchfield-DUC Block Specification,
section 17) adds register CALIBRATION at 0x09, whose bit UNITY_RATIO holds the
front path's ratio at 1.0, and reads 0xDC02 as its ID. It is a functional
change on the late change's routed database, built by ``make eco2`` and signed
off by ``signoff/duc_eco2.toml`` with the base limits, the late change's port
budgets and a frozen table against the late change's final DEF. The figures in
this record come from the runs in the table below.

=====================  =================================================================
Run                    What was run
=====================  =================================================================
patch runs 1 to 5      ``make eco2`` while the script was written (section 5)
revision run           ``make eco2`` at commit 2c48204, as committed
partial sign-off       ``--only logic,timing,layout,decks,goals`` on patch run 3
recording run          ``signoff run signoff/duc_eco2.toml --record`` on the
                       revision run, at commit bad8f92
own checks             the revision's own checks (section 6) on the revision run
=====================  =================================================================

The revision starts from the late change as release 1.1 built it. A clean
``make signoff`` of commit e064f80 (empty build folder, no lock folder beside
it) exited 0 in 69 minutes with SIGNOFF PASS for the base, the late change and
the grade, and its ``6_final.def`` files carried the MD5 sums of release 1.1:
base 47e317dec0013640a9dfb9c4d2e6f631, late change
babe2aaa2dcab4b719b609a1568fbdaf and grade 5249a69a4a216d745221aa04fbeab81c.
The revision run's ``6_final.def`` has the sum
0416c1af33043fb80bb2af0ce74e37de.

The script's own figures time both corners in one session, on parasitics
extracted with the kit's rules and scaled by 1.12 (slow) and 0.88 (fast) as
sign-off scales them.

2. Change
---------

The RTL change is ``eco/eco2/rtl.patch``, which ``make eco2-sources`` applies
with the bench's ``eco/eco2/tb.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/eco2/src``. The frozen RTL and the locked bench in the checkout are
not touched. The patch changes four files, as the table below gives.

==========================  ===================================================
File                        Change
==========================  ===================================================
``ring_node.sv``            CALIBRATION register on ``ring_clk`` with a write
                            enable, its read and write response, ID 0xDC02
``cfg_sync.sv``             bit 72 of the holding, staging and working copies
``residual_divider.sv``     UNITY_RATIO loads 16384 into the stage-12 ratio
                            register, beside the black-area case
``duc.sv``                  the two new connections
==========================  ===================================================

Synthesis of the patched copy (``make eco2-synth``, the base's script and
constraints) keeps every register of the base under its name and adds
exactly the four new ones. Its netlist is the reference of sign-off's equiv
check (files.synth).

3. Script
---------

``eco/eco2/eco2.tcl`` reads the late change's ``6_final.odb`` with both
corners and the late change's constraints in the flow's mode, and works in two
rounds as the late change's script does. Each round locks every unchanged cell
around the legalizer, takes the wires off the nets whose pins or cells
changed, routes those nets alone and repeats the antenna repair. These round
steps repeat those of ``eco/eco.tcl`` rather than share them, because the late
change's script stays as it is, so that its database rebuilds byte for byte.

No tool computes a functional patch, and a copy of the resynthesised cones
would have brought the whole read multiplexer of the ring node with it. The
patch is therefore drawn by hand from the outputs of named registers, and the
equivalence proofs (section 7) stand behind it. Round 1 adds these cells:

=========================  =====  =============================================
Group                      Cells  Content
=========================  =====  =============================================
new registers              4      sg13g2_sdfrbpq_1, one on each clock leaf of
                                  the table in section 4
ring-side decode           13     an executed access to 0x09 and to 0x00, and
                                  a write to 0x09, from ``address_q``,
                                  ``header_q``, ``byte_count_q``,
                                  ``in_valid_q``, ``expect_idle_q`` and
                                  ``discard_q``
write-enable multiplexer   1      CALIBRATION keeps its value unless written
response data              3      bit 0 of ``out_rest_q`` takes the
                                  multiplexer's output on an access to 0x09,
                                  and bits 0 and 1 give 0xDC02 on an access
                                  to 0x00
holding reset              1      sg13g2_tiehi, as synthesis ties the holding
                                  copy's reset
staging multiplexer        1      loads on a transfer that holds a commit
ratio force                16     15 sg13g2_nor2b_1 clear bits, one
                                  sg13g2_or2_1 sets bit 14, in front of the
                                  ratio register's D pins
=========================  =====  =============================================

Each new register takes the leaf nearest to the logic it serves, among the
leaves of its group's clock that have room for one more sink under the fanout
limit of eight, and stands at that leaf's driver. The ring-side bit takes a
leaf of the ungated ``ring_clk`` tree, because every other ring register has
a clock gate of its own that only its own write opens. The working bit takes
the working gate's leaf nearest the ratio register, so that the one long wire
is from staging to working.

Each new register is a scan flop that joins the chain of its own clock domain
whose flop lies nearest, ahead of that flop, among the chains at most one flop
longer than the shortest. Its scan enable comes from a net of a nearby
register with room for another load.

Round 2 holds every cell of the late change, every net without a patch cell,
the clock tree and every register, and repairs only where a limit is broken.
Three register outputs had more than eight loads after round 1
(``working_config[72]`` 17, ``address_q[1]`` 10, ``holding_commit`` 9), which
four fanout buffers mended. Hold needed no repair at the script's margin of
0.03 ns.

4. Results
----------

The revision run counts standard cells against the late change, fillers
aside, and so does sign-off's frozen check. The table below gives both.

=============================  ==============  ==============
Figure                         Revision run    Recording run
=============================  ==============  ==============
Cells added                    43              43
Cells removed                  0               0
Cells resized                  0               0
Cells moved                    0               0
Share of the late change's     0.107%          0.107%
cells (40,205)
Nets routed again              93 and 7        113
=============================  ==============  ==============

The 43 added cells are the 39 of round 1 and the four fanout buffers of round
2. The goal on the share is at most 1%. Against the base, the late change's
36 added and 94 removed cells count too, which gives 173 of the base's 40,263
cells (0.430%) against 3%. Sign-off's frozen check found no change of
placement, outline, ports, pins or pin order, and no clock-tree change but
the four listed registers.

The new registers and their clock nets are listed below. Each leaf had room
for the new sink, and no tree cell was added, moved or resized.

===================================  ========  ============================  =====  ===========
Register                             Clock     Leaf net                      Sinks  Scan chain
===================================  ========  ============================  =====  ===========
``u_ring_node.calibration``          ring_clk  ``clknet_leaf_15_ring_clk``   5      7, 12.8 um
                                               (ungated)
``u_cfg_sync.holding_config[72]``    ring_clk  ``clknet_leaf_2__00543_``     6      7, 17.5 um
                                               (``u_holding_gate``)
``u_cfg_sync.staging_config[72]``    clk_pix   ``clknet_leaf_1__00541_``     8      3, 11.5 um
                                               (``u_staging_gate``)
``u_cfg_sync.working_config[72]``    clk_pix   ``clknet_leaf_10__00539_``    5      5, 1.9 um
                                               (``u_working_gate``)
===================================  ========  ============================  =====  ===========

The sink counts include the new register. The scan column gives the chain and
the distance to the flop that the new register now feeds.

The script's timer gave the figures below at each step, both corners loaded,
in the flow's mode. The placed figures use wires estimated from placement for
every net, which reads setup 54 ps lower than the routed and extracted
layout.

=====================  ==========  ==========  ==========  ==========
Step                   Setup,      Hold,       Setup,      Hold,
                       slow (ns)   slow (ns)   fast (ns)   fast (ns)
=====================  ==========  ==========  ==========  ==========
Late change, as built  +0.709      +0.143      +2.674      +0.030
Placed patch           +0.655      +0.185      +2.470      +0.043
Routed, round 1        +0.709      +0.143      +2.674      +0.030
Final                  +0.709      +0.143      +2.674      +0.030
=====================  ==========  ==========  ==========  ==========

The paths through the patch's cells keep a wide margin. The worst setup path
among them, from ``leading_zeros_11[2]`` into ``ratio[11]``, has 3.17 ns, and
the worst hold path, from the working bit into ``ratio[5]``, has 0.30 ns
(``build/eco2/reports/patch_paths.rpt``, the script's timer). The worst setup paths
at the slow corner and hold paths at the fast corner, in the functional mode,
are listed below (``make endpoint-report-eco2`` on the recording run's
parasitics, the project's timer). Sign-off's own worst setup path is the
second line, at +0.799 ns, and it reads the first at 0.799 ns or more. Every
path lies outside the patch.

.. code-block:: text

   func  slow  0.768  u_residual_divider.lower_weight_3[2] -> u_residual_divider.left_achieved_4[18]
   func  slow  0.799  u_residual_divider.lower_weight_3[1] -> u_residual_divider.left_requested_4[17]
   func  slow  0.820  u_residual_divider.lower_weight_3[1] -> u_residual_divider.left_requested_4[18]
   func  slow  0.836  u_cfg_sync.working_config[43] -> u_blur_engine.g_pass[0].g_lane[0].centre_high[21]
   func  slow  0.837  u_cfg_sync.working_config[43] -> u_blur_engine.g_pass[1].g_lane[1].centre_high[21]

   func  fast  0.045  coef_tlast -> u_coef_writer.tlast_q
   func  fast  0.045  coef_tdata[2] -> u_coef_writer.tdata_q[2]
   func  fast  0.047  coef_tdata[5] -> u_coef_writer.tdata_q[5]
   func  fast  0.047  coef_tdata[12] -> u_coef_writer.tdata_q[12]
   func  fast  0.047  coef_tdata[7] -> u_coef_writer.tdata_q[7]

The shift and capture modes give the same hold paths at the fast corner. The
recording run compares with the late change's as follows, each from its own
recording run.

=====================================  ===============  ===============
Figure                                 Late change      Revision
=====================================  ===============  ===============
Setup WNS, func, slow (ns)             +0.799           +0.799
Hold WNS, every mode, fast (ns)        +0.045           +0.045
Clock-pin slew, typical (ps)           73.7             73.7
Port register skew, slow (ns)          0.123            0.123
Static drop, VDD                       0.042%           0.042%
Power, workload (mW)                   38.64            38.64
Placed cells                           40,205           40,248
Synthesized cells (sign-off's count)   32,222           32,289
Cell area (um2)                        649,098          649,740
Wire length (um)                       1,935,921        1,939,644
Timed endpoints                        46,378           46,411
Utilization, final                     55.2%            55.2%
Disturbed cells                        130 of the base  43 (0.107%)
Verdict                                SIGNOFF PASS     SIGNOFF PASS
=====================================  ===============  ===============

The recording run (``signoff run signoff/duc_eco2.toml --record``, at commit
bad8f92, on the revision run) passed every check and wrote the revision's
rows of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS duc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The picture below shows the revision's routed layout with Metal4, drawn as the
others are. The patch's 43 cells lie in the ring node, the configuration
copies and the divider, and do not show at this scale.

.. image:: duc_eco2_routed.png

5. Failed Attempts
------------------

The script reached its committed form in five runs. Each failure was read
from the run's log or sign-off report.

* The first partial sign-off stopped at netlist read, because each decode
  cell had the name of its output net, which Yosys refuses. Nets now carry a
  prefix of their own, and the script refuses a new name that a cell or net
  already has.
* The first repair ran ``repair_design`` over the whole design, because three
  patch nets broke the fanout limit. It also resized ``load_slew7851`` and
  ``eco_input_coef_tlast`` of the late change, moved one of them and added a
  buffer on an SRAM input, for 47 disturbed cells. The repair now holds every
  net without a patch cell. A first form of that hold read the late change's
  cells from the snapshot, which leaves the SRAMs out, so one SRAM input still
  got a buffer. It now holds every cell that the patch did not add.
* With each new register at the middle of its logic, the staging bit stood
  100 um from its leaf driver, and its clock pin reached 81.5 ps at the
  typical corner against the late change's 73.7 ps. Each new register now
  stands at its leaf's driver, and the worst clock pin is 73.7 ps again.
* Stitched only into the shortest clk_pix chain, the staging bit joined a
  chain whose nearest flop was 1.5 mm away in the blur engine. The chains
  within one flop of the shortest are now allowed, which gives scan wires of
  2 to 18 um and clk_pix chains of 681 to 683 flops, within the two flops
  that section 15 of the specification allows.

6. Clock Tree, Disturbed Cells and Scan
---------------------------------------

``make compare-clock-tree-eco2`` traces both trees from ``clk_pix`` and
``ring_clk`` in the late change's and the revision's final DEF, and passes
only when every tree cell is unchanged, each named new register is on a leaf
below its named clock gate (or ungated from its port), and no other sink is
added or lost. Its test fails it on an unnamed added sink, a named one
missing, one behind the wrong gate, one unconnected, a moved and a resized
buffer. On the revision run it printed:

.. code-block:: text

   new      sink u_ring_node.calibration$_DFFE_PN0P_/CLK
   new      sink u_cfg_sync.holding_config\[72\]$_DFF_P_/CLK
   new      sink u_cfg_sync.staging_config\[72\]$_DFFE_PN0P_/CLK
   new      sink u_cfg_sync.working_config\[72\]$_DFF_PN0_/CLK
   pass new sinks: 4 added, every named one on its clock tree
   pass clock cells: 2344 identical
   pass sinks: 5017 identical, none added or lost but the named ones
   note clock wiring: 4 of 2346 clock nets wired differently, first clknet_leaf_10__00539_,
        clknet_leaf_15_ring_clk, clknet_leaf_1__00541_, clknet_leaf_2__00543_
   compare_clock_tree: identical but for 4 named new sinks

The four rewired clock nets are the leaves that took a new sink. The project's
clock tree report (``make clock-tree-compare-eco2``), over every register and
SRAM clock pin, gave the figures below, against at most 3.0 ns of insertion
and 0.6 ns of skew. The clk_pix insertion at the slow corner rises by 6 ps,
whose cause was not traced to a sink.

.. code-block:: text

   clock     corner   late ins   rev ins    delta  late skew   rev skew    delta
   clk_pix   slow        2.244      2.250   +0.006      0.182      0.188   +0.006
   ring_clk  slow        1.276      1.276   +0.000      0.037      0.035   -0.002
   clk_pix   fast        0.958      0.958   +0.000      0.088      0.088   +0.000
   ring_clk  fast        0.551      0.551   +0.000      0.026      0.024   -0.002

``make count-disturbed-eco2`` counts the revision against the late change (at
most 1%) and against the base (at most 3%):

.. code-block:: text

   late change             40205     base                    40263
   ECO                     40248     ECO                     40248
   added                      43     added                      79
   removed                     0     removed                    94
   resized                     0     resized                     0
   moved                       0     moved                       0
   disturbed                  43     disturbed                 173
   0.107 % of 1.000 % allowed        0.430 % of 3.000 % allowed

The scan shift check (``make check-scan-eco2``) shifted a pattern through every
chain of the revision's netlist and saw it at ``scan_out`` after exactly the
chain's length. The chains, and the floorplan check's count
(``make check-floorplan-eco2``, spread of the clk_pix chains at most 2), are:

=======  ========  =============  ========
Chain    Clock     Late change    Revision
=======  ========  =============  ========
0        clk_pix   682            682
1        clk_pix   682            682
2        clk_pix   682            682
3        clk_pix   682            683
4        clk_pix   682            682
5        clk_pix   682            683
6        clk_pix   681            681
7        ring_clk  231            233
=======  ========  =============  ========

The four-state reset check passed on the patched RTL and on the revision's
routed netlist (20 of 20 each), and the utilization check gave 52.49% at the
floorplan and 55.21% final. Each of these checks has its failing case in
``eco/eco2/checks.mk``.

7. Equivalence and Bench
------------------------

``make equivalence-eco2`` proved the revision's routed netlist equal to the
patched RTL, with scan held off:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

Sign-off's equiv check proved the final netlist equal to the patched RTL's
synthesis, register by register (5,008 of 5,008 next states, clocks and
resets), and its rtl check matched it to the patched RTL (4,227 of 4,994
next states by proof, the rest in 64 random runs of 20,000 cycles with no
difference).

The bench's cases are in the patched commit run, since sign-off allows twelve
runs and the bench has twelve. The frames of the run are 16 lines high.

======================================  ==========================================
Case                                    Checked
======================================  ==========================================
readback                                ID 0xDC02; 0x09 reads 0 after reset; 0xFFFF
                                        written reads 0x0001 and its response
                                        carries 0x0001
on, committed during rear frame N-1     front frame N-1 normal, front frame N at
                                        unity against the model and against
                                        min(4095, (in * gain + 256) >> 9) for every
                                        pixel
off, committed in the lead of frame N   frame N stays at unity, frame N+1 normal
commit in the rear-sof cycle            a commit 17 cycles ahead of the frame start
                                        takes the old set and 18 the new, and every
                                        frame runs on one set
ring reset alone while at unity         CALIBRATION reads 0, front frames stay at
                                        unity until a commit made after the reset
pixel reset with unity staged           the next frame runs normal on reset values
======================================  ==========================================

In the unity frames 15,335 to 15,345 of the 15,360 front pixels would have
come out differently at the normal ratio, so the rear level is far from
uniform there. The commit run also sends two passed-on packets with header
bit 3 set, which kill a mutant of the forwarded header that survived the
first mutant run. The recording run's bench passed all twelve runs, coverage
was 99.27% of lines and 97.46% of branches, and mutants met both bars (30 of
30 caught; control 19 of 20, with mutant 93 surviving as in the base and
mutant 104 set aside by rule and redrawn). The random
draw put no mutant in the new logic, so eight faults were planted there by
hand in scratch copies. Seven failed the bench. The eighth, a working bit that
resets to 1, is not visible at the ports (section 8).

8. Not Checked
--------------

* The KLayout extra DRC rules were not run on the revision, as on every full
  run (runs/extra_drc.rst).
* The working bit's reset value cannot be seen at the ports, because the
  working copy loads from staging at the rear frame start before any front
  pixel is corrected. A planted fault that resets it to 1 passes the bench.
* The commit run's case of a commit in the rear frame start's cycle is timed
  to this RTL's crossing latency (a commit 17 cycles ahead of the frame start
  takes the old set, 18 the new). A legal change of one cycle there would
  fail the run and need the sweep again.
* After a pixel-domain reset, the bench does not run the commit that brings
  calibration back.
* The drop assumes the same chip TopMetal2 grid as the base.
