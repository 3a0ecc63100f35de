.. =============================================================================
.. runs.rst    Table of the layout runs
.. =============================================================================

Layout Runs
===========

Each run that decided something has a record of its own in this folder,
named in the first column. The table below gives setup at the slow corner and
hold at the fast corner, in the functional mode. Figures marked (flow) are the
flow's own, with both corners in one session and parasitics estimated; the
others are sign-off's, extracted, one corner a session. Area is the
standard-cell area without fillers; utilization counts the SRAMs.

====================  ==========  ==========  =====  ==========  =========  =====  ==========  =====
Record                Stage       WNS (ns)    TNS    Hold (ns)   Overflow   DRC    Area (um2)  Util.
====================  ==========  ==========  =====  ==========  =========  =====  ==========  =====
tap_count             synthesis   met (est.)  0      n/a         n/a        n/a    504,111     n/a
clock_tree            trial CTS   n/a         n/a    n/a         n/a        n/a    n/a         n/a
first_layout          placement   +0.38       0      n/a         n/a        n/a    617,530     54%
                      (flow)
first_layout          CTS (flow)  +0.567      0      +0.100      n/a        n/a    639,221     55%
first_layout          GRT (flow)  +0.82       0      +0.100      1 edge     n/a    648,218     55%
first_layout          sign-off    +0.783      0      +0.025      n/a        0 (1)  648,518     55.2%
second_layout         sign-off    +0.698      0      +0.035      n/a        0 (2)  653,385     55.4%
third_layout          sign-off    +0.775      0      +0.041      n/a        0 (2)  649,474     55.2%
late_change           precheck    +0.489      0      +0.040      n/a        n/a    649,474     55.2%
                      (3)
late_change           ECO (flow)  +0.709      0      +0.030      n/a        0      649,098     55.2%
late_change           sign-off    +0.799      0      +0.045      n/a        0 (2)  649,098     55.2%
grade_148 (4)         placement   +0.451      0      n/a         n/a        n/a    n/a         n/a
                      (5)
grade_148 (4)         sign-off,   +0.511      0      +0.038      n/a        0 (2)  646,108     55.0%
                      run 1
grade_148 (4)         sign-off,   +0.419      0      +0.065      n/a        0 (2)  654,244     55.4%
                      run 2
power_recovery (7)    GRT (flow)  +0.232      0      +0.150      n/a        n/a    n/a         n/a
power_recovery (7)    sign-off,   +0.188      0      +0.071      n/a        0 (2)  653,792     n/a
                      A5
power_recovery (7)    sign-off,   +0.547      0      +0.061      n/a        0 (2)  648,640     n/a
                      A10
calibration_revision  placed      +0.655      0      +0.043      n/a        n/a    n/a         n/a
(6)                   (flow)
calibration_revision  ECO (flow)  +0.709      0      +0.030      n/a        0      649,740     55.2%
(6)
calibration_revision  sign-off    +0.799      0      +0.045      n/a        0 (2)  649,740     55.2%
(6)
five_tap (8)          placement   +0.708      0      n/a         n/a        n/a    697,845     53.5%
                      (5)
five_tap (8)          GRT (flow)  +0.63       0      +0.06       5 tracks   n/a    n/a         n/a
five_tap (8)          sign-off,   +0.601      0      +0.020      n/a        0 (2)  731,510     54.8%
                      layout 1
five_tap (8)          sign-off,   +0.601      0      +0.020      n/a        0 (2)  731,510     54.8%
                      layout 2
frame_boundaries (9)  sign-off,   +0.872      0      +0.050      n/a        0 (2)  644,234     55.0%
                      base
frame_boundaries (9)  sign-off,   +0.899      0      +0.047      n/a        0 (2)  643,667     54.9%
                      late
                      change
frame_boundaries (9)  sign-off,   +0.898      0      +0.047      n/a        0 (2)  644,303     55.0%
                      revision
frame_boundaries (9)  sign-off,   +0.433      0      +0.081      n/a        0 (2)  651,085     55.3%
                      grade
frame_boundaries (9)  sign-off,   +0.582      0      +0.045      n/a        0 (2)  726,355     54.6%
                      derivative
bank_release (10)     final       +0.66       0      n/a         n/a        n/a    n/a         55%
                      (flow),
                      base
bank_release (10)     sign-off,   +0.638      0      +0.053      n/a        0 (2)  647,050     55.1%
                      base
