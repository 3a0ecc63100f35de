.. =============================================================================
.. extra_drc.rst    Extra DRC rules on the signed-off base
.. =============================================================================

Extra DRC Rules
===============

1. Run
------

Every full sign-off leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), as a release does above 10,000 cells. They
were run once on the signed-off base in a configuration of their own,
``signoff/duc_drc.toml``, which differs from ``signoff/duc.toml`` in
``extra_rules = true`` and a patience of ten. The run read a copy of the third
layout's final DEF and GDS (``-D results=build/drc_base``), so that later
builds could not change it under the run:

.. code-block:: text

   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_base -j 2 --out build/signoff/drc_extra

It was started on two cores, beside the other runs of the day. The extra
part runs on one core, and its log stays empty until it ends.

2. Result
---------

The sign-off's DRC runs the kit's deck in four parts. The three that every full
run also makes had ended with no marker, and the part that holds the extra
rules had not ended when this record was written. The table below gives each
part's state.

============================  ==========================================  ==============
Part                          Rule tables                                 Result
============================  ==========================================  ==============
wells                         nwell, nbulay                               0 markers,
                                                                          655 s
front                         activ, cont, gatpoly, latchup, psd and      0 markers,
                              the rest of the front-end tables            712 s
back                          main (metals, vias, pads, forbidden         0 markers,
                              layers)                                     709 s
extra                         sg13g2_maximal.drc, every rule of the kit   not ended
                                                                          after 5.8 h
============================  ==========================================  ==============

3. Second Run
-------------

The same run was started again on the release 1.0 base GDS (byte for byte
the signed-off layout) at the beginning of a later session, in a detached
checkout of commit 139cad1, on two cores beside the grade's work:

.. code-block:: text

   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_base -j 2 --out build/signoff/drc_extra

The wells, front and back parts ended within 27 minutes with no marker, as
before. The part that holds the extra rules (``sg13g2_maximal.drc``, on one
core) had not ended after 5.7 hours, when the run had to be stopped, and its log was still empty. A session ends at eight hours and its runs with it, and the
release work had to land before that, so the seven hours that the part may
need could not be given.

4. Third Run, and the Grade
---------------------------

In a later session the base was rebuilt from an empty build folder at commit
269c454 (DEF MD5 47e317dec0013640a9dfb9c4d2e6f631, release 1.0's), and the
same run was started a third time on a copy of its GDS, on two pinned cores.
The grade's GDS (DEF MD5 5249a69a4a216d745221aa04fbeab81c) was given the same
configuration half an hour later, on two other cores; its die, rows and deck
are the base's, and the run reads the layout alone:

.. code-block:: text

   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_base -j 2 --out build/signoff/drc_extra
   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_g148 -j 2 --out build/signoff/drc_extra_g148

The base's wells, front and back parts ended within 20 minutes with no
marker, and the grade's three within 21 minutes with none either (main rules
502 s, wells 223 s).

The grade's extra part ended after 5,473 s (91 minutes, one core, flat mode)
with no marker in any of its 292 rules, and the run passed:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 5682 s
   SIGNOFF PARTIAL duc_drc (not signed off): 1 passed; not run: ...

The grade is therefore clean against every rule of the kit's deck, the extra
ones included. The configuration is the base's (``signoff/duc_drc.toml``),
with the grade's final DEF and GDS given by ``-D results=``; the kit's deck
reads the GDS alone.

The base's extra part had not ended after 4 hours 40 minutes, when the work
had to be committed and the run was left to end with the session, although
its GDS is of the same size (133 MB against 127 MB). The two layouts
differ most in their filler: the base fills its empty rows with
sg13g2_fill_2 and sg13g2_fill_1 cells, the grade mostly with 71,520
sg13g2_decap_8 cells placed ahead of routing. Which rule takes the time
was not found, since the deck writes its log only at the end.

5. Split by Rule Group
----------------------

The part that holds the extra rules was split by rule group to find where its
time goes on the base. The kit's runner (run_drc.py) cannot do this. It runs
sg13g2_maximal.drc whole, in one process, whatever --mp says, because --mp
spreads only the main deck's tables over processes. --table leaves the extra
rules out, and --no_feol and --no_beol select main-deck tables alone. The
deck's own switches (fillerRules, latchUpRules) drop rules but not the derived
layers behind them, and the deck computes all 475 of those before its first
rule.

