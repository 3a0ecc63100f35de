.. =============================================================================
.. frame_boundaries.rst    Frame-boundary repair and the new layouts
.. =============================================================================

Frame-Boundary Repair
=====================

1. Runs
-------

Seven inputs at frame boundaries broke the coefficient rules of the
Litchfield-DUC Block Specification (sections 7.3, 7.4 and 9) in the RTL of
every design, at three and at five taps. The RTL was repaired in three
commits. fcbca60 holds the repair, and the bench gained the failing inputs
at a14aa7f and 23ccae9. The grade's recording run of fcbca60 missed its
power goal, and e3a8a2c took the release stage's registers off the
free-running clock (section 5). A surviving mutant then led to a further
input of the same fault family, repaired at 7d84b0e (section 2, case 3).
All five designs were laid out again from 7d84b0e. The figures in this
record come from the runs in the table below.

=====================  =================================================================
Run                    What was run
=====================  =================================================================
bench, before          the project simulator on every run, with the bench of 7d84b0e
                       and the RTL of fcbca60^ (before the repair) and of e3a8a2c
bench, after           the same on the RTL of 7d84b0e, at 7.27 and 6.734 ns, and on
                       the calibration revision's and the derivative's patched copies
probe                  a monitor bound into the bench (not committed) that timed bank
                       releases, ``coef_tready`` and the status registers against the
                       pin events, on eight runs of fcbca60 and three of e3a8a2c
layouts 1, 2           ``make final eco eco2``, ``make GRADE=148 final`` and ``make
                       GRADE=5tap final`` from fcbca60 and from e3a8a2c
recording runs 1       ``signoff run signoff/NAME.toml --record`` on layouts 1: the
                       base (SIGNOFF PASS) and the grade (SIGNOFF FAIL, power goal)
                       at fcbca60; the other three were stopped
clean build of         ``make signoff`` in a fresh clone of e3a8a2c, stopped after the
e3a8a2c                base's sign-off (every check passed but record, against release
                       1.4's figures); the recording runs of e3a8a2c were stopped when
                       the mutant probe found the fault of 7d84b0e
layouts 3              the same builds from 7d84b0e
recording runs 3       ``signoff run signoff/NAME.toml --record`` on layouts 3, at
                       7d84b0e, for the five designs
=====================  =================================================================

2. Faults and Repairs
---------------------

Each fault is listed with its cause, the repair and the bench part that
failed before the repair and passes after it. The parts run within the
``coef_packets`` run (section 3).

Case 1, FRAME_LINES growth and bank collision (frame_growth). ``coef_writer``
registered the distance from the previous current line with the old
``frame_lines`` and compared it, a cycle later, with half of the new
``frame_lines``, and released a side in any cycle in which that comparison
held. In the cycle after a rear frame start that grows the frame from 16 to
32 or 64 lines the distance still read 15, under the new half frame, so the
bank of the new frame's line 0 was freed while the line read it and the next
header was written into it. Sides are now released only at line starts,
from the started line, the stream's previous line and the ``frame_lines`` of
the start cycle, all registered in one stage. Before the repair the part
reported ``bank_collision`` 92 times and ``rear line 0 after a growth from
16 to 32 lines: 819 output pixels differ``.

Case 2, growth and front line 0 (frame_growth). At the commit of the packet
for rear line 16 with front line 0, the front stream's latest line was still
15 of the old frame, and 15 lies under half of 64, so the front side was
released at commit. At commit only the side of the current line is released
now. A side that looks passed waits for its stream's next line start and is
judged from there, where front line 0 is its own. Before: ``front line 0
after a growth from 16 to 64 lines: 960 output pixels differ``.

Case 3, a frame that ends early (short_frames). The same commit rule
discarded the next frame's first packets when the rear stream stopped after
6 lines or the front early, and the same repair keeps them. Before:
``rear lines 0 and 1 after a rear stream that stopped after 6 lines: 1707
output pixels differ`` and ``front line 0 after a front stream that stopped
after 4 lines: 960 output pixels differ``, with COEF_STALE set.

