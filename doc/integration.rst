.. =============================================================================
.. integration.rst    Integration notes for the duc block
.. =============================================================================

================================
Litchfield-DUC Integration Notes
================================

1. Design in the Controller
===========================

The timing controller carries four instances of ``duc``, one for each
960-column quarter of the 3840-column panel. Quarter ``q`` (0 to 3, from the
left) owns panel columns ``960q`` to ``960q + 959``. Its front stream carries
exactly those columns, and its rear stream carries ``960q - 8`` to
``960q + 967``, so each rear line holds 8 overlap pixels of each neighbour
(Litchfield-DUC Block Specification, section 2.1). Each instance has its own
video streams and coefficient stream and its own node on the register ring.
``clk_pix`` and ``ring_clk`` can be shared by the four.

The port list, the stream and packet formats and the register map are given in
the Litchfield-DUC Interface. Section numbers below refer to the specification.

1.1 Seams
---------

Each quarter blurs its own coarse grid, and the quarters meet at columns 960,
1920 and 2880. The block is built with three blur taps, where the overlap
carries every coarse column that the edge needs, so neighbouring quarters
compute the same blurred values at a seam and no seam error arises. The
five-tap derivative (section 9) repeats the edge coarse column where the
neighbour uses real pixels, and two quarters can then differ across a level
step by the bound of section 5.2, k2/4096 of the step plus one LSB.

At the panel's outer edges, left of quarter 0 and right of quarter 3, there is
no neighbour. The layer-split stage must still send 8 pixels there, because
every rear line is 976 pixels long, and their values enter the blurred level
near the panel edge. The specification does not say what they should be, so the
choice (repeating the edge pixel, for example) rests with the chip team and the
panel calibration.

1.2 Configuring four instances
------------------------------

The ring has no broadcast, so the four instances are written and committed one
after another. Each takes its new set at its own next rear frame start. Commits
to all four made early in a frame take effect in the same frame, but a rear
frame start that falls between two of them gives one frame in which the
quarters use different sets, which can show at the seams.

2. Source Obligations
=====================

The layer-split stage and the frame-buffer controller must keep the source
timing of section 2.3. The block has no clock-domain crossing on its video or
coefficient ports, so both sources must run on the instance's ``clk_pix``.

The layer-split stage must:

* send 976-pixel rear lines and 960-pixel front lines, with ``*_sof`` and
  ``*_sol`` as section 2.2 gives,
* keep the rear stream exactly 16 lines ahead of the front, with equal line
  periods and the line alignment, idle cycles and frame blanking of section 2.3,
* send frames of exactly FRAME_LINES lines, a multiple of 4 from 16 to 2160.

Video ports have no backpressure, and a pixel that the block cannot take is
lost. A stream that breaks the line or frame structure is handled as section 9
gives, with REAR_FORMAT or FRONT_FORMAT set.

The frame-buffer controller must:

* send one packet a line period, in the order of the Litchfield-DUC
  Interface, section 4.2, with headers that agree with FRAME_LINES,
* hold each word until it is transferred, as AXI4-Stream requires,
* complete each packet the lead of section 2.3 ahead of the first line that it
  names.

The controller must sustain the word rate that the ping-pong banks leave. At
worst a packet has P - 143 cycles between the release of its bank and its
deadline (P is the line period), which is 849 cycles at the shortest period,
and its 733 words take 86% of them (section 11.5). The lead of 32 cycles is
counted from the transfer of the packet's last word (section 7.4).

3. Resets and Bring-up
======================

3.1 Power-up
------------

Both resets assert asynchronously and release through synchronizers, so each
clock must run while its reset is released. The minimum low times are given in
section 10. The two resets may be released in either order. Software then
brings each instance up as follows:

1. Read ID (address 0x00) through the ring with the instance's hop count and
   check for 0xDC01, or for 0xDC02 in the calibration revision (section 8).
2. Write FRAME_LINES, REAR_MIN, REAR_MAX and BLUR_K0 to BLUR_K2.
3. Write CONTROL with COMMIT and CLEAR_STATUS set (0x0003).
4. Read STATUS until BUSY (bit 8) is 0, then check that CFG_LOADED (bit 6)
   is set. If it is not, a pixel-domain reset intervened, and step 3 is
   repeated.
5. Start the video and coefficient streams, if they are not already running.
   The new set is used from the next rear frame start and by the front frame
   that follows it.