scripts/drc_split.sh therefore makes run-time copies of the deck outside the
repository, one for each of the fifteen rule groups in the table below. Each
copy keeps the deck's preamble and layer inputs, the derived layers that its
rules read (in the deck's order) and those rules. A sixteenth copy (unread)
holds the 33 derived layers that no rule reads, which the whole deck computes
as well. KLayout holds back a run's log until the run ends, so every copy
writes the time and memory before each statement into a file of its own, and
a run that is stopped still shows the statement it was in. On a 150 by 100 um
clip of the base the sixteen copies gave the same counts as the whole deck for
all 292 results that it reports.

The sign-off's DRC does not read the flow's GDS but a layout of its own, in
which the SRAM macros are black boxes and the vias are flattened into the top
cell. Its 321,530 standard-cell placements are those of the base GDS, none
different. The split read a copy of that layout as the third run left it
(section 4), with the sign-off's switches, in flat mode and on one thread per
group. The groups ran one per core on three pinned cores, with a wall limit of
3 hours each:

.. code-block:: text

   CORES=12,13,14 LIMIT=3h scripts/drc_split.sh checked.gds duc OUT activ metalfiller \
       sealring pad slit devices resistor thickgateox npn wells unread gatpoly metal \
       implant cont latchup

   taskset -c CORE /usr/bin/time -v timeout --kill-after=1m 3h klayout -b -r OUT/GROUP.drc \
       -rd input=checked.gds -rd report=OUT/GROUP.lyrdb -rd marks=OUT/GROUP.marks \
       -rd top_cell=duc -rd topcell=duc -rd thr=1 -rd threads=1 -rd run_mode=flat \
       -rd log=/dev/null -rd no_recommended=false

A first attempt wrote these marks into the log and was stopped after 12
minutes. Its eleven finished groups took the same time within 6%, and its
activ group had not ended, so activ went first in the second attempt and the
others followed from the shortest.

The table below gives each group of the base in the order of its start. Wall
time and peak memory are those of /usr/bin/time -v, except for latchup, whose
memory is the last that its marks recorded, since the limit had to kill it.
The last column names the statement that took longest where it took over a
minute.

===========  ===============================  ===========  ======  =======  =====================
Group        Rules (count)                    Wall time    Memory  Markers  Longest statement
===========  ===============================  ===========  ======  =======  =====================
activ        Act, AFil (7)                    5,757 s      0.9 GB  0        Act.c, 5,717 s
metalfiller  M1Fil to M5Fil, TM1Fil,          4 s          0.5 GB  0
             TM2Fil (21)
sealring     Seal (33)                        4 s          0.5 GB  0
pad          Pad, Padc, LBE (14)              17 s         0.9 GB  0
slit         Slt (44)                         33 s         0.8 GB  0
devices      nmosi, Sdiod, MIM (12)           34 s         1.2 GB  0
resistor     Rsil, Rppd, Rhi (17)             36 s         1.1 GB  0
thickgateox  TGO (5)                          56 s         1.0 GB  0
npn          npnG2, npn13G2, npn13G2L,        84 s         1.3 GB  0
             npn13G2V (15)
wells        NW, PWB, NBL, NBLB (19)          131 s        1.1 GB  0
unread       no rule (33 derived layers)      174 s        2.1 GB  none
gatpoly      Gat, GFil (11)                   187 s        1.3 GB  0
metal        M1 to M5, V1 to V4 (23)          300 s        2.0 GB  0        M1.c1, 125 s
implant      pSD, nSDB, EXTB, Sal (28)        1,183 s      2.5 GB  0        pSD.d, 876 s
cont         Cnt, CntB (18)                   346 s        2.8 GB  0        Cnt.b1, 68 s
latchup      LU (5)                           not ended    1.7 GB  unknown  Abut_PWell_Tie_NAct
===========  ===============================  ===========  ======  =======  =====================

Fifteen groups ended on the base, none with a marker. The activ group took 96
minutes, nearly all of them in Act.c. The latchup group was stopped by its
limit after 180 minutes. It had reached Abut_PWell_Tie_NAct, a derived layer
of the latch-up rules, after 1,005 s and stayed in it for the remaining
9,800 s. The group's rules were then run one per deck on the first core,
except LU.c1, the only one that reads that layer:

.. code-block:: text

   BY_RULE=latchup CORES=12 LIMIT=40m scripts/drc_split.sh checked.gds duc OUT LU.d LU.c LU.a LU.d1

LU.d, LU.c, LU.a and LU.d1 ended after 679, 414, 675 and 602 s with no
marker. The group that does not end on the base is therefore latchup, held up
in the selection of the N+Activ that touches an abutted substrate tie, and
LU.c1 is the only one of the 272 rules that has not run there.

Every group was also run on the grade's own checked layout (section 4), on
the first and third cores once they were free, and none found a marker there. The
table below sets the wall times of the two layouts side by side. The grade's
groups add up to 5,438 s, against 5,473 s for its whole part in the
sign-off's run, so the sum of the groups measures the whole part fairly.

===========  ==============================  ==============================
Group        Base                            Grade
===========  ==============================  ==============================
activ        5,757 s (Act.c 5,717 s)         1,219 s (Act.c 1,203 s)
metalfiller  4 s                             4 s
sealring     4 s                             4 s
pad          17 s                            15 s
slit         33 s                            50 s
devices      34 s                            32 s
resistor     36 s                            23 s
thickgateox  56 s                            50 s
npn          84 s                            68 s
wells        131 s                           105 s
unread       174 s                           186 s
gatpoly      187 s                           176 s
metal        300 s                           401 s
implant      1,183 s (pSD.d 876 s)           255 s (pSD.d 26 s)
cont         346 s                           394 s
latchup      not ended after 180 min         2,456 s (Abut_PWell_Tie_NAct 153 s)
===========  ==============================  ==============================

The groups that ended on the base add up to 8,346 s. With the latchup group's
3 hours or more, the base's part needs more than 19,100 s (5.3 hours) on one
core. The earlier runs had been stopped after 5.7 to 5.8 hours.

The base and the grade differ most in their filler: 271,906 sg13g2_fill_2 and
9,361 sg13g2_fill_1 cells in the base, against 71,513 sg13g2_decap_8 and
29,268 fill cells in the grade. Each fill cell of the kit holds a strip of
Activ, 0.16 um wide and 0.88 um high, that joins the substrate tie under its
VSS rail and crosses the edge of that tie's pSD. A GatPoly strip lies 0.20 um
above it. Merged, the tie of a row becomes one polygon along the whole row
with a tooth at every fill cell (3,340 points over 400 um of a base row). The
Activ of sg13g2_decap_8 stays clear of the rail. Three statements hold small
shapes against these polygons, and each took far longer on the base:

* Act.c checks GatPoly enclosed by Activ, and every fill cell's GatPoly strip
  lies within the rule's 0.23 um of its tooth. The rule reads Activ outside
  the SRAM layer, which comes out merged only when that layer holds a shape.
  A 1 um square on the SRAM layer raised Act.c on a 400 by 533 um piece of
  the base from 2 s to 69 s, and the sign-off's black boxes carry that layer.
* pSD.d checks pSD against N+Activ in PWell, and the upper, N+ part of every
  tooth abuts the pSD edge.
* Abut_PWell_Tie_NAct, which feeds LU.c1, selects the N+Activ that touches an
  abutted substrate tie. Every tooth makes its row's tie an abutted one, so the
  selection tests N+Activ against the whole row.

Strips of eight rows (30.24 um) were cut from the two layouts at 300 um
height, and an SRAM square was added to those that ran Act.c. The table below
gives the time of the two statements on them.

==========  ===========  ===========  =====================  =====================
Length      Act.c,       Act.c,       Abut_PWell_Tie_NAct,   Abut_PWell_Tie_NAct,
            base         grade        base                   grade
==========  ===========  ===========  =====================  =====================
200 um      no run       no run       2.5 s                  no run
400 um      4.4 s        no run       5.0 s                  0.2 s
800 um      16.3 s       no run       13.2 s                 no run
1,600 um    76.5 s       19.3 s       62.5 s                 2.3 s
3,200 um    no run       91.6 s       no run                 7.2 s
==========  ===========  ===========  =====================  =====================

Each doubling of the length multiplied the time of Act.c by 3.7 to 4.7 on
both layouts, and that of Abut_PWell_Tie_NAct by 2.0 to 4.7 on the base. At
1,600 um the base's strip took 4.0 times as long as the grade's for Act.c
(4.8 times in the full runs) and 27 times as long for Abut_PWell_Tie_NAct.
The die's rows are up to 3,443 um long, twice the longest strip of the base.

Not run: LU.c1 alone, which reads the same layer and could not have ended in
the time left; the flow's GDS with the SRAM contents, which the sign-off's DRC never
reads; deep mode; and any change of the filler or the deck. The strips and
pieces ran alone on the third core, between the grade's groups.

6. Power-Recovered Grade
------------------------

The grade of release 1.3 (runs/power_recovery.rst) was given the full deck in
the same way, on a copy of its final DEF and GDS (DEF MD5
1d91abadde425d99edf1680982dca426), on one pinned core beside the release
work:

.. code-block:: text

   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_g148_r13 -j 1 --out build/signoff/drc_extra_g148_r13

All four parts ended, the extra rules included, with no marker:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 6419 s

The new grade is therefore clean against every rule of the kit's deck, as the
release 1.1 grade was. Its fill is again mostly sg13g2_decap_8 (71,953 cells
against 29,281 fill cells).

7. Five-Tap Derivative
----------------------

The derivative's released layout (runs/five_tap.rst, DEF MD5
6f96aca9564951b7fa25a461e6ca5777) was given the full deck in the same way, on
a copy of its final DEF and GDS, on one pinned core beside the rest of the
release work:

