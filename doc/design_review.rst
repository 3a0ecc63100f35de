.. =============================================================================
.. design_review.rst    Review findings on the duc plan
.. =============================================================================

=============================
Litchfield-DUC Design Review
=============================

1. Review
=========

The plan of Litchfield-DUC was reviewed before any design work, by reviewers
who had no part in it and were given only the specification's requirements and
the plan. They worked concrete cases through it, recomputed its budgets, and
reported only faults that they could show with a failing case. Each finding
below was checked against the plan and the kit's data, and the plan was
corrected before design work began. Findings R1 to R9 come from that review. S1
to S4 were found on the specification before the RTL was written, and each was
fixed by the rule that the Litchfield-DUC Block Specification now states.
Changes made to the architecture after the plan were reviewed the same way, and
section 4 lists them as C1 to C4. The calibration revision was reviewed the
same way, and section 5 lists its findings as K1 to K3. The power recovery
of the grade and the five-tap derivative were reviewed the same way, and
sections 6 and 7 list their findings as P1 to P5 and D1 to D4. Section 8
lists faults found in the RTL at frame boundaries as B1 to B7.

Each finding is covered by a testbench run (named by its test), by a layout
run or by a named check. Layout runs are the placement and routed runs
recorded in runs/ and the floorplan check in CI.

2. Findings
===========

The table below lists every finding with its fix and the run that covers it.