The base's sign-off of e3a8a2c left a mutant alive that set the rear's
frame-end flag two front lines late (bit 1 of ``frame_lines - 16`` stuck at
1). To catch it, the front of short_frames was made to stop after 1 line in
place of 4. The new input failed on e3a8a2c too: the front stream's current
line was still 0 when the next frame's packet for front line 0 was
committed, so that side was released as started and the line ran at unity
(``frame after a front stream that stopped after 1 line: front line 0 ran
without its coefficients``, STATUS 0056). At 7d84b0e ``line_control`` keeps
the frame ends that the other stream shows (the rear once the front starts
one of its frame's last 16 lines, the front at a rear frame start), the
commit check does not take a line of such a frame as current, and the
decoder and the divider read the same two flags. The part passes on 7d84b0e
and catches the mutant.

Case 4, divider read-ahead (front_ends). ``residual_divider`` read ahead the
rows of the old current line + 1 after a front frame that stopped early, and
nothing after a short last line, whose end never came. A rear frame start
now ends the front line and makes line 0 the next line. Before: ``front line
0 after a front stream that stopped after 10 lines: 14 output pixels
differ``, and the same after a short front line 15.

Case 5, a missing last line (short_frames, front_ends). ``coef_decoder``
read ahead the record of the expected next line, which a held packet for the
missing line still named, so line 0 of the next frame ran at unity. The rear
now expects line 0 once the front starts one of its frame's last 16 lines,
the front once a rear frame start is seen, and a rear frame start releases
every front side. Before: ``rear line 0 after a missing rear line 15: 850
output pixels differ`` and ``front line 0 after a missing front line 15: 960
output pixels differ``.

Case 6, two packets for one line (bank_order). A read-ahead from bank B was
kept when bank A later came to name the same line. The candidate bank now
enters the test that drops a read-ahead. Before: ``rear line 3 named by both
banks: 837 output pixels differ`` and the same for front line 11.

Case 7, a packet ending as its line starts (bank_order). The commit check
read a line test that followed a line start by three cycles, so a packet
whose last word came in the cycle of its line's first pixel, or one cycle
later, was judged against the previous line, held its bank for the line and
set no COEF_STALE. The commit check takes the line of the present cycle now.
Before: ``packet for rear line 5 ended 0 cycles after its first pixel:
STATUS 0042``, and the same for 1 and -1 cycles on both streams. Packets
ending 2 and 12 cycles late were discarded before the repair too.

A packet whose sides are all released at line starts before any of its lines
started now also sets COEF_STALE, so that a packet for a line that a
malformed frame never carried is reported.

One input is left with an inexact frame. A packet for a rear line that the
frame never sends holds its bank until the next rear frame start, so the
front lines of that malformed frame find one bank and run at unity from
their second line on (short_frames checks this as the expected outcome).
Releasing such a side when the front starts one of its last 16 lines was
tried first and dropped, because it also released the next frame's first rear
packet where the source sends no front packets (the ``overrun`` run).

3. Bench
--------

Sign-off allows at most twelve bench runs, so the four new parts run after
the checks of ``coef_packets``, in the order bank_order, short_frames,
front_ends and frame_growth. Each part after the first waits for the last
planned frame, commits its configuration, runs one complete frame and clears
STATUS. The reference model follows the repaired rules, and bank A serves a
line that both banks name. Two model checks changed with the rules: a packet
ending 0 to 15 cycles after its line's first pixel is no longer an error of
the bench, because the specification now gives its outcome, and two banks
naming one line is no longer an error.

On the RTL before the repair ``coef_packets`` failed with 25 distinct check
messages, the other eleven runs passing. On 7d84b0e all twelve runs pass in
the project simulator at 7.27 ns and 6.734 ns and on both patched copies, and
in sign-off's simulator (section 6). ``late_packets`` resumes
correction at rear line 22 after its three-period stall, as before the
repair.

4. Layouts
----------

Every design was laid out again by the committed flow, with no change of
constraints, floorplan or flow settings: the base, the late change and the
calibration revision as ``make final eco eco2`` (the two ECO scripts run
unchanged on the new databases), the grade as ``make GRADE=148 final`` and
the derivative as ``make GRADE=5tap final``. No ECO script or patch became
unused. The table below gives the synthesis of the base at each step.

==============================  ============  ==========  ==========  ==========
Figure                          Release 1.4   fcbca60     e3a8a2c     7d84b0e
==============================  ============  ==========  ==========  ==========
Cells (SRAMs left out)          32,222        32,609      32,255      (6)
Logic cells                     31,360        31,731      31,404      (6)
Registers                       5,004         5,024       4,954       4,953
==============================  ============  ==========  ==========  ==========

(6) Sign-off's count, given with the recording runs in section 6. The
register count of 7d84b0e is synthesis's own.

The table below gives what the layout scripts of 7d84b0e reported. The late
change's and the revision's counts are their own scripts' (``eco:`` and
``eco2:`` lines of the build), with timing by the scripts' timer.