6. After the first complete frame, write CONTROL with CLEAR_STATUS (0x0002)
   and wait for BUSY to return to 0. COEF_MISSING is set by the first line
   that starts before its packet is committed, such as the line of the packet
   that the writer drops after the reset, and a frame cut by the reset can set
   REAR_FORMAT or FRONT_FORMAT.

A later change of configuration repeats steps 2 to 4, and it takes effect at
the next rear frame start.

3.2 Reset of one domain
-----------------------

After a pixel-domain reset alone, the ring registers keep their values but the
configuration in use returns to the reset values, and CFG_LOADED reads 0.
Software writes CONTROL with COMMIT again, and the registers need not be
rewritten. The rear stream is taken again from its next frame start and the
front from the frame start that follows. The coefficient writer drops the words
up to and including the next ``coef_tlast``, so the packet in progress (or
the next one, if the reset fell between packets) is lost and its lines run at
unity gain.

After a ring reset alone, the ring registers return to their reset values while
the pixel path runs on with the configuration it had. Software must write every
register again before its next COMMIT, or the reset values will be loaded. A
commit in flight during the reset may be lost and must then be repeated. A
request on its way through the node is lost with no response, so software
needs a time-out on ring reads, and the next node downstream can set
RING_FRAMING.

4. Hand-off Views
=================

Both revisions are delivered. The base is signed off at the 2.9 ns port
budgets, and the late change at its raised budgets (section 6). ``make
handoff`` writes the base views to ``build/handoff/base/``, those of the
late change to ``build/handoff/eco/``, those of the 148.5 MHz grade
(section 7) to ``build/handoff/g148/`` and those of the calibration revision
(section 8) to ``build/handoff/eco2/``, from each design's final database.
The table below lists the views of each design.

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         the block's layout, with the SRAMs' layouts merged
LEF         abstract with the outline, signal pins, TopMetal1 supply pins and
            obstructions on Metal1 to Metal5 and TopMetal1
