.. =============================================================================
.. interface.rst    Ports, streams and registers of duc
.. =============================================================================

========================
Litchfield-DUC Interface
========================

1. Design
=========

``duc`` has two clock domains. ``clk_pix`` (137.5 MHz) carries the rear and
front video streams and the coefficient stream. ``ring_clk`` (25 MHz,
asynchronous to clk_pix) carries the register ring. A scan interface serves
both domains. Every functional port is registered, with no logic between the
pin and its register, so each input is sampled and each output changes on the
rising edge of its own clock.

This document gives what is seen at the ports and registers. The function
behind them is defined in the Litchfield-DUC Block Specification, and section
numbers below refer to it.

The calibration revision ``duc_eco2`` has the ports, pins and budgets of the
late change. It differs at the registers alone, where it adds CALIBRATION
(section 5.5 below) and its ID reads 0xDC02. The five-tap derivative
``duc_5tap`` has the same ports, pin plan, budgets and registers as the
calibration revision, uses BLUR_K2 as the far tap of its 5x5 kernel, and its
ID reads 0xDC03.

2. Ports
========

2.1 Port list
-------------

The table below lists every port by interface and edge. Budgets are the input
or output delay in the functional mode, in ns. The late-change column gives the
budget after the late change of specification section 16 where it differs.

==========================  =====  ===  ========  ================  ======  ======
Port                        Width  Dir  Clock     Edge              Budget  Late
==========================  =====  ===  ========  ================  ======  ======
Pixel clock and reset
----------------------------------------------------------------------------------
``clk_pix``                 1      in             north window
``pix_rst_n``               1      in   async     north window
Rear video in
----------------------------------------------------------------------------------
``rear_in_valid``           1      in   clk_pix   north window      2.9     3.6
``rear_in_sof``             1      in   clk_pix   north window      2.9     3.6
``rear_in_sol``             1      in   clk_pix   north window      2.9     3.6
``rear_in_data``            12     in   clk_pix   north window      2.9     3.6
Front video in
----------------------------------------------------------------------------------
``front_in_valid``          1      in   clk_pix   north window      2.9     3.6
``front_in_sof``            1      in   clk_pix   north window      2.9     3.6
``front_in_sol``            1      in   clk_pix   north window      2.9     3.6
``front_in_data``           36     in   clk_pix   north window      2.9     3.6
Rear video out
----------------------------------------------------------------------------------
``rear_out_valid``          1      out  clk_pix   south window      2.9     3.6
``rear_out_sof``            1      out  clk_pix   south window      2.9     3.6
``rear_out_sol``            1      out  clk_pix   south window      2.9     3.6
``rear_out_data``           12     out  clk_pix   south window      2.9     3.6
Front video out
----------------------------------------------------------------------------------
``front_out_valid``         1      out  clk_pix   south window      2.9     3.6
``front_out_sof``           1      out  clk_pix   south window      2.9     3.6
``front_out_sol``           1      out  clk_pix   south window      2.9     3.6
``front_out_data``          36     out  clk_pix   south window      2.9     3.6
Coefficient stream
----------------------------------------------------------------------------------
``coef_tdata``              32     in   clk_pix   west              2.9     4.0
``coef_tvalid``             1      in   clk_pix   west              2.9     4.0
``coef_tlast``              1      in   clk_pix   west              2.9     4.0
``coef_tready``             1      out  clk_pix   west              2.9     4.0
Register ring
----------------------------------------------------------------------------------
``ring_clk``                1      in             west
``ring_rst_n``              1      in   async     west
``ring_in_data``            8      in   ring_clk  west              16
``ring_in_valid``           1      in   ring_clk  west              16
``ring_out_data``           8      out  ring_clk  west              16
``ring_out_valid``          1      out  ring_clk  west              16
Test
----------------------------------------------------------------------------------
``test_mode``               1      in   static    west
``scan_en``                 1      in   static    west
``scan_in``                 8      in   both      west
``scan_out``                8      out  both      west
==========================  =====  ===  ========  ================  ======  ======