bank_release (10)     ECO (flow)  +0.548      0      +0.036      n/a        n/a    n/a         n/a
                      late
                      change
bank_release (10)     ECO (flow)  +0.371      0      +0.036      n/a        n/a    n/a         n/a
                      revision
bank_release (10)     final       +0.07       0      n/a         n/a        n/a    n/a         55%
                      (flow),
                      grade
bank_release (10)     final       +0.81       0      n/a         n/a        n/a    n/a         54%
                      (flow),
                      derivative
bank_release (10)     sign-off,   +0.651      0      +0.036      n/a        0 (2)  646,473     n/a
                      late
                      change
bank_release (10)     sign-off,   +0.651      0      +0.036      n/a        0 (2)  647,115     55.1%
                      revision
bank_release (10)     sign-off,   +0.353      0      +0.085      n/a        0 (2)  645,362     55.0%
                      grade
bank_release (10)     sign-off,   +0.420      0      +0.070      n/a        0 (2)  646,942     55.1%
                      grade,
                      second
bank_release (10)     sign-off,   +0.762      0      +0.080      n/a        0 (2)  723,189     54.5%
                      derivative
====================  ==========  ==========  =====  ==========  =========  =====  ==========  =====

(1) The router's checker and KLayout's main and well rules; two of the six
parts of the extra rules had not finished.

(2) The router's checker and KLayout's main and well rules; the extra rules
were left out ([decks] extra_rules = false).

(3) The base timed with the late change's budgets, before the change.

(4) The 148.5 MHz grade, timed at 6.734 ns with its own budgets.

(5) Ideal clocks and wires estimated from placement, slow corner, func mode
(``make GRADE=148 placed-timing``).

(6) The calibration revision on the late change. Placed is the patch
legalized before routing, with propagated clocks and wires estimated from
placement for every net.

The third layout's figures come from the full sign-off at commit cb5d4ab,
which gave SIGNOFF PASS. Its recording run, just before, wrote
runs/signoff.csv (a file that the sign-off's --record option generates), and
failed only its record check, whose pending row it had made obsolete.

The late change's sign-off figures come from its recording run at commit
3edeb29, which passed every check and wrote the late change's rows of
runs/signoff.csv.

The grade's sign-off figures come from its recording run at commit 8ee6783
(run 2), which passed every check and wrote the grade's rows of
runs/signoff.csv.

Release 1.0 (runs/release.rst) was built by ``make signoff`` from a clean
checkout of commit 8bab51f, and both configurations passed again there and in
their release runs, with the same figures on byte-identical layouts.
Release 1.1 adds the grade, built by a clean ``make signoff`` of commit
c3ec18e; the base and the late change passed their release runs there, and
the grade passed its release run at commit 269c454 on a layout rebuilt with
the same DEF (runs/release.rst, section 5).

The calibration revision's sign-off figures come from its recording run at
commit bad8f92, which passed every check and wrote the revision's rows of
runs/signoff.csv.

(7) The 148.5 MHz grade with its power recovery, at 6.734 ns. A5 was
recorded at commit 0806d8d and A10, the release, at 7f801c6. The flow's
figure is A10's repair at global route.

(8) The five-tap derivative at 7.27 ns with the late change's budgets, in its
own outline. Layout 1 has the base's plain fill and layout 2, the release,
decap cells placed ahead of detailed routing. Its sign-off figures come from
the partial sign-offs of both layouts and its recording run at commit 2b25a0b
on layout 2, which wrote the derivative's rows of runs/signoff.csv.

(9) Release 1.5: every design laid out again from the repaired RTL of commit
7d84b0e by the committed flow. The sign-off figures come from the recording
runs of 7d84b0e, which wrote the rows of runs/signoff.csv; the release runs
of the base, the late change, the grade and the calibration revision gave
the same figures (runs/release.rst, section 18).

(10) Release 1.6: every design laid out again from the repaired RTL of
commit 3273ac0. The figures are the flow's own final report and the ECO
scripts' timer, and the base's sign-off figures come from its recording run at
commit b06b2a4, and the other four designs' from their recording runs at
commit 09e643b; each wrote its rows of runs/signoff.csv. The grade's run
failed its power goal (39.42 mW against 39.25 mW). Its second layout, whose
tree leaves out sg13g2_buf_16 (commit 5004a20), passed its recording run at
that commit with 38.68 mW and wrote the grade's rows again. The release runs
of the clean ``make signoff`` of commit c06a040 gave the same figures for all
five (runs/bank_release.rst, section 5).
