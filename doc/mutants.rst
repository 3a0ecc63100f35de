.. =============================================================================
.. mutants.rst    Surviving mutants of the duc RTL and their outcome
.. =============================================================================

===============================
Litchfield-DUC Mutant Survivors
===============================

1. Design
=========

The mutant check of sign-off plants one fault at a time in the ``duc`` RTL, a
single bit of an operator, condition, constant or register inverted or stuck,
and runs every bench run against it. A mutant is caught when a run fails. In
the full sign-off run of the second layout (run record Second Layout) three
mutants survived, which the table below lists with the outcome reached here.
Mutants 2 and 28 of that run were proved equivalent by sign-off itself and are
not treated here. Mutant 16, which sign-off proved equivalent in that run but
left undecided in a later one, is proved here as well (section 4.3).

======  ===============================  =========================================  ===================================
Mutant  Place                            Change                                     Outcome
======  ===============================  =========================================  ===================================
23      ``rtl/line_control.sv:75``       ``rear_line_next[9]`` inverted at the      caught by the new run
                                         register output                            ``tall_frame``
0       ``rtl/rear_corrector.sv:104``    bit 4 of ``product_low +                   proved equivalent
                                         (product_high << 5)`` stuck at 0
93      ``rtl/coarse_accum.sv:139``      accumulator read enabled on every line,    survivor, with no port changed and
                                         the first line of a coarse row included    the SRAM pins changed
======  ===============================  =========================================  ===================================

Every mutant of the RTL as frozen at commit bbd61a2 is answered by the bench or
by a proof. The survivors of the repaired RTL of release 1.5 are given in
section 9.

2. Mutant 23: Rear Line Counter
===============================

2.1 Cause
---------

The mutant inverts bit 9 of ``rear_line_next`` wherever the register is read,
and the register's own hold path is one of those reads. The stored bit
therefore toggles in every cycle in which no rear line starts, and at the next
line start it reads correctly exactly when an even number of cycles has passed
since the last one. Every bench run used an even line period (992 or 1100
cycles), so no run could see the mutant, whatever the frame height. A frame of
516 lines at 992 cycles lets it survive too (section 2.3).

2.2 Run tall_frame
------------------

The run sets FRAME_LINES to 516, the smallest multiple of four above 512, and
sends one frame of 516 lines on both streams at full rate, with coefficients
for every line and the front stream 32 cycles behind rear line n + 16. The line
period is 993 cycles, one over the shortest that the Litchfield-DUC Block
Specification allows (section 2.3), which sets no parity. The product's period
of 1031 cycles is odd as well. Line numbers pass bit 9 and coarse rows reach
128, so the run also covers counter and row bits that no 32-line frame reaches.

The reference model checks every output pixel of both streams, with its
latency and its ``sof`` and ``sol``. The run also checks that both streams had
coefficients on all 516 lines, that 1032 complete output lines left the block
and that STATUS bits 0 to 5 are clear after the frame. ``+line_period=N``
replaces the period.

2.3 Result
----------

The mutant was planted in a copy of the RTL outside the repository by reading
the register through ``rear_line_next_q ^ 12'h200`` on every path, its hold
path included, and the bench was built on each copy with the simulator that
sign-off runs it in. The results are given below.

=====================================  ==========  ======  =========================================
Run                                    RTL         Period  Result
=====================================  ==========  ======  =========================================
``test=tall_frame``                    frozen      993     BENCH PASS, 532,062 cycles
``test=tall_frame``                    mutant 23   993     BENCH FAIL, 955,055 mismatches, the first
                                                           at rear line 1 pixel 88
``test=tall_frame +line_period=992``   mutant 23   992     BENCH PASS (survives)
``test=workload``                      mutant 23   992     BENCH PASS (survives)
=====================================  ==========  ======  =========================================

The run also passes in the four-state simulator, in 24.5 s. Sign-off's own
bench (``signoff run signoff/duc.toml --only bench --out
build/signoff/bench_dev -j 2``) passed all 12 runs, ``tall_frame`` included.

