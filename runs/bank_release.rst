.. =============================================================================
.. bank_release.rst    Bank release rules repaired, and the new layouts
.. =============================================================================

Bank Release Repair
===================

1. Runs
-------

The frame-boundary repair of release 1.5 (runs/frame_boundaries.rst) brought
in release rules that failed on four more inputs, two of them legal input, at
three and at five taps. The rules of the Litchfield-DUC Block Specification,
sections 7.3 and 7.4, were written again, the bench gained the failing inputs
from 8416b22 to 61fac15, and the RTL was repaired at 3273ac0. All five
designs were laid out again from 3273ac0, and the bench later gained the
part join_window (65e6afb). The figures in this record come from the runs in
the table below.

=====================  =================================================================
Run                    What was run
=====================  =================================================================
bench, before          the project's bench of 61fac15 in sign-off's simulator, built by
                       hand outside sign-off, on the RTL of 9da6047 (before the repair)
bench, after           the same on the RTL of 3273ac0, at 7.27 and 6.734 ns, and on the
                       derivative's patched copy
layouts                ``make final eco eco2``, ``make GRADE=148 final`` and ``make
                       GRADE=5tap final`` from 3273ac0
own checks             the make targets of every design's own checks (clock-tree
                       reports and comparisons, disturbed counts, equivalence of the
                       ECOs and of the derivative, scan shift, four-state reset,
                       floorplan, utilization and seam checks) on those layouts
recording runs         ``signoff run signoff/NAME.toml --record`` on those layouts: the
                       base's in a clone of b06b2a4, the other four in clones of
                       09e643b, three checks each
bench, join_window     the bench of 65e6afb built by hand in sign-off's simulator, on
                       the RTL of 3273ac0, on the derivative's patched copy and on a
                       scratch copy with the frame-start term of the join held at 0
fresh clone            ``make final eco eco2 eco2-synth``, ``make GRADE=148 final`` and
                       ``make GRADE=5tap final`` in a fresh clone of ee158ed with an
                       empty build folder
release runs           ``make signoff CPU_SET=0-14 SIGNOFF_FLAGS=--release`` in that
                       clone, brought to cd270a4, with the lock folder beside it
CI                     ``.ci/run`` in a fresh clone of 65e6afb with an empty home
                       folder
grade trials           the tree step alone, with four lists of tree cells, on the
                       grade's placement, in a scratch clone
grade, second layout   ``make GRADE=148 final`` at 5004a20, its recording run in a
                       clone of 5004a20, and ``make signoff-148
                       SIGNOFF_FLAGS=--release`` in a fresh clone of ec94f78
clean make signoff     ``make signoff CPU_SET=0-14 SIGNOFF_FLAGS=--release`` in a fresh
                       clone of c06a040 with an empty build folder and the lock folder
                       beside it
=====================  =================================================================

2. Faults and Repairs
---------------------

Each fault is listed with its cause, the repair and the bench part that
failed before the repair and passes after it.

Case 1, a packet that ends at the previous line's first pixel (edge_packets,
in ``coef_packets``). ``coef_writer`` cleared a bank's started bits only in
the cycle of the commit check, and a line start was judged one cycle after it
with the bank's state of that cycle. When the last word of the packet for
line n came at the first pixel of line n - 1, the judgement of that start fell
on the new packet's check cycle and read the started bit of the bank's
previous packet, whose line had started. The new packet's side was released
at once, line n ran at unity and the next header went into the bank. Every
state bit of a side is now set by the commit check, and a line start is not
judged again for a bank that was checked in the cycle of the start or in the
cycle after it, since the check has already seen that start.

Case 2, late packets at a frame's end (late_sources, in ``late_packets``).
The rules of release 1.5 held a side whose line lay behind the current line
until its stream's next line start, in case the frame had ended early. At the
end of a frame that start is the next frame's line 0, 20 line periods away,
and for a front side committed after a rear frame start it is the front frame
start, 16 line periods away. Two late packets for a 64-line frame's last lines
therefore held both banks into the next frame, the packets behind them became
late in the same way, and the source never caught up. A side whose line has
passed is now released at commit. Only a side for line 0 or 1 is held for the
next frame, because two banks can hold only the packets of a frame's first two
lines before the frame starts, and such a side is released at the next line
start that is not a frame start. The same part runs a frame whose front
stream is 20 lines late (BLUR_OVERRUN) and a 16-line frame at a line period
of 992 cycles with a second packet for line 0 and three other duplicates,
and checks that the following frames are exact.

