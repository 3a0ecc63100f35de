.. =============================================================================
.. ir_sensitivity.rst    Static drop with a sparser chip grid
.. =============================================================================

Static Drop With a Sparser Chip Grid
====================================

The sign-off's static drop rests on an assumed chip TopMetal2 grid: one
10 um VDD strap and one VSS strap every 200 um, running east and west over
the block, each crossing with a block TopMetal1 strap of its net taken as an
ideal feed point (integration notes, section 5). This record gives the drop
when the chip's straps are sparser.

1. Runs
-------

``make ir-sensitivity`` (and ``make GRADE=148 ir-sensitivity``) writes, for
each pitch in ``IR_PITCHES`` (400 and 800 um), a copy of the sign-off
configuration under ``build/ir_sensitivity/`` whose feed points come from
``scripts/power_sources.py --pitch``, and runs the sign-off's drop check alone
on it (``signoff run ... --only ir -v``). The committed configurations are
not changed. The runs were made on the layouts of the base and the grade
rebuilt at commit 269c454, whose DEF files carry the MD5 sums of the release
record (47e317dec0013640a9dfb9c4d2e6f631 and
5249a69a4a216d745221aa04fbeab81c), each on four pinned cores; each check took
7 to 11 minutes. The figures at 200 um are those of the full sign-off runs.

At a pitch of 800 um each net has one strap over the 706.86 um block: VDD at
y = 50 um, near the south edge, and VSS at y = 150 um. This is the sparsest
grid of this kind that still crosses the block, and close to a feed at one
end of each TopMetal1 strap.

2. Results
----------

==========  ===============  ===============  ===============  ===============
Pitch (um)  Feed points      Base drop        Grade drop       Limit
            (VDD / VSS)      VDD / VSS (%)    VDD / VSS (%)    (%)
==========  ===============  ===============  ===============  ===============
200         180 / 138        0.042 / 0.041    0.047 / 0.041    3
400         90 / 92          0.061 / 0.059    0.057 / 0.061    3
800         45 / 46          0.198 / 0.145    0.202 / 0.148    3
==========  ===============  ===============  ===============  ===============

Every run passed the check. With one strap of each net over the block the
worst drop is 2.43 mV (0.202% of 1.2 V, grade, at a cell near x = 2260 um,
y = 551 um, the far side from the VDD strap), fifteen times below the limit.
The late change has the base's grid and power within 1%, and was not run
separately.

3. Limits of the Result
-----------------------

* The feed points are ideal: the drop of the chip's own grid up to each via
  stack comes on top, and is the chip's to budget.
* A chip grid that feeds the block only from its edges on TopMetal1, with no
  TopMetal2 strap over it, was not run; the 800 um case with VDD near the
  south edge comes closest to it.
* The drop is static at the workload's average power (sign-off's power
  check); dynamic drop is not analysed.