3. Mutant 0: Rounding of the Rear Product
=========================================

3.1 Analysis
------------

The rear product is formed as ``S = product_low + (product_high << 5)``, so bit
4 of S is bit 4 of ``product_low`` and no carry leaves it. The stage then adds
256 and the offset at weight 512 and keeps bits 23 to 9 (specification section
3.1). The constant 256 has no bit below bit 8, so no carry from bits 0 to 7 of
S can reach bit 9, and a change of bit 4 never reaches ``scaled_level``. The
mutant is equivalent.

3.2 Proof
---------

The proof is made by ``make -f Makefile -f tools/mutant_equivalence.mk
prove-mutant-0``. It plants the mutant by a one-line edit in a copy of the RTL
under ``build/mutants/0``, synthesizes the copy with the project's synthesis
script, and proves the netlist against a reference written from the frozen
RTL. The job is the one that CI uses for the placed netlist: both resets held
for four cycles, ``scan_en`` held at 0, the 13 SRAMs compared at their pins
and ``scan_out`` taken off both sides. Only exit code 0 counts as a proof.
``test-prove-mutant`` runs the same steps on mutant 9 of the same draw, which
the bench catches, and requires exit code 1. The results are given below.

=====================  ======  =====  ===========================================================  ==========
Target                 Mutant  Exit   Verdict                                                      Time
=====================  ======  =====  ===========================================================  ==========
``prove-mutant-0``     0       0      equivalent, certificate accepted                             23 s
``prove-mutant-16``    16      0      equivalent, certificate accepted                             23 s
``test-prove-mutant``  9       1      not equivalent, first at ``u_accumulator`` pin ``A_DIN[8]``  2 min 10 s
``prove-mutant-93``    93      1      not equivalent, at ``u_accumulator`` pin ``A_MEN``           1 min 52 s
=====================  ======  =====  ===========================================================  ==========

Sign-off's own proof of mutant 0 reached its limit of eight time frames without
a verdict, so sign-off still counts it as a survivor.

4. Mutant 93: Accumulator Read Enable
=====================================

4.1 Analysis
------------

The mutant reads the accumulator SRAM in the first line of a coarse row as
well, where the RTL skips the read. The read data is captured into ``partial``
two cycles after the column completes and dropped one cycle later, because
``line_first`` selects zero in place of the partial sum. Every later use of
``partial`` follows its own read by two cycles, and columns complete at least
four cycles apart, so the stale value is always replaced before it is used.
By this reading of the RTL no port changes while ``scan_en`` is low, and no
bench run can catch the mutant, because the bench sees only the ports
(sign-off bars a bench from reaching inside the design). All 12 bench runs
passed on a mutated copy of the RTL. Section 4.2 gives the proofs that were
tried.

The SRAM pins do change. The first line of every coarse row gets 244 reads
that nothing uses, so a coarse row takes 976 reads in place of 732, and the
accumulator's share of cycles in that line rises from 25% to the 50% of the
two middle lines, the peak share of specification section 11.5. The cost is
power only.

4.2 Proofs
----------

``prove-mutant-93`` compares the SRAMs at their pins, as the CI proof does, and
finds the mutant not equivalent at ``A_MEN`` of ``u_accumulator`` (exit code
1, section 3.2). Two further attempts were made to prove the ports alone
equivalent, on copies of both designs edited outside the repository. Neither
gave a proof, and neither is kept as a target. Their results are given below.

====================================================  ======  =======================================
Accumulator in both copies                            Exit    Result
====================================================  ======  =======================================
256 x 32 register array in place of the macro         2       no answer, search budget used at 1317 s
read data from a new input, writes shown at new       2       no answer, search budget used at 824 s
outputs
====================================================  ======  =======================================

Mutant 93 therefore stays a survivor. It is of the kind that sign-off sets
aside as a read that no output uses, but sign-off's own analysis of it did not
finish.

