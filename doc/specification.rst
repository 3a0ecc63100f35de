.. =============================================================================
.. specification.rst    Litchfield-DUC block specification
.. =============================================================================

==================================
Litchfield-DUC Block Specification
==================================

1. Design
=========

Litchfield-DUC is the dual-layer uniformity corrector of a mastering-monitor
timing controller. The controller carries four instances, and each corrects one
960-column quarter of a 3840x2160, 60 Hz reduced-blanking dual-layer panel. The
rear layer is a 12-bit mono modulator behind a diffuser, and the front layer is
a 3x12-bit RGB panel.

Each clock the block can take one rear and one front pixel. The rear pixel is
scaled by a per-pixel gain, offset and clamped. The requested level (gain and
offset applied, up to twice full scale) and the achieved level (clamped to what
the rear layer can show) are summed into 4x4 coarse cells, blurred by a
separable symmetric kernel that models the diffuser, and interpolated back to
pixel rate. The front pixel is then scaled by its own per-channel gain and by
the ratio of blurred requested to blurred achieved level, so that light which
the rear layer could not deliver is made up by the front layer.

The block is one flat level, ``duc``, in IHP SG13G2. It runs from ``clk_pix``
at 137.5 MHz (7.27 ns) and takes its configuration over an 8-bit daisy-chained
register ring clocked by ``ring_clk`` at 25 MHz. Per-pixel gains arrive on a
32-bit AXI4-Stream in clk_pix.

2. Streams and Rates
====================

2.1 Line structure
------------------

The quarter runs 980 pixel times per line at 130.65 MHz, which is 7.50 us or
1031 cycles of clk_pix. The table below gives each stream's line.

============  =============  ============================================
Stream        Pixels a line  Content, in order
============  =============  ============================================
Rear in       976            8 overlap pixels of the left neighbour, the 960
                             own pixels, 8 overlap pixels of the right
                             neighbour
Rear out      960            the own pixels (rear input pixels 8 to 967)
Front in      960            own pixels
Front out     960            own pixels
============  =============  ============================================

Rear pixel ``p`` (0 to 975) and front pixel ``x`` (0 to 959) of the same column
are related by ``p = x + 8``. A frame has ``frame_lines`` active lines (2160 in
the product, register ``FRAME_LINES``). Line numbers run from 0 at the top. The
rear stream leads the front by exactly 16 lines: front line ``n`` is sent while
rear line ``n + 16`` is.

2.2 Stream signalling
---------------------

A pixel is transferred in each cycle in which ``*_valid`` is high. ``*_sof``
and ``*_sol`` are read only in such cycles. ``*_sol`` marks the first pixel of
every line and ``*_sof`` the first pixel of the first line of a frame. A pixel
with ``*_sof`` starts a line whether or not ``*_sol`` is set. Video ports have
no backpressure.

2.3 Source timing
-----------------

The block relies on the following from its sources. Each holds in the product,
where the streams come from the layer-split stage at 130.65 Mpixel/s.

========================================================  =============
Requirement                                               Value
========================================================  =============
Valid pixels within a line                                any pattern
Cycles with valid low between the last pixel of a line    at least 16
and the first pixel of the next, on each stream
Line period, equal on both streams                        at least 992
                                                          cycles
Start of front line n against start of rear line n + 16   within 64
                                                          cycles, either
                                                          way
Rear frame start after the end of the previous front      at least 4
frame                                                     line periods
``frame_lines``                                           multiple of 4,
                                                          16 to 2160
Coefficient packet for a line: last word transferred      at least 32
before the first pixel of the earliest line it names      cycles
========================================================  =============

With a line period of 1031 cycles and 62 lines of vertical blanking, the
product meets each with margin. A stream that breaks the line or frame
structure is handled as in section 9.

3. Rear Path
============

3.1 Arithmetic
--------------

Gains are 10-bit unsigned with value g/512. The rear offset is 10-bit two's
complement in rear LSBs. For rear input ``in`` (12 bit), the block computes

.. code-block:: text

   requested = clamp(((in * gain + 256) >> 9) + offset, 0, 8191)
   achieved  = min(max(requested, rear_min), rear_max)

``achieved`` is the rear output. ``rear_max`` wins when ``rear_min`` exceeds
it. Requested is kept to 13 bits, up to twice full scale, so that a gain above
1 at peak white is compensated by the front layer.

3.2 Pipeline and latency
------------------------

Latency is counted in clock cycles from the cycle in which a pixel is on the
input pins to the cycle in which it is on the output pins. It equals the number
of registers on the pixel's path, port registers included. The rear path has
five.

=====  ==============================  ======
Stage  Work                            Cycles
=====  ==============================  ======
1      input register                  1
2-3    in x gain, two stages           2
4      round, add offset, both clamps  1
5      output register                 1
=====  ==============================  ======

Every rear input pixel, overlap pixels included, contributes to the coarse sums.
Only the own pixels leave on ``rear_out_*``. ``rear_out_sol`` is set on each
line's first output pixel (input pixel 8) and ``rear_out_sof`` also on that of
line 0.

4. Coarse Sums
==============

The rear line's 976 pixels form 244 coarse columns of four, column ``c``
holding rear pixels ``4c`` to ``4c+3``. Lines ``4R`` to ``4R+3`` form coarse
row ``R``, so a frame has ``last + 1 = frame_lines / 4`` coarse rows. For each
line and column, the four requested and the four achieved levels are summed,
and each sum is halved, dropping its LSB. The coarse value is the sum of the
four halved line sums.

.. code-block:: text

   coarse(R, c) = sum over l = 4R .. 4R+3 of (sum over i = 0..3 of level(l, 4c+i)) >> 1

Both levels are treated alike. The largest requested value is 4 x 16382 =
65528, which fits 16 bits. The accumulator SRAM holds the partial sums of the
row in progress. It is read and written once for each column and line, which is
two accesses in every four pixels.

5. Blur
=======

5.1 Kernel
----------

The diffuser is modelled by a separable symmetric kernel of ``BLUR_TAPS`` taps
with 12-bit unsigned coefficients ``blur_k0`` (centre), ``blur_k1`` and
``blur_k2``. The design is built with three taps, where unit gain needs
k0 + 2 k1 = 4096 and ``blur_k2`` is not used. The RTL also builds with five
taps (k0 + 2 k1 + 2 k2 = 4096), as the derivative of section 19 does. The tap count was set at the first synthesis,
whose cell count at three taps lay nearer the planned 32,000 cells. The vertical
pass runs first, and each pass rounds and saturates.

.. code-block:: text

   C(r, c) = coarse(clamp(r, 0, last), c)
   v(R, c) = min(65535, (k0*C(R,c) + k1*(C(R-1,c) + C(R+1,c)) + 2048) >> 12)
   V(R, c) = v(R, clamp(c, 0, 243))
   b(R, c) = min(65535, (k0*V(R,c) + k1*(V(R,c-1) + V(R,c+1)) + 2048) >> 12)

At five taps each pass adds ``k2 * (X(-2) + X(+2))`` to its sum, with the same
clamping of rows and columns. Rows and columns beyond the frame repeat the
nearest existing one. The blurred value ``b`` is kept for columns 1 to 242 only,
which is all that the front path reads. The reset values of the kernel
registers (2048, 1024, 0) have unit gain at either tap count.

5.2 Quarter seam
----------------

At three taps, blurred columns 1 and 242 need coarse columns 0 to 243 only,
which the 8-pixel overlap carries, so the two quarters compute the same values
at the seam. At five taps they would need coarse columns -1 and 244, which
repeat columns 0 and 243 while the neighbouring quarter uses real pixels. For a
step in level between two coarse columns at the seam, the quarters' blurred
values there would then differ by at most k2/4096 of the step, plus one LSB of
rounding.

5.3 Row schedule
----------------

The table below gives when coarse and blurred rows are written, at three taps.

===================  ======================================  ====================
Row                  Written                                 Memory
===================  ======================================  ====================
coarse row R         during rear line 4R+3                   coarse-line SRAM
                                                             R mod 2
blurred row R,       during rear line 4R+7, as coarse row    blurred-row SRAM
R up to last-1       R+1 is completed (a live row)           R mod 4
blurred row last     after rear line frame_lines-1 has       blurred-row SRAM
                     ended and the SRAM has been released    last mod 4
                     (the deferred row)