Case 3, a rear frame that stops early (early_ends, in ``coef_packets``). The
packet for the line after the one at which the rear frame stopped had been
committed one line ahead, and it was held until that line number came round
in the next frame, because at the frame start its distance was more than half
a frame. The next frame then had one bank, and its own line took the old
packet. A side held for the present frame is now released at its stream's
next frame start, and by a packet committed after it that is held for the
next frame.

Case 4, both streams stop early (early_ends). When neither stream shows the
other's end, the rear stream still expects its current line + 1, which the
packet of case 3 names, so the record of the next frame's line 0 was not read
ahead and line 0 ran at unity although its packet was committed. The packet
for line 0, held for the next frame, now releases the side held for the
present frame, so the expected line is named by no bank and line 0 is read
ahead (specification section 7.4).

3. Bench
--------

The reference model judges each side at commit, one cycle after the packet's
last word and after that cycle's line starts, and then follows the releases
of specification section 7.3. A line uses a bank only through the record read
ahead for it (section 7.4), and the model now also checks that
``coef_tready`` rises within six cycles while a bank is free or words are
dropped, so a bank held too long shows at the port. The bench probes rear
pixels 8 and 400 and front pixels 0 and 392 of every line of the new parts'
frames against the value that the line's own packet gives, and counts the
probed pixels, so a part whose probes never ran fails. It also checks that
``coef_tready`` is low after a packet that fills the second bank. Sign-off
allows twelve bench runs, so edge_packets and early_ends run within
``coef_packets`` and late_sources within ``late_packets``.

The table below gives the first failure of each part on the RTL before the
repair. Every run passes on 3273ac0 at 7.27 and 6.734 ns and on the
derivative's patched copy.

==============  ===============================================================
Part            Before the repair
==============  ===============================================================
edge_packets    only offset 0 fails, on lines 3, 9 and 15 at line periods of 2000
                and 4000 cycles: ``coef_tready`` high 5 cycles after the last word
                of the packet that filled the second bank, rear line 3 pixel 8
                2425 where its packet gives 2843 (the input), STATUS 0046
early_ends      after the rear stops at line 5: rear lines 1, 2, 3, 5 and 7 of the
                next frame at unity and line 6 with the old packet, STATUS 004e;
                after both streams stop early: rear line 0 pixel 8 1625 where its
                packet gives 1425, STATUS 005e
late_sources    front lines 58 to 63 without coefficients and, in the two
                following frames, almost no line corrected, 78 packets still
                queued; after a front 20 lines late every rear line of the next
                frame took the previous frame's packet, 79 queued; with four
                second packets at 992 cycles the next frame's rear lines 0 to 5
                had no packet, 63 queued
==============  ===============================================================

Two earlier parts also failed on the RTL before the repair, because the rules
changed for them: in short_frames the next frame's packet for line 0 now
releases the packet of the missing rear line 15 at its commit, and in
late_packets a packet that ends after its line started is now discarded at
commit. On 3273ac0 ``late_packets`` resumes correction at rear line 22 after
its three-period stall (specification section 7.3 allows up to line 26), and
late_sources resumes at front line 51, three lines after the source resumes.

A later part, join_window (in ``coef_packets``, from 65e6afb), checks that a
side held for the next frame joins the frame at its stream's frame start. In
seven 16-line frames line 0 of both streams has no packet, the packet for
line 1 is held from the blanking, and the packet for line 2 ends from 3 cycles
before to 3 cycles after the stream's frame start. From offset -1 on, line 1
and line 2 must use their packets and line 0 runs at unity with COEF_MISSING.
At offsets -3 and -2 the packet for line 2 is judged before the frame runs and
is released as passed, as section 7.3 holds only lines 0 and 1 for the next
frame, so line 2 runs at unity with COEF_STALE. Two pixels of every line are
probed against the value that its packet or unity gives (512 in all), and an
exact frame and an emptied source follow. The part passes on 65e6afb and on
the derivative's patched copy. On a scratch copy of the RTL whose join ignores
the frame start for its first two cycles (control mutant 95 of section 5) it
fails at both line periods, at offsets -1 and 0 and on both streams:

.. code-block:: text

   MISMATCH 11101039185: cycle 1526966: coef_tready high 4 cycles after the last word of packet tag 82 rear 2 front -1, which filled the second bank
   BENCH FAIL 7774 mismatches

The model and the RTL differ on two inputs that break the source timing, and
no part runs them. A side held for the next frame whose line number starts
without a frame start is released by the RTL, as section 7.3 says, while the
model lets it serve the line. At a line end the model releases every side
that names the line, the RTL only sides whose line started. The rise check
allows six cycles against the interface's five, counted from an event that the
model can see one cycle late, and the check that ``coef_tready`` stays low
starts three cycles after the last word, against two. Each part runs at one
seed.

