.. =============================================================================
.. five_tap.rst    Five-tap derivative from RTL to sign-off
.. =============================================================================

Five-Tap Derivative
===================

1. Runs
-------

The five-tap derivative ``duc_5tap`` (Litchfield-DUC Block Specification,
section 19) is the calibration revision's RTL built with ``BLUR_TAPS`` = 5
and ID 0xDC03, laid out from synthesis to GDS in its own outline with the
late change's pins and port budgets. It is built by ``make GRADE=5tap`` in
``build/five_tap`` and signed off by ``signoff/duc_5tap.toml`` with the
derivative's locked limits. The figures in this record come from the runs in
the table below.

=====================  =================================================================
Run                    What was run
=====================  =================================================================
synthesis 1            ``make GRADE=5tap synth``, stopped on the constraints (section 5)
synthesis 2            the same, with the constraints folder readable, at commit fe05f83
floorplan 1            ``make GRADE=5tap place``, stopped on the derates (section 5)
placement              ``make GRADE=5tap place`` with ``flow/rc_5tap.tcl``
layout 1               ``make GRADE=5tap final`` with the base's plain fill, commit
                       ff9f3ac; DEF MD5 fcd15ce91af8784130f2d9e57b3ad72a
layout 2               the same with decap cells ahead of detailed routing, commit
                       e9aca0a; DEF MD5 6f96aca9564951b7fa25a461e6ca5777
partial sign-offs      every layout and logic check but the bench, coverage and
                       mutants (``--only``), on layout 1 and on layout 2
bench runs             sign-off's lock, design, bench, coverage and mutants checks on
                       the patched copy, before and after the bench changes (section 4)
recording run          ``signoff run signoff/duc_5tap.toml --record`` on layout 2, at
                       commit 2b25a0b
own checks             the derivative's own checks (section 7) on layout 2
=====================  =================================================================

Layout 2 is the released layout. Every stage up to the tree gave the same
database in both layouts (the tree stage's DEF is
7f19af875b1362a0ec8cf5b31c7b47e4 in both).

2. First Synthesis
------------------

``make five-tap-sources`` copies ``rtl/`` and ``tb/`` to
``build/five_tap/src`` and applies the calibration revision's patches, then
``five_tap/rtl.patch`` (top default ``BLUR_TAPS`` = 5, ID 0xDC03) and
``five_tap/tb.patch``. Synthesis reads the patched copy with the late change's
constraints in the flow mode. The table below sets its result beside the
tap-count synthesis from which the outline was fixed (tap_count.rst).

=========================  =================  =================
Figure                     Tap-count, five    First synthesis
=========================  =================  =================
Cells (SRAMs left out)     38,079             37,841
Logic cells                37,039             36,800
Buffers and ties           1,040              1,041
Registers                  5,404              5,408
Cell area without SRAMs    575,790 um2        574,594 um2
SRAMs                      14                 14
=========================  =================  =================

