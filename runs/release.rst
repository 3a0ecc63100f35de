.. =============================================================================
.. release.rst    Releases 1.0 to 1.6 of duc
.. =============================================================================

Release 1.0
===========

1. Build
--------

Release 1.0 is built from commit 8bab51f. ``make signoff`` ran in a fresh clone
of that commit with an empty build folder. It synthesized the RTL, ran the flow
to the base's GDS, applied the late change (``make eco``), ran the full
sign-off of each configuration and the own checks of each. The whole run took
76 minutes on eight cores, beside the release runs below. Its base and late
change DEF files came out byte for byte equal to those of the earlier runs
(the same MD5 sums), so the flow repeats exactly at a fixed thread count.

.. code-block:: text

   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   compare_clock_tree: identical
   test-compare-clock-tree: 6 passed, 0 failed
   count_disturbed: passed
   test-count-disturbed: 5 passed, 0 failed
   test-check-floorplan-eco: 2 passed, 0 failed
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults

Every sign-off and every own check passed, the equivalence proof of the late
change's netlist ended EQUIVALENT, and the clock tree report, floorplan check,
scan shift and four-state reset check passed on each revision. The target then
stopped with an error at its last summary line, where ``tail -1`` was given
two files. Commit 9975f9f prints each file's last line in turn. Rerun at that
commit in the same clone, where every stage was up to date, ``make signoff``
ran both full sign-offs and every own check again in 68 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: failed: none

2. Release Runs
---------------

``signoff run --release`` was run on both configurations at commit 8bab51f, on
the same layouts. Both passed. The extra DRC rules are left out of a release
above 10,000 cells, as the runs note.

.. code-block:: text

   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The table below gives the main figures of the two release runs.

===============================  ============  ============
Figure                           Base          Late change
===============================  ============  ============
Setup WNS, func, slow (ns)       +0.775        +0.799
Hold WNS, fast (ns)              +0.041        +0.045
Clock-pin slew, typical (ps)     73.7          73.7
Clock latency, slow (ns)         2.183         2.162
Clock skew, slow (ns)            0.217         0.201
Static drop                      0.042%        0.042%
Power, workload (mW)             39.0          38.6
Disturbed cells (sign-off)       n/a           0.258%
===============================  ============  ============

Clock latency and skew here are sign-off's own figures (``clock_latency_ns``
and ``clock_skew_ns``), which it measures its own way. The project's clock
tree report gives the latest arrival over every sink, SRAM clock pins
included: 2.266 ns in the base and 2.244 ns in the late change.

3. Open
-------

* The extra DRC rules (runs/extra_drc.rst).
* The static drop rests on the assumed chip TopMetal2 grid.
* Mutant 93 survives with no port effect (doc/mutants.rst).

Release 1.1
===========

4. Build
--------

Release 1.1 adds the 148.5 MHz grade and is built from commit c3ec18e.
``make signoff`` ran in a fresh clone of that commit, with an empty build
folder and no lock folder beside it, on eight pinned cores beside other runs.
It rebuilt the base and the late change of release 1.0, then the grade from
synthesis to GDS, and ran the full sign-off and the own checks of each.

The whole run took 132 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   compare_clock_tree: identical
   test-count-disturbed: 5 passed, 0 failed
   test-check-floorplan-eco: 2 passed, 0 failed
   SIGNOFF PASS duc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS duc_148: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   test-clock-tree-report: 2 passed, 0 failed
   test-check-floorplan: 3 passed, 0 failed
   own-checks: 7 passed, 0 failed
   signoff-grade: failed: none
   signoff: failed: none

Each record check passed (19, 20 and 19 figures within 2% of
runs/signoff.csv).

The base and late-change DEF files came out byte for byte equal to release
1.0's, as the table below shows by their MD5 sums. The grade's DEF equals that
of its recording run (run 2 of runs/grade_148.rst).

========================================  ==================================
DEF                                       MD5
========================================  ==================================
base, ``build/flow/results/6_final.def``  47e317dec0013640a9dfb9c4d2e6f631
late change, ``build/eco/results/``       babe2aaa2dcab4b719b609a1568fbdaf
``6_final.def``
grade, ``build/g148/flow/results/``       5249a69a4a216d745221aa04fbeab81c
``6_final.def``
========================================  ==================================