4.3 Mutant 16
-------------

Mutant 16 forces bit 0 of ``level_pixel`` to 1 in the lower bound of the own
span only, ``level_pixel >= FIRST_OWN_PIXEL``. The bound is 8, an even number,
so a value and the same value with bit 0 set lie on the same side of it, and
the mutant is equivalent. ``prove-mutant-16`` plants it by a one-line edit at
line 215 of ``rtl/rear_corrector.sv`` and proves it with the job of section
3.2 (exit code 0).

5. Bench Time
=============

The table below gives each run's length and time. The times were taken with
the bench binary that sign-off built in ``build/signoff/bench_dev``, each run
alone on one core. The RTL and every earlier run are unchanged, so the first
eleven rows are also the bench before ``tall_frame``.

================================  =========  ========
Run                               Cycles     Time (s)
================================  =========  ========
``test=workload``                   103,060      1.13
``test=reset_pixel``                151,055      1.46
``test=reset_ring +seed=3``         322,187      3.07
``test=reset_length +seed=5``       393,870      3.86
``test=coef_packets``               119,148      1.29
``test=late_packets``               103,115      0.78
``test=frame_edges``                 71,308      0.53
``test=commit``                     107,148      1.16
``test=peak_white``                  35,467      0.25
``test=random_frames +seed=11``      87,395      0.62
``test=overrun``                     72,309      0.51
``test=tall_frame``                 532,062      4.98
Total before                      1,566,062     14.66
Total after                       2,098,124     19.64
================================  =========  ========

A frame of more than 512 lines cannot take fewer than 516 x 992 = 511,872
cycles, so the run adds a third to the bench. In a bench built with the
simulator's default optimization the totals are 25.6 s before and 37.1 s after,
of which ``tall_frame`` takes 11.5 s. Both stay under sign-off's limit of 40 s
for all runs together.

6. Sign-off Result
==================

The bench, coverage and mutant checks were run again with ``signoff run
signoff/duc.toml --only bench,coverage,mutants -j 2 --out
build/signoff/mutants_dev``. All three passed. The table below sets the
results against the full sign-off runs of the second and third layouts (run
records Second Layout and Third Layout), which ran the eleven earlier runs.

=========================  =========================  =========================  =========================
Item                       Second layout              Third layout               ``mutants_dev``
=========================  =========================  =========================  =========================
Bench                      11 runs pass               11 runs pass               12 runs pass
Line coverage              99.261% (1612 of 1624)     99.261% (1612 of 1624)     99.261% (1612 of 1624)
Branch coverage            97.432% (607 of 623)       97.432% (607 of 623)       97.432% (607 of 623)
Mutants, all modules       28 of 30 caught,           27 of 30 caught,           29 of 30 caught,
                           3 equivalent, 1 set aside  2 equivalent, 1 set aside  3 equivalent, 1 set aside
Mutants, control logic     19 of 20 caught,           19 of 20 caught,           19 of 20 caught,
                           1 set aside                1 equivalent               1 equivalent
Survivors                  0, 23, 93                  0, 16, 23, 93              0, 93
=========================  =========================  =========================  =========================

Mutant 23 is caught by ``test=tall_frame``, with the same first mismatch as
in section 2.3. Sign-off's own proof again left mutant 0 undecided at eight
time frames and found mutant 93 not equivalent in the first frame, with the
SRAM pins counted as outputs. Mutant 16 was proved equivalent in the second
layout's run and in this one but stayed undecided in the third layout's, and
mutant 104 was set aside in the second layout's run and proved equivalent in
the later two. Sign-off gives each proof about a minute, so a verdict near that
bound can differ between runs.

7. Calibration Revision
=======================