===================  ======================================  ====================

During rear line 4R+7 the vertical pass takes rows R-1 and R from the two
coarse-line SRAMs and row R+1 from the accumulator as it completes, and row R+1
then replaces row R-1 in its SRAM. The horizontal pass follows on the stream of
vertical results. The row at the frame bottom needs no new coarse row, so it is
computed from the coarse-line SRAMs alone, at one column every four cycles, once
its SRAM is free.

At five taps, coarse rows use four SRAMs (R mod 4), blurred row R is written
during rear line 4R+11 from rows R-2 to R+1 and the completed row R+2, rows
``last-1`` and ``last`` are deferred, in that order, and blurred rows use three
SRAMs (R mod 3).

5.4 Blurred-row ownership
-------------------------

Front line y reads two blurred rows (section 6.1). A blurred row R is held by
the front path from the moment it is written until front line 4R+5 has ended,
or until the front frame's last line has ended if that comes first. A
blurred-row SRAM is written only when the row it holds has been released. If a
live row (section 5.3) would overwrite a held row, its write is suppressed and
status bit BLUR_OVERRUN is set. With the source timing of section 2.3 this never
happens. At three taps, blurred row R is ready six line periods before front
line 4R-2 first reads it, and its SRAM, which held row R-4 until front line
4R-11 ended, is released one line period before it is rewritten. At five taps
the margins are two and one line periods.

6. Front Path
=============

6.1 Interpolation
-----------------

Coarse centres lie at 4c + 1.5 in rear pixel coordinates and at 4R + 1.5 in
lines, so each front pixel takes two blurred columns and two blurred rows with
weights in eighths. For front pixel ``x`` on front line ``y``:

.. code-block:: text

   p = x + 8,  cc = p >> 2,  o = p & 3
   o = 0: columns (cc-1, cc), weights (3, 5)
   o = 1: columns (cc-1, cc), weights (1, 7)
   o = 2: columns (cc, cc+1), weights (7, 1)
   o = 3: columns (cc, cc+1), weights (5, 3)

   rr = y >> 2,  q = y & 3
   q = 0: rows (rr-1, rr), weights (3, 5)
   q = 1: rows (rr-1, rr), weights (1, 7)
   q = 2: rows (rr, rr+1), weights (7, 1)
   q = 3: rows (rr, rr+1), weights (5, 3)

Rows are clamped to 0 to ``last``. Front pixels 0 and 959 take columns 1, 2
and 241, 242. For each level, with ``b`` of section 5.1,

.. code-block:: text

   Vc    = wA * b(rowA, c) + wB * b(rowB, c)            (19 bit)
   H     = wL * V(colL) + wR * V(colR)                  (22 bit)
   level = (H + 32) >> 6                                (16 bit)

which gives the interpolated requested level ``Lq`` and achieved level ``La``.

6.2 Ratio
---------

The ratio Lq / La is unsigned 2.14 (16 bits, 16384 is 1.0), computed through a
normalised reciprocal. A black area, where both blurred levels are 0, has
nothing to make up and gets a ratio of exactly 1.0.

.. code-block:: text

   if La == 0:  ratio = 16384 if Lq == 0 else 65535
   else:
     s     = count of leading zeros of La in 16 bits          (0..15)
     m     = (La << s) mod 65536                              (bit 15 set)
     i     = (m >> 9) & 63,  t = m & 511
     T[j]  = (2^23 + 64 + j) div (2 * (64 + j)),  j = 0..64   (2^22/(64+j), rounded)
     r     = T[i] - (((T[i] - T[i+1]) * t) >> 9)
     ratio = min(65535, (Lq * r) >> (17 - s))

In ``duc_eco2``, while UNITY_RATIO (register CALIBRATION) is set in the working
configuration, the ratio is exactly 16384 for every pixel, whatever the
blurred levels. Panel calibration needs this, because it measures the front
layer's gain map with the rear layer held uniform, and the diffuser
compensation must then be off. The bit forces the saturated ratio register of
stage 12 (section 6.4) to 16384, beside its existing 16384 case for a black
area, so the ratio multiply that follows carries no added logic. The divider
still reads and interpolates the blurred rows, so the rear output, the coarse
sums, the blur and the SRAM traffic are the same in either mode.

6.3 Front output
----------------

Each channel ``ch`` of the front pixel (R in bits 11:0, G in 23:12, B in 35:24)
is scaled by its gain (g/512) and the ratio:

.. code-block:: text

   out_ch = min(4095, (in_ch * gain_ch * ratio + 2^22) >> 23)

With UNITY_RATIO set in ``duc_eco2`` the ratio is 2^14, and the same formula
reduces exactly to

.. code-block:: text

   out_ch = min(4095, (in_ch * gain_ch + 256) >> 9)

6.4 Pipeline and latency
------------------------

The front path has 16 registers, of the 18 allowed. The blurred columns for a
pixel are read ahead, one coarse column before they are needed, so the two
SRAM stages carry no address decision. ``in x gain`` is computed beside the
divider.

=====  ========================================================  ======
Stage  Work                                                      Cycles
=====  ========================================================  ======
1      input register, column count                              1
2-3    blurred-row SRAM read (address issued ahead)               2
4      vertical interpolation, both levels                       1
5      horizontal interpolation                                  1
6      leading-zero count, normalise achieved                    1
7-9    reciprocal table and interpolating multiply               3
10-11  ratio = requested x reciprocal                            2
12     saturate ratio                                            1
13-14  (in x gain) x ratio                                       2
15     round, clamp                                              1
16     output register                                           1
=====  ========================================================  ======

Between lines the divider reads columns 1 to 3 of the next line's two rows
repeatedly, so that the first pixels of a line find them in place. The next
line is the current front line + 1, or line 0 before the first front frame,
once the frame's last line has started and from every rear frame start on. A
rear frame start also ends a front line that is still open, so that a frame
that stopped early or whose last line was short is followed by exact output.
Every blurred-row SRAM serves at most one read every four cycles in a line.

7. Coefficients
===============

7.1 Planes and DPCM
-------------------

Five per-pixel planes are sent: rear gain, rear offset, and front gain for R,
G and B. Each plane is cut into groups of 8 pixels, and a group is a 10-bit
anchor followed by seven 4-bit two's-complement deltas (38 bits):

.. code-block:: text

   bits [9:0]    anchor
   bits [13:10]  delta 1
   ...
   bits [37:34]  delta 7
   value(k) = (anchor + delta 1 + ... + delta k) mod 1024,  k = 0..7

Rear group ``j`` covers rear pixels 8j to 8j+7 (j = 0 to 121), front group
``g`` covers front pixels 8g to 8g+7 (g = 0 to 119).

7.2 Packet
----------

One AXI4-Stream packet, ended by ``coef_tlast``, serves one line period. It is
733 words: a header, then 122 records of six words. Record ``j`` holds rear
group ``j`` and, for records 1 to 120, front group ``j-1``. The front fields of
records 0 and 121 are ignored.

The header word names the lines that the packet serves, as the table shows.
Other bits are ignored.

=======  ================  =================================================
Bits     Field             Meaning
=======  ================  =================================================
11:0     rear_line         rear line number
12       rear_present      the packet serves rear line rear_line
27:16    front_line        front line number
28       front_present     the packet serves front line front_line
=======  ================  =================================================

A record is 192 bits, word 0 holding bits 31:0. Its fields are given below.

=========  ===================
Bits       Group
=========  ===================
37:0       rear gain
75:38      rear offset
113:76     front gain R
151:114    front gain G
189:152    front gain B
191:190    zero
=========  ===================

7.3 Banks
---------

Two banks (A and B) of three SRAMs each hold one packet each. Packet word ``w``
(0 to 732) is stored in SRAM ``w mod 3`` of its bank at address ``w div 3``, so
a record's six words lie two in each SRAM.

A bank is free, being written, or full. The writer takes words only into a free
bank, A before B. A packet is committed, and its bank becomes full, only if
``coef_tlast`` falls on its 733rd word and its header is consistent: at least
one line present, each present line below ``frame_lines``, and front_line =
rear_line - 16 when both are present. Otherwise the bank stays free and
PACKET_ERROR is set. A packet longer than 733 words is dropped up to and
including its ``coef_tlast``. A shorter one ends at its ``coef_tlast``, and the
next word starts a new packet.