The same sums came from release 1.0's own build folder and from an earlier
clean ``make signoff`` of commit 654e9c5 in this session, whose base and late
change passed again (its grade part was stopped, being the first grade
layout). Commits after c3ec18e change documents and two comments of the
routing settings only. The grade's routing stage was run again after that
comment change, and its DEF kept the same sum.

5. Release Runs
---------------

``signoff run --release`` was run on the base and the late change at commit
c3ec18e, on the layouts of the project's own build folder, whose DEF files
carry the sums above. The lock folder lay beside this checkout, so each count
includes the lock check. Both passed. The grade's release run was started
there too, on three cores beside the clean rebuild, and had not ended after
80 minutes, when that work had to be committed; every check that it had
finished had passed, all but mutants, goals and record.

The grade's release run was therefore made again in a later session, at
commit 269c454 (documents only after c3ec18e), on eight pinned cores. Its
layout was rebuilt there from an empty build folder by
``make GRADE=148 final``, and its DEF carries the sum above
(5249a69a4a216d745221aa04fbeab81c). The lock folder lay beside the checkout.
The run took 31 minutes and passed every check, mutants, goals and record
included (19 of 19 figures within 2% of runs/signoff.csv):

.. code-block:: text

   signoff run signoff/duc_148.toml --release -j 8 --out build/signoff/release_duc_148
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1589 s
           note: survivor 93 (control): rtl/coarse_accum.sv:139: the value after 'if (column_done) begin' stuck at 1, in the logic of u_coarse_accum.memory_enable
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the recording run's: setup +0.41915 ns, hold +0.064726 ns,
41.315 mW, 32,280 synthesized cells. The base and late-change release runs at
c3ec18e gave:

.. code-block:: text

   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The table below gives the main figures of the base and late-change release
runs, and of the grade's recording run at commit 8ee6783 on the same layout
(its release run gave the same).

===============================  ============  ============  ============
Figure                           Base          Late change   Grade
===============================  ============  ============  ============
Period (ns)                      7.27          7.27          6.734
Setup WNS, func, slow (ns)       +0.775        +0.799        +0.419
Hold WNS, fast (ns)              +0.041        +0.045        +0.065
Clock-pin slew, typical (ps)     73.7          73.7          72.3
Clock latency, slow (ns)         2.183         2.162         2.333
Clock skew, slow (ns)            0.217         0.201         0.263
Static drop                      0.042%        0.042%        0.047%
Power, workload (mW)             39.0          38.6          41.3
Disturbed cells (sign-off)       n/a           0.258%        n/a
===============================  ============  ============  ============

As in release 1.0, clock latency and skew are sign-off's own figures. The
project's clock tree report gives 2.266, 2.244 and 2.479 ns of clk_pix
insertion at the slow corner, over every sink.

6. Clean Rebuild After the Release
----------------------------------

A later session added an analysis aid (``make clock-path-trace``), a drop
study with sparser chip grids (``make ir-sensitivity``, with a ``--pitch``
option of ``scripts/power_sources.py`` whose default output is unchanged) and
records. ``make signoff`` was then run again in a fresh clone of commit
bb91c2d, with an empty build folder and no lock folder beside it, on eight
pinned cores. It took 89 minutes and ended with ``signoff: failed: none``:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   SIGNOFF PASS duc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS duc_148: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   signoff-grade: failed: none
   signoff: failed: none

The three DEF files carry the sums of section 4 again (base
47e317dec0013640a9dfb9c4d2e6f631, late change
babe2aaa2dcab4b719b609a1568fbdaf, grade 5249a69a4a216d745221aa04fbeab81c),
and each record check passed (19, 20 and 19 figures).

7. Open
-------

* The extra DRC rules' own part has not ended on the base; on the grade it
  ended with no marker (runs/extra_drc.rst), outside the release runs.
* The static drop of all three rests on the assumed chip TopMetal2 grid; a
  sparser grid of the same kind was run (runs/ir_sensitivity.rst).
* Mutant 93 survives with no port effect (doc/mutants.rst).

Release 1.2
===========

8. Build
--------

Release 1.2 adds the calibration revision ``duc_eco2``
(runs/calibration_revision.rst) and is verified from commit 2c48204.
``make signoff`` ran in a fresh clone of that commit, with an empty build
folder and no lock folder beside it, on eight pinned cores beside the release
runs below. It rebuilt the base and the late change of release 1.0, built the
calibration revision on the late change, then the grade from synthesis to
GDS, and ran the full sign-off and the own checks of each.