The calibration revision's sign-off draws its mutants from the patched RTL,
so its draw differs from the base's. Its first draw left mutant 12 alive, a
stuck-at-0 of bit 3 of a forwarded header in the ring node, because no packet
of the bench passed on a header with that bit set. The patched commit run now
passes on two such packets, which catch it. The revision's recording run then
caught 30 of 30 mutants over all modules and 19 of 20 in control logic, with
mutant 93 surviving as in the base and mutant 104 set aside by rule.

No mutant of that draw fell in the new logic, so eight faults were planted
there by hand in scratch copies of the patched RTL, as the table below gives.

==================================================  =========
Fault                                               Result
==================================================  =========
divider ignores UNITY_RATIO                         caught
ratio taken from staging instead of working         caught
staging bit not cleared by the pixel-domain reset   caught
write response not reduced to bit 0                 caught
ring reset does not clear CALIBRATION               caught
any data bit sets UNITY_RATIO                       caught
bit left out of the holding copy                    caught
working bit resets to 1                             survives
==================================================  =========

The survivor cannot be seen at the ports, because the working copy loads from
staging at the rear frame start before any front pixel is corrected.

8. Five-Tap Derivative
======================

The derivative's sign-off draws its mutants from the patched copy at five
taps. The draw put eleven mutants in the blur engine, the enable of the fourth
coarse line among them, and none in the far-tap generate block. Faults were
therefore planted there by hand in scratch copies of the patched RTL, as the
table below gives. The first two survived the bench as it stood, because no
run set k1 of 2048 or more or k2 of 1024 or more, and the patched
random_frames run now ends with a frame at the kernel 1024, 2048, 3072.

==================================================  =====================
Fault                                               Result
==================================================  =====================
k2 bits 11:10 dropped in the far-tap product        caught (334 mismatches)
k1 bit 11 dropped in the near-tap product           caught (287 mismatches)
far-tap carry lost                                  caught
blur saturation removed                             caught
ratio saturation removed                            caught
==================================================  =====================

Mutant 105 (``blur_engine.sv``, line 690) advances ``deferred_target`` modulo
3 on each of a deferred row's 244 column ticks instead of once at its end.
Since 244 is 1 modulo 3, both end every row on the same value, and the target
is read only between rows, so the mutant is equivalent at five taps. Sign-off's
proof gives up at that depth and counts it as a control survivor, beside
mutant 93. The recording run caught 28 of 30 mutants over all modules and 18
of 20 in control logic, with mutants 0 and 16 undecided by its proof.

9. Frame-Boundary Repair
========================

The frame-boundary repair of release 1.5 changed the RTL, so sign-off draws
its mutants anew. The recording runs of commit 7d84b0e caught 27 of 30
mutants over all modules in the base and the late change (2 proved
equivalent by sign-off, 1 set aside) and 19 of 20 in control logic. The
survivors are mutants 0 and 93, as before (sections 3 and 4), and the two
below, which are new places in the draw. The release run of the base proved
mutant 0 equivalent and caught 28 of 30. The calibration revision's
recording run caught 29 of 30 (survivor 30) and 19 of 20 (survivor 93). The
derivative's caught 27 of 30 (survivors 0, 17 and 30) and 18 of 20: its
control survivors are 93 and 104, the deferred-target mutant of section 8
under a new number (the condition at ``blur_engine.sv`` line 690 stuck at 1,
in the logic of ``deferred_target`` alone).

======  ================================  ==========================================  ========================
Mutant  Place                             Change                                      Outcome
======  ================================  ==========================================  ========================
17      ``rtl/rear_corrector.sv:215``     bit 0 of ``level_pixel`` stuck at 1 in      equivalent, by reasoning
                                          ``level_pixel >= FIRST_OWN_PIXEL``
30      ``rtl/residual_divider.sv:53``    bit 8 of ``frame_lines - 12'd1`` inverted   equivalent under the
                                          in the divider's last-line test             source timing, by
                                                                                      reasoning
======  ================================  ==========================================  ========================

Mutant 17: ``FIRST_OWN_PIXEL`` is 8. For a count v, v with bit 0 set is at
least 8 exactly when v is, since 7 with bit 0 set is 7 and setting a bit
never lowers a value. The comparison therefore never changes.