``front_in_data`` and ``front_out_data`` carry R in bits 11:0, G in bits 23:12
and B in bits 35:24. Scan chains 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``)
run on clk_pix and chain 7 on ring_clk. ``test_mode`` and ``scan_en`` are held
low in the functional mode. After the late change the 35 coefficient pins are
on the north edge, in the free east span (specification section 12.5), and
every other pin stays where it is.

2.2 Port timing
---------------

A budget is counted from the mean arrival of the clock at the port registers.
An input budget is the time the source may take after that clock edge, and an
output budget is the time the receiver needs before the next one. In the shift
and capture modes every port has 20 ns of the 50 ns test period. Minimum input
and output delays are 0 ns, so a source must hold its data until the clock edge
has passed the port registers. Inputs are analysed as driven by
``sg13g2_buf_4`` and outputs as loaded with 20 fF.

Both resets are asynchronous. Each is bounded to one period of its own clock
from the pin to every register it clears, and has no port budget.

In the base layout every port register sits at its pin, except those of the
coefficient stream, which sit in the east group of the floorplan. After the
late change they are near their pins again.

3. Video Streams
================

3.1 Inputs
----------

A pixel is transferred at each rising edge of clk_pix at which ``*_in_valid``
is high. Video inputs have no backpressure. ``*_in_sof`` and ``*_in_sol`` are
read only with valid, as specification section 2.2 states, and the line
content and the 16-line lead of the rear stream are given in section 2.1. Pixels
are counted from each line start, so gaps in valid within a line do not change
a pixel's number.

A rear pixel is accepted when it is valid, when a rear frame start has been
accepted since the last pixel-domain reset, and when it lies within the
expected line and frame length (specification section 9). A front pixel is
accepted under the same rules, where the front frame start must follow an
accepted rear frame start (section 10).

3.2 Outputs
-----------

Each accepted rear pixel of the own range (input pixels 8 to 967) leaves on
``rear_out_*`` exactly 5 cycles after it was on the input pins, and each
accepted front pixel leaves on ``front_out_*`` exactly 16 cycles after. The
valid pattern of the input is therefore kept at the output. The overlap pixels
(rear input pixels 0 to 7 and 968 to 975) give cycles with ``rear_out_valid``
low. ``rear_out_sol`` is set on the output of input pixel 8 of every line and
``rear_out_sof`` on that of line 0. ``front_out_sol`` is set on the first pixel
of every accepted front line, and ``front_out_sof`` also on that of line 0.
Pixels that are dropped or ignored give no output. Output data is defined only
while the output's valid is high.

The output values are defined in specification sections 3 to 6 and are
bit-exact. They hold as long as the sources keep the timing of section 2.3
(valid patterns, idle cycles between lines, equal line periods, the alignment
of front and rear lines, the blanking after a front frame, the range of
``frame_lines``, and the lead of a coefficient packet over its line). A stream
that breaks the line or frame structure sets REAR_FORMAT or FRONT_FORMAT
(section 9). Output for that frame is not defined, and correction is exact
again from the next rear frame start when the source sends that frame's
packets in order from its line 0, with the exception that specification
section 9 gives.

4. Coefficient Stream
=====================

4.1 Transfers
-------------

The coefficient port is an AXI4-Stream sink with ``tdata`` (32 bits),
``tvalid``, ``tlast`` and ``tready`` only. It has no ``tkeep``, ``tstrb``,
``tuser``, ``tid`` or ``tdest``, so every transfer carries one whole word. A
word is transferred at a rising edge of clk_pix at which ``coef_tvalid`` and
``coef_tready`` are both high at the pins, and every transferred word is taken.
``coef_tready`` is driven from a register.

4.2 Packets
-----------

A packet is 733 words long. The header comes first, then records 0 to 121 of
six words each, with ``coef_tlast`` on the last word. The header fields and the
record layout are given in specification section 7.2, and the DPCM groups in
section 7.1.

One packet serves one line period. A frame therefore takes ``frame_lines + 16``
packets, in this order:

* rear lines 0 to 15, with ``front_present`` low,
* rear line ``n`` together with front line ``n - 16``, for rear lines 16 to
  ``frame_lines - 1``,