+----+------------------------------------------+----------+------------------------------------------+------------------+
| ID | Failing case                             | Severity | Fix or reason for none                   | Test or run      |
+====+==========================================+==========+==========================================+==================+
| R1 | Rear in 4000 at gain 576 (1.125). The    | high     | The requested level is kept to 13 bits   | peak_white       |
|    | requested level was clamped at 4095 like |          | and clamped at 8191. Both coarse sums    |                  |
|    | the achieved level, so the ratio stayed  |          | are stored halved in 16 bits, and the    |                  |
|    | 1.000 where 1.099 was needed, and bright |          | ratio saturates in 2.14 (specification   |                  |
|    | areas with gain above 1 were never made  |          | sections 3.1, 4 and 6.2).                |                  |
|    | up.                                      |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R2 | At three taps, two coarse-line SRAMs and | high at  | Three taps were chosen at the first      | every bench run  |
|    | three blurred-row SRAMs leave four live  | three    | synthesis and use two coarse-line and    | (BLUR_OVERRUN    |
|    | rows for three SRAMs, and row R          | taps     | four blurred-row SRAMs, 13 in all. The   | stays clear), CI |
|    | overwrites row R-3 three lines before    |          | outline is derived for that count        | floorplan check  |
|    | the front path has finished with it.     |          | (sections 5.3 and 12, change C1).        | (13 SRAMs), tap  |
|    |                                          |          |                                          | decision record  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R3 | The blur coefficients are written one at | high     | COMMIT copies the whole register set to  | commit           |
|    | a time. A frame that starts after only   |          | a clk_pix staging copy, and the rear     |                  |
|    | k0 has changed has a kernel sum of 4506, |          | frame start loads the working set from   |                  |
|    | a full-white sum wraps from 72,078 to    |          | it in one cycle. Blurred levels saturate |                  |
|    | 6,542, and the ratio drops from 1.37 to  |          | at 65,535 (sections 5.1 and 8.3).        |                  |
|    | 0.12. A handshake started at the frame   |          |                                          |                  |
|    | start also lands 11 to 22 cycles late.   |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R4 | At five taps, blurred columns 1 and 242  | medium   | None in the interface, because the 244   | frame_edges      |
|    | need coarse columns -1 and 244, which    |          | coarse columns and the 8-pixel overlap   |                  |
|    | the 8-pixel overlap does not carry, so   |          | are the requirements'. The edge rule and |                  |
|    | at a level step the two quarters differ  |          | the bound are stated (section 5.2). The  |                  |
|    | by up to k2/4096 of the step.            |          | design is built with three taps, which   |                  |
|    |                                          |          | remove the seam error.                   |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R5 | A pixel-domain reset at word 300 of a    | medium   | After a pixel-domain reset the writer    | reset_pixel,     |
|    | packet makes the writer take a record    |          | drops words up to and including the      | coef_packets     |
|    | word as a header, store a short packet   |          | first ``coef_tlast``. A packet is        |                  |
|    | and hold a bank for up to a frame, so    |          | committed only if ``coef_tlast`` falls   |                  |
|    | every line runs at unity gain.           |          | on word 733 and its header is            |                  |
|    |                                          |          | consistent, and otherwise PACKET_ERROR   |                  |
|    |                                          |          | is set (sections 7.3 and 10).            |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R6 | The rear path's five registers were      | medium   | Latency is counted from input pins to    | workload         |
|    | counted as 4 cycles while the front path |          | output pins and equals the registers on  |                  |
|    | counted registers, so a bench written    |          | the path, port registers included: rear  |                  |
|    | from the plan failed its own latency     |          | 5, front 16 (sections 3.2 and 6.4).      |                  |
|    | check.                                   |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R7 | The plan put every port register at its  | medium   | The exception is stated, with 3 to 7     | placement run,   |
|    | pins, yet placed the 35 coefficient      |          | repeaters a net in the base (about 2 ns  | routed run,      |
|    | registers in the east group, 3.2 to 3.5  |          | against 4.15 ns). The late change counts | late-change      |
|    | mm from their west pins.                 |          | the removed repeaters as disturbed       | routed run       |
|    |                                          |          | (sections 11.2 and 16.3).                |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R8 | "8 overlap pixels from each neighbour,   | medium   | The rear line is the left overlap, the   | frame_edges      |
|    | then the own pixels" put the right       |          | own 960 pixels, then the right overlap.  |                  |
|    | overlap before the own pixels, so the    |          | Record j holds rear group j and front    |                  |
|    | right seam had no overlap and the front  |          | group j-1 (sections 2.1 and 7.2).        |                  |
|    | records shifted by one.                  |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| R9 | Four SRAMs (1666.6 um) in a 1670 um east | medium   | The rows are derived with 10 um gaps     | CI floorplan     |
|    | span left 3.4 um for gaps, and the SRAM  |          | (10.08 um on the site grid). They were   | check, placement |
|    | layout comes within 0.06 um of its edge  |          | derived again from the first synthesis   | run (early       |
|    | on Metal1 and Metal3, so they cannot     |          | at three taps, and the west group now    | sign-off)        |
|    | abut.                                    |          | runs from 0 to 1270.08 um, the window to |                  |
|    |                                          |          | 1470.24 um, the east group to 3167.04 um |                  |
|    |                                          |          | and the free span to 3423.36 um (section |                  |
|    |                                          |          | 12.2, change C2).                        |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| S1 | A black rear area, with both blurred     | medium   | The ratio is exactly 1.0 when both       | peak_white       |
|    | levels 0, got the maximum ratio and      |          | blurred levels are 0 (section 6.2).      |                  |
|    | multiplied the front by 4 where nothing  |          |                                          |                  |
|    | was to be made up.                       |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| S2 | Two packets that arrived after their     | high     | At commit a packet whose lines have all  | late_packets     |
|    | lines had started held both banks until  |          | started is discarded with COEF_STALE,    |                  |
|    | those line numbers came round in the     |          | and a side whose line lies behind the    |                  |
|    | next frame, so the stream was blocked    |          | current line is released at its stream's |                  |
|    | and every line ran at unity gain for a   |          | next line start (section 7.3).           |                  |
|    | frame.                                   |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| S3 | A ring reset during a commit cleared the | high     | The commit copies the registers into a   | reset_ring       |
|    | register file while the clk_pix domain   |          | holding copy that ``ring_rst_n`` does    |                  |
|    | was sampling it, which could load a mix  |          | not clear, raises the request one        |                  |
|    | of reset and programmed values.          |          | ring_clk cycle later, and keeps the copy |                  |
|    |                                          |          | unchanged until the acknowledge has      |                  |
|    |                                          |          | fallen (section 8.3).                    |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| S4 | After a pixel-domain reset the front     | medium   | Rear video is ignored until              | reset_pixel      |
|    | path could start a frame whose blurred   |          | ``rear_in_sof``, and front video until   |                  |
|    | rows had never been computed.            |          | the first ``front_in_sof`` after an      |                  |
|    |                                          |          | accepted rear frame start (section 10).  |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+