The whole run took 120 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   SIGNOFF PASS duc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   compare_clock_tree: identical
   SIGNOFF PASS duc_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   compare_clock_tree: identical but for 4 named new sinks
   test-compare-clock-tree-eco2: 8 passed, 0 failed
   signoff-eco2-full: failed: none
   SIGNOFF PASS duc_148: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   signoff-grade: failed: none
   signoff: failed: none

Each record check passed (19, 20, 20 and 19 figures within 2% of
runs/signoff.csv), and every own check of the calibration revision passed
with its failing case. The three released DEF files came out byte for byte
equal to release 1.1's, and the revision's equal to its recording run's, as
the table below shows.

===========================================  ==================================
DEF                                          MD5
===========================================  ==================================
base, ``build/flow/results/6_final.def``     47e317dec0013640a9dfb9c4d2e6f631
late change, ``build/eco/results/``          babe2aaa2dcab4b719b609a1568fbdaf
``6_final.def``
calibration revision, ``build/eco2/``        0416c1af33043fb80bb2af0ce74e37de
``results/6_final.def``
grade, ``build/g148/flow/results/``          5249a69a4a216d745221aa04fbeab81c
``6_final.def``
===========================================  ==================================

A clean ``make signoff`` of commit e064f80, before the revision, had exited 0
in 69 minutes with the same three released sums.

9. Release Runs
---------------

``signoff run --release`` was run on each configuration in the project's own
checkout, with the lock folder beside it, on seven pinned cores, at commits
2c48204 (calibration revision) and 07de6f5 (base, late change and grade;
documents only after 2c48204). The layouts of that build folder carry the same
DEF sums as the clean build above.

Each passed every check, mutants, goals and record included:

.. code-block:: text

   SIGNOFF PASS duc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults

The calibration revision's release run gave the figures of its recording run
(setup +0.79946 ns, hold +0.045277 ns, 38.644 mW, 0.10695% disturbed), and
the other three those of release 1.1.

10. Open
--------

* The extra DRC rules were not run on the calibration revision; their own part
  has not ended on the base (runs/extra_drc.rst).
* The static drop of all four rests on the assumed chip TopMetal2 grid.
* Mutant 93 survives with no port effect, and in the calibration revision a
  working UNITY_RATIO bit that resets to 1 is not caught (doc/mutants.rst).

Release 1.3
===========

11. Build
---------

Release 1.3 replaces the 148.5 MHz grade with its power-recovered layout
(runs/power_recovery.rst) and is verified from commit 87d8606. ``make
signoff`` ran in a fresh clone of that commit, with an empty build folder and
no lock folder beside it, on eight pinned cores beside the grade's release
run. It rebuilt the base, the late change and the calibration revision, then
the grade from synthesis to GDS, and ran the full sign-off and the own checks
of each, the grade's power split and hold comparison with their tests
included.

The whole run took 120 minutes and exited 2, with one own test failed:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   SIGNOFF PASS duc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS duc_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff-eco2-full: failed: none
   SIGNOFF PASS duc_148: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   test-power-split: 2 passed, 0 failed
   agreement 73 of 647 endpoints within 5.0 ps
   test-hold-compare: 2 passed, 0 failed
   signoff-grade: failed: test-clock-tree-report
   signoff: failed: duc_148

Each record and goal check passed (19, 20, 20 and 19 figures within 2% of
runs/signoff.csv). The failed test times the tree stage's database on
placement estimates with the skew limit cut to 0.010 ns, and required exactly
two failures, the two skews. On the grade the estimated clk_pix insertion
(3.046 ns) failed as well, so the count was three. Commit 15af820 requires both
skew failures and allows more; rerun in the same clone at that commit the
test passed (``test-clock-tree-report: 2 passed, 0 failed``). The extracted
insertion of the routed grade is 2.765 ns (own report) and sign-off's clock
check passed.

The DEF files came out as the table below shows: the three released designs
byte for byte equal to release 1.2's, and the grade equal to its recording
run's.

===========================================  ==================================
DEF                                          MD5
===========================================  ==================================
base, ``build/flow/results/6_final.def``     47e317dec0013640a9dfb9c4d2e6f631
late change, ``build/eco/results/``          babe2aaa2dcab4b719b609a1568fbdaf
``6_final.def``
calibration revision, ``build/eco2/``        0416c1af33043fb80bb2af0ce74e37de
``results/6_final.def``
grade, ``build/g148/flow/results/``          1d91abadde425d99edf1680982dca426
``6_final.def``
===========================================  ==================================