Liberty     timing model of the ports at the slow (1.08 V, 125 C), typical
            (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, functional mode,
            each written in a session of its own
netlist     routed gate-level Verilog
SPEF        extracted parasitics for the slow (maximum RC), typical and fast
            (minimum RC) extraction corners
SDC         constraints of each mode (func, shift, capture) as read by the
            timer, flat
==========  ==================================================================

The kit's extraction rules are nominal. As in sign-off, the slow and fast SPEF
carry the typical extraction with its capacitance scaled by 1.12 and 0.88, and
resistance is left nominal. The Liberty models are timed without the port
driving cells, so that the chip's own drivers are counted once. The late
change also comes with its count of disturbed instances and a comparison
showing its clock tree identical to the base (run record late_change).

5. Physical Notes
=================

The block is 3443.52 x 706.86 um around a 5:1 core, with its long edges north
and south, and contains 13 SRAMs in two rows along those edges (section 12).

The block's supply pins, VDD and VSS, are its TopMetal1 straps, which run north
and south over its full height, 4.00 um wide in VDD and VSS pairs every
75.60 um (45 VDD and 46 VSS straps). TopMetal2 holds no shape over the block
and is left to the chip's grid, which connects down to the TopMetal1 straps.

The block's static drop is signed off with the chip grid assumed in the table
below. Each crossing of a TopMetal2 strap with a TopMetal1 strap of the same
net is taken as a via stack and an ideal feed point, which gives 180 VDD and
138 VSS feed points.

==================  ==========================================================
Item                Assumed chip grid over the block
==================  ==========================================================
Direction           TopMetal2 straps run east and west, across the TopMetal1
                    straps
Width               10 um
Pitch               200 um for each net
VDD straps          centred at y = 50, 250, 450 and 650 um (block coordinates)
VSS straps          centred at y = 150, 350 and 550 um
==================  ==========================================================

With that feed the block's own drop is 0.042% on VDD and 0.041% on VSS at
the workload's 39.0 mW (run record third_layout), against the limit of 3%. The
drop of the chip's grid to these crossings adds to it, so the chip keeps at
least 2.9% of the budget for its own grid. With sparser straps of the same
kind the drop stays small: 0.061% at a 400 um pitch and 0.198% with one strap
of each net over the block (800 um), in the sign-off's drop check on the base
(run record ir_sensitivity, which gives the grade too). ``make
ir-sensitivity IR_PITCHES=...`` runs it for another pitch; a chip grid of
another kind needs its own feed points in scripts/power_sources.py.

``clk_pix`` enters on the north edge in the video window and ``ring_clk`` on
the west edge. Video inputs enter on the north edge and video outputs leave on
the south edge, both within the window, and the ring, test and base
coefficient pins are on the west edge. Pin coordinates are given in the LEF,
and the span of each edge's pins in section 12.5.

The block's clock trees are built and balanced inside it, and the chip's tree
must allow for their insertion delay. The table below gives it, as the latest
arrival at any register or SRAM clock pin, with the skew over all of them. The
Liberty models carry the same latencies in their port timing.

==========  ==========  ===============  ===========  ===============  ===========
Clock       Corner      Base insertion   Base skew    Late change      Late change
                        (ns)             (ns)         insertion (ns)   skew (ns)
==========  ==========  ===============  ===========  ===============  ===========
clk_pix     slow        2.266            0.193        2.244            0.182
clk_pix     fast        0.968            0.092        0.958            0.088
ring_clk    slow        1.278            0.037        1.276            0.037
ring_clk    fast        0.551            0.025        0.551            0.026
==========  ==========  ===============  ===========  ===============  ===========

The port budgets count from the mean clock arrival at the block's port
registers, so a chip that balances its tree to that arrival sees the budgets
of the table below. Each is the delay that the chip may take outside the block
in the functional mode. Shift and capture keep 20 ns on every clocked port.

================================================  ===========  ===========
Ports                                             Base (ns)    Late change
                                                               (ns)
================================================  ===========  ===========
``rear_in_*``, ``front_in_*`` (input)              2.9          3.6
``rear_out_*``, ``front_out_*`` (output)           2.9          3.6
``coef_tdata``, ``coef_tvalid``, ``coef_tlast``    2.9          4.0
(input)
``coef_tready`` (output)                           2.9          4.0
``ring_in_*`` (input), ``ring_out_*`` (output)     16.0         16.0
``scan_in``, ``scan_out``                          2.9 (func)   2.9 (func)
================================================  ===========  ===========

Both resets, ``pix_rst_n`` and ``ring_rst_n``, are asynchronous inputs with no
port budget. Each must stay low for at least four cycles of its own clock, and
its release is synchronized inside the block (specification section 10), so
the chip needs no synchronizer of its own.

For production test the block has eight scan chains, seven on ``clk_pix`` and
one on ``ring_clk``, shifted at 20 MHz with ``test_mode`` and ``scan_en`` high
(section 15). Scan does not reach the SRAM arrays, and their BIST port is tied
off, so a memory test must come from elsewhere in the chip.

6. Late Change
==============

The late change moves the 35 coefficient pins (``coef_tdata``,
``coef_tvalid``, ``coef_tlast``, ``coef_tready``) from the west edge to the
north edge, into the free east span beyond the last SRAM (3167.04 to 3423.36 um
from the core's west edge, 3177.12 to 3433.44 um from the die's). Every other
pin, the outline, the SRAMs, the clock trees and the supply pins stay where
they are. The coefficient ports' budgets rise to 4.0 ns and the video ports'
to 3.6 ns (section 5), so the chip may take that much of the period on its
side of those ports.

The new pins are placed as the table below gives, in die coordinates, on
Metal2 with the 0.20 x 0.72 um shape of the other north pins, at the north
edge's 2.88 um pitch. Bus bits follow each other in index order.

=====================  ==================  ==================================
Pin                    Centre x (um)       Base place
=====================  ==================  ==================================
``coef_tvalid``        3187.20             west edge
``coef_tlast``         3190.08             west edge
``coef_tready``        3192.96             west edge
``coef_tdata[0]``      3195.84             west edge
``coef_tdata[n]``      3195.84 + 2.88 n    west edge
``coef_tdata[31]``     3285.12             west edge
=====================  ==================  ==================================

The LEF of the late revision differs from the base in these 35 pins alone, and
its Liberty model in the timing of the coefficient and video ports. The
block's own drop and power are those of the base within the precision of the
sign-off (run record late_change).

7. 148.5 MHz Grade
==================

The grade ``duc_148`` is the same RTL laid out anew for a clk_pix period of
6.734 ns (148.5 MHz), for a panel driven with the standard 4400 x 2250 total
timing at 594 MHz, one quarter per instance. It fits the slot of the base on
the revised chip floorplan: die, core, rows, SRAM places, supply straps and
every pin are those of the late change (section 6), with the coefficient pins
on the north edge at x 3187.20 to 3285.12 um. ring_clk stays at 40 ns, and
shift and capture at 20 MHz with 20 ns on every port.

The port budgets are shares of the period. The table below gives each in ns,
as the delay that the chip may take outside the block in the functional
mode, counted from the mean clock arrival at the port registers (section 5).

================================================  ==========  ===========
Ports                                             Share       Budget (ns)
================================================  ==========  ===========
``coef_tdata``, ``coef_tvalid``, ``coef_tlast``    55%         3.704
(input), ``coef_tready`` (output)
``rear_in_*``, ``front_in_*`` (input)              50%         3.367
``rear_out_*``, ``front_out_*`` (output)           50%         3.367
``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to      40%         2.694
``[6]``, ``scan_en``, ``test_mode``
``scan_in[7]``, ``scan_out[7]`` (ring_clk)         40%         16.0
``ring_in_*``, ``ring_out_*``                      40%         16.0
================================================  ==========  ===========

Each budget is rounded up to the next picosecond. The resets keep their
bound of one period of their own clock from the pin (section 5).

The grade's clock trees are its own. The table below gives their insertion
delay and skew over every register and SRAM clock pin (run record
power_recovery, section 6), which the chip's tree must allow for as for the
base. Its clk_pix insertion is 0.50 ns above the base's, because the grade
aims the tree's leaves at a slower edge to save power (specification
section 18.3).