A full bank has a side for each line that it names, and the bank is free again
when every side is released. A stream is within a frame from its first
accepted frame start after a pixel-domain reset on, the blanking after each
frame included, and its current line is the line that it started most
recently. The other stream shows that a frame has ended: the rear frame once
the front stream starts one of its frame's last 16 lines, and the front frame
once a rear frame start is accepted (section 2.3). A stream's frame is running
while the stream is within a frame, its current line is below
``frame_lines - 1``, and the other stream has not shown the frame to have
ended.

At commit each side is judged against its stream as the stream stands in the
commit cycle, a line that starts in that cycle included. A packet whose last
word is transferred no earlier than one cycle before its line's first pixel
counts as still arriving. The first of the following cases that applies
decides. The side is

* released if its line has started, that is, if it names the current line and
  the other stream has not shown that frame to have ended,
* held for the present frame if the frame is running and the line lies after
  the current line,
* held for the next frame if the line is 0 or 1, because two banks can take
  the packets of a frame's first two lines during the vertical blanking, also
  after a frame that ended early without the other stream showing it,
* released in every other case, because its line has passed.

Packets arrive in the order of interface section 4.2, so the later of two
packets shows which frame the source has reached. A side held for the next
frame therefore releases, at its commit, the other bank's side of the same
stream that is held for the present frame, and a side held for the present
frame releases the other bank's side of the same stream that is held for the
next frame. A held side is released later

* when its line ends, at its last pixel or at the stream's next line start,
* if held for the present frame, at the stream's next frame start, because the
  frame has then ended before the line,
* if held for the next frame, at the stream's next line start that is not a
  frame start, because the frame has then not ended,
* for a front side, at every accepted rear frame start, because the front
  frame has then ended (section 2.3).

At the stream's next frame start a side held for the next frame belongs to the
new frame, and it is held for the present frame unless it names line 0. A
packet whose sides are all released before any of its lines has started is
discarded with COEF_STALE, at commit or at the event that releases its last
side.

A packet that arrives after its lines have started is therefore discarded at
commit, and one for line 0 or 1 waits at most until its stream's next line
start, so a late source holds a bank for at most one line period within a
frame. The packets for the first two lines of a frame, sent during the
vertical blanking, are kept also after a frame that ended early or had another
``frame_lines``. A source that has stalled catches up by sending packets that
are discarded. Each takes at least 733 cycles, so at a line period of P cycles
a source that stalls for k line periods and then sends at full rate is in time
again within k x 733 / (P - 733) + 5 line periods of resuming, 13 at the
product's 1031 cycles for k = 3.

A bank freed by a line end, by the release of front sides at a rear frame
start, or at a commit (a discard, or a release by the packet just committed)
counts as free for a header transferred at the second rising edge after the
edge of that event (the line's last pixel, the frame's first pixel or the
packet's last word) or later. A bank freed by any other release at a line
start, a frame start included, counts as free for a header transferred at the
third edge after the edge of the line's first pixel or later. A header
transferred earlier goes to the other bank if that one is free, or waits.

``coef_tready`` is high when a word can be taken: while a bank is free or being
written, or while words are being dropped. It is low during a pixel-domain
reset and when both banks are full. Every word transferred (``coef_tvalid`` and
``coef_tready`` high at the pins) is taken. Interface section 4.3 gives the
cycles by which ``coef_tready`` follows the bank state.

7.4 Lines without coefficients
------------------------------

A line takes its coefficients from the full bank that names it if the
packet's last word was transferred at least 32 cycles before the line's first
pixel reached the pins. The commit and the read ahead of the line's first
record fit in those cycles. For a packet that ends later the outcome is free
until the line has started, and from then on the packet is stale. A packet
whose last word is transferred no earlier than one cycle before its line's
first pixel counts as still arriving. A line that finds no packet is corrected
with unity gains (512) and zero offset throughout, and COEF_MISSING is set. If
both banks name the same line, bank A serves it, also when bank A's packet was
committed after bank B's, and both sides are released when the line ends.

The first record is read ahead for the line that the stream expects next,
which is the current line + 1 while the frame is running (section 7.3) and
line 0 otherwise. When no bank names the expected line, the record of line 0
is read ahead. A side held for the next frame never stands beside one held for
the present frame on the same stream, so line 0 of the next frame is read ahead
also after a frame that ended early without the other stream showing it.

8. Configuration
================

8.1 Register ring
-----------------

The register ring carries packets of four bytes on four consecutive cycles of
``ring_clk`` with ``ring_in_valid`` high, followed by at least one idle cycle.
A packet cut short by an idle cycle is dropped and sets RING_FRAMING.

=====  =============  =======================================================
Byte   Bits           Content
=====  =============  =======================================================
0      7              1 read, 0 write
0      6              1 response, 0 request
0      5:0            hop count
1      7:0            register address
2      7:0            data bits 7:0
3      7:0            data bits 15:8
=====  =============  =======================================================

A request with a hop count of 0 is executed by this node, which sends a
response in its place: the same read bit and address, the response bit set, and
the register's value after the access as data. A request with a non-zero hop
count is passed on with the count decreased by one, and a response is passed on
unchanged. Packets leave in the order they arrived, each on four consecutive
cycles of ``ring_out_valid`` with at least one idle cycle between packets, a
fixed number of cycles (at most 8) after their last byte arrived.

8.2 Registers
-------------

The registers are 16 bits wide. Unlisted addresses and unused bits read 0,
and writes to them are ignored. A FRAME_LINES value outside section 2.3's range
gives unspecified correction.

=======  ===========  ======  =======  ============================================
Address  Name         Access  Reset    Content
=======  ===========  ======  =======  ============================================
0x00     ID           R       0xDC01   block identifier, 0xDC02 in ``duc_eco2``
0x01     CONTROL      W       0        bit 0 COMMIT, bit 1 CLEAR_STATUS; reads 0
0x02     STATUS       R       0        status bits, table below
0x03     FRAME_LINES  RW      2160     bits 11:0
0x04     REAR_MIN     RW      0        bits 11:0
0x05     REAR_MAX     RW      4095     bits 11:0
0x06     BLUR_K0      RW      2048     bits 11:0
0x07     BLUR_K1      RW      1024     bits 11:0
0x08     BLUR_K2      RW      0        bits 11:0
0x09     CALIBRATION  RW      0        bit 0 UNITY_RATIO, ``duc_eco2`` only
=======  ===========  ======  =======  ============================================

CALIBRATION exists in the calibration revision ``duc_eco2`` alone (section 17).
In the base, the late change and the 148.5 MHz grade, address 0x09 is unlisted,
reads 0 and ignores writes. UNITY_RATIO holds the front path's ratio at 1.0
(section 6.2), and bits 15:1 read 0 and ignore writes. A write's response
carries bit 0 of the written data, which is the register's new value. ID tells
the revisions apart, as the table below gives.

====================  ============  ======
Revision              Design        ID
====================  ============  ======
base                  ``duc``       0xDC01
late change           ``duc_eco``   0xDC01
148.5 MHz grade       ``duc_148``   0xDC01
calibration revision  ``duc_eco2``  0xDC02
five-tap derivative   ``duc_5tap``  0xDC03
====================  ============  ======

The status bits are listed below. Sticky bits are cleared by CLEAR_STATUS.

====  ============  ======  ===========================================================
Bit   Name          Kind    Set when
====  ============  ======  ===========================================================
0     PACKET_ERROR  sticky  a packet was short, long or had an inconsistent header
1     COEF_MISSING  sticky  a line was corrected with unity gains
2     COEF_STALE    sticky  a packet was discarded before it served a line
3     REAR_FORMAT   sticky  a rear line or frame had the wrong length
4     FRONT_FORMAT  sticky  a front line or frame had the wrong length
5     BLUR_OVERRUN  sticky  a blurred-row write was suppressed (section 5.4)
6     CFG_LOADED    level   a commit has been taken since the pixel-domain reset
7     RING_FRAMING  sticky  a ring packet was cut short
8     BUSY          level   a commit or clear is in progress or waiting
====  ============  ======  ===========================================================

Bits 0 to 6 are kept in the clk_pix domain and read through synchronizers.
Interface section 5.3 gives the cycles within which an event shows in STATUS.
A response keeps hop count 0. Valid bytes beyond the fourth of a packet,
before an idle cycle, are dropped and set RING_FRAMING.

8.3 Commit
----------

The configuration registers FRAME_LINES to BLUR_K2, and CALIBRATION in
``duc_eco2``, are written one at a time but take effect together. Writing
CONTROL with COMMIT or CLEAR_STATUS set copies the registers and both bits into
ring-side holding registers, which ``ring_rst_n`` does not clear, and one
ring_clk cycle later raises a request to the clk_pix domain. The holding copy
stays unchanged until the request has been acknowledged and the acknowledge has
fallen again. The clk_pix domain takes the copy into its staging registers when
it sees the request (COMMIT), clears its sticky bits (CLEAR_STATUS), and then
acknowledges.

The working registers, which every unit uses, are loaded from staging in the
cycle in which an accepted rear pixel with ``rear_in_sof`` is in the input
register. Every frame therefore uses one complete set, and the first pixel of
the first frame that starts after the copy uses the new one. Where staging takes
a copy in that same cycle, the frame uses either the old or the new set.

CALIBRATION is committed like the other six, through the holding copy, staging
and working registers. The divider takes UNITY_RATIO from the working
registers, and it has no front-side copy. The front frame that belongs to a
rear frame ends before the next rear frame starts (section 2.3), so the
working set loaded at a rear frame start decides the whole of its front frame,
and every front frame runs in one mode.

A CONTROL write that arrives while BUSY is set is remembered and carried out
once the current transfer has ended, with the registers as they are then. Only
one is remembered, and the COMMIT and CLEAR_STATUS bits of several such writes
are combined. Register writes during a transfer change only the ring-side
registers. Interface section 5.4 gives the cycles within which BUSY returns
to 0. A read of STATUS after BUSY has returned to 0 reflects a
CLEAR_STATUS. CLEAR_STATUS clears RING_FRAMING at once, in the ring domain.
Where a status event and the clear meet in one cycle, the event wins and its bit
stays set. CFG_LOADED is set when staging takes a commit.

9. Errors
=========

A rear line is expected to carry 976 pixels and a front line 960. Pixels beyond
that count are dropped, and a line start before it ends the line early. A frame
is expected to carry ``frame_lines`` lines, and lines beyond that are dropped
until the next frame start. A frame start before ``frame_lines`` lines have
been seen starts the new frame. Each of these sets REAR_FORMAT or FRONT_FORMAT.
Output for a malformed frame is not specified, and correction is exact again
from the next rear frame start when the source sends that frame's packets in
order from its line 0 (interface section 4.2). A packet that names a front
line which the malformed frame's front stream never reached is held until that
rear frame start (section 7.3). If two such packets hold both banks then, the
packet for the next frame's line 0 can be sent only after the frame has started,
and its first lines run at unity until the source is in time again (section
7.3): lines 0 to 2 at line periods of 992 to 1031 cycles.

10. Resets
==========

Both resets assert asynchronously and release through a two-flop synchronizer in
their own domain. ``test_mode`` bypasses the synchronizers. The table gives
each reset's minimum length and effect.

==============  ================  ==========================================================
Reset           Minimum low time  Effect
==============  ================  ==========================================================
``pix_rst_n``   4 clk_pix cycles  clears every clk_pix register: pipelines, counters, both
                                  banks free, staging and working configuration at reset
                                  values, sticky bits and CFG_LOADED cleared
``ring_rst_n``  4 ring_clk        clears the ring registers to their reset values, the
                cycles            packet in progress and RING_FRAMING
==============  ================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. During a
pixel-domain reset and until its synchronizer has released, ``coef_tready`` is
low, video inputs are ignored and every video output valid is low. During a
ring reset ``ring_in_*`` is ignored and ``ring_out_valid`` is low.

The release is exact. Let E1 and E2 be the first and second rising edges of a
domain's clock after its reset pin rises (the pin must not rise within a setup
window of an edge). Inputs on the pins in the cycle that ends at E2 are
ignored, and inputs on the pins in the cycle that starts at E2 are the first
ones taken. A ring packet whose first byte falls in the cycle that ends at E2
therefore loses that byte and is dropped as cut short. ``coef_tready`` is a
register, so it stays low through the cycle that starts at E2 and rises from
the next cycle on when a bank is free.