12. Release Run
---------------

``signoff run signoff/duc_148.toml --release`` was run in the project's own
checkout at commit 87d8606, with the lock folder beside it, on three pinned
cores, after the recording run of commit 7f801c6 (the same layout, DEF MD5
1d91abadde425d99edf1680982dca426). It passed every check, the power goal,
mutants and record included:

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=38.94 period_ns=6.734 setup_slack_ns=0.54667 hold_slack_ns=0.060801 ...
   SIGNOFF PASS duc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base, the late change and the calibration revision keep the release runs
of release 1.2, whose DEF files the clean build above reproduced byte for byte.

Later commits change documents, move one option of the grade's repair into
the layout tool's settings (commits d250907 and 518a1a0) and widen the clock
tree report's test (15af820). The grade was rebuilt at 518a1a0 in a scratch
folder, and at 15af820 in the clean clone above, to the same DEF. The base,
the late change and the revision were not rebuilt after 87d8606; their flow
does not read the moved option.

13. Open
--------

* The hold margin of the grade's repair was not lowered, because the repair's
  hold did not agree with sign-off's within 5 ps (runs/power_recovery.rst,
  section 8).
* The extra DRC rules: the new grade passed the full deck with no marker
  (runs/extra_drc.rst, section 6); on the base the latch-up group does not
  end within 3 hours, and LU.c1 has never run there (section 5).
* The static drop of all four rests on the assumed chip TopMetal2 grid.
* Mutant 93 survives with no port effect, and in the calibration revision a
  working UNITY_RATIO bit that resets to 1 is not caught (doc/mutants.rst).

Release 1.4
===========

14. Build
---------

Release 1.4 adds the five-tap derivative ``duc_5tap`` (runs/five_tap.rst) and
is verified from commit 059d4c6. ``make signoff`` ran in a fresh clone of that
commit, with an empty build folder and no lock folder beside it, on eight
pinned cores beside the derivative's release run and its extra DRC run. It
rebuilt the base, the late change, the calibration revision and the grade,
then the derivative from synthesis to GDS, and ran the full sign-off and the
own checks of each.

The whole run took 145 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS duc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   SIGNOFF PASS duc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS duc_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff-eco2-full: failed: none
   SIGNOFF PASS duc_148: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-grade: failed: none
   SIGNOFF PASS duc_5tap: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   test-power-split: 2 passed, 0 failed
   seam_check: 56 passed, 0 failed
   test-check-seam: 2 passed, 0 failed
   signoff-grade: failed: none
   signoff: failed: none

Each record and goal check passed (record 19, 20, 20, 19 and 19 figures
within 2% of runs/signoff.csv). The derivative's final netlist was proved
equivalent to its patched RTL (eqcheck exit 0). Every DEF file came out equal
to its recording run's, as the table below shows, so nothing that the
derivative sets reached the four released designs.

===========================================  ==================================
DEF                                          MD5
===========================================  ==================================
base, ``build/flow/results/6_final.def``     47e317dec0013640a9dfb9c4d2e6f631
late change, ``build/eco/results/``          babe2aaa2dcab4b719b609a1568fbdaf
``6_final.def``
calibration revision, ``build/eco2/``        0416c1af33043fb80bb2af0ce74e37de
``results/6_final.def``
grade, ``build/g148/flow/results/``          1d91abadde425d99edf1680982dca426
``6_final.def``
derivative, ``build/five_tap/flow/``         6f96aca9564951b7fa25a461e6ca5777
``results/6_final.def``
===========================================  ==================================

15. Release Run
---------------

``signoff run signoff/duc_5tap.toml --release`` was run in the project's own
checkout at commit 059d4c6, with the lock folder beside it, on six pinned
cores, on the layout of the recording run (DEF MD5
6f96aca9564951b7fa25a461e6ca5777). It passed every check, goals, mutants and
record included, in 38 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2251 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=39.121 period_ns=7.27 setup_slack_ns=0.6009 hold_slack_ns=0.019988 ...
   SIGNOFF PASS duc_5tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant check caught 30 of 30 over all modules, with four proved