.. code-block:: text

   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_5tap -j 1 --out build/signoff/drc_extra_5tap

All four parts ended, the extra rules and the latch-up group included, with no
marker, in 6,876 s (1 hour 55 minutes) and 8.4 GB:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 6876 s

The derivative takes the grade's fill, mostly sg13g2_decap_8 placed ahead of
detailed routing (80,835 decap cells against 31,825 fill cells), because on
the base's plain fill the latch-up group does not end (section 5). The
derivative is therefore clean against every rule of the kit's deck, LU.c1
included.

8. Release 1.6
--------------

The grade's second layout of release 1.6 (DEF MD5
d350be34d2906635f4dc375a3a4b5c41) and the derivative's (DEF MD5
fa0b6582eff9c5e22c9554e948daccea), both from the clean ``make signoff`` of
commit c06a040 (runs/bank_release.rst, section 5), were given the full deck in
the same way, each on a copy of its final DEF and GDS, on one pinned core
each, side by side, after that target had ended its base and late change runs:

.. code-block:: text

   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_g148_r16 -j 1 --out build/signoff/drc_extra_g148_r16
   signoff run signoff/duc_drc.toml --only drc -D results=build/drc_5tap_r16 -j 1 --out build/signoff/drc_extra_5tap_r16

All four parts of both runs ended, the extra rules and the latch-up group
(LU.a, LU.c, LU.c1) included, with no marker in any of the four reports:

.. code-block:: text

   grade:      Number of DRC errors for maximum rule set: 0
               PASS  drc          3 of 3 items passed, 4414 s
   derivative: Number of DRC errors for maximum rule set: 0
               PASS  drc          3 of 3 items passed, 4714 s

Both release 1.6 layouts that take the grade's decap fill are therefore clean
against every rule of the kit's deck. The base, the late change and the
calibration revision, on the base's fill, were not given the extra rules in
release 1.6 (section 5).

9. Open
--------

* On the base, LU.c1 is the only rule of the extra part that has not run,
  because its layer Abut_PWell_Tie_NAct did not end within 3 hours
  (section 5). The other 271 rules found no marker. The part as a whole needs
  more than 5.3 hours on one core there.
* Whether the base's part would end in time with other filler, such as the
  grade's sg13g2_decap_8, was not tried.
* On the first layout two of that part's six sections had not ended after two
  hours either.
* On both grades and the derivative the extra rules found no marker
  (sections 4, 6 and 7), and on the release 1.6 grade and derivative too
  (section 8).
* The extra rules were not run on the release 1.6 base, late change and
  calibration revision.