After the pixel-domain reset, rear video is ignored until the next pixel with
``rear_in_sof``, and front video until the first ``front_in_sof`` that follows
that accepted rear frame start, so that no front frame is corrected from
blurred rows that were never computed. The coefficient writer drops words up to
and including the first ``coef_tlast``, and lines run at unity gain until
packets are committed.

A reset of one domain alone affects the other as follows.

* A ring reset leaves the clk_pix domain running with its staging and working
  configuration. A commit whose request the clk_pix domain has already taken
  completes with the holding copy, which the reset does not clear. Otherwise the
  commit is lost and must be repeated.
* A pixel-domain reset leaves the ring registers as they are. The
  configuration in use returns to the reset values, and CFG_LOADED reads 0 until
  software commits again. A commit whose request is still raised during the
  reset is taken once the clk_pix synchronizer has released. A commit that had
  already been acknowledged is lost with the rest of the configuration.
* After a ring reset the ring side raises no new request until the acknowledge
  of an earlier one has fallen, and BUSY reads 1 until then. A remembered
  CONTROL write is lost.

In ``duc_eco2`` these rules decide how calibration ends. A pixel-domain reset
alone clears UNITY_RATIO in staging and working, so the front path leaves
calibration at once, while CALIBRATION keeps its value and the next commit
brings calibration back. A ring reset alone clears CALIBRATION to 0 but not
the working bit, so the front path stays in calibration, although CALIBRATION
reads 0, until a commit made after the reset is loaded at a rear frame start
or the pixel domain is reset.

11. Clocks and Modes
====================

11.1 Modes
----------

The block is timed in three modes, which the table below gives. SDC clock names
equal their ports.

=======  ========  ===================  ===========  =========  ============================
Mode     clk_pix   ring_clk             test_mode    scan_en    Use
=======  ========  ===================  ===========  =========  ============================
func     7.27 ns   40 ns, asynchronous  0            0          operation
shift    50 ns     50 ns                1            1          scan load and unload, 20 MHz
capture  50 ns     50 ns                1            0          one functional clock in test
=======  ========  ===================  ===========  =========  ============================

The two clocks stay asynchronous in the test modes, because no scan chain
crosses between them (section 15).

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock in
every mode. Cell and net delays are derated by 5% each way for on-chip
variation. Setup and hold are checked in every mode at the slow corner
(1.08 V, 125 C) and at the fast corner (1.32 V, -40 C), with extracted
parasitics once the block is routed.

11.2 Port budgets
-----------------

Port budgets are input and output delays counted from the mean arrival of the
clock at the port registers, so the insertion delay of the tree is not charged
to them. The table below gives each budget and what it leaves inside the block
for the path between the pin and its register, after the setup uncertainty.

==============================  =======  ========  ===============================
Ports                           Period   Budget    Left inside
==============================  =======  ========  ===============================
clk_pix ports, base             7.27 ns  2.9 ns    7.27 - 2.9 - 0.22 = 4.15 ns
video ports, late change        7.27 ns  3.6 ns    7.27 - 3.6 - 0.22 = 3.45 ns
coefficient ports, late change  7.27 ns  4.0 ns    7.27 - 4.0 - 0.22 = 3.05 ns
ring ports                      40 ns    16 ns     40 - 16 - 0.22 = 23.78 ns
every port, shift and capture   50 ns    20 ns     50 - 20 - 0.22 = 29.78 ns
==============================  =======  ========  ===============================

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. Every port is
registered with no logic between the pin and the register, so 4.15 ns covers
only wire and buffering. The coefficient registers are the one exception to a
register at its pin (section 12.4), and their base paths cross the band through
3 to 7 repeaters a net, estimated at about 2 ns against the 4.15 ns.

Both reset pins are bounded to one period of their own clock from the pin to
every register that they clear, and hold is not checked from them, because the
pin has no clock to hold against. Their release is timed through the reset
synchronizers.