The four registers more are the calibration revision's. The estimate of the
layout met 7.27 ns with 0.18 ns to spare. In the fixed core of
3599.04 x 721.98 um the starting utilization is
(574,594 + 5,408 x 14.515 + 692,839) / 2,598,435 = 51.8%, 5,256 um2 of cells
below 52%. ``make GRADE=5tap check-utilization`` reads the floorplan as built,
with the tie cells that the flow gives each tied reset pin, as 52.16%
(39,305 cells, 662,503 um2). The cell count is under the locked ceiling of
76,000 (sign-off's size check counts 36,800 logic cells).

3. Placement and Layout
-----------------------

The placed design was judged before the tree. ``make GRADE=5tap
placed-timing`` (slow corner, func mode, ideal clocks, with the 5% derates and
the setup uncertainty) gave a worst setup slack of +0.708 ns, from
``working_config`` through the far-tap multiplier into
``u_blur_engine.g_pass[1].g_lane[0].g_far.far_high[22]``. The floorplan check
passed every item: the window at 1270.08 to 1470.24 um in both rows, both
groups at the late change's x, 432.00 um of east span in each row, the 183
pins on their planned edges with the coefficient pins at x 3187.20 to
3285.12 um, and eight chains of 738, 738, 738, 738, 737, 737, 737 and 245
flops.

The standard-cell density of the placed design in the band between the SRAM
rows is given below beside the base's. The west band, where the blur engine
sits, is denser than the base's, but below the east group's, so no region or
density setting was added.

====================  ==============  ==============
Part of the band      Derivative      Base
====================  ==============  ==============
west, 0 to 1270 um    42.9%           39.4%
window                38.0%           52.2%
east group            47.8%           44.4%
east span             1.1%            2.1%
====================  ==============  ==============

Global routing ended with 5 tracks of overflow on 5 gcell edges, as the base
did (5 on 4), and its tightest area lay in the west band at (288, 346) to
(317, 374) um, 98% of what detailed routing can fill. Detailed routing ended
with no violation, on both layouts. The flow's own figures were +0.63 ns of
setup and +0.06 ns of hold at global route, and +0.64 ns of setup after
routing. The whole flow from synthesis to GDS took 3 to 4 minutes on eight
cores.

The picture of layout 2 (``make GRADE=5tap picture-routed``, Metal4 shown) is
``duc_5tap_routed.png``.

4. Bench, Coverage and Mutants
------------------------------

All twelve bench runs of the patched copy pass at five taps, in the project's
simulator and in sign-off's bench check, both before and after the bench
changes below. The workload run gives 1.000 pixels per clock, a front latency
of 16 cycles and a rear latency of 5 cycles. The bench was also seen to fail
where it must. The three-tap RTL against the five-tap model fails six runs,
and an ID of 0xDC02 in a scratch copy of the patched RTL fails the commit,
workload, reset_length and reset_ring runs (``ID reads dc02 after both
resets``).

Two weaknesses of the bench were found and fixed in ``five_tap/tb.patch``.

* The two simulators evaluate the arguments of a call and the operands of a
  sum in different orders, so the random runs drew different kernels in each
  (sign-off's random_frames ran k2 = 7 and the project's simulator k2 = 845).
  Each random draw now takes a statement of its own, and both simulators run
  the same cases. The locked bench and the calibration revision's patched
  bench keep this weakness.
* No run set k1 of 2048 or more or k2 of 1024 or more. Faults planted in copies
  of the RTL that dropped k2's bits 11:10 in the far-tap product, or k1's bit 11
  in the near-tap product, passed all twelve runs. random_frames now ends with
  a frame at the kernel 1024, 2048, 3072, REAR_MAX 250 and rear gains of 0.09
  to 1.0, which catches them with 334 and 287 mismatches. The same frame
  reaches the blur's and the ratio's saturation.

Coverage and mutants are sign-off's, on the patched copy, as the table below
gives.

==================  ===============  ===============  =====
Figure              Before           After            Bar
==================  ===============  ===============  =====
Lines               99.272%          99.272%          90%
Branches            97.638%          97.795%          90%
Mutants, all        30 of 30         30 of 30         85%
Mutants, control    18 of 20         18 of 20         70%
==================  ===============  ===============  =====

In the recording run the mutant check gave 28 of 30 (93.3%) for all mutants
and 18 of 20 for control, both above their bars. Its proof left mutants 0
and 16 of the rear corrector undecided, as in some runs of the released
designs, where the project's own proofs show both equivalent
(doc/mutants.rst).

Eleven mutants fell in the blur engine, among them the enable of the fourth
coarse line (caught by peak_white), and none in the far-tap generate block.
Faults planted there by hand are caught: a lost far-tap carry by commit,
frame_edges and random_frames. Two control mutants survive.

* Mutant 93 (``coarse_accum.sv``, line 139) is the known survivor of the
  released designs. It adds unused accumulator reads and changes no port.
* Mutant 105 (``blur_engine.sv``, line 690) advances ``deferred_target`` modulo
  3 on each of a deferred row's 244 column ticks, where the RTL advances it
  once. Since 244 is 1 modulo 3, both end each row on the same value, and the
  target is read only between rows, so the mutant is equivalent at five taps.
  Sign-off's proof gives up at that depth, and planted by hand it passes all
  twelve runs.

Still uncovered, as in the calibration revision: the coefficient writer's
skid paths, ``rear_corrector.sv`` line 160 and ``residual_divider.sv`` lines
101 and 806.

5. Runs That Failed
-------------------

* Synthesis 1 stopped on the constraints. The late change's constraints source
  ``constraints/duc.sdc``, which the synthesis interpreter could not read, so
  ``mode`` was never set (``SDC-002``). The synthesis script now names
  ``constraints/`` as a readable folder, and the released netlists rebuild
  byte for byte.
* Floorplan 1 stopped after synthesis. ``flow/rc.tcl`` takes the derates from
  the text of the constraints file and found none in the late change's file,
  which sources them. ``flow/rc_5tap.tcl`` points it at the base's file for
  the derivative alone, so the released flows are untouched.
* The layout's four-state reset check failed on layout 2 with ``scan_out[6:0]``
  unknown in 4,000 of 19,187 cycles, from rear line 11, where the first
  blurred row is computed. All eight chains end on blur-engine registers
  (``capture``, ``centre``, ``near_pair``, ``far_pair``, ``tap_select``), which
  take SRAM words that were never written and hold them as unknowns. With the
  SRAM words set to a fixed pattern at time 0, as an SRAM powers up, the check
  passed all 20 items. The layout's check now starts the words so, for every
  design, and the RTL's check keeps the kit's unknown words.

6. Sign-off
-----------

The table below gives the recording run's timing by mode and corner (setup
and hold, worst of each, extracted, one corner a session).

