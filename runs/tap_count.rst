.. =============================================================================
.. tap_count.rst    Blur tap count from the first synthesis
.. =============================================================================

Blur Tap Count
==============

The first synthesis of the complete RTL was run at both tap counts, so that
``BLUR_TAPS`` could be set to the value whose cell count lies nearer the
planned 32,000 cells. Both runs used the project's synthesis script at the slow
corner, 7.27 ns, with registers kept, on the same RTL (only the default of
``BLUR_TAPS`` in the top differed). Logic cells exclude buffers, ties and SRAMs.

The counts are given below.

=========  =======  ======  =========  ======  ==========  =====================
Taps       Cells    SRAMs   Buffers    Logic   Registers   Cell area (um2)
                            and ties   cells               without SRAMs
=========  =======  ======  =========  ======  ==========  =====================
5          38,093   14      1,040      37,039  5,404       575,790
3          32,040   13      887        31,140  5,004       504,111
=========  =======  ======  =========  ======  ==========  =====================

Three taps lie 860 cells from the plan and five taps 5,039, so the design is
built with three taps and 13 SRAMs: two coarse-line SRAMs and four blurred-row
SRAMs. The blur engine alone is about 10,200 cells at three taps and 15,700 at
five (unit synthesis of the blur engine). Three taps also remove the quarter
seam error of five taps (specification section 5.2).

The flow's own synthesis of the committed RTL at three taps, which the outline
is derived from, gives 31,152 logic cells, 823 buffers and 502,618 um2 of cells.
It differs from the table by the reset-bypass mux, which became one kit cell
after the tap count was set.

Both syntheses reported the clock met by their layout estimate (0.11 ns spare
at three taps, 0.15 ns at five). Placement with the real floorplan is the first
measured timing.