11.3 Clock-domain crossings
---------------------------

Every crossing between clk_pix and ring_clk goes through a wrapper, as the table
below gives.

+--------------------------------+---------------+----------------------------------------------+
| Signal                         | Direction     | Crossing                                     |
+================================+===============+==============================================+
| commit request                 | ring to pixel | two-flop synchronizer (``sync_2ff``)         |
+--------------------------------+---------------+----------------------------------------------+
| holding copy (six registers,   | ring to pixel | held unchanged from one ring_clk cycle       |
| CALIBRATION in ``duc_eco2``,   |               | before the request until the acknowledge has |
| COMMIT, CLEAR_STATUS)          |               | fallen, and sampled once the synchronized    |
|                                |               | request is seen                              |
+--------------------------------+---------------+----------------------------------------------+
| acknowledge                    | pixel to ring | two-flop synchronizer                        |
+--------------------------------+---------------+----------------------------------------------+
| status bits 0 to 6             | pixel to ring | one two-flop synchronizer a bit              |
+--------------------------------+---------------+----------------------------------------------+
| ``pix_rst_n``, ``ring_rst_n``  | pin to domain | reset synchronizer (``reset_sync``)          |
+--------------------------------+---------------+----------------------------------------------+

Paths between the two clocks are bounded to one clk_pix period of datapath
delay, with clock latency ignored, in both directions, and are not checked for
hold. Each such path ends on a synchronizer or on a register that samples data
held for at least two of its own cycles, so only the spread between the bits of
a word matters. One clk_pix period keeps the holding copy's bits together ahead
of the request, which spends at least two clk_pix cycles in its synchronizer.
The status bits are independent, so their spread is allowed. The constraints
have no multicycle path and no false path within one clock.

11.4 Clock gating
-----------------

Register groups that load together on one enable and are idle most of the time
(pipeline stages enabled by a valid, record buffers, configuration registers)
are clocked through ``clock_gate``, which holds the latch-based gate
``sg13g2_slgcp_1``. Its test enable is ``scan_en``, so every gated register
clocks while the chains shift. The gates are part of the clock tree and are
counted in its insertion delay.

The ring-side CALIBRATION register of ``duc_eco2`` is the one configuration
register without a gate of its own (section 17.2).

In the 148.5 MHz grade, synthesis also gates the registers of the
free-running clocks that load on an enable (section 18.2). These gates are
``sg13g2_slgcp_1`` too, with their test enable joined to ``scan_en`` after the
scan swap, and a group is gated only where the gate saves power both on the
workload and at the product's duty.

11.5 Cycle budgets
------------------

The rear path has 5 registers of the 6 cycles allowed and the front path 16 of
the 18 (sections 3.2 and 6.4). The front path holds a blurred-row SRAM read
(2 cycles), two interpolations (2), the normalisation (1), the reciprocal (3),
the ratio multiply (2), its saturation (1), the output multiply (2), the round
and clamp (1) and the two port registers (2), which is 16. The two spare cycles
are kept in reserve for timing.

The SRAM read path has no room for logic. The SRAM's clock-to-output is about
5.19 ns at the slow corner (5.13 to 5.26 ns across the load range of its
Liberty model), and its read data goes straight into a register. That leaves
7.27 - 5.19 = 2.08 ns, less 0.22 ns of uncertainty and 0.26 ns of derating
(5% of 5.19 ns), which is 1.60 ns. Taking the full 0.6 ns skew limit against
the capture register leaves 1.0 ns for the wire and the register's setup time
(0.1 to 0.4 ns at the slow corner, by input slew). These figures rest on the
Liberty models and are estimates until the routed run.

A coefficient packet is 733 words in a line period, which is 733 / 1031 = 71%
of the cycles in the product and 733 / 992 = 74% at the shortest line period
that section 2.3 allows. The ping-pong banks narrow the window further. A bank
is free only when both lines that it serves have ended, which with 16 idle
cycles before the next line and the front up to 64 cycles behind the rear is at
worst P + 47 cycles after its rear line started (P is the line period). The
packet that takes the bank next serves lines two periods later, one of which may
start 64 cycles early, and must be complete 32 cycles before it, so at worst by
2P - 96. That leaves P - 143 cycles, 849 at P = 992 and 888 at P = 1031, of
which the 733 words take 86% and 83%.

Every SRAM is kept at or under half of its cycles, as the table below gives.
The peak share is counted over the cycles of a line with a pixel in every
cycle.

+--------------------+----------------------------------------------------------------+------------+
| SRAM               | Accesses                                                       | Peak share |
+====================+================================================================+============+
| accumulator        | One read and one write for each coarse column and line, which  | 50%        |
|                    | is two accesses in four cycles.                                |            |
+--------------------+----------------------------------------------------------------+------------+
| coarse line        | During the line that completes a coarse row, one read a column | 50%        |
|                    | from each of the two, and in the one that takes the new row    |            |
|                    | also its write. After the frame, one read a column.            |            |
+--------------------+----------------------------------------------------------------+------------+
| blurred row        | One write a column while a row is computed, and at most one    | 25%        |
|                    | read a column in a front line (section 6.4). The SRAM being    |            |
|                    | written holds a released row and is not read.                  |            |
+--------------------+----------------------------------------------------------------+------------+
| coefficient bank   | Writes at one word a cycle, in turn over the bank's three      | 37.5%      |
|                    | SRAMs (one in three). Word ``k`` of record ``j`` is packet     |            |
|                    | word ``6j + k + 1`` in SRAM ``(k + 1) mod 3``. In eight cycles |            |
|                    | the rear client reads words 0 to 2 and the front client words  |            |
|                    | 2 to 5, so SRAM 0 serves word 2 twice and word 5 (3 in 8) and  |            |
|                    | the others 2 in 8. A bank is never written and read at once.   |            |
+--------------------+----------------------------------------------------------------+------------+

12. Floorplan
=============

12.1 Outline
------------

The outline is a 5:1 strip with its long edges north and south. It is sized
from the first synthesis of the three-tap RTL, whose figures the flow's
floorplan settings carry: 31,975 standard cells (31,152 logic cells and 823
buffers), among them 5,004 flops, with 502,618 um2 of cell area. Every flop is
swapped for its scan twin after the floorplan, so the derivation adds that
growth. Each SRAM is 416.64 x 118.78 um. At the starting utilization of 52%,
counted over cells and SRAMs together, the core needs

.. code-block:: text

   cells after scan  502,618 + 4,969 x 14.515 + 35 x 21.773  =   575,506 um2
   SRAMs             13 x 416.64 x 118.78                    =   643,350 um2
   core area         (575,506 + 643,350) / 0.52              = 2,343,954 um2
   width             sqrt(5 x 2,343,954)                     =    3423.4 um
   height            width / 5                               =     684.7 um

The core is 3423.36 x 684.18 um, which is 7132 sites of 0.48 um by 181 rows of
3.78 um, and its utilization is then 1,218,856 / 2,342,194 = 52.0%. The die
adds 10.08 um (21 sites) east and west and 11.34 um (3 rows) north and south,
so that the rows and tracks line up with the die's origin, and is therefore
3443.52 x 706.86 um. Coordinates below are counted from the core's south-west
corner. The SRAMs leave 1,698,844 um2 of the core, of which the cells fill about
34%. That room serves the routing of the band and the late change.

The scan term above counts 35 flops at 21.773 um2. The netlist's two flop sizes
both grow by 3.84 x 3.78 = 14.515 um2 when swapped, so the swap adds
5,004 x 14.515 = 72,634 um2, which is 254 um2 less. The exact width is then
3423.1 um, within one site of the outline, and the utilization stays 52.0%. The
synthesis run recorded for the tap decision (run record Blur Tap Count) gives
504,111 um2 at three taps, 1,493 um2 more than the figure used here, which would
widen the exact outline by about 2 um. The outline is kept for both
differences. It joins the sign-off limits at RTL freeze.

12.2 SRAM rows
--------------

The design has 13 SRAMs at three blur taps, which the table below lists.

