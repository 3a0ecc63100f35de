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
designs were laid out again from 3273ac0. The figures in this record come
from the runs in the table below.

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
recording runs         ``signoff run signoff/NAME.toml --record`` on those layouts, in
                       clones of b06b2a4, five at a time, three checks each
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
with the derivative's patches), and a bench build took about 30 minutes on a
loaded machine.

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
grade                            DEF MD5 0e8306b3131a5b821c052509da52d15f
derivative                       DEF MD5 fa0b6582eff9c5e22c9554e948daccea
===============================  ==============================================

All 43 own checks of the five designs passed on these layouts, each with its
failure test where it has one: equivalence of both ECOs and of the
derivative, scan shift (12 passed each) and the four-state reset check (20
passed each).

5. Sign-Off
-----------

The recording runs of these layouts (``signoff run signoff/NAME.toml
--record``) were started five at a time, three checks each, in clones of
b06b2a4, whose RTL and layouts are those of 3273ac0 and whose bench is that of
the repair without the probe counts of 076c1c7. Their bench and mutant stages
each build the bench with sign-off's simulator, which took about 30 minutes a
build beside the other runs. The base's run passed after 3 hours 46 minutes
and wrote its rows of runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, against release 1.5's: setup +0.638 ns (+0.872), hold +0.053 ns
(+0.050), power 38.50 mW (37.98), drop 0.041% (0.044%), clock-pin slew
70.7 ps at the typical corner (71.4), clk_pix latency 2.175 ns and skew
0.217 ns, 32,040 cells by sign-off's count (32,413), 40,528 placed, mutants
90% of all and 90% of control. The other four runs had failed no check when
this record was written, but had not ended. The table below gives the checks
that had passed.

======================  ============================================================  ======
Design                  Checks passed                                                 Failed
======================  ============================================================  ======
base                    lock, design, size, structure, antenna, crossings, lvs, drc,  none
                        routing, equiv, placement, power, grid, macros, bench,
                        parasitics, electrical, slack, corners, coverage,
                        exceptions, constrained, clocks, sdc, ir, gatesim, rtl,
                        mutants, goals
late change             lock, design, size, structure, frozen, equiv, placement,      none
                        crossings, grid, power, routing, antenna, macros, lvs, drc,
                        bench, coverage, ir, electrical, parasitics, slack, corners,
                        clocks, constrained, exceptions, sdc, gatesim, rtl
calibration revision    lock, design, size, structure, frozen, equiv, drc, lvs,       none
                        antenna, grid, placement
grade                   lock, design, size, structure, antenna, lvs, placement,       none
                        crossings, grid, routing, equiv, drc, power
derivative              lock, design, size, structure, equiv, crossings, lvs, drc     none
======================  ============================================================  ======

In the late change's run every bench run passed in sign-off's simulator, with
``late_packets`` resuming correction at rear line 22 and late_sources at front
line 51, as in the project simulator. The other four designs' rows of
runs/signoff.csv are still release 1.5's.

6. Not Run
----------

* The recording runs of the late change, the revision, the grade and the
  derivative did not end, so runs/signoff.csv still holds release 1.5's rows
  for them, and the release runs (``--release``) and a clean
  ``make signoff`` have not been run on these layouts. Release 1.6 is
  therefore not signed off.
* The extra DRC rules have not run on these layouts.
* Control mutant 95 survives, and the bench is to gain the input that
  catches it (doc/mutants.rst, section 10). The mutant bars were met in the
  continuous-integration run of 5e5577b.
* No part runs a frame whose front stream stops early while the source has
  sent packets for front lines that the front never reaches. Such packets
  hold their banks until the rear frame start, and if two do, the next
  frame's line 0 runs at unity (specification section 9).
* The chip TopMetal2 grid stays assumed for the static drop.