==========  ==========  ===============  ===========
Clock       Corner      Insertion (ns)   Skew (ns)
==========  ==========  ===============  ===========
clk_pix     slow        2.765            0.238
clk_pix     fast        1.185            0.102
ring_clk    slow        1.328            0.032
ring_clk    fast        0.566            0.014
==========  ==========  ===============  ===========

The grade draws 38.9 mW on the workload at the typical corner, against 39.0 mW
for the base, after the power recovery of release 1.3 (41.3 mW before). Its
rows hold decap cells (sg13g2_decap_8) in the space that the logic leaves.
With the chip grid assumed in section 5 its own drop is 0.069% on VDD and
0.057% on VSS.
``make handoff-148`` writes its views (section 4) into
``build/handoff/g148/``, from the constraints ``constraints/duc_148.sdc``.

8. Calibration Revision
=======================

The calibration revision ``duc_eco2`` adds one configuration bit, UNITY_RATIO
in register CALIBRATION (address 0x09), that holds the front path's ratio at
exactly 1.0. Panel calibration measures the front layer's gain map with the
rear layer held uniform, and the diffuser compensation must then be off. With
the bit in use each front channel leaves as
``min(4095, (in_ch * gain_ch + 256) >> 9)``, and the rear output, the coarse
sums and the blur are unchanged (specification section 6). The revision is a
functional change made on the late change's routed database (specification
section 17). The base, the late change and the grade keep their function and
their ID of 0xDC01.

8.1 Chip integration
--------------------

Nothing physical changes against the late change, as the table below gives.

==================================  ================================================
Item                                Calibration revision
==================================  ================================================
Die, core and slot                  those of the late change
Pins                                those of the late change, with the coefficient
                                    pins on the north edge (section 6)
Supply pins                         the late change's TopMetal1 straps (section 5)
SRAMs                               in the late change's places
Clocks                              clk_pix at 137.5 MHz, ring_clk at 25 MHz
Port budgets                        those of the late change: video 3.6 ns,
                                    coefficients 4.0 ns, ring 16 ns (section 5)
Clock trees                         the late change's tree cells, with four added
                                    sinks (specification section 17.2)
==================================  ================================================

The revision's own routed run gives its clock insertion delay and skew, its
drop and power, its count of disturbed cells and its clock-tree comparison.
None of these figures is repeated here. See runs/calibration_revision.rst for
measured figures. ``make handoff`` writes the revision's views (section 4) to
``build/handoff/eco2/``. A chip that takes the calibration revision uses its
netlist, SPEF and Liberty models in place of the late change's.

8.2 Software
------------

Software tells the revision by its ID. 0xDC02 marks ``duc_eco2``, and 0xDC01
the base, the late change and the grade, where address 0x09 reads 0 and
ignores writes. CALIBRATION resets to 0, so bring-up (section 3.1) leaves an
instance in normal correction. UNITY_RATIO does not touch the rear path, so
the rear stream and the rear coefficients that the calibration sends must hold
the rear layer uniform themselves.