==========  ============================================  =====  ===========================
Label       Instances                                     Count  Use
==========  ============================================  =====  ===========================
CL0, CL1    ``u_coarse_line_0``, ``u_coarse_line_1``      2      coarse rows (section 5.3)
BR0 to BR3  ``u_blurred_row_0`` to ``u_blurred_row_3``    4      blurred rows (section 5.3)
ACC         ``u_accumulator``                             1      partial coarse sums
A0 to A2    ``u_coef_bank_a_0`` to ``u_coef_bank_a_2``    3      coefficient bank A
B0 to B2    ``u_coef_bank_b_0`` to ``u_coef_bank_b_2``    3      coefficient bank B
==========  ============================================  =====  ===========================

Two rows of SRAMs lie along the north and south edges of the core. The SRAM's
signal pins, its clock included, lie along its south edge on Metal2, and every
row turns that edge to the central band, so the north row is placed R0 and the
south row MX. SRAMs in a row stand 10.08 um (21 sites) apart, because the SRAM
layout's Metal1 and Metal3 shapes come within 0.06 um of its outline, so two
cannot abut.

Each row is split by the video window into a west group of three slots
(3 x 416.64 + 2 x 10.08 = 1270.08 um), which starts at the core's west edge,
and an east group of four (4 x 416.64 + 3 x 10.08 = 1696.80 um), which starts
at 1470.24 um and ends at 3167.04 um. The table below gives the slots, west to
east.

====================  ========================  ========================
x (um)                North row, y 565.40       South row, y 0
                      to 684.18, R0             to 118.78, MX
====================  ========================  ========================
0 to 416.64           CL0                       empty
426.72 to 843.36      CL1                       ACC
853.44 to 1270.08     BR0                       BR3
1470.24 to 1886.88    BR1                       BR2
1896.96 to 2313.60    A0                        B0
2323.68 to 2740.32    A1                        B1
2750.40 to 3167.04    A2                        B2
====================  ========================  ========================

The five-tap plan had seven SRAMs in each row. At three taps the coarse-line
SRAMs CL2 and CL3 of the five-tap build (``u_coarse_line_2`` and
``u_coarse_line_3``), which stood in the two south-west slots, are not built,
the fourth blurred-row SRAM takes the south slot next to the window, and the
accumulator moves one slot west. The south-west slot stays empty. Every
blurred-row SRAM stands next to the window, where the divider that reads them
is placed. The SRAMs are found by instance name. The floorplan script also
holds the five-tap arrangement, but the outline of section 12.1 is derived for
three taps only.

12.3 Band and windows
---------------------

The band between the rows runs from y = 118.78 to 565.40 um, which is
684.18 - 2 x 118.78 = 446.62 um, or 118 cell rows. Placement rows are cut
around every SRAM with a halo of 2.0 um at its sides and one row (3.78 um)
above and below it, and the short pieces left in the 10 um gaps are dropped.
The SRAMs block Metal1 to Metal4 and Metal5 runs east and west, so a signal can
cross an SRAM row only in a window, in the free east span, at the empty
south-west slot, or on the few Metal2 and Metal4 tracks of a 10 um gap.

A video window of 200.16 um (1270.08 to 1470.24 um) is left in both rows at the
same x. The north window takes ``clk_pix``, ``pix_rst_n`` and the 54 video
inputs (56 pins), and the south window the 54 video outputs. At a pitch of
2.88 um (six Metal2 tracks) the 56 pins span 55 x 2.88 = 158.40 um, centred on
the window at x = 1370.16 um and set on the 0.48 um track grid.

12.4 Groups
-----------

The units follow the data flow from west to east, as the table below gives.
Units not named are placed freely.

====================  ===================  ====================================  ===================
x (um)                North row            Band                                  South row
====================  ===================  ====================================  ===================
0 to 1270.08          CL0, CL1, BR0        ring node, accumulator, blur engine   empty slot, ACC,
                                                                                 BR3
1270.08 to 1470.24    video window         rear corrector, divider, front        video window
                                           corrector
1470.24 to 3167.04    BR1, bank A          coefficient writer and decoder        BR2, bank B
3167.04 to 3423.36    free                 coefficient port registers            free
====================  ===================  ====================================  ===================

The coefficient group is at the east end because the late change moves its
stream to the east third of the north edge. The coefficient port registers are
found by tracing each ``coef_*`` port through buffers and inverters to its
flop, and are held in a placement region that starts one gap (10.08 um) east of
the last SRAM and keeps one row (3.78 um) clear of both SRAM rows. As built the
region runs from x = 3177.12 to 3423.36 um and from y = 122.56 to 561.62 um
(246.24 x 439.06 um). In the base the registers' paths run along the band from
the west pins, and after the change they are a few hundred microns from their
pins.

The free east span, 3423.36 - 3167.04 = 256.32 um wide, holds no SRAM in either
row, so the block is open from its north to its south edge there. It takes the
late change's pins on the north edge and gives 2 x 256.32 x 118.78 =
60,891 um2 of placement room beside the band's own.

12.5 Pins
---------

The table below gives each edge's pins and the span of their centres as
placed. Pins on the north and south edges are on Metal2 at a pitch of 2.88 um,
and pins on the west edge on Metal3 at 4.20 um (ten 0.42 um tracks).

========  ===========================  ===============================================  =====
Edge      Span (um)                    Ports                                            Pins
========  ===========================  ===============================================  =====
north     x 1291.20 to 1449.60         ``clk_pix``, ``pix_rst_n``, ``rear_in_*``,       56
                                       ``front_in_*``
south     x 1294.08 to 1446.72         ``rear_out_*``, ``front_out_*``                  54
west      y 191.10 to 493.50           ``coef_*`` (base), ``ring_*``, ``test_mode``,    73
                                       ``scan_en``, ``scan_in``, ``scan_out``
north     within x 3167.04 to 3423.36  ``coef_*`` after the late change                 35
========  ===========================  ===============================================  =====

Bus bits follow each other in index order, bit 0 first. Along the north edge,
west to east, come ``pix_rst_n``, the rear inputs (valid, sof, sol, data),
``clk_pix`` (at x = 1337.28 um) and the front inputs in the same order. The
south edge carries the rear outputs and then the front outputs. The west edge
carries, north to south, ``ring_clk``, ``ring_rst_n``, the ring inputs and
outputs, ``coef_tvalid``, ``coef_tlast``, ``coef_tready``, ``coef_tdata``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

The 73 west pins span 72 x 4.20 = 302.40 um, centred on the band, so that no
wire from them has to cross CL0 at the north-west corner. The east edge has no
pins. At the long edges' pitch the 35 late-change pins span 34 x 2.88 =
97.92 um, which leaves 158.40 um of the free east span.

12.6 Placement result
---------------------

The flow was run through detailed placement on the three-tap RTL, with the
floorplan above. Its figures are given below. Timing at this stage uses
parasitics estimated from placement and ideal clocks.

==========================================  ===============================================
Figure                                      Result
==========================================  ===============================================
Cells                                       36,797
Cell area                                   615,189 um2
Utilization, cells and SRAMs over the core  53.7%
Global placement overflow                   0.099
Setup, func, slow corner                    WNS +0.19 ns, TNS 0
Hold before the clock tree                  WNS -0.55 ns, 216 endpoints, all at SRAM
                                            ``A_DIN`` pins
Placed netlist against the RTL              proven equivalent
==========================================  ===============================================

Hold is not repaired before the clock tree is built, so the hold figure is
unrepaired.

13. Power Grid
==============

The block has one supply, VDD and VSS. Each SRAM's ``VDD!`` and ``VDDARRAY!``
connect to VDD and its ``VSS!`` to VSS.

The grid is built on three layers, which the table below gives. Metal1 rails
run along every cell row. TopMetal1 straps run north and south over the full
height of the die in VDD and VSS pairs, and connect down to the rails through
stacked vias at every crossing. Each SRAM has a grid of its own, whose Metal5
straps run east and west across the SRAM's vertical Metal4 supply pins and
connect down to them and up to the TopMetal1 straps.

=========  ===========  ==================================  =======================  =======================================
Layer      Direction    Width                               Pitch                    Extent and connection
=========  ===========  ==================================  =======================  =======================================
Metal1     east-west    0.44 um                             every cell row           rails, to TopMetal1 by stacked vias
Metal5     east-west    1.80 um, VDD and VSS 5.76 um apart  15.12 um, from 2.00 um   over each SRAM only, to its Metal4
                                                                                     pins and to TopMetal1