The bench's largest generated source grew from 28.9 MB to 32.7 MB (36.4 MB
with the derivative's patches). It was one function, the process that called
every test, and in the base's recording run (section 5) it took 2 hours
16 minutes to compile for the bench and 2 hours 29 minutes for the gate-level
bench, most of the run. From 09e643b each test, and each part of
``coef_packets`` and ``late_packets``, runs in a process of its own. The
largest generated file is then 3.0 MB, and the bench compiles in 2.5 minutes
on three free cores. The twelve runs print the same summaries as before, and
all fourteen pass on the base, the revision and the derivative.

4. Layouts
----------

Every design was laid out again by the committed flow, with no change of
constraints, floorplan or flow settings: the base, the late change and the
calibration revision as ``make final eco eco2``, the grade as ``make GRADE=148
final`` and the derivative as ``make GRADE=5tap final``. The two ECO scripts
ran unchanged on the new databases, and no ECO script or patch became unused.
Synthesis of the base gave 32,053 cells and 4,951 registers (4,953 at
7d84b0e). The table below gives what the layout scripts and the own checks
reported.

===============================  ==============================================
Layout                           Result
===============================  ==============================================
base                             40,528 placed standard cells; DEF MD5
                                 2b03bc72f6c87461662b5b08d0cd398f
late change                      35 cells added, 117 removed, 152 of the base's
                                 40,528 disturbed (0.38%); setup +0.548 ns,
                                 hold +0.036 ns by the script's timer; clock
                                 tree identical (2,195 cells, 4,964 sinks); DEF
                                 MD5 6255e73fb5bd8d42c3a5729bf253665c
calibration revision             43 cells added, 43 of the late change's 40,446
                                 disturbed (0.11%), 195 of the base's 40,528
                                 (0.48%); setup +0.371 ns, hold +0.036 ns by
                                 the script's timer; 4 named new sinks, the rest
                                 of the tree identical; start utilization
                                 52.30%; DEF MD5
                                 8ee5f3552ced82550830d4871fbef7c8
grade, first layout              DEF MD5 0e8306b3131a5b821c052509da52d15f
grade, second layout             tree without sg13g2_buf_16 (5004a20); DEF MD5
                                 d350be34d2906635f4dc375a3a4b5c41; clk_pix
                                 insertion 2.715 ns, skew 0.279 ns
derivative                       DEF MD5 fa0b6582eff9c5e22c9554e948daccea
===============================  ==============================================

All 43 own checks of the five designs passed on these layouts, each with its
failure test where it has one: equivalence of both ECOs and of the
derivative, scan shift (12 passed each) and the four-state reset check (20
passed each). These are the checks of the first grade layout; section 5 gives
those of the second.

A fresh clone of ee158ed with an empty build folder rebuilt the base, the
late change, the revision, the first grade layout and the derivative (``make
final eco eco2 eco2-synth``, ``make GRADE=148 final``, ``make GRADE=5tap
final``) with the DEF MD5 above.

5. Sign-Off
-----------

The base's recording run (``signoff run signoff/duc.toml --record``) ran in a
clone of b06b2a4, whose RTL and layouts are those of 3273ac0, beside the
first runs of the other four. Those were stopped before they ended. Their
bench and mutant stages each built the bench with sign-off's simulator, which
took over two hours a build beside the other runs (section 3), and the base's
run passed after 3 hours 46 minutes. The other four were run again in clones
of 09e643b, whose bench is split into processes but has no join_window yet,
four at a time with three checks each, and ended in 1 hour 38 minutes to
2 hours 15 minutes. Each wrote its rows of runs/signoff.csv. The table below
gives their verdicts and main figures, with release 1.5's in brackets.

======================  ============  ===============  ===============  ===============  ==========  ======
Design                  Verdict       Setup (ns)       Hold (ns)        Power (mW)       Drop VDD    Slew
======================  ============  ===============  ===============  ===============  ==========  ======
base                    PASS, 29      +0.638 (+0.872)  +0.053 (+0.050)  38.50 (37.98)    0.041%      70.7
late change             PASS, 30      +0.651 (+0.899)  +0.036 (+0.047)  38.18 (37.66)    0.041%      70.5
calibration revision    PASS, 30      +0.651 (+0.898)  +0.036 (+0.047)  38.19 (37.67)    0.041%      70.5
grade                   FAIL, 28      +0.353 (+0.433)  +0.085 (+0.081)  39.42 (38.27)    0.049%      99.5
derivative              PASS, 29      +0.762 (+0.582)  +0.080 (+0.045)  38.52 (38.46)    0.086%      70.8
======================  ============  ===============  ===============  ===============  ==========  ======

