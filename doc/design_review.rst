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

Each finding is covered by a testbench run (named by its test) or by a layout
run. Layout runs are the placement and routed runs recorded in runs/ and the
floorplan check in CI.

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
| R2 | At three taps, two coarse-line SRAMs and | high at  | Three taps use two coarse-line and four  | every bench run  |
|    | three blurred-row SRAMs leave four live  | three    | blurred-row SRAMs, 13 in all. The tap    | (assertion),     |
|    | rows for three SRAMs, and row R          | taps     | decision and the outline use that count  | placement run    |
|    | overwrites row R-3 three lines before    |          | (sections 5.3 and 12.2).                 | (tap decision)   |
|    | the front path has finished with it.     |          |                                          |                  |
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
|    | at a level step the two quarters differ  |          | the bound are stated (section 5.2), and  |                  |
|    | by up to k2/4096 of the step.            |          | three taps have no seam error.           |                  |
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
|    | span left 3.4 um for gaps, and the SRAM  |          | (10.08 um on the site grid). The west    | check, placement |
|    | layout comes within 0.06 um of its edge  |          | group runs from 29.76 to 1299.84 um, the | run (early       |
|    | on Metal1 and Metal3, so they cannot     |          | window to 1500 um, the east group to     | sign-off)        |
|    | abut.                                    |          | 3196.80 um and the free span to 3530.40  |                  |
|    |                                          |          | um. They are derived again from the      |                  |
|    |                                          |          | first synthesis (section 12.2).          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| S1 | A black rear area, with both blurred     | medium   | The ratio is exactly 1.0 when both       | peak_white       |
|    | levels 0, got the maximum ratio and      |          | blurred levels are 0 (section 6.2).      |                  |
|    | multiplied the front by 4 where nothing  |          |                                          |                  |
|    | was to be made up.                       |          |                                          |                  |
+----+------------------------------------------+----------+------------------------------------------+------------------+
| S2 | Two packets that arrived after their     | high     | At commit a packet whose lines have all  | late_packets     |
|    | lines had started held both banks until  |          | passed is discarded with COEF_STALE, and |                  |
|    | those line numbers came round in the     |          | the sides of passed lines are released   |                  |
|    | next frame, so the stream was blocked    |          | (section 7.3).                           |                  |
|    | and every line ran at unity gain for a   |          |                                          |                  |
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