equivalent, where the recording run's proof had left mutants 0 and 16
undecided (28 of 30). The base, the late change, the calibration revision and
the grade keep the release runs of releases 1.2 and 1.3, whose DEF files the
clean build above reproduced byte for byte. Continuous integration passed on
commit 9c974af from a clean clone with an empty home folder in 16 minutes,
under the load of the clean build.

16. Open
--------

* The derivative passed the kit's full deck with its extra rules
  (runs/extra_drc.rst, section 7); on the base the latch-up group does not end
  within 3 hours, and LU.c1 has never run there.
* The static drop of all five rests on the assumed chip TopMetal2 grid.
* Mutant 93 survives with no port effect in every design, mutant 105 of the
  derivative is equivalent by reasoning only, and a working UNITY_RATIO bit
  that resets to 1 is not caught (doc/mutants.rst).
* The locked bench draws its random kernels in an order that differs between
  the two simulators; the derivative's bench patch does not.

Release 1.5
===========

17. Build
---------

Release 1.5 repairs the coefficient path at frame boundaries
(runs/frame_boundaries.rst) and lays out all five designs again from the
repaired RTL of commit 7d84b0e. The recording runs of that commit passed for
all five (section 6 of that record), and the commits after it change
documents and runs/signoff.csv only.

In a fresh clone of commit d1b8d6e, with an empty build folder and no lock
folder beside it, the five layouts were built side by side by ``make final
eco eco2-sources eco2-synth eco2``, ``make GRADE=148 final`` and ``make
GRADE=5tap final`` (fifteen shared cores, eight threads each, 623 s). Every
DEF file came out equal to the one that the recording runs signed off:

===========================================  ==================================
DEF                                          MD5
===========================================  ==================================
base, ``build/flow/results/6_final.def``     b50c61d690ce0fba488c06ce42165f7d
late change, ``build/eco/results/``          92d76832f3bb28be7c8364c10e2ff1f5
``6_final.def``
calibration revision, ``build/eco2/``        2972f605a11d3a63abc7261b38f2d6f2
``results/6_final.def``
grade, ``build/g148/flow/results/``          91e42e683dd24f1b5a5d0419dac5bef3
``6_final.def``
derivative, ``build/five_tap/flow/``         ec162b5e7f60df39d2d1ac4315a5539a
``results/6_final.def``
===========================================  ==================================

``make signoff`` was then started in that clone and stopped during the
base's sign-off, because beside four release runs it could not end within
the session. The own checks of the five designs, the targets that ``make
signoff`` runs after each sign-off, were run one by one in the same clone
(``make`` with each target, ``GRADE=148`` or ``GRADE=5tap`` where the design
needs it). The endpoint reports, the grade's and the derivative's power
splits and the grade's hold comparison read a sign-off's parasitics and
activity; they were pointed at the recording runs of the same DEF files
(``ENDPOINT_SIGNOFF``, ``POWER_SPLIT_RUN``, ``HOLD_SIGNOFF``). Every target
exited 0:

=================================  ===================================================
Design                             Own checks, results
=================================  ===================================================
base                               clock tree report (clk_pix 2.366 ns, skew 0.186 ns
                                   slow), floorplan and scan, own checks (reset X 20
                                   passed, scan shift 12 passed, utilization 52.44% of
                                   the floorplan, each with its failure test),
                                   endpoint report
late change                        equivalence to the RTL (EQUIVALENT, exit 0), clock
                                   tree comparison (2,310 tree cells, 4,966 sinks and
                                   2,312 clock nets identical), disturbed count (138 of
                                   40,119, 0.344%), clock tree report and comparison
                                   (clk_pix 2.352 ns, skew 0.217 ns), floorplan and
                                   scan, scan shift (12 passed), reset X (20 passed),
                                   with the failure tests