Mutant 30: with the bit inverted, ``last_line_started`` is not set by the
front stream's last line in a frame of fewer than 257 lines, so after that
line ends the divider reads ahead the rows of a line beyond the frame. No
front line starts before the next rear frame start, because the
specification's source timing (section 2.3) starts a rear frame only after
the front frame has ended, and a rear frame start sets ``front_frame_ended``,
which makes line 0 the divider's next line. The rows of line 0 are then read
ahead well before front line 0 starts, 16 rear lines later, as without the
mutant. The last-line test thus decides nothing for legal input, and no
bench run can catch the mutant. It is kept in the RTL as a guard for a rear
frame start that a malformed source delays. No proof was run for either
mutant.

10. Bank Release Repair
=======================

The continuous-integration run of commit 5e5577b, whose RTL is the bank
release repair of 3273ac0, met both mutant bars. Of the 30 mutants drawn over
all modules, 17 and 30 survive as before (section 9), sign-off proved 0, 18
and 31 equivalent, and 8 was set aside. Of the 20 control mutants, 93 survives
as before, 104 was proved equivalent, and 95 survives.

Mutant 95 holds the term ``frame_start_now[s] | frame_start_q[s]`` of
``coef_writer``'s ``joining`` at 0. That term keeps a side held for the next
frame from being released, in the two cycles after its stream's frame start,
by a packet committed for a later line of the present frame. It is not
equivalent: when the packet for line 0 is missing, so that one bank holds only
the packet for line 1, and the packet for line 2 ends within two cycles of the
rear frame start, the mutant releases the packet for line 1 and line 1 runs at
unity. The bench part join_window (in ``coef_packets``, from 65e6afb) sends
that input on both streams, with the packet for line 2 ending from 3 cycles
before to 3 cycles after the frame start. On a scratch copy of the RTL with
the term held at 0, ``coef_packets`` fails at 7.27 and 6.734 ns, at offsets
-1 and 0, where line 1 loses its packet (runs/bank_release.rst, section 3).
The recording runs of release 1.6 ran before the part was added, so 95
survives there. In the continuous-integration run of 65e6afb, the first with
the part, sign-off caught 95: 28 of the 30 mutants drawn over all modules
(93%) and 19 of the 20 control mutants (95%), with 17, 30 and 93 the only
survivors.

In the release runs of the clean ``make signoff`` of commit c06a040 (all five
designs, runs/bank_release.rst, section 5), sign-off caught 95 in every run
and its own proof decided 17 equivalent, so the only survivors were 30 (all
modules) and 93 (control), and in the derivative also its control mutant 105
(section 8).

11. Open Points
===============

* Mutant 93 is a survivor with no port effect. It cannot be caught by a bench
  run, and no proof of port equivalence was reached.
* Mutant 0 is proved equivalent here, but sign-off's own proof does not decide
  it, so sign-off counts it as a survivor.
* Mutants 0 and 16 are proved equivalent here (``prove-mutant-0``,
  ``prove-mutant-16``), but sign-off's own proof decides them in some runs
  only, so a full run may still count them as survivors.
* Every run other than ``tall_frame`` uses an even line period. A fault that
  shows only at one parity of the line period is seen by ``tall_frame`` alone.
* The bench takes a third longer than before (section 5).
* In the calibration revision, a working UNITY_RATIO bit that resets to 1 is
  not caught (section 7).
* In the derivative, mutant 105 is shown equivalent by reasoning and by a
  planted run, not by a proof (section 8).
* Mutant 30 of the repaired RTL is equivalent by reasoning only (section 9).
  Mutant 17 is too, but for the release runs of c06a040, where sign-off's
  proof decided it (section 10); other runs may count it as a survivor.
* Control mutant 95 of the bank release repair is caught by join_window only
  at offsets -1 and 0 of the packet for line 2 (section 10).