Calibration is entered on an instance as follows:

1. Read ID and check for 0xDC02.
2. Write CALIBRATION with 0x0001. The response carries bit 0 of the written
   data.
3. Write CONTROL with COMMIT (0x0001). Read STATUS until BUSY (bit 8) is 0,
   then check that CFG_LOADED (bit 6) is set.
4. The next rear frame start applies the bit. The front frame that follows it
   is the first at unity, and every front frame runs wholly in one mode.
5. Read CALIBRATION back. It returns the ring-side register and not the bit in
   use, which cannot be read.

Calibration is left in the same way, by writing CALIBRATION with 0x0000 and
committing, and the next rear frame start applies it. The resets of one domain
act as follows:

* A ring reset alone does not leave calibration. CALIBRATION then reads 0,
  while the front path stays at unity. Software writes every register again
  (section 3.2) and commits with CALIBRATION at 0 to leave.
* A pixel-domain reset alone leaves calibration at once, because it clears the
  bit in use. CALIBRATION keeps 1, so the COMMIT that follows the reset
  (section 3.2) brings calibration back unless CALIBRATION is written with 0
  first.

The four instances are committed one after another (section 1.2). Every
quarter is at unity from the front frame that follows the first rear frame
start after the last instance's BUSY has returned to 0. A frame before it can
show some quarters calibrated and others not.

9. Five-Tap Derivative
======================

The derivative ``duc_5tap`` is the calibration revision built with a 5x5 blur
kernel, for a controller whose diffuser needs the wider kernel. Its registers
are those of the calibration revision (section 8), BLUR_K2 is the far tap, and
its ID reads 0xDC03. Software must check the ID before it writes a kernel,
because unit gain needs k0 + 2 k1 + 2 k2 = 4096 here and k0 + 2 k1 = 4096 in
the three-tap designs. The bring-up of section 3.1 and the calibration steps
of section 8 apply unchanged, with 0xDC03 in place of 0xDC02.

9.1 Chip integration
--------------------

The derivative needs its own slot, 176 um wider and 37.8 um taller than the
other designs', as the table below gives. Coordinates are from the die's
south-west corner.

==============================  ================================================
Item                            Five-tap derivative
==============================  ================================================
Die                             3619.20 x 744.66 um (2,695,073 um2)
Core                            3599.04 x 721.98 um from (10.08, 11.34)
SRAMs                           14, seven a row; window and groups at the late
                                change's x positions (specification 19.4)
Pins                            the late change's x positions; coefficient pins
                                on the north edge at x 3187.20 to 3285.12 um;
                                the west-edge pins centred on the taller edge
Port budgets                    the late change's (section 6)
ID                              0xDC03
Supply straps                   TopMetal1 east to west, as in section 5, over
                                the whole width (48 VDD and 48 VSS straps)
==============================  ================================================

The chip's TopMetal2 straps are assumed as in section 5, at the same 200 um
pitch, laid over the derivative's whole width. With them its own drop is
0.063% on VDD and 0.037% on VSS. It draws 39.1 mW on the locked bench's
workload at the typical corner, as the base does (39.0 mW), and its rows
hold decap cells (sg13g2_decap_8) where the logic leaves room.

9.2 Seams
---------

Neighbouring five-tap quarters differ at the seam by at most k2/4096 of a
level step between coarse columns, plus one LSB (section 1.1). With the
reset kernel (k2 = 0) they agree to one LSB. A panel whose calibration cannot
accept the difference must keep k2 small or use the three-tap designs.

9.3 Clock trees
---------------

The table below gives the insertion delay and skew over every register and
SRAM clock pin (``make GRADE=5tap clock-tree-report``), which the chip's tree
must allow for as for the base. The clk_pix insertion is 0.43 ns above the
base's, because the tree is balanced to the blur engine's clock gates, whose
registers span up to 846 um of the west band.

==========  ==========  ===============  ===========
Clock       Corner      Insertion (ns)   Skew (ns)
==========  ==========  ===============  ===========
clk_pix     slow        2.695            0.265
clk_pix     fast        1.147            0.098
ring_clk    slow        1.437            0.092
ring_clk    fast        0.602            0.020
==========  ==========  ===============  ===========

``make handoff-5tap`` writes its views (section 4) into
``build/handoff/5tap/``, from the late change's constraints
``eco/duc_eco.sdc``.