==========  ===========  ================  ===============
Mode        Corner       Setup (ns)        Hold (ns)
==========  ===========  ================  ===============
func        slow         +0.601            +0.131
func        typical      +2.339            +0.088
func        fast         +2.572            +0.020
shift       slow         +28.198           +0.132
shift       typical      +28.833           +0.097
shift       fast         +29.175           +0.062
capture     slow         +28.198           +0.131
capture     typical      +28.833           +0.088
capture     fast         +29.175           +0.020
==========  ===========  ================  ===============

The worst setup paths at the slow corner (``make GRADE=5tap
endpoint-report``) run from the coarse-line SRAMs' read data into the blur
engine's capture registers and from the working kernel into the far-tap and
near-tap products:

.. code-block:: text

   func  slow  0.600  u_blur_engine.u_coarse_line_1.u_macro/A_DOUT[25] -> u_blur_engine.capture[57]
   func  slow  0.649  u_cfg_sync.working_config[62] -> ...g_pass[0].g_lane[0].g_far.far_low[22]
   func  slow  0.686  u_blur_engine.u_coarse_line_1.u_macro/A_DOUT[24] -> u_blur_engine.capture[56]
   func  slow  0.700  u_cfg_sync.working_config[57] -> ...g_pass[0].g_lane[1].near_high[22]
   func  slow  0.704  u_cfg_sync.working_config[44] -> ...g_pass[1].g_lane[1].centre_high[21]

The worst hold paths at the fast corner are the coefficient SRAMs' write data
(+0.020 ns into ``u_coef_bank_a_1``) and the front outputs (+0.038 ns).

The clock trees, over every register and SRAM clock pin (``make GRADE=5tap
clock-tree-report``, extracted), are given below.

==========  ==========  ===============  ===========
Clock       Corner      Insertion (ns)   Skew (ns)
==========  ==========  ===============  ===========
clk_pix     slow        2.695            0.265
clk_pix     fast        1.147            0.098
ring_clk    slow        1.437            0.092
ring_clk    fast        0.602            0.020
==========  ==========  ===============  ===========

The clk_pix insertion is 0.43 ns above the base's 2.266 ns. ``make GRADE=5tap
clock-path-trace`` shows the tree balanced to the blur engine's clock gates,
whose registers span up to 846 um of the west band (``g_pass[0]``'s presum
gate, 102 registers, reached at 1.84 ns with 0.85 ns below it). The tree
holds 2,270 cells and 180,891 um of clock wire for 5,191 sinks. The
clock-pin slew at the typical corner is at most 72.4 ps against 150 ps.

The static drop, with the assumed chip feed laid over the derivative's whole
width (48 VDD and 48 VSS TopMetal1 straps, 192 and 144 feed points), is
0.063% on VDD and 0.037% on VSS. DRC (main and well rules) and LVS are clean.

The power on the workload (typical corner, extracted) is split by class below
(``make GRADE=5tap power-split``), beside the base's release run.

=========================================  ========  ========  ========  ========
Class                                      Cells,    Base      Cells,    Five-tap
                                           base      (mW)      5-tap     (mW)