* front lines ``frame_lines - 16`` to ``frame_lines - 1``, with
  ``rear_present`` low.

The packets for the first lines of a frame can be sent during the vertical
blanking before it.

4.3 Banks and flow control
--------------------------

The block holds at most two committed packets, one in each bank. The table
below gives the outcome of a packet as seen from the stream. The rules are those
of specification section 7.3.

+----------------------------------------------+------------------------------------------+--------------+
| Packet                                       | Outcome                                  | Status bit   |
+==============================================+==========================================+==============+
| 733 words, ``coef_tlast`` on word 733,       | committed and held                       | none         |
| consistent header, a side held at commit     |                                          |              |
+----------------------------------------------+------------------------------------------+--------------+
| as above, every named line started or passed | discarded at commit                      | COEF_STALE   |
+----------------------------------------------+------------------------------------------+--------------+
| committed, every side released before any of | discarded at the release of its last     | COEF_STALE   |
| its lines started                            | side                                     |              |
+----------------------------------------------+------------------------------------------+--------------+
| ``coef_tlast`` before word 733               | discarded, and the next word starts a    | PACKET_ERROR |
|                                              | new packet                               |              |
+----------------------------------------------+------------------------------------------+--------------+
| no ``coef_tlast`` on word 733                | discarded, with words dropped up to and  | PACKET_ERROR |
|                                              | including ``coef_tlast``                 |              |
+----------------------------------------------+------------------------------------------+--------------+
| inconsistent header                          | discarded                                | PACKET_ERROR |
+----------------------------------------------+------------------------------------------+--------------+
| words after a pixel-domain reset             | dropped up to and including the first    | none         |
|                                              | ``coef_tlast``                           |              |
+----------------------------------------------+------------------------------------------+--------------+

A committed packet has a side for each line that its header names, and the
bank is free again when every side is released. At commit a side is released
if its line has started or passed. It is held for the present frame if its line
lies after the current line of a running frame, and for the next frame if it
names line 0 or 1, the lines whose packets are sent during the vertical
blanking. A packet whose last word is transferred no earlier than one cycle
before its line's first pixel counts as still arriving. A held side is released
when its line ends, a side held for the present frame at its stream's next
frame start, a side held for the next frame at its stream's next line start
that is not a frame start, and a front side at every rear frame start. A
packet held for one frame also releases the other bank's side of the same
stream that is held for the other frame, because packets arrive in order.
Specification section 7.3 gives the exact rules, including when a frame is
running and the cycle from which a freed bank takes a header.