TopMetal1  north-south  4.00 um, VDD and VSS 4.00 um apart  75.60 um, from 13.60 um  full die height, the block's supply
                                                                                     pins
=========  ===========  ==================================  =======================  =======================================

``VDD!`` covers the 38.8 um of the SRAM next to its pin edge and ``VDDARRAY!``
the part from 45.5 um on, and at the 15.12 um pitch each of these pins meets at
least two Metal5 straps of its net. The band has no Metal5 strap. Its Metal5
carries signals only, and its rails are fed from TopMetal1 alone, so a cell can
sit up to 37.80 um along its rail from the nearest via stack of its net. Both
supply nets are checked for connection once the grid is built.

The block's supply pins are its TopMetal1 straps. TopMetal2 holds no shape and
is left to the chip.

Static IR drop is at most 3% of the supply per rail. It is analysed with the
activity of the bench's workload run and ideal sources at the TopMetal1 pins.
In a hierarchy the drops of the levels add, so the limit is shared between
them, and the chip's grid must keep its own drop to these pins within its
share. The drop has not been measured yet. It is measured on the first routed
run, and the band's rails, fed from TopMetal1 alone, are where the largest drop
is expected.

14. Clock Tree
==============

``clk_pix`` enters in the north window, at x = 1337.28 um, and drives a trunk
along the band's centre line (y = 342.09 um) to the east and west. The SRAM
clock pins, on each SRAM's band-facing edge 202.5 um from its west side, are on
the same tree as the flops, so an SRAM and the registers at its pins see only
local skew. Clock gates lie within the tree.

Insertion delay must not exceed 3.0 ns and skew 0.6 ns. The farthest sinks are
the coefficient port registers at the east end, about
(3423.36 - 1337.28) + (695.52 - 342.09) = 2440 um, or 2.4 mm, from the pin.
The plan estimated the insertion delay at 2.6 to 2.9 ns for 2.5 mm, 0.1 to
0.4 ns inside the limit. The first tree is therefore built and measured on the
first placement, because the tree is frozen for the late change and cannot be
reworked then. Its measured insertion delay and skew are kept with the clock
tree runs in runs/.

``ring_clk`` has its own small tree from its pin on the west edge. Its sinks are
the ring node and the ring side of the configuration crossing, all in the west
group. The same limits apply.

In the 148.5 MHz grade, a clock gate of eight registers or more whose
registers span more than 700 um of the strip is copied before the tree is
built, one copy for each window of at most 700 um, and each copy drives the
registers of its window, so that no gate's sub-tree has to reach along the
strip (section 18.3).

15. Test
========

Every flop is a scan flop in one of eight chains, which the table below gives.
Chains are stitched by location after global placement, and the clk_pix
chains are balanced in length.

=======  ========  ==================  ===================
Chain    Clock     In                  Out
=======  ========  ==================  ===================
0 to 6   clk_pix   ``scan_in[6:0]``    ``scan_out[6:0]``
7        ring_clk  ``scan_in[7]``      ``scan_out[7]``
=======  ========  ==================  ===================

The chains keep these rules:

* No chain crosses a clock domain, so no lockup latch is needed.
* No chain ends on the first stage of a synchronizer.
* The SRAMs are disabled while ``scan_en`` is high (the wrapper gates the
  memory enable), so shifting neither reads nor writes them.
* Clock gates are enabled by ``scan_en``, so every flop shifts.
* ``test_mode`` bypasses both reset synchronizers, so the resets come straight
  from their pins in shift and capture.

Shift runs at 20 MHz (50 ns) with 20 ns port budgets. The flow's own timing
mode leaves ``scan_en`` and ``test_mode`` free, so shift paths get hold repair
with the functional ones. The floorplan check in CI holds the chains on the
placed design: every flop in one of the eight, each chain on its own clock and
ending on no synchronizer's first stage, and the clk_pix chains within two
flops of each other in length. Every chain ends on a flop with a reset, so
that each ``scan_out`` is known in functional mode from reset on. A scan shift
simulation of the routed netlist (``make check-scan``) shifts a pattern
through every chain and checks that it appears at ``scan_out`` after exactly
the chain's length.

Scan does not cover the SRAM arrays. Their BIST port is tied off in the wrapper,
so the block has no memory test of its own.

16. Late Change
===============

16.1 Changes
------------

A revision of the chip floorplan moves the frame-buffer controller after the
design is frozen, and both revisions are delivered. The late change makes three
changes:

* The coefficient stream (``coef_tdata``, ``coef_tvalid``, ``coef_tlast``,
  ``coef_tready``, 35 pins) moves from the west edge to the free east span of
  the north edge (section 12.5).
* The coefficient ports' input and output budgets rise to 4.0 ns (55%).
* The video ports' input and output budgets rise to 3.6 ns (50%).

16.2 Limits
-----------

The clock tree is frozen. No clock buffer is added, moved or resized, and skew
and insertion delay keep their base figures. Clock sinks keep their places too,
so that no clock net changes. At most 3% of standard-cell instances may be
added, removed, resized or moved, which is about 1,100 at the 36,797 cells of
the first placement (section 12.6). The routed base sets the exact figure. The
SRAMs and every other pin stay where they are, and the RTL does not change.

The change is a script on the signed-off routed base database. Its netlist is
proven equivalent to the frozen RTL, and it has its own sign-off configuration
with the base limits, a frozen table and its own budgets. It is delivered with
its count of disturbed instances and a comparison showing its clock tree
identical to the base.

16.3 Provisions in the base
---------------------------

The base layout is prepared for the change:

* The north-east span from 3167.04 to 3423.36 um holds no SRAM, so the new pins
  reach the band directly.
* Spare placement room and Metal3 to Metal5 tracks are left along the
  coefficient group.
* The coefficient port registers are kept in the east group, so the move
  shortens their paths from a run along the band to a few hundred microns.

The base paths of the coefficient ports cross the band through 3 to 7
repeaters a net. The change removes them, and the removed repeaters count as
disturbed. That is 35 x 3 = 105 to 35 x 7 = 245 instances, 10% to 22% of the
allowance at the first placement's cell count. The video port registers sit at their pins, so the video change
leaves 3.45 ns for paths of wire and buffering only. The disturbed count is to
be measured on the late change's routed run.

17. Calibration Revision
========================

17.1 Change
-----------

The calibration revision ``duc_eco2`` adds register CALIBRATION (section 8.2),
whose bit UNITY_RATIO holds the front path's ratio at 1.0 (section 6.2), and
its ID reads 0xDC02. It is a functional change made on the late change's
routed database, at 137.5 MHz, in the same die slot and with the same pins and
port budgets as the late change (section 16.1). The base, the late change and
the 148.5 MHz grade are not changed.

The RTL change is a patch that the build applies to a copy of the RTL, so the
frozen RTL and the late change's scripts stay as they are. The revision's own
script works on the late change's final database. Its netlist must be proven
equivalent to the patched RTL, and it has its own sign-off configuration with
the base limits, the late change's port budgets and a frozen table.

17.2 Limits
-----------

The clock tree stays frozen, so no tree cell (buffer, inverter or clock gate)
is added, moved or resized. The SRAMs and every pin stay where they are. The
disturbed standard cells (added, removed, resized or moved) are at most 1% of
the late change's cell count, and the count against the base, the late
change's own included, stays within the 3% of section 16.2.

The change adds four registers, each a new sink of an existing clock net, as
the table below gives. Each ring register has its own clock gate, enabled by
its own write strobe, so no existing gated net is enabled by a write to 0x09,
and a gate of its own would be a new tree cell. The ring-side bit is therefore
clocked by ``ring_clk`` without a gate and keeps its value through a
write-enable multiplexer in its data path.

==========================  ========  ============================================
Register                    Domain    Clock net
==========================  ========  ============================================
CALIBRATION, ring side      ring_clk  ``ring_clk`` without a gate, with a
                                      write-enable multiplexer
UNITY_RATIO, holding copy   ring_clk  the holding copy's gate (``u_holding_gate``)
UNITY_RATIO, staging        clk_pix   the staging gate (``u_staging_gate``)
UNITY_RATIO, working        clk_pix   the working gate (``u_working_gate``)
==========================  ========  ============================================