Setup is at the slow corner and hold at the fast corner, in the functional
mode, power on the locked bench's workload, and slew the worst clock pin at
the typical corner in ps. The late change disturbs 0.291% of the base by
sign-off's count and the revision 0.106% of the late change. Mutant scores
were 90% of all and 90% of control mutants in the base, with control
mutant 95 among the survivors in every run, since join_window was not yet in
the bench.

The grade failed its power goal, and only that:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 39.419 (at most 39.25)
   SIGNOFF FAIL duc_148 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Its power report, set beside that of release 1.5's release run of the grade
(the layout of 7d84b0e), puts the whole rise in the clock tree. The table
below gives the instances of the two reports, grouped by module or by cell.

======================================  ================  ================  ======
Group                                   Release 1.5 (mW)  Release 1.6 (mW)  Change
======================================  ================  ================  ======
clock tree buffers and inverters        5.759             6.974             +1.214
registers                               16.553            16.591            +0.037
SRAMs                                   8.815             8.814             -0.001
other logic                             6.624             6.533             -0.091
clock gates                             0.513             0.507             -0.006
``coef_writer`` (all of its cells)      1.248             1.271             +0.022
======================================  ================  ================  ======

The RTL repair itself adds 0.02 mW. The new tree has 2,117 buffers and
inverters against 2,021, and among them 118 sg13g2_buf_8 against 68, 17
sg13g2_buf_16 against 3 and 75 sg13g2_inv_8 against 46, most of them on the
clk_pix trunk (152 trunk buffers named after clk_pix against 105), with fewer
leaf buffers behind the cloned gates (123 against 169). The clk_pix insertion
fell from 2.684 to 2.377 ns (own report, slow, extracted), so the builder made
a faster tree of larger cells from the new placement. In the power recovery
of release 1.3 the tree's power already moved by up to 0.7 mW between runs
that changed only its settings (runs/power_recovery.rst, section 3); here it
moved by 1.2 mW with no change of settings, which the goal's margin of
0.98 mW in release 1.5 did not cover.

The tree step was then run alone on the same placement (whose DEF equals the
released one) with other lists of tree cells (``-buf_list``), and each tree
was judged by OpenSTA's power of its cells at the typical corner, with the
clock activity of the constraints and placement wires, and by the builder's
own latency. The table below gives the trials.

=================================  ========  ==========  ================
Tree cells                         Cells     Tree (mW)   Latency (ns)
=================================  ========  ==========  ================
every buffer and inverter          2,117     7.04        2.09 to 2.24
buffers up to buf_8 only           2,257     8.36        not read
up to buf_8 and inv_8              2,013     5.88        2.90 to 3.09
up to buf_8 and inv_16             2,061     6.27        2.34 to 2.50
=================================  ========  ==========  ================

With buffers alone the builder gives up its inverter pairs and the tree grows
heavier. Without both 16X cells the trunk needs more stages and the latency
passes the 3.0 ns insertion limit. Without sg13g2_buf_16 alone the tree is
0.77 mW lighter by this estimate for 0.25 ns more latency, so the grade now
builds its tree from that list (``flow/cts_148.mk``, commit 5004a20), and
only the grade reads it. The grade was laid out again from 3273ac0's RTL by
``make GRADE=148 final`` at 5004a20 (DEF MD5
d350be34d2906635f4dc375a3a4b5c41). On the routed layout the same estimate
with extracted wires gives 6.80 mW against 7.56 mW for the first grade
layout, and the flow's final report reads +0.38 ns of setup against +0.07 ns.
Its recording run, in a clone of 5004a20, passed and wrote the grade's rows
of runs/signoff.csv again:

.. code-block:: text

   goals power_mw 38.676 (at most 39.25)
   SIGNOFF PASS duc_148: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below sets its figures beside the first layout's.

===================================  ==============  ===============
Figure                               First layout    Second layout
===================================  ==============  ===============
power on the workload (mW)           39.42           38.68
setup, slow (ns)                     +0.353          +0.420
hold, fast (ns)                      +0.085          +0.070
clk_pix insertion, own report (ns)   2.377           2.715
clk_pix skew, own report (ns)        0.206           0.279
clock-pin slew, typical (ps)         99.5            101.9
drop VDD, VSS                        0.049%, 0.043%  0.055%, 0.041%
mutants, all and control             90%, 90%        90%, 95%
===================================  ==============  ===============

The own clock tree report, floorplan check, four-state reset check, scan
shift (12 passed) and utilization check (52.21% at the start) passed on it
in the working build, each with its failure test.