``coef_tready`` is high while a bank is free or being written, or while words
are being dropped. It is low while both banks hold committed packets, and from
the assertion of ``pix_rst_n`` until the pixel domain has left reset.
``coef_tready`` rises at most 5 cycles after the edge that frees a bank (the
last pixel of the line that releases its last side, the first pixel of a later
line, the first pixel of a rear frame, or the last word of a packet that is
discarded or releases the bank's last side), and falls 2 cycles after the edge that transfers the last word of the packet
that fills the second bank, both counted to the first edge at which the pins
show the new value. The words transferred in between are held and taken. The
header check and the line tests use ``frame_lines`` of the working
configuration.

4.4 Use by lines
----------------

A rear line takes its gains and offsets from the rear fields of the committed
packet that names it, and a front line its gains from the front fields of the
packet that names it. The packet's last word must have been transferred at
least 32 cycles before the line's first pixel is on the pins. For a packet that
ends later, the line is corrected with either the packet or unity gains, and
once the line has started the packet is stale for that line. A packet whose
last word is transferred no earlier than one cycle before its line's first
pixel counts as still arriving. If both banks name
the same line, bank A serves it, also when its packet was committed after bank
B's, and both sides are released when the line ends. After a frame that ended
early, or whose last line was not sent, line 0 of the next frame takes its
packet (specification section 7.4). A line without coefficients is corrected
with unity gains (512) and zero offset from its first pixel to its last, and
sets COEF_MISSING (section 7.4).

5. Register Ring
================

5.1 Ring packets
----------------

A ring packet is four bytes on four consecutive rising edges of ring_clk with
``ring_in_valid`` high, followed by at least one cycle with it low. The byte
layout, the hop count and the response rules are given in specification
section 8.1. A packet cut short by a low ``ring_in_valid`` is dropped and sets
RING_FRAMING. Valid bytes that follow the fourth byte of a packet with no idle
cycle between are dropped up to the next idle cycle and set RING_FRAMING, while
the four-byte packet before them is handled as usual.

Every packet leaves on ``ring_out_*`` in the order it arrived, as four
consecutive bytes with ``ring_out_valid`` high, a fixed number of ring_clk
cycles (at most 8) after its last byte arrived. A request with a hop count of 0
is executed by this node and leaves as its response, which carries hop count 0.
A request with any other hop count leaves with the count decreased by one, and a
response from another node leaves unchanged. A request sent with hop count ``k``
into a chain is executed by the node ``k`` places downstream of the first.
``ring_out_data`` is not defined while ``ring_out_valid`` is low.

5.2 Registers
-------------

Registers are 16 bits wide. The table below gives the register map.
Addresses 0x0A to 0xFF read 0 and ignore writes, and so do the bits of a
register that the table does not list. Address 0x09 holds CALIBRATION in
``duc_eco2`` only, and in the base, the late change and the 148.5 MHz grade it
reads 0 and ignores writes like the other unlisted addresses. The response to
a request carries the register's value after the access, so a write to a
read-only register returns its current value, any access to CONTROL returns 0
and a write to CALIBRATION returns bit 0 of the written data.

=======  ===========  ======  ======  ====  =============================================
Address  Name         Access  Reset   Bits  Content
=======  ===========  ======  ======  ====  =============================================
0x00     ID           R       0xDC01  15:0  block identifier, 0xDC02 in ``duc_eco2``,
                                            0xDC03 in ``duc_5tap``
0x01     CONTROL      W       0x0000  1:0   bit 0 COMMIT, bit 1 CLEAR_STATUS, reads 0
0x02     STATUS       R       0x0000  8:0   status bits (section 5.3 below)
0x03     FRAME_LINES  RW      0x0870  11:0  active lines a frame, 2160 after reset
0x04     REAR_MIN     RW      0x0000  11:0  lowest achieved rear level
0x05     REAR_MAX     RW      0x0FFF  11:0  highest achieved rear level
0x06     BLUR_K0      RW      0x0800  11:0  centre tap, 2048 after reset
0x07     BLUR_K1      RW      0x0400  11:0  first side tap, 1024 after reset
0x08     BLUR_K2      RW      0x0000  11:0  second side tap, 0 after reset, unused at
                                            three taps, used in ``duc_5tap``
0x09     CALIBRATION  RW      0x0000  0     bit 0 UNITY_RATIO, ``duc_eco2`` and
                                            ``duc_5tap`` only
=======  ===========  ======  ======  ====  =============================================

The reset values of BLUR_K0 to BLUR_K2 give unit gain at either tap count
(2048 + 2 x 1024 = 4096, and BLUR_K2 adds nothing at five taps). FRAME_LINES
must be a multiple of 4 from 16 to 2160 (specification section 2.3), and any
other value gives unspecified correction. The registers FRAME_LINES to BLUR_K2,
and CALIBRATION in ``duc_eco2``, act on the pixel path only through a commit
(section 5.4 below).

ID is 0xDC01 in the base (``duc``), the late change (``duc_eco``) and the
148.5 MHz grade (``duc_148``), 0xDC02 in the calibration revision
(``duc_eco2``) and 0xDC03 in the five-tap derivative (``duc_5tap``). Software
tells the designs apart by it, and with 0xDC03 it must write a kernel with
k0 + 2 k1 + 2 k2 = 4096 for unit gain.

5.3 Status
----------

The status bits are set by the events listed in specification section 8.2. The
table below gives where each is kept and what clears it.

===  ============  ======  ========  ===================================================
Bit  Name          Kind    Domain    Cleared by
===  ============  ======  ========  ===================================================
0    PACKET_ERROR  sticky  clk_pix   CLEAR_STATUS, pixel-domain reset
1    COEF_MISSING  sticky  clk_pix   CLEAR_STATUS, pixel-domain reset
2    COEF_STALE    sticky  clk_pix   CLEAR_STATUS, pixel-domain reset
3    REAR_FORMAT   sticky  clk_pix   CLEAR_STATUS, pixel-domain reset
4    FRONT_FORMAT  sticky  clk_pix   CLEAR_STATUS, pixel-domain reset
5    BLUR_OVERRUN  sticky  clk_pix   CLEAR_STATUS, pixel-domain reset
6    CFG_LOADED    level   clk_pix   pixel-domain reset (set when a commit is taken)
7    RING_FRAMING  sticky  ring_clk  CLEAR_STATUS at its CONTROL write, ring reset
8    BUSY          level   ring_clk  end of the transfer of section 5.4 below
===  ============  ======  ========  ===================================================

Bits 0 to 6 reach STATUS through a synchronizer each. An event shows in STATUS
within three ring_clk cycles of reaching its status register, which is at most
13 clk_pix cycles after the edge that takes the input that causes it (for a
packet, the word that decides its outcome, and for BLUR_OVERRUN the first pixel
of the rear line in which the blurred row would be written). Each bit has its
own synchronizer, so two events in the same clk_pix cycle can first show in
different reads. A status event in the same cycle as its clear wins, and the
bit stays set. After a pixel-domain reset COEF_MISSING is set by the first line
that starts before its packet is committed, such as the line of the packet that
the writer drops.

5.4 Commit and clear
--------------------

Writing CONTROL with COMMIT or CLEAR_STATUS set copies FRAME_LINES to BLUR_K2
(with CALIBRATION in ``duc_eco2``) and both bits into a holding copy, sets
BUSY, and one ring_clk cycle later raises a request to the clk_pix domain. On
COMMIT the clk_pix domain loads its staging registers from the holding copy
and sets CFG_LOADED. On CLEAR_STATUS it clears its sticky bits, while
RING_FRAMING is cleared at once in the ring domain. The clk_pix domain then
acknowledges, and BUSY returns to 0 once the handshake has ended. While
clk_pix runs and no reset intervenes, BUSY returns to 0 at most 7 ring_clk
cycles after the CONTROL write is executed. A write remembered behind a
transfer in progress is carried out when that transfer ends, so BUSY then
returns to 0 at most 14 ring_clk cycles after the first write. A write with
both bits set does both in one transfer. A write with neither bit set has no
effect.

The working registers, which every unit uses, are loaded from staging in the
cycle in which an accepted rear pixel with ``rear_in_sof`` is in the input
register. The first rear frame that starts after the staging load, and the
front frame that follows it, use the new set from their first pixel. Every
frame uses one complete set. The front frame that belongs to a rear frame
always runs on the same set, because it ends before the next rear frame starts
(specification section 2.3).

A register write during BUSY changes only the ring-side register. A CONTROL
write during BUSY is remembered and carried out when the transfer in progress
has ended, with the register values of that moment. Only one is remembered, and
the COMMIT and CLEAR_STATUS bits of several such writes are combined. A read of
STATUS after BUSY has returned to 0 shows the effect of a CLEAR_STATUS.

5.5 Calibration
---------------

In ``duc_eco2`` the bit UNITY_RATIO of CALIBRATION holds the front path's ratio
at exactly 1.0 (specification section 6.2). Every front frame that runs with
UNITY_RATIO set in its working set leaves with each channel at

.. code-block:: text

   out_ch = min(4095, (in_ch * gain_ch + 256) >> 9)

where ``gain_ch`` is the front gain of the packet that serves the line, or 512
on a line without coefficients. The rear output, the latency of both paths,
the coefficient stream and the status bits are the same in either mode.

UNITY_RATIO is committed with the other registers (section 5.4). Front frame
``N``, which follows rear frame start ``N`` by 16 lines, runs at unity exactly
when the working set loaded at rear frame start ``N`` has UNITY_RATIO set. It
keeps that mode to its last pixel, because it ends before the next rear frame
starts. The table below gives the outcome by the time at which the pixel
domain loads its staging registers with the commit.

=============================================  ==================================
Staging load                                   Outcome
=============================================  ==================================
UNITY_RATIO 1, during rear frame ``N - 1``     front frame ``N`` and the ones
                                               after it run at unity, until 0
                                               is committed
UNITY_RATIO 0, while at unity, after rear      front frame ``N`` still runs at
frame start ``N`` and before front frame       unity, and front frame ``N + 1``
``N`` starts                                   is corrected normally
either value, in the cycle of rear frame       frame ``N`` uses the old or the
start ``N``                                    new set (section 7)
=============================================  ==================================

A read of CALIBRATION returns the ring-side register, not the bit in use,
which cannot be read. The two differ between a write and the rear frame start
that applies its commit, and after a reset of one domain alone (section 6
below). In the base, the late change and the grade, CALIBRATION does not exist
and the ratio always follows the blurred levels.

6. Resets
=========

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. The domain leaves reset on the second or third
rising edge of its clock after the reset pin rises, depending on where the rise
falls against the clock. The first transfer taken is the one on the pins at the
next rising edge after that. With ``test_mode`` high the synchronizers are
bypassed and the reset pins act on the registers directly. The minimum low
times are given in specification section 10.

The table below gives what a pixel-domain reset does at each port.

===================  ==================================  ==========================================
Ports                While ``pix_rst_n`` is low          After release
===================  ==================================  ==========================================
Video inputs         ignored                             rear ignored up to the next
                                                         ``rear_in_sof``, front up to the first
                                                         ``front_in_sof`` after that frame start
Video outputs        valid low from the assertion        first pixels from the first accepted
                                                         frames, 5 and 16 cycles after input
Coefficient stream   ``coef_tready`` low, both banks     words dropped up to and including the
                     free                                first ``coef_tlast``, unity gains until
                                                         packets are committed
Register ring        runs on, registers kept             runs on
STATUS               bits 0 to 6 read 0 within three     a commit must be made again (CFG_LOADED
                     ring_clk cycles                     reads 0)
===================  ==================================  ==========================================

The table below gives what a ring reset does.

===================  ==================================  ==========================================
Ports                While ``ring_rst_n`` is low         After release
===================  ==================================  ==========================================
``ring_in_*``        ignored, packet in progress         a packet whose first byte arrives in the
                     dropped                             first cycle is executed, the tail of a
                                                         packet under way is dropped and sets
                                                         RING_FRAMING
``ring_out_*``       valid low from the assertion,       packets that arrive after release leave
                     packets in the node are lost        as usual
Registers            reset values, RING_FRAMING clear,   software must write the registers again
                     holding copy kept, a remembered     before its next COMMIT, and BUSY reads 1
                     CONTROL write lost                  until the acknowledge of an earlier
                                                         request has fallen
Pixel domain         runs on with its staging and        unchanged
                     working configuration
===================  ==================================  ==========================================

A packet that was leaving on ``ring_out_*`` when the reset asserted is cut
short, so the next node drops it and sets its own RING_FRAMING.

In ``duc_eco2`` the two resets act on calibration differently. A ring reset
alone clears CALIBRATION, which then reads 0, but not the bit in use, so a
front path at unity stays at unity until a commit made after the reset is
loaded at a rear frame start. A
pixel-domain reset alone clears UNITY_RATIO in use, so the front frames that
follow it are corrected normally, while CALIBRATION keeps its value and the
next COMMIT applies it again.

7. Concurrent Requests
======================

The table below gives the outcome wherever two requests can meet on one address
or resource.

+------------------------------------+--------------------------------------------------------------+
| Requests                           | Outcome                                                      |
+====================================+==============================================================+
| Coefficient write against a read   | They never meet. A bank is written only while it is free and |
| of the same bank                   | read only while it holds a committed packet, and it becomes  |
|                                    | free only after every line that it serves has ended.         |
+------------------------------------+--------------------------------------------------------------+
| Line start against a packet for    | The line runs at unity gain and sets COEF_MISSING. At commit |
| that line that is still arriving   | the line has started, so its side is released, and a packet  |
|                                    | whose lines have all started is discarded with COEF_STALE. A |
|                                    | packet whose last word is transferred no earlier than one    |
|                                    | cycle before its line's first pixel counts as still          |
|                                    | arriving.                                                    |
+------------------------------------+--------------------------------------------------------------+
| Line start against a packet whose  | The order is free. The line uses the packet, or it runs at   |
| last word was transferred less     | unity gain with COEF_MISSING and the packet is stale for     |
| than 32 cycles before the line's   | that line.                                                   |
| first pixel                        |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Two committed packets that name    | Bank A serves the line, whichever was committed first, and   |
| the same line                      | the sides of both banks for that line are released when it   |
|                                    | ends.                                                        |
+------------------------------------+--------------------------------------------------------------+
| Header against a bank being freed  | The header goes to bank A if bank A counts as free in the    |
|                                    | cycle it is taken, else to bank B (specification section     |
|                                    | 7.3 gives the cycle from which a freed bank counts as free). |
|                                    | When both banks then name one line, the row above applies.   |
+------------------------------------+--------------------------------------------------------------+
| Ring write to a configuration      | The write changes only the ring-side register. The commit    |
| register against a commit in       | carries the holding copy taken at its CONTROL write.         |
| progress                           |                                                              |
+------------------------------------+--------------------------------------------------------------+
| CONTROL write against a commit in  | The write is remembered and carried out with the registers   |
| progress                           | as they are when the transfer has ended. Only one write is   |
|                                    | remembered, and the COMMIT and CLEAR_STATUS bits of several  |
|                                    | such writes are combined.                                    |
+------------------------------------+--------------------------------------------------------------+
| Ring write against a STATUS read   | They never meet, because ring packets are executed one at a  |
|                                    | time in arrival order. A STATUS read shows a CLEAR_STATUS    |
|                                    | once BUSY has returned to 0.                                 |
+------------------------------------+--------------------------------------------------------------+
| CLEAR_STATUS against a status      | The event wins and the bit stays set. This holds for         |
| event in the same cycle            | RING_FRAMING in the ring domain and for bits 0 to 5 in the   |
|                                    | clk_pix domain.                                              |
+------------------------------------+--------------------------------------------------------------+
| Staging load against the working   | The order is free. The frame uses the old or the new set,    |
| load at a rear frame start in the  | and always a complete one.                                   |
| same cycle                         |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Pixel-domain reset against a       | A word on the pins when the reset asserts can be lost. Its   |
| coefficient word                   | packet is never committed, because after release the words   |
|                                    | up to the next ``coef_tlast`` are dropped.                   |
+------------------------------------+--------------------------------------------------------------+
| Pixel-domain reset against a video | Pixels in the pipeline are lost and the outputs drop valid   |
| pixel                              | at once, so an output line or frame can end short.           |
+------------------------------------+--------------------------------------------------------------+
| Ring reset against a ring byte     | The packet in progress is dropped, with no response.         |
+------------------------------------+--------------------------------------------------------------+
| Pixel-domain reset against a       | A commit whose request is still raised during the reset is   |
| commit handshake                   | taken once the pixel domain has left reset. A commit that    |
|                                    | had already been acknowledged is lost with the rest of the   |
|                                    | configuration, and CFG_LOADED reads 0 until the next commit. |
+------------------------------------+--------------------------------------------------------------+
| Ring reset against a commit        | The commit is taken with the holding copy if the clk_pix     |
| handshake                          | domain had already taken the request. Otherwise it is lost,  |
|                                    | and software must write the registers and COMMIT again. BUSY |
|                                    | reads 1 until the acknowledge of an earlier request has      |
|                                    | fallen, and a remembered CONTROL write is lost.              |
+------------------------------------+--------------------------------------------------------------+
| Both resets together               | Both domains return to reset values, and a commit in flight  |
|                                    | is lost.                                                     |
+------------------------------------+--------------------------------------------------------------+

8. Open Points
==============

The following behaviour is not yet fixed by the specification. A testbench must
not check it until it is, and the list shrinks as the specification is
completed.

1. Late rear frame start. A rear frame start that comes before the last blurred
   row of the previous frame has been computed breaks section 2.3. The
   specification gives no outcome for the rows involved, and no status bit
   reports it.