=========================================  ========  ========  ========  ========
registers behind an RTL clock gate         3,957     11.044    4,347     11.162
load-enable registers, free-running        479       2.498     475       2.442
other registers, free-running              568       3.657     586       3.912
SRAMs                                      13        8.175     14        8.527
clock tree buffers and inverters           2,271     7.056     2,345     7.015
clock gates                                73        0.234     72        0.231
setup repair buffers                       4,166     1.768     5,144     1.255
setup repair, rebuilt logic                329       0.063     183       0.025
hold buffers                               852       0.239     937       0.289
other repair buffers                       734       0.366     835       0.342
logic                                      26,773    3.921     31,717    3.857
fill, decap and antenna cells              281,328   0.000     112,722   0.064
total                                                39.021              39.121
=========================================  ========  ========  ========  ========

The derivative draws 0.10 mW more than the base. Its logic and gated registers
grow by 4,944 and 390 cells, but the workload writes k2 = 0, so the far taps
hardly toggle. The 14th SRAM adds 0.35 mW, and the setup repair buffers take
0.51 mW less. At the product's duty the estimate is 54.43 mW (base 54.31).

The table below sets layout 1 beside layout 2, whose decap fill is the one
change.

=========================  ================  ================
Figure                     Layout 1          Layout 2
=========================  ================  ================
Fill                       plain             80,835 decap_8
Setup, func slow           +0.601 ns         +0.601 ns
Hold, func fast            +0.020 ns         +0.020 ns
Power                      39.057 mW         39.121 mW
DRC, LVS                   clean             clean
=========================  ================  ================

7. Own Checks
-------------

The table below gives the project's own checks on layout 2.

=====================================  =================================================
Check                                  Result
=====================================  =================================================
``check-floorplan-final``              all items pass (section 3)
``test-check-floorplan``               4 passed
``clock-tree-report``                  all items pass (section 6)
``test-clock-tree-report``             2 passed
``check-reset-x`` (RTL)                20 passed; ``test-check-reset-x`` 1 passed
``check-reset-x-layout``               20 passed, with SRAM words set at time 0
``check-scan``                         8 chains shift through the final netlist
``check-utilization``                  52.16% at the floorplan, 54.8% final
``equivalence-final``                  EQUIVALENT, exit 0, final netlist against the
                                       patched RTL, scan_en at 0, 14 SRAMs at their pins
``check-seam``                         56 of 56 cases; ``test-check-seam`` 2 passed
``power-split``                        reconciled to sign-off's power_mw
=====================================  =================================================

The seam check runs two neighbouring quarters' streams through the five-tap
model and requires every blurred value at the seam to differ by at most
k2/4096 of the level step plus one LSB. It runs seven kernels over eight
scenes. The table below gives the worst difference, in LSB of the 16-bit
blurred value, against the bound at that place.

==============  =======================================  =============
k0, k1, k2      Worst difference against bound           Least margin
==============  =======================================  =============
2048, 1024, 0   0 against 1, every scene                 1.0
2560, 512, 256  4,096 against 4,096.5                    0.31
2048, 512, 512  8,191 against 8,192                      0.25
1026, 512,      16,366 against 16,367                    0.25
1023
1024, 0, 1536   24,573 against 24,574                    0.38
2, 0, 2047      32,748 against 32,749                    0.56
3072, 512, 512  8,192 against 8,192.9                    0.5
==============  =======================================  =============

The bound is tight: the difference equals k2/4096 of the step, and without
its LSB of rounding the check fails 26 cases, without the k2 term 42. A step
inside the overlap gives no difference. The front levels at panel columns 959
and 960 differ by up to 20,468 at k2 = 2047, which the check prints but does
not bound.

8. Extra DRC Rules
------------------

The kit's full deck with its extra rules was run on a copy of layout 2's DEF
and GDS, on one pinned core, as for the grade (extra_drc.rst, section 7). All
four parts ended with no marker in 6,876 s, the latch-up group and LU.c1
included (``Number of DRC errors for maximum rule set: 0``). On the base's
plain fill that group does not end, which is why layout 2 takes the grade's
decap fill.

9. Not Checked
--------------

* Mutant 105 is shown equivalent by reasoning and by a hand-planted run, not
  by a proof.
* The front-level difference at the seam has no stated bound.
* The random draws of the locked bench and of the calibration revision's
  bench still differ between the two simulators.