===============================  ==============================================
Layout                           Result
===============================  ==============================================
base                             DEF MD5 b50c61d690ce0fba488c06ce42165f7d
late change                      35 cells added, 103 removed, 138 of the base's
                                 40,119 disturbed (0.34%); setup +0.833 ns,
                                 hold +0.048 ns; DEF MD5
                                 92d76832f3bb28be7c8364c10e2ff1f5
calibration revision             42 cells added, 42 of the late change's 40,051
                                 disturbed (0.10%); setup +0.832 ns, hold
                                 +0.048 ns; DEF MD5
                                 2972f605a11d3a63abc7261b38f2d6f2
grade                            16 clock gates cloned (7 in release 1.3); DEF
                                 MD5 91e42e683dd24f1b5a5d0419dac5bef3
derivative                       DEF MD5 ec162b5e7f60df39d2d1ac4315a5539a
===============================  ==============================================

The revision's patched copy in ``build/eco2/src`` and its synthesis are made
by ``make eco2-sources eco2-synth``, which ``make eco2`` does not call; they
were remade by hand for the recording run of 7d84b0e after the first start
of that run had read the copy of fcbca60. ``make signoff`` makes both through
``signoff-eco2-full``.

5. Power of the Grade
---------------------

The grade's recording run of fcbca60 passed every check but its power goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 39.693 (at most 39.25)
   SIGNOFF FAIL duc_148 (not signed off): 28 passed; failed: goals

The split by class (``make GRADE=148 power-split`` on that run), beside the
release 1.3 layout, is given in the table below.

========================================  ========  ========  ========
Class                                     Cells,    1.3 (mW)  fcbca60
                                          fcbca60             (mW)
========================================  ========  ========  ========
registers behind an RTL clock gate        3,957     11.798    11.872
registers behind an inferred clock gate   334       0.364     0.360
load-enable registers, free-running       150       0.566     0.731
other registers, free-running             583       3.977     4.138
SRAMs                                     13        8.815     8.815
clock tree buffers and inverters          2,112     6.453     6.646
clock gates                               165       0.492     0.498
setup repair buffers                      4,129     1.343     1.353
hold buffers                              1,433     0.366     0.462
other repair buffers                      886       0.423     0.399
logic                                     27,012    4.277     4.361
fill, decap and antenna cells             100,873   0.057     0.056
total                                               38.940    39.693
========================================  ========  ========  ========

The registers clocked every cycle rose by 0.33 mW. The release stage of
fcbca60 took the started line, the previous current line and frame_lines
into registers in every cycle, 60 flip-flops with no enable, which the
grade's inferred gating cannot reach. The line-end registers of the earlier
RTL were of the same kind. At e3a8a2c the started line and a line's end line
are read from the stream's current line, which holds them when the release
stage reads it, a side whose line has started is marked in place of the
previous-line snapshot, and frame_lines is taken only at a line start. The
base's register count fell from 5,024 to 4,954 and its power from 38.92 to
37.80 mW on the same workload. The tree's 0.19 mW and the hold buffers' 0.10
mW follow the new placement (13 cloned gates in place of 7, 1,433 hold
buffers in place of 1,224) and were not changed.

On the layout of 7d84b0e the grade's recording run passed its power goal
with 38.27 mW, 0.67 mW under release 1.3's 38.94 mW (section 6).

