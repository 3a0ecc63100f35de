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

5. Open
--------

* On the base the extra rules' part has not ended in any run, so no marker
  of it is known, and none could be fixed there. On the first layout two of
  that part's six sections had not ended after two hours either.
* On the grade the extra rules found no marker (section 4).