3. Noted Without a Fault
========================

The insertion delay of clk_pix to its farthest sinks is estimated at 2.6 to
2.9 ns against the 3.0 ns limit. No fault could be shown, so the first clock
tree is built early and measured against the limit (placement run,
specification section 14).

The following budgets were recomputed and found sound: the outline from the
cell estimate, the pins in the windows, the SRAM read path, the coefficient
stream's share of cycles, the SRAM access rates, the late change's paths of
3.05 and 3.45 ns, and the static drop (specification sections 11 to 13).

4. Changes After the Plan
=========================

The architecture has changed in four ways since the plan was reviewed. Each
change was reviewed the same way as the plan, by working concrete cases through
it and recomputing its budgets, and a finding is entered only where a failing
case can be shown. Where none was found, the arithmetic that was checked is
given instead. The table below lists the changes.

+----+------------------------------------------+----------+------------------------------------------+------------------+
| ID | Failing case                             | Severity | Fix or reason for none                   | Test or run      |
+====+==========================================+==========+==========================================+==================+
| C1 | None found. At three taps blurred row R  | none     | None needed. BLUR_TAPS is 3 (sections    | every bench run  |
|    | is written during rear line 4R+7, beside |          | 5.3, 5.4 and 12.2).                      | (BLUR_OVERRUN    |
|    | front line 4R-9, and is first read by    |          |                                          | stays clear,     |
|    | front line 4R-2, six line periods later. |          |                                          | front data       |
|    | It is last read by front line 4R+5 and   |          |                                          | against the      |
|    | released after it. Its SRAM, R mod 4,    |          |                                          | model), CI       |
|    | held row R-4, which was released after   |          |                                          | floorplan check  |
|    | front line 4R-11, beside rear line 4R+5, |          |                                          | (13 SRAMs)       |
|    | so the SRAM is free one line period      |          |                                          |                  |
|    | before the write. While row R is         |          |                                          |                  |
|    | written, rows R-3 to R-1 are held, so    |          |                                          |                  |
|    | four SRAMs carry the four live rows. The |          |                                          |                  |
|    | bottom row is computed in 976 cycles     |          |                                          |                  |
|    | once its SRAM is released after front    |          |                                          |                  |
|    | line frame_lines-15, and is first read   |          |                                          |                  |
|    | by front line frame_lines-6. The         |          |                                          |                  |
|    | 64-cycle skew between the streams        |          |                                          |                  |
|    | (section 2.3) takes less than a line     |          |                                          |                  |
|    | period from each margin. Two             |          |                                          |                  |
|    | coarse-line, four blurred-row, one       |          |                                          |                  |
|    | accumulator and six coefficient SRAMs    |          |                                          |                  |
|    | make 13.                                 |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| C2 | None found. The east group ends at       | none     | None needed. The floorplan is derived    | CI floorplan     |
|    | 3167.04 um, which leaves 3423.36 -       |          | again from the first synthesis (sections | check (east span |
|    | 3167.04 = 256.32 um free in both rows,   |          | 12.1 to 12.5).                           | of 200 um or     |
|    | against 333.60 um in the plan. At the    |          |                                          | more, windows,   |
|    | flow's 2.88 um pitch the 35 late-change  |          |                                          | pins),           |
|    | pins span 34 x 2.88 = 97.92 um, which    |          |                                          | late-change      |
|    | leaves 158.40 um. The region of the      |          |                                          | routed run       |
|    | coefficient port registers runs from     |          |                                          |                  |
|    | 3177.12 to 3423.36 um in x and from      |          |                                          |                  |
|    | 122.56 to 561.62 um in y, inside the     |          |                                          |                  |
|    | span and one row clear of both SRAM      |          |                                          |                  |
|    | rows. The span starts 3177.12 um from    |          |                                          |                  |
|    | the die's west edge, inside the east     |          |                                          |                  |
|    | third of the north edge, which starts at |          |                                          |                  |
|    | 2 x 3443.52 / 3 = 2295.68 um. The 56     |          |                                          |                  |
|    | north pins take 158.40 um of the 200.16  |          |                                          |                  |
|    | um window.                               |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| C3 | None found. The reset values of BLUR_K0  | none     | None needed (section 8.2).               | bench runs       |
|    | to BLUR_K2 are 2048, 1024 and 0, whose   |          |                                          | (register reads  |
|    | kernel sum is 2048 + 2 x 1024 = 4096 at  |          |                                          | after reset      |
|    | three taps and 2048 + 2 x 1024 + 2 x 0 = |          |                                          | checked against  |
|    | 4096 at five, so each pass has unit gain |          |                                          | the model)       |
|    | at either tap count, and a full-scale    |          |                                          |                  |
|    | coarse value of 65,528 passes without    |          |                                          |                  |
|    | saturating. The earlier values 1536,     |          |                                          |                  |
|    | 1024 and 256 summed to 3584 at three     |          |                                          |                  |
|    | taps, where BLUR_K2 is unused. The       |          |                                          |                  |
|    | register file, the staging and working   |          |                                          |                  |
|    | copies and the bench's model hold the    |          |                                          |                  |
|    | same values.                             |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| C4 | None shown, because no drop can be       | medium   | None needed. The drop was measured at    | third_layout,    |
|    | computed without the workload's          | until    | 0.042% with the chip grid assumed in     | static drop per  |
|    | activity. The band's Metal1 rails (0.44  | measured | the integration notes (section 5).       | rail 0.042%, fed |
|    | um) are fed only by stacked vias where a |          |                                          | at the TopMetal2 |
|    | TopMetal1 strap of their net crosses     |          |                                          | crossings        |
|    | them, every 75.60 um, so a cell sits up  |          |                                          |                  |
|    | to 37.80 um along its rail from its      |          |                                          |                  |
|    | feed, and no Metal5 strap spreads the    |          |                                          |                  |
|    | current in the band. Over the SRAMs,     |          |                                          |                  |
|    | Metal5 straps at a 15.12 um pitch meet   |          |                                          |                  |
|    | each ``VDD!`` pin (38.8 um) and          |          |                                          |                  |
|    | ``VDDARRAY!`` pin (73.3 um) at least     |          |                                          |                  |
|    | twice. The risk is a static drop in the  |          |                                          |                  |
|    | band beyond the specification's 3%.      |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+

