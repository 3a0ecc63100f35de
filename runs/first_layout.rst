.. =============================================================================
.. first_layout.rst    First layout to GDS and its full sign-off
.. =============================================================================

First Layout
============

1. Run
------

The flow ran from the synthesized netlist to GDS with the scan chains, the
third clock tree of the trials (clock_tree) and the stock routing stages. The
full sign-off then ran on the final DEF and GDS, followed by the project's
clock tree report and floorplan check. Stage times on eight cores are given
below.

==========================  =============  ==================================
Stage                       Time           Result
==========================  =============  ==================================
Floorplan and placement     about 2.5 min  chains stitched, WNS +0.38 ns
Clock trees and repair      1.5 min        WNS +0.567 ns, hold +0.100 ns
Global route and repair     25 s           WNS +0.82 ns, 1 edge overflowed
Detailed route and fillers  30 s           0 router violations
Final report and GDS        2.5 min        6_final.def, 6_final.gds
Hand-off views              45 s           build/handoff
Sign-off                    over 2.5 h     see section 4
==========================  =============  ==================================

2. Scan chains
--------------

The 5004 flops were stitched after global placement into seven clk_pix chains
of 682 flops (one of 681) and one ring_clk chain of 231. Each chain runs east
along the upper half of a horizontal band and back west along the lower half,
because its ports sit on the west edge. Every synchronizer's first stage is
followed in its chain by its second stage, so no chain ends on one. The chains
measured 12.8 to 13.8 mm between flops for clk_pix and 7.6 mm for ring_clk.
The floorplan check passed all chain checks on the placed and on the final
DEF, and the equivalence proof of the placed netlist (scan_en held at 0)
passed.

3. Clock trees and repair
-------------------------

After the tree the constraints were read again, so that the port budgets count
from the mean clock arrival. That moved the worst setup slack from -0.83 ns
(the flow's report before the reread) to -0.12 ns at one clock gate's test
enable, which the repair closed. Hold into the SRAMs' data inputs started at
-0.761 ns (TNS -83.8 ns), as expected, and took 608 hold buffers at the tree
and 118 more at global route.

The report script measured the routed trees, extracted, as follows.

=========  ======  =======  ============  ==========
Clock      Corner  Sinks    Insertion     Skew
=========  ======  =======  ============  ==========
clk_pix    slow    4786     2.140 ns      0.167 ns
clk_pix    fast    4786     0.903 ns      0.066 ns
ring_clk   slow    231      1.339 ns      0.042 ns
ring_clk   fast    231      0.563 ns      0.016 ns
=========  ======  =======  ============  ==========

The clk_pix sinks include the 13 SRAM clock pins. The latest clk_pix sink at
the slow corner is coef_bank_b_2's clock pin.

4. Sign-off
-----------

Sign-off passed timing in all three modes and corners, the clock checks, the
constraint checks, routing, antennas, the grid, static drop, LVS, equivalence
and crossings. The worst slacks were as follows.

=======  ======  ===========  ==========
Mode     Corner  Setup (ns)   Hold (ns)
=======  ======  ===========  ==========
func     slow    +0.783       +0.203
func     typ     +2.616       +0.108
func     fast    +3.194       +0.025
shift    slow    +27.219      +0.258
shift    fast    +28.824      +0.076
capture  slow    +27.219      +0.203
capture  fast    +28.824      +0.025
=======  ======  ===========  ==========

The narrowest hold is into an SRAM's data input at the fast corner:

.. code-block:: text

   Startpoint: u_coef_decoder.sram_write_data_q[25]$_DFF_PN0_
   Endpoint: u_coef_decoder.u_coef_bank_b_0.u_macro
      0.3044    1.1917   library hold time
                1.1917   data required time
               -1.2165   data arrival time
                0.0248   slack (MET)

The flow repaired hold with a 0.1 ns margin, but with both corners in one
session, so 75 ps of it did not reach sign-off.

KLayout's DRC found no marker in the front-end, back-end and well rules nor
in four of the six parts of the extra rules (0 items in each report). The two
other parts (extra0, extra4) were still running after two hours when this
record was written, so the sign-off verdict of this run was not yet in, and
the project's clock tree report and floorplan check, which the sign-off
target runs after it, had not run from that target either. Both were run by
hand on the same final DEF and passed.

The bench, coverage and mutant checks and the gate simulation of the
synthesized netlist failed. These are faults of the RTL bench runs of that
checkout, not of the layout: the final netlist passed every bench run in
gate simulation. The open items stand in signoff/pending.

5. Port buffer supplies
-----------------------

The CI gate on the placed database then failed:

.. code-block:: text

   unconnected: scan_in_buffer_2/VDD
   FAIL supplies: 32 supply pins on no net

The 16 scan port buffers that the stitching script adds had no supply
connection until the flow's final stage connects supplies again, so the
signed-off layout was not affected. The script now ends with global_connect.
The layout was rebuilt with that change in a separate folder: its final DEF is
identical to the one signed off, and the gate passes on its placed database.

6. Weaknesses
-------------

* Hold into the SRAMs keeps 25 ps at the fast corner.
* One gcell edge on Metal2 overflowed at global route (usage 8 of 7 tracks,
  under the 0.65 adjustment), which detailed routing cleared.
* The synchronized pixel reset reaches its registers through a chain of about
  25 repair buffers (3.8 ns); recovery still holds 0.98 ns at the slow corner.
* Static drop read 0.03% on VDD with every TopMetal1 strap fed along its
  length, since the chip's TopMetal2 grid and feed points are not yet known.
  That figure is far more optimistic than a fed grid will give.
