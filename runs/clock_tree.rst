.. =============================================================================
.. clock_tree.rst    Clock tree settings from three trial trees
.. =============================================================================

Clock Tree Trials
=================

1. Runs
-------

Three trees were built on the placed database with scan chains stitched
(``3_place``), each in a scratch session of the router with both corners
loaded, and measured by ``scripts/clock_tree_report.tcl`` at each corner with
parasitics estimated from placement. All three used clusters of at most eight
sinks (seven in the third), a cluster span of 60 um and a buffer distance of
160 um. The settings of the third went into ``flow/cts.mk`` and
``flow/cts_setup.tcl``.

2. First tree: stock balancing
------------------------------

The tree builder spent skew on setup slack and put the 13 SRAM clock pins on a
macro tree of their own. Its summary for clk_pix read as follows.

.. code-block:: text

   Clock net "clk_pix" has 4786 sinks.
   Created 2472 clock buffers.
   Path depth 20 - 31
   Latency 1248.4 - 2428.1 ps, skew 1179.7 ps, largest slew at a register 83.5 ps

The timer put the earliest SRAM clock pin at 0.55 ns against 2.59 ns at the
latest register. Both the skew and the SRAM placement in the tree break the
specification's 0.6 ns skew limit.

3. Second tree: bounded skew, SRAMs on the register tree
--------------------------------------------------------

The skew was bounded at 0.3 ns (the tree's own skew and a reserve for routing),
and the SRAM clock pins were taken off the net before the tree and joined to
the nearest leaf net with room under the fanout limit afterwards. The builder
reported 2027 buffers, a path depth of 21 to 25 and a latency of 2.18 to
2.30 ns. The leaves aimed at a slew of 84 ps, the libraries' own pace, which is
what made the tree deep. The report read an insertion delay of 2.92 ns at the
slow corner, within 80 ps of the limit, at coef_bank_b_2's and coarse_line_0's
clock pins, whose nearest free leaves lay 195 um and 269 um away.

4. Third tree: slew aim and clusters of seven
---------------------------------------------

``set_max_transition 0.15 -clock_path`` let the leaves aim at 116 ps, and
clusters of seven leave one pin on every leaf for an SRAM. The builder
reported 2058 buffers, a path depth of 20 to 24 and a latency of 1.91 to
2.00 ns.

5. Results
----------

The three trees measured as follows, clk_pix at the slow corner unless stated.

=====================  ===========  ===========  ===========
Figure                 First        Second       Third
=====================  ===========  ===========  ===========
Clock buffers          2472         2027         2058
Path depth             20 to 31     21 to 25     20 to 24
Builder's skew (ns)    1.180        0.118        0.095
Insertion (ns)         2.59         2.92         2.52
Skew, all sinks (ns)   over 2.0     0.383        0.279
Insertion, fast (ns)   (not run)    1.28         1.12
Skew, all sinks, fast  (not run)    0.149        0.125
=====================  ===========  ===========  ===========

The first tree's figures are the timer's extremes over both corners, from
``report_clock_latency``, and were not measured by the report script. The
routed tree of the first full layout, extracted, is given in the record of
that run.

6. Open points
--------------

Two SRAMs in the west (coarse_line_0, accumulator) still join leaves 230 um and
267 um from their clock pins, because few registers sit near those pins. A
clock buffer of their own, placed at the pin, would shorten that wire; it was
not tried.