Each new register is a scan flop stitched into a chain of its own clock domain
(section 15). The four are listed as exceptions in the revision's frozen
table, with the reason, and the clock-tree comparison passes only when every
tree cell is unchanged and no other sink is added or lost. Insertion delay and
skew must be measured again on the revision's routed database, against the
limits of section 14.

18. 148.5 MHz Grade
===================

18.1 Grade
----------

The grade ``duc_148`` is the frozen RTL laid out anew for a clk_pix period of
6.734 ns, in the late change's slot and pin plan (integration notes,
section 7). Its power on the locked bench's workload (two 32-line frames,
valid on about 60% of cycles, typical corner, extracted) is at most
39.25 mW, 5% below its first release's 41.32 mW. Every other limit is the
grade's: period, uncertainty and port budgets, slot and outline, insertion at
most 3.0 ns and skew at most 0.6 ns, static drop, DRC and LVS, eight scan
chains with the clk_pix chains within two flops, and at sign-off at least
+0.10 ns of setup and +0.04 ns of hold in every mode and corner.

The savings come from synthesis and layout alone. Each setting that makes them
is switched by ``POWER_RECOVERY``, which only the grade's build sets, so the
base, the late change and the calibration revision are built as released.

18.2 Clock gating
-----------------

Synthesis gates registers of the free-running clocks that load on an enable,
with ``sg13g2_slgcp_1`` and at least two registers a gate, but not registers
behind the RTL's own gates. Synthesis keeps the multiplexer of any register
whose clear an exception reaches, so it reads the constraints in the mode
synth, with the reset pins as inputs of zero delay and test_mode as in func.
The kit's fanout limit of eight holds at each gate's output.

A gate of width n on an enable of duty d saves power when
n >= (0.022 + 0.015 d) / (0.026 (1 - d)), from a clock pin's 0.026 pJ a cycle
and the gate's 0.022 pJ a cycle plus 0.015 pJ in each open cycle. A group is
gated only when this holds at its duty on the workload and at the product's,
taken as the workload's duty times 0.920 / 0.596 (2160 of 2222 lines of 976
pixels in 1031 cycles, against the workload's valid). Enables on valid fail
at the product with eight registers or fewer, so the pixel counts and the rear
corrector's output registers keep their multiplexers.

The gates' test enables are joined to ``scan_en`` after the scan swap, so every
gated register shifts with its chain. The gated netlist must be proved equal
to the RTL with scan_en held at 0 and the gates taken as enables.

18.3 Clock tree
---------------

Gates whose registers span more than 700 um are copied by span before the
tree is built (section 14). The leaves are aimed at 0.30 ns at the slow
corner, which keeps the clock pins near 110 ps at the typical corner against
the 150 ps allowed, and the tree builder's skew bound is 0.45 ns, within the
0.6 ns limit.

18.4 Repair
-----------

The repair after the tree changes only cells on failing paths. The hold
margin of the repair stays 0.15 ns, because the repair's own hold reads the
port paths and SRAM inputs up to 0.1 ns better than sign-off's and no grade
setting brought the two within 5 ps.

19. Five-Tap Derivative
=======================

19.1 Function
-------------

The derivative ``duc_5tap`` is the calibration revision's RTL (section 17)
built with ``BLUR_TAPS`` = 5, for a second product of the controller whose
diffuser is modelled by a 5x5 kernel. Unit gain then needs
k0 + 2 k1 + 2 k2 = 4096, so its ID reads 0xDC03 (section 8.2), which lets
software tell that BLUR_K2 counts. Every other register, CALIBRATION with
UNITY_RATIO included, behaves as in the calibration revision.

Four coarse-line SRAMs, three blurred-row SRAMs, six coefficient SRAMs and the
accumulator make 14 SRAMs. Each blur pass adds a pre-adder and a multiplier
for the far taps (section 5.1), and the row schedule and ownership are those
of five taps (sections 5.3 and 5.4). Front latency stays 16 cycles and rear
latency 5 cycles, at one pixel per clock.

The RTL files and the bench are not changed. Two patches, one for the RTL and
one for the bench, are applied to a copy after the calibration revision's.
The RTL patch sets the top's default of ``BLUR_TAPS`` to 5 and the ID to
0xDC03, and the bench patch sets the model's tap count and ID. Synthesis, the
equivalence proofs, the bench, coverage and mutants all read the patched copy.

19.2 Quarter seam
-----------------

Blurred columns 1 and 242 read coarse columns -1 and 244, which repeat columns
0 and 243, while the neighbouring quarter has real pixels there (section 5.2).
Two neighbouring quarters then differ at the seam by at most k2/4096 of a
level step between coarse columns, plus one LSB. This is the derivative's
stated behaviour, since the 8-pixel overlap belongs to the layer-split stage.

19.3 Outline
------------

The outline was fixed from the tap-count synthesis at five taps (38,093
cells, 5,404 registers and 575,790 um2 of cells), as the table below gives.

=======================  ===================================================
Item                     Value
=======================  ===================================================
Cells after scan swap    575,790 + 5,404 x 14.515 = 654,229 um2
SRAMs                    14 x 416.64 x 118.78 = 692,838 um2
Core at 52%              (654,229 + 692,838) / 0.52 = 2,590,515 um2
Core                     7498 sites by 191 rows, 3599.04 x 721.98 um,
                         aspect 4.985
Die                      3619.20 x 744.66 um (2,695,073 um2), with the
                         base's margins of 21 sites and 3 rows
=======================  ===================================================

The die goal is at most 2,695,100 um2 and the aspect 4.9 to 5.1. A first
synthesis only 240 um2 larger would have rounded the width to 7499 sites and
the die over the goal, so the core is fixed at 7498 sites and 191 rows, and
the derivative's first synthesis is measured in it. That synthesis gave
37,841 cells (36,800 logic cells, 1,039 buffers and 2 ties) and 14 SRAMs,
5,408 registers and 574,594 um2 of cells. With the scan swap
(5,408 x 14.515 um2) the starting utilization is
(653,091 + 692,839) / 2,598,435 = 51.8%, which leaves 5,256 um2 of cells
below 52%. The floorplan as built, with the tie cells of the reset pins,
measures 52.16%.

19.4 SRAM slots and band
------------------------

Each row holds seven SRAMs, as the table below gives, with x counted from the
core's west edge. The video window, both SRAM groups and every pin keep the
late change's x positions, so the revised chip floorplan's pin plan holds.
The core's extra 176 um go to the east span beyond A2 and B2, which is 432 um
wide and holds the coefficient pins and their port registers.

======================  ==========  ==========
x (um)                  North, R0   South, MX
======================  ==========  ==========
0.00 to 416.64          CL0         CL2
426.72 to 843.36        CL1         CL3
853.44 to 1270.08       BR0         ACC
1270.08 to 1470.24      window      window
1470.24 to 1886.88      BR1         BR2
1896.96 to 2313.60      A0          B0
2323.68 to 2740.32      A1          B1
2750.40 to 3167.04      A2          B2
3167.04 to 3599.04      east span   east span
======================  ==========  ==========

The blur engine reads the four coarse-line SRAMs of the west group and writes
BR0 to BR2 on both sides of the window, so it is placed in the west band. The
band is 484.42 um high between the SRAM rows, 37.8 um more than the base's. Any
density there is handled in placement, never by moving the window.

19.5 Limits
-----------

The derivative runs at 137.5 MHz with the late change's port budgets
(section 16.2): coefficient stream 4.0 ns, video 3.6 ns, other clk_pix ports
2.9 ns, ring ports 16 ns, and 20 ns in the scan modes. Every other limit is
the base's: setup and hold in every mode at the slow and fast corners,
clk_pix insertion at most 3.0 ns and skew at most 0.6 ns over every sink,
clock-pin slew at most 150 ps at the typical corner, static drop at most 3%
per rail with the assumed chip feed laid over its whole width, signals on
Metal1 to Metal5, eight scan chains, DRC and LVS clean. It is built with the
base's flow settings, except that decap cells are placed ahead of detailed
routing as in the 148.5 MHz grade. Its power is reported, but it has no
power goal.