6. Sign-Off
-----------

The recording runs of 7d84b0e ran five at a time, three checks each, in
worktrees of that commit. The base's and the late change's passed and wrote
their rows of runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS duc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The table below gives their main figures beside release 1.4's.

==============================  ============  ==========  ============  ==========
Figure                          Base, 1.4     Base        Late change,  Late
                                                          1.4           change
==============================  ============  ==========  ============  ==========
Setup, func, slow (ns)          +0.775        +0.872      +0.799        +0.899
Hold, worst (ns)                +0.041        +0.050      +0.045        +0.047
Power on the workload (mW)      39.02         37.98       38.6          37.66
Static drop, worst rail         0.042%        0.044%      0.042%        0.040%
Clock-pin slew, typical (ps)    73.7          71.4        73.7          71.2
Cells by sign-off's count       32,222        32,413      n/a           n/a
Placed standard cells           40,263        40,119      40,205        40,051
Mutants, all and control        28/30, 18/20  27/30,      n/a           27/30,
                                              19/20                     19/20
==============================  ============  ==========  ============  ==========

The grade's recording run also passed, every goal included:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS duc_148: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, against release 1.3's: setup +0.433 ns (+0.547), hold +0.081
ns (+0.061), power 38.27 mW (38.94), clk_pix latency 2.535 ns, clock-pin slew
104.8 ps at the typical corner (108.2), drop 0.046%, 31,865 cells by
sign-off's count, 27 of 30 and 19 of 20 mutants with the same survivors as
the base.

The first recording runs of the calibration revision and the derivative
were ended by a stop of the machine before they finished. They were run
again at 7d84b0e, two at a time beside the base's release run, five checks
each, and both passed and wrote their rows of runs/signoff.csv (commits
a7bb897 and d1b8d6e):

.. code-block:: text

   SIGNOFF PASS duc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS duc_5tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ============  ==========  ============  ==========
Figure                          Revision,     Revision    Derivative,   Derivative
                                1.4                       1.4
==============================  ============  ==========  ============  ==========
Setup, func, slow (ns)          +0.799        +0.898      +0.601        +0.582
Hold, worst (ns)                +0.045        +0.047      +0.020        +0.045
Power on the workload (mW)      38.64         37.67       39.12         38.46
Static drop, worst rail         0.042%        0.040%      0.063%        0.071%
Clock-pin slew, typical (ps)    73.7          72.8        72.4          73.0
Cells by sign-off's count       32,289        32,454      37,841        38,011
Cells added, disturbed          43, 0.107%    42, 0.105%  n/a           n/a
Placed standard cells           40,248        40,093      n/a           46,351
Mutants, all and control        30/30, 19/20  29/30,      28/30, 18/20  27/30,
                                              19/20                     18/20
==============================  ============  ==========  ============  ==========

The revision's frozen check found no change of its clock tree, placement,
outline, ports or pins beyond the four new registers that its configuration
allows. The derivative met every goal (die 2,695,073 um2, aspect 4.985,
latencies 16 and 5 cycles, one pixel a cycle).

Mutants 0 and 93 survive as before (doc/mutants.rst). Mutant 17 sets bit 0
of the rear corrector's pixel count in its comparison with 8, which cannot
change the result. Mutant 30 inverts a bit of the divider's last-line test,
which under the source timing no longer decides the next line, because
every rear frame start makes it line 0. Both are equivalent by reasoning
only (doc/mutants.rst, section 9). The derivative's control survivor 104 is
the deferred-target mutant of release 1.4 under a new number.

7. Not Run
----------

The layouts of 7d84b0e were superseded by those of the bank release repair
(runs/bank_release.rst) before a clean ``make signoff``, the derivative's
release run or the extra DRC rules had run on them. The project's own checks
had passed on them in a fresh clone of d1b8d6e (runs/release.rst, section
17). The two inputs that this repair left uncovered are covered by the bank
release repair: a frame in which both streams stop early before either shows
the other's frame end (early_ends), and a packet sent for a rear line that a
malformed frame never carries, which the next frame's packet for line 0 now
releases (short_frames).
