.. =============================================================================
.. release.rst    Release 1.0 of both revisions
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