calibration revision               equivalence to the patched RTL (exit 0), clock tree
                                   comparison (4 named new sinks, the rest identical),
                                   disturbed count (42 of 40,051, 0.105%; 180 of the
                                   base's 40,119, 0.449%), clock tree report, floorplan
                                   and scan, scan shift, reset X and utilization, each
                                   with its failure test
grade                              clock tree report (clk_pix 2.684 ns, skew 0.246
                                   ns), floorplan and scan, own checks (utilization
                                   52.35%), endpoint report, power split (38.266 mW in
                                   total), hold comparison (88 of 647 endpoints within
                                   5 ps), with the failure tests
derivative                         clock tree report (clk_pix 2.371 ns, skew 0.314
                                   ns), floorplan and scan, own checks (utilization
                                   52.09%), equivalence to the patched RTL (exit 0),
                                   seam check (56 passed), endpoint report, power split,
                                   with the failure tests
=================================  ===================================================

A clean ``make signoff`` of release 1.5, which runs the five sign-offs in
that clone, has not been run to its end.

18. Release Runs
----------------

``signoff run signoff/NAME.toml --release`` was run for each design in the
project's own checkout, with the lock folder beside it, on the layouts of the
recording runs (the DEF files of section 17), at commit 481b1e6 (base, late
change, grade) and fabb353 (calibration revision, derivative). Those commits
differ from 7d84b0e in documents and runs/signoff.csv only. The runs went two
to four at a time, on five pinned cores each:

.. code-block:: text

   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS duc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS duc_eco2: 31 passed; not applicable: rebuilt, levels, faults

=====================  ========  ==========  ==========  ========  ==================  =======
Design                 Minutes   Setup (ns)  Hold (ns)   Power     Mutants, all and    Record
                                                         (mW)      control
=====================  ========  ==========  ==========  ========  ==================  =======
base                   96        +0.872      +0.050      37.975    28/30, 19/20        19 of 19
late change            92        +0.899      +0.047      37.660    29/30, 19/20        20 of 20
grade                  109       +0.433      +0.081      38.266    27/30, 19/20        19 of 19
calibration revision   115       +0.898      +0.047      37.667    29/30, 19/20        20 of 20
derivative             (1)
=====================  ========  ==========  ==========  ========  ==================  =======

Each figure equals its recording run's, so each record check passed, and the
grade met all seven goals, power included. The base's release run proved
mutant 0 equivalent, which its recording run had left undecided. The
survivors are those of doc/mutants.rst, section 9.

(1) The derivative's release run, started at fabb353, had not ended when
this was written.

19. Open
--------

* A clean ``make signoff`` of release 1.5 has not been run to its end, and
  the derivative's release run had not ended, so release 1.5 is not signed
  off in full. Its layouts were superseded by release 1.6 before these runs
  were made, and they are not pursued on 7d84b0e.
* The extra DRC rules have not run on the release 1.5 layouts (two runs were
  started on the grade and the derivative and had not ended after two hours).
* The static drop of all five rests on the assumed chip TopMetal2 grid.
* Mutants 17 and 30 of the repaired RTL are equivalent by reasoning only, and
  mutant 93 survives with no port effect (doc/mutants.rst).

Release 1.6
===========

20. Status
----------

Release 1.6 repairs the bank release rules of the coefficient path
(runs/bank_release.rst) and lays out all five designs again from the RTL of
commit 3273ac0. The layouts and the project's own checks are given in
section 4 of that record, the recording runs and the grade's power in
section 5.

The base, the late change, the calibration revision and the derivative were
signed off by one ``make signoff CPU_SET=0-14 SIGNOFF_FLAGS=--release`` in a
fresh clone, whose layouts had been rebuilt from ee158ed with the same DEF
MD5 and which was brought to cd270a4 before the runs: SIGNOFF PASS with 30,
31, 31 and 30 checks passed, and every own check passed. The grade's first
layout missed its power goal (39.42 mW against 39.25 mW) and was superseded
by a second layout whose tree leaves out sg13g2_buf_16 (commit 5004a20). That
layout was rebuilt with the same DEF MD5 in a fresh clone of ec94f78 and
signed off there by ``make signoff-148 SIGNOFF_FLAGS=--release``: SIGNOFF
PASS with 30 checks passed, 38.68 mW, every own check passed.

One clean ``make signoff CPU_SET=0-14 SIGNOFF_FLAGS=--release`` of commit
c06a040, in a fresh clone with an empty build folder and the lock folder
beside it, then rebuilt all five layouts with the released DEF MD5 and signed
off all five: SIGNOFF PASS with 30, 31, 31, 30 and 30 checks passed (base,
late change, revision, grade, derivative), every own check passed, and the
target ended ``signoff: failed: none`` after 3,886 s (runs/bank_release.rst,
section 5). Release 1.6 is therefore signed off for all five designs by one
``make signoff``, as release 1.4 was. The kit's extra DRC rules, run on their
own on copies of that clone's grade and derivative layouts, found no marker
(runs/extra_drc.rst, section 8).