The release runs came from ``make signoff CPU_SET=0-14 SIGNOFF_FLAGS=--release``
in the fresh clone of section 4, brought to cd270a4 (bench with join_window,
the recording runs' rows of runs/signoff.csv) with the lock folder beside it.
It rebuilt no layout, only the revision's and the derivative's patched
sources and the revision's synthesis, whose netlist came out byte for byte
as before. The five runs went side by side, three checks each. The grade's
part was stopped once its first layout was superseded, so that target ended
with the grade failed. The verdicts were:

.. code-block:: text

   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc_5tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their figures equal those of the recording runs. With join_window in the
bench control mutant 95 was caught in all four, and the mutant scores were
90% of all and 95% of control mutants (90% in the derivative, whose control
survivors are 93 and 105 as in release 1.5). The own checks that the target
runs after the runs passed for all four: for the base and the late change the
clock tree reports, floorplan checks, reset, scan and utilization checks, the
tree comparison (identical), the disturbed count (152 of 40,528) and the
equivalence of the late change, and for the revision and the derivative
every target of their lists with its failure test (``signoff-eco2-full:
failed: none``, ``signoff-grade: failed: none``). The target ended with
``signoff: failed: duc_148`` after 9,112 s (2 hours 32 minutes).

The grade's second layout was signed off by ``make signoff-148 CPU_SET=0-14
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in a fresh clone of ec94f78 (its
rows of runs/signoff.csv committed) with an empty build folder and the lock
folder beside it. The clone rebuilt the grade from synthesis with the same
DEF MD5, d350be34d2906635f4dc375a3a4b5c41, and the run and the grade's own
checks passed:

.. code-block:: text

   SIGNOFF PASS duc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-grade: failed: none

Last, one ``make signoff CPU_SET=0-14 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of c06a040 with an empty build folder and the lock folder beside
it. It built every design from synthesis: all five DEF files came out with
the MD5 of section 4 (the grade's that of its second layout). The five
sign-off runs went side by side, three checks each, and each design's own
checks followed its run. The target's last lines were:

.. code-block:: text

   duc_eco2: signoff-eco2-full: failed: none
   duc_148: signoff-grade: failed: none
   duc_5tap: signoff-grade: failed: none
   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_5tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: failed: none

It took 3,886 s (1 hour 5 minutes). The figures of the five runs equal those
of the recording runs (setup +0.638, +0.651, +0.651, +0.420 and +0.762 ns,
hold +0.053, +0.036, +0.036, +0.070 and +0.080 ns, power 38.50, 38.18, 38.19,
38.68 and 38.52 mW, in the order base, late change, revision, grade,
derivative). The base's own checks gave the tree comparison identical (2,195
cells, 4,964 sinks, 2,197 clock nets) and 152 of 40,528 disturbed (0.375%).
The mutant check passed in every run with join_window catching control
mutant 95; mutant 17 was proved equivalent by sign-off's proof in these runs,
so the survivors were 30 and 93, and 30, 93 and 105 in the derivative.


6. Not Run and Open
-------------------

* The grade's power margin is 0.57 mW, and its tree's power moved by 1.2 mW
  between the layouts of 7d84b0e and 3273ac0 with no change of its settings.
* The extra DRC rules ran to the end with no marker on the grade's second
  layout (4,414 s) and the derivative's (4,714 s), each on a copy of the
  layout from the clean ``make signoff`` of c06a040 on one core
  (runs/extra_drc.rst, section 8). Earlier attempts in this release had been
  ended by the machine's out-of-memory killer beside the sign-off runs (the
  derivative, after 2 hours 48 minutes) or stopped (the grade). They were not
  run on the base, the late change and the revision of release 1.6.
* No part runs a frame whose front stream stops early while the source has
  sent packets for front lines that the front never reaches. Such packets
  hold their banks until the rear frame start, and if two do, the next
  frame's first lines run at unity until the source is in time again: lines
  0 to 2 at line periods of 992 to 1031 cycles (specification section 9).
* A source that leaves out the packet for line 0 and ends the packet for
  line 2 two or more cycles before the frame start loses line 2 (COEF_STALE,
  unity gains), because section 7.3 holds only lines 0 and 1 for the next
  frame. join_window checks this outcome at offsets -3 and -2.
* join_window catches the frame-start term of the join only at offsets -1
  and 0. It runs one line period (992 cycles), gap-free lines and 16-line
  frames, probes two pixels of each line, and places no combined packet at a
  frame start. Its second STATUS read cannot tell front line 0's COEF_MISSING
  from that of rear line 15, which gets no packet in these frames.
* The chip TopMetal2 grid stays assumed for the static drop.