5. Calibration Revision
=======================

The calibration revision (specification section 17) was reviewed as the plan
was, by working concrete cases through it. Three faults were shown. Commits in
mid-stream, each reset alone and both together, dropped frames, readback and
the unity formula ``(in * g * 16384 + 2^22) >> 23 = (in * g + 256) >> 9`` were
worked through without a fault. The table below lists the three findings with
their fixes and the test or run that covers each.

+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| ID | Failing case                             | Severity | Fix or reason for none                   | Test or run                      |
+====+==========================================+==========+==========================================+==================================+
| K1 | A front-side copy of UNITY_RATIO beside  | medium   | No front-side copy. The working bit      | commit (patched, with the cases  |
|    | the working bit can never differ from    |          | forces the divider's stage-12 saturated  | on, off and committed in the     |
|    | it. Commit UNITY_RATIO = 1 during rear   |          | ratio register to 16384, beside its      | rear-sof cycle), mutants of      |
|    | frame N-1. The working bit loads at rear |          | existing 16384 case for a black area, so | ``duc_eco2``                     |
|    | frame start N, and front frame N starts  |          | nothing is added on the ratio multiply   |                                  |
|    | 16 lines later and ends before rear      |          | that follows (sections 6.2 and 8.3).     |                                  |
|    | frame start N+1 (section 2.3). No legal  |          |                                          |                                  |
|    | stream tells the two copies apart, so    |          |                                          |                                  |
|    | the copy is a dead flop, a new clock     |          |                                          |                                  |
|    | sink and a mutant that no run can kill.  |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| K2 | Each ring register has its own clock     | medium   | The ring-side bit is clocked by an       | commit (write and readback of    |
|    | gate, enabled by its own write strobe. A |          | ungated ring_clk net, with a             | 0x09), sign-off's frozen check   |
|    | CALIBRATION flop on the BLUR_K2 gate's   |          | write-enable multiplexer in its data     | of ``duc_eco2``,                 |
|    | net ignores a write to 0x09 and reads    |          | path. The holding, staging and working   | ``make compare-clock-tree-eco2`` |
|    | back 0, and a gate of its own is a new   |          | bits join their groups' existing gated   |                                  |
|    | clock-tree cell, which the frozen tree   |          | nets. The four new flops are listed with |                                  |
|    | forbids. Every added flop is also a new  |          | the reason as exceptions in the          |                                  |
|    | sink, which the sign-off's frozen        |          | revision's frozen table, and the tree    |                                  |
|    | clock-tree check and the project's tree  |          | comparison names them and still requires |                                  |
|    | comparison count as a change.            |          | every tree cell unchanged and no other   |                                  |
|    |                                          |          | sink added or lost. Insertion delay and  |                                  |
|    |                                          |          | skew are measured again (section 17.2).  |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| K3 | The bench already has twelve runs, and   | medium   | The cases go into the patched copy of    | commit (patched), in the         |
|    | the sign-off accepts at most twelve, so  |          | the existing commit run. UNITY_RATIO set | sign-off bench check of          |
|    | a thirteenth run for UNITY_RATIO fails   |          | and committed in rear frame N-1 makes    | ``duc_eco2``                     |
|    | the revision's design and bench checks   |          | front frame N unity. Cleared and         |                                  |
|    | before anything else is judged.          |          | committed in the 16-line lead of frame   |                                  |
|    |                                          |          | N, it leaves front frame N unity and     |                                  |
|    |                                          |          | frame N+1 normal. A commit in the        |                                  |
|    |                                          |          | rear-sof cycle itself may take either    |                                  |
|    |                                          |          | set.                                     |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+

6. Power Recovery of the Grade
==============================

The power recovery of the 148.5 MHz grade (specification section 18) was
reviewed by working cases through the plan of the recovery. Five faults were
shown. The goal's arithmetic, the proof of gated netlists, sign-off's
acceptance of inferred and cloned gates, the enable path left at 6.734 ns
(about 4.8 ns) and the insertion with a gate at the farthest sinks (about
2.76 ns) were worked through without a fault. The table below lists the
findings with their fixes and the test or run that covers each.

+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| ID | Failing case                             | Severity | Fix or reason for none                   | Test or run                      |
+====+==========================================+==========+==========================================+==================================+
| P1 | The base and the grade share the         | high     | ``POWER_RECOVERY``, set by ``make        | Clean ``make signoff`` with the  |
|    | synthesis script, the flow include that  |          | GRADE=148`` alone, switches the freed    | DEF MD5 of the base, the late    |
|    | sets the tree's skew bound and the       |          | gate cell, gating and its constraints    | change and the calibration       |
|    | repair's settings. Gating or new hold    |          | mode, the skew bound and every grade     | revision equal to release 1.2's  |
|    | settings for the grade change the base's |          | flow file's recovery setting. The        | (README, release 1.3), and the   |
|    | netlist, and the late change and the     |          | grade's repair step and clone step are   | base's synthesized netlist       |
|    | calibration revision with it.            |          | copies that only ``flow/config_148.mk``  | rebuilt byte for byte            |
|    |                                          |          | names.                                   | (runs/power_recovery.rst)        |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| P2 | Synthesis ties the test enable of an     | high     | ``flow/scan_swap_148.tcl`` joins the     | ``make GRADE=148 check-scan``    |
|    | inferred gate, and the scan swap joins   |          | test enable of every clock gate to       | through all eight chains of the  |
|    | only flops, so in shift a gate whose     |          | ``scan_en`` after the scan swap and      | routed netlist; the CI floorplan |
|    | enable reads 0 holds its registers and   |          | removes the tie cells. The CI floorplan  | check and its test case          |
|    | the chain drops bits. Equivalence holds  |          | check requires it of every clock gate.   | ``tied_gate`` in                 |
|    | scan_en at 0 and cannot see it.          |          |                                          | ``test-check-floorplan``         |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| P3 | The levers did not add up to a 10% goal, | medium   | Goal at 5% (39.25 mW). Each lever was    | Budget and measured split,       |
|    | and the tree and sizing had no figure.   |          | budgeted in mW from release 1.1's split  | runs/power_recovery.rst,         |
|    |                                          |          | before layout, with the setup repair     | sections 2 and 4                 |
|    |                                          |          | buffers as a lever, and the shortfall    |                                  |
|    |                                          |          | (0.17 mW) was stated.                    |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| P4 | A gate on a valid enable pays from about | medium   | A gate is kept only if it pays at the    | Gate table of                    |
|    | 4 registers on the workload but from     |          | workload's duty and at the product's.    | ``make GRADE=148 power-split``,  |
|    | about 18 at the product's 92% duty, so a |          | The first synthesis gave 9 such gates on | runs/power_recovery.rst,         |
|    | 14-register group lowers the workload's  |          | valid (3 to 5 registers each); their     | section 5                        |
|    | figure and raises the product's.         |          | registers are listed in                  |                                  |
|    |                                          |          | ``flow/ungated_148.txt``. The record     |                                  |
|    |                                          |          | gives the product's estimate beside      |                                  |
|    |                                          |          | every workload figure.                   |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| P5 | The first grade run lowered nothing and  | low      | The repair's hold was compared with      | ``make GRADE=148 hold-compare``, |
|    | signed off at +0.038 ns; a margin        |          | sign-off's on the port paths and SRAM    | runs/power_recovery.rst,         |
|    | lowered before the gap is shown gone     |          | data inputs. The gap comes from the      | section 8                        |
|    | would miss the +0.04 ns kept.            |          | repair's wire estimate, and no grade     |                                  |
|    |                                          |          | setting brought it within 5 ps, so the   |                                  |
|    |                                          |          | margin stays 0.15 ns.                    |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+

7. Five-Tap Derivative
======================

The five-tap derivative (specification section 19) was reviewed by working
cases through its plan. Four faults were shown. The SRAM count and slots, the
outline's aspect and utilization, the pin counts, the blurred-row schedule
and ownership at five taps, the seam bound, the port budgets, the clock reach,
the blur engine's added adder level at 7.27 ns, scan and the power grid were
worked through without a fault. The table below lists the findings with their
fixes and the test or run that covers each.

+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| ID | Failing case                             | Severity | Fix or reason for none                   | Test or run                      |
+====+==========================================+==========+==========================================+==================================+
| D1 | The top's ``BLUR_TAPS`` defaults to 3    | high     | ``five_tap/rtl.patch`` sets the top's    | Sign-off's bench, rtl and equiv  |
|    | and neither the design description nor   |          | default to 5 in the patched copy in      | checks of ``duc_5tap``, with     |
|    | the bench passes a parameter. With the   |          | ``build/five_tap/src``, which synthesis, | coverage and mutants of the      |
|    | tap count set in synthesis and the model |          | the equivalence proofs, the design       | patched copy (runs/five_tap.rst, |
|    | alone, the bench runs three-tap RTL      |          | description, the bench, coverage and     | section 4);                      |
|    | against a five-tap model, the rtl check  |          | mutants all read. ``rtl/`` and ``tb/``   | ``make GRADE=5tap                |
|    | compares a 14-SRAM netlist with a        |          | stay as they are.                        | equivalence-final``              |
|    | 13-SRAM RTL, and coverage and mutants    |          |                                          |                                  |
|    | never reach the five-tap logic.          |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| D2 | Built from the frozen RTL, the           | medium   | The derivative takes the calibration     | The commit run at five taps,     |
|    | derivative has no CALIBRATION, so a      |          | revision's patches first, then its own   | whose reset check reads the ID   |
|    | panel calibration still gets a ratio     |          | (tap count, ID 0xDC03).                  | 0xDC03 and fails on 0xDC02       |
|    | from the blurred levels (front 4000 at   |          |                                          | (runs/five_tap.rst, section 4)   |
|    | unit gain reads 4007), and its ID reads  |          |                                          |                                  |
|    | 0xDC01, so software cannot tell whether  |          |                                          |                                  |
|    | BLUR_K2 counts towards unit gain.        |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| D3 | The locked die goal sat on the estimate: | low      | The outline is fixed at 7498 sites by    | ``make GRADE=5tap                |
|    | a first synthesis 240 um2 larger would   |          | 191 rows, and the first synthesis's      | check-utilization`` (52.16% of   |
|    | round to 7499 sites and a die of         |          | starting utilization is reported in that | the floorplan), sign-off's die   |
|    | 2,695,431 um2, over the goal.            |          | core (51.8% by the derivation,           | and aspect goals                 |
|    |                                          |          | specification section 19.3).             |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| D4 | Giving the extra 176 um west of the      | low      | The window, both SRAM groups and every   | ``make GRADE=5tap                |
|    | window moves it to 1446 to 1646 um, and  |          | pin keep their x positions, and the      | check-floorplan`` with the late  |
|    | the late change's coefficient and video  |          | extra width goes to the east span        | change's pin plan, and its       |
|    | pins move with it, so the revised chip   |          | (432 um). The west band's density was    | failure cases                    |
|    | floorplan's pin plan no longer holds.    |          | read at placement (42.9%).               | (``test-check-floorplan``), in   |
|    |                                          |          |                                          | CI                               |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+

8. Frame-Boundary Faults
========================

Seven faults of the coefficient path at frame boundaries were found in the RTL
by working cases through it: a FRAME_LINES change between frames, frames that
end early or miss their last line, a second packet for one line and a packet
that ends as its line starts. Each needed legal input or a malformed frame
after which the specification promises exact output. The table below lists
them as B1 to B7 with the repair and the bench run that failed before it and
passes after it (runs/frame_boundaries.rst). Working further cases through the
repaired rules found B8 to B11 (runs/bank_release.rst). Two came with the
release rules of B1 and B2, and two were early-ended frames that the repair had
not covered. The fix column gives the rules that stand now.

+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
|    | Failing case                             | Severity | Fix                                      | Test                             |
+====+==========================================+==========+==========================================+==================================+
| B1 | FRAME_LINES grows from 16 to 64: in the  | high     | A side is judged at commit against the   | frame_growth                     |
|    | cycle after the rear frame start the     |          | stream of that cycle, and a line start   |                                  |
|    | release test compared the old line's     |          | releases only a side whose line was in   |                                  |
|    | distance (15) with half the new frame    |          | progress or whose frame has ended        |                                  |
|    |                                          |          | (section 7.3, B8).                       |                                  |
|    | (32), so the bank of the new frame's     |          |                                          |                                  |
|    | line 0 was freed while the line read it. |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B2 | The same growth: the packet for front    | high     | A side for line 0 or 1 of a stream whose | frame_growth                     |
|    | line 0, committed while the front        |          | frame is not running, or that lies       |                                  |
|    | stream's latest line was 15 of the old   |          | behind the current line, is held for the |                                  |
|    | frame, counted as passed and front line  |          | next frame (section 7.3, B9).            |                                  |
|    | 0 ran at unity.                          |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B3 | A frame whose rear or front stream stops | high     | As B2, and a line of a frame that the    | short_frames                     |
|    | early: the next frame's first packets    |          | other stream shows to have ended is not  |                                  |
|    | looked passed from the old frame's last  |          | current at commit (section 7.3).         |                                  |
|    | line and were discarded with COEF_STALE, |          |                                          |                                  |
|    | and a packet for the line at which the   |          |                                          |                                  |
|    | old frame stopped counted as started.    |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B4 | A front frame that stops early or whose  | medium   | A rear frame start ends the front line   | front_ends                       |
|    | last line is short: the divider read     |          | and makes line 0 the next line (section  |                                  |
|    | ahead the rows of the old line + 1, or   |          | 6.4).                                    |                                  |
|    | none, and the first 13 or 14 pixels of   |          |                                          |                                  |
|    | the next line 0 took wrong ratios.       |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B5 | A frame whose last line is missing: its  | medium   | The rear expects line 0 once the front   | short_frames, front_ends         |
|    | packet held a bank naming the expected   |          | starts one of its last 16 lines, the     |                                  |
|    | next line, so line 0 of the next frame   |          | front once a rear frame start is seen,   |                                  |
|    | was not read ahead and ran at unity.     |          | and a rear frame start releases every    |                                  |
|    |                                          |          | front side (section 7.4).                |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B6 | Two packets name one line, bank A's      | medium   | The read-ahead is dropped and made again | bank_order                       |
|    | committed after bank B was read ahead:   |          | when the candidate bank changes (section |                                  |
|    | bank B served the line.                  |          | 7.4).                                    |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B7 | A packet ending in the cycle of its      | low      | The commit check takes the line of the   | bank_order                       |
|    | line's first pixel, or one cycle later,  |          | present cycle (section 7.3).             |                                  |
|    | was judged against the previous line,    |          |                                          |                                  |
|    | held its bank for the line and set no    |          |                                          |                                  |
|    | COEF_STALE.                              |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B8 | A packet whose last word came at the     | high     | Every state bit of a side is set at      | edge_packets (coef_packets)      |
|    | first pixel of the line before its own:  |          | commit, and a line start is not judged   |                                  |
|    | the commit cycle met that line start's   |          | again for a bank checked in the cycle of |                                  |
|    | release with the started bit of the      |          | the start or the cycle after it (section |                                  |
|    | bank's previous packet, the side was     |          | 7.3).                                    |                                  |
|    | released, and the line ran at unity.     |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B9 | Late packets for a 64-line frame's last  | high     | At commit a side whose line has passed   | late_sources (late_packets)      |
|    | two lines were held until the next line  |          | is released at once, unless it names     |                                  |
|    | start, 20 line periods away, and the     |          | line 0 or 1, which waits at most until   |                                  |
|    | front-only packets after the rear frame  |          | its stream's next line start (section    |                                  |
|    | start until the front frame start. Both  |          | 7.3). A source that stalls three line    |                                  |
|    | banks stayed full and the source never   |          | periods is in time again within 13.      |                                  |
|    | caught up. The same after a front 20     |          |                                          |                                  |
|    | lines late and after duplicate packets.  |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B10| A rear frame that stops after line 5:    | high     | A side held for the present frame is     | early_ends (coef_packets)        |
|    | the packet already sent for line 6 held  |          | released at its stream's next frame      |                                  |
|    | its bank into the next frame, which then |          | start, and by a later packet held for    |                                  |
|    | had one bank and used the old packet for |          | the next frame (section 7.3).            |                                  |
|    | its own line 6.                          |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
| B11| Rear and front both stop early, neither  | medium   | The packet for line 0, held for the next | early_ends (coef_packets)        |
|    | showing the other's end: a bank named    |          | frame, releases the side held for line   |                                  |
|    | the expected line 20, so line 0 of the   |          | 20, so line 0 is the line read ahead     |                                  |
|    | next frame was not read ahead and ran at |          | (section 7.4).                           |                                  |
|    | unity.                                   |          |                                          |                                  |
+----+------------------------------------------+----------+------------------------------------------+----------------------------------+
