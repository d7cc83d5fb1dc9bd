==========================
DPFE interface and formats
==========================

This document gives everything that can be seen at the ports of ``dpfe``:
the port timing, the packet and record formats, the register map, the
arithmetic of every output value, the frame rules, and what each reset does.
It is written so that a reference model and a testbench can be built from it
without reading the RTL. Figures are exact unless marked otherwise.

The sizing parameter ``SHIFTS`` is 24 in this release, set from trial
synthesis. Formats that depend on
it are written in terms of ``S = SHIFTS``.

Ports
=====

All ports except the clocks and resets are sampled or launched on the rising
edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 1.1 GHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``sen_valid``
     - in
     - 1
     - pix
     - beat valid, no backpressure
   * - ``sen_data``
     - in
     - 40
     - pix
     - ``[9:0]`` left and ``[19:10]`` right of the even photosite,
       ``[29:20]`` left and ``[39:30]`` right of the odd photosite
   * - ``sen_sol``, ``sen_eol``
     - in
     - 1 each
     - pix
     - first and last beat of a line
   * - ``sen_sof``, ``sen_eof``
     - in
     - 1 each
     - pix
     - first and last beat of a frame
   * - ``img_valid``
     - out
     - 1
     - pix
     - image beat valid
   * - ``img_data``
     - out
     - 24
     - pix
     - ``[11:0]`` even pixel, ``[23:12]`` odd pixel
   * - ``img_sol``, ``img_eol``, ``img_sof``, ``img_eof``
     - out
     - 1 each
     - pix
     - markers of the image beat, 0 while ``img_valid`` is low
   * - ``af_clk``
     - in
     - 1
     -
     - autofocus clock, 400 MHz, asynchronous to ``pix_clk``
   * - ``af_rst_n``
     - in
     - 1
     - async
     - autofocus-domain reset, active low
   * - ``af_rec_valid``
     - out
     - 1
     - af
     - record word valid
   * - ``af_rec_ready``
     - in
     - 1
     - af
     - record word accepted when high with ``af_rec_valid``
   * - ``af_rec_data``
     - out
     - 32
     - af
     - record word
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - pix/af
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - pix/af
     - scan chain outputs, 0 in the RTL, stitched after synthesis

A beat is a cycle of ``pix_clk`` with ``sen_valid`` high. The block never
stalls the input. A word on the autofocus port is transferred at a rising
edge of ``af_clk`` where ``af_rec_valid`` and ``af_rec_ready`` are both high.
Once ``af_rec_valid`` is high it stays high, with ``af_rec_data`` unchanged,
until the word is transferred, except in a reset of the autofocus domain.

Either clock may run slower than rated or stop. The image stays exact at any
lower rate of either clock and with ``af_clk`` stopped. While ``af_clk`` is
stopped, records are kept or dropped as while ``af_rec_ready`` is low, and
with ``pix_clk`` stopped the records already in the FIFO are still sent. The
promises on records that are given in ns or cycles (the longest ready gap
that loses nothing, and readback requests 8 cycles apart) hold at the rated
frequencies only. At other rates a record can be lost, and a lost record
still sets its status bit.

Lines, blanking and frames
==========================

Line beats and blanking beats
-----------------------------

A beat with ``sen_sol`` high starts a line. The line runs up to and including
the next beat with ``sen_eol`` high. Every beat of a line is a *line beat*.
Any other beat is a *blanking beat* and is decoded as part of a configuration
packet. Beats between the end of a frame and the next start of frame are in
*vertical blanking*, and beats between two lines of a frame are in
*horizontal blanking*.

Note that ``sen_sof`` is honoured only on a beat that also has ``sen_sol``,
and ``sen_eof`` only on a beat that also has ``sen_eol``. A line beat with
``sen_sof`` or ``sen_eof`` but without the matching line marker is a marker
error (``FRAME_ERR``) and is otherwise handled as if the frame marker were
low.

Geometry
--------

Firmware programs the frame width ``W`` (photosites, even) and height ``H``
(rows) in ``GEOMETRY``. A row has ``W/2`` beats. Within an accepted frame the
beat at column ``k`` (0 to ``W/2-1``) of row ``y`` (0 to ``H-1``) must carry
exactly these markers:

* ``sen_sol`` when ``k = 0``
* ``sen_eol`` when ``k = W/2-1``
* ``sen_sof`` when ``k = 0`` and ``y = 0``
* ``sen_eof`` when ``k = W/2-1`` and ``y = H-1``

The product range is 320 to 8,192 photosites wide and 240 to 8,192 rows
tall. The logic is exact for any even width from 64 to 8,192 and any height
from 16 to 8,192, and the testbench uses heights below 240 to keep runs
short. Horizontal blanking must be at least 64 cycles (the ``sen_sol`` beat
comes at least 65 cycles after the previous ``sen_eol`` beat), and vertical
blanking at least 4,096 cycles.

Frame states
------------

The pixel side is in one of four frame states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - ``SYNC``
     - after a pixel reset, position in the stream unknown
     - the first beat with ``sen_eol`` high: to ``VBLANK`` if it also has
       ``sen_eof``, else to ``DROP``
   * - ``VBLANK``
     - vertical blanking
     - a line beat: to ``ACTIVE`` or ``DROP`` as below
   * - ``ACTIVE``
     - an accepted frame
     - the expected ``sen_eof`` beat: to ``VBLANK``; a marker mismatch: to
       ``DROP``
   * - ``DROP``
     - a dropped or aborted frame
     - a line beat with ``sen_eol`` and ``sen_eof`` high: to ``VBLANK``

In ``SYNC`` every beat is ignored, including the one that ends ``SYNC``. In
the other states blanking beats are decoded as packets.

A line beat in ``VBLANK`` starts a frame. The frame is *accepted*, and the
state becomes ``ACTIVE`` at position (0, 0), only if the beat has ``sen_sol``
and ``sen_sof`` high and at least 64 cycles separate it from the previous
beat of any kind. With a previous beat in cycle ``t`` and the ``sen_sof``
beat in cycle ``t + n``, the frame is accepted for ``n >= 64``. This gives
the gain unit time to prime row 0 of the frame from the new register set. A
frame that starts sooner is dropped whole and sets ``START_LATE``. A line
beat in ``VBLANK`` without ``sen_sof`` sets ``FRAME_ERR`` and its frame is
dropped. A dropped frame gives no image beat and no record.

In ``ACTIVE`` every line beat is compared with the expected markers above,
and so is the accepted ``sen_sof`` beat, with the markers of position (0, 0).
The first beat that disagrees aborts the frame. ``LINE_ERR`` is set when
``sen_sol`` or ``sen_eol`` disagrees and ``FRAME_ERR`` when ``sen_sof`` or
``sen_eof`` disagrees. The aborting beat and every later beat of the frame
give no image beat, no phase sample and no zone sum. Window records of bands
completed before the abort are still sent, no zone record is sent, and the
frame-end record is sent with its abort flag set. If the abort falls in the
last phase row of a band, each window of that band is either sent whole or
not at all, in order, and the bench accepts both. An aborting beat that has
``sen_eol`` and ``sen_eof`` high also ends the frame, so the state goes
straight to ``VBLANK``.

Image path
==========

Every line beat of an accepted frame, up to an abort, gives exactly one image
beat, with the same markers, exactly 7 cycles later. If the line beat is
sampled at rising edge ``e``, the image beat is driven from edge ``e + 6`` and
is on the port in the cycle that ends at edge ``e + 7``. The latency does not
depend on register values, valid gaps or blanking. Blanking beats never give
image beats.

Arithmetic
----------

All operations are on unsigned integers unless stated, ``>>`` truncates, and
``clamp(v, lo, hi)`` limits ``v`` to the range. The four samples of a beat at
column ``k`` of row ``y`` are named by side (left, right) and photosite
(even at ``x = 2k``, odd at ``x = 2k + 1``).

**Bayer channel.** ``ch = 2 * (y mod 2) + (x mod 2)``. Both sides of a
photosite share its channel.

**Black level.** ``v = max(raw - BLACK[ch], 0)``, 10 bits.

**Grid position.** With ``STEP_X`` and ``STEP_Y`` in units of 2\ :sup:`-18`
grid cells:

* ``u = min(k * STEP_X, 16 * 2^18 - 1)``, ``i = u >> 18``,
  ``fx = (u >> 10) mod 256``
* ``w = min(y * STEP_Y, 12 * 2^18 - 1)``, ``j = w >> 18``,
  ``fy = (w >> 10) mod 256``

Firmware normally sets ``STEP_X = floor(16 * 2^18 / (W/2))`` and
``STEP_Y = floor(12 * 2^18 / H)``. Both samples of a beat share ``i``, ``fx``,
``j`` and ``fy``.

**Grid gain.** The grid RAM word at address ``17 * row + col`` (row 0 to 12,
col 0 to 16) holds the gains of grid point (``col``, ``row``) as eight 16-bit
fields, field ``n`` in bits ``[16n+15:16n]`` with ``n = 4 * side + ch``
(side 0 left, 1 right). A gain is unsigned with 14 fraction bits (``0x4000``
is 1.0). For each sample, with ``G(col, row)`` the field of its side and
channel:

* ``a = (G(i, j) * (256 - fy) + G(i, j+1) * fy) >> 8``
* ``b = (G(i+1, j) * (256 - fy) + G(i+1, j+1) * fy) >> 8``
* ``g_grid = (a * (256 - fx) + b * fx) >> 8``

**Radial gain.** This is the weight of *Implementation of Adaptive Shading
Correction System Supporting Multi-Resolution for Camera*, Section II.2,
``weight = 1 + A * rate^2 + B * rate`` with ``rate^2 = d^2 * K``, where
firmware derives ``A``, ``B`` and ``K`` from the reference's maximum weight,
curve control and maximum distance. For each sample, with the center
(``cx``, ``cy``) and coefficients ``A``, ``B`` of its side:

* ``dx = x - cx`` and ``dy = y - cy`` (signed), ``d2 = dx*dx + dy*dy``
  (28 bits)
* ``r2 = min((d2 * K_MANT) >> K_SHIFT, 65535)``, rate squared with 14
  fraction bits
* ``rate = floor(sqrt(r2 * 2^14))``, 15 bits with 14 fraction bits
* ``g_rad = min(2^14 + ((A * r2) >> 14) + ((B * rate) >> 14), 65535)``

**Combined gain and correction.**

* ``g = min((g_grid * g_rad) >> 14, 65535)``
* ``c = min((v * g) >> 14, 4095)``, the corrected sample, 12 bits

**Image pixel.** For each photosite,
``pixel = clamp(c_left + c_right + PEDESTAL, 0, 4095)``, with ``PEDESTAL``
signed.

Phase plane
-----------

Phase row ``p`` is built from image rows ``4p`` to ``4p+3`` for
``p = 0 .. floor(H/4) - 1``. The rows after ``4 * floor(H/4)`` are not binned.
Phase column ``k`` is image beat column ``k``, so a phase row has
``P = W/2`` columns. For each side,
``bin(p, k) = sum over r = 0..3 of (c_even(4p+r, k) + c_odd(4p+r, k))``
(16 bits), and the phase sample is
``q(p, k) = min(bin(p, k) >> PHASE_SHIFT, 255)``.

Correlation
-----------

For lane ``s`` from 0 to ``S-1`` the offset is ``o = s - S/2``. The lane term
at column ``c`` is ``|qR(p, c) - qL(p, clamp(c + o, 0, P-1))|``.

* Blocks: ``NB = ceil(P / 32)``. Block ``b`` covers columns ``32b`` to
  ``min(32b + 31, P - 1)``, so the last block of a row may be short.
  ``blocksum(p, s, b)`` is the sum of the lane terms over the block (13 bits).
* Bands: band ``n`` is phase rows ``4n`` to ``4n+3``, for
  ``n = 0 .. floor(H/16) - 1``. ``band(n, s, b)`` is the sum of the four
  block sums (16 bits).
* Column sums: ``col(n, s, b) = band(n-1, s, b) + band(n, s, b)`` for
  ``n >= 1`` (16 bits).
* Windows: window (``wx``, ``wy``) for ``wy = 0 .. floor(H/16) - 2`` and
  ``wx = 0 .. NB - 2`` has the lane sums
  ``win(s) = col(wy+1, s, wx) + col(wy+1, s, wx+1)`` (17 bits). It covers 64
  phase columns by 8 phase rows, and neighbouring windows overlap by half.

For each window:

* ``m`` is the smallest ``win(s)``, and ``s*`` the lowest lane that has it.
* ``disparity = s* - S/2``, signed.
* If ``s* = 0`` or ``s* = S-1`` the window is flagged ``edge``, and
  ``subpixel = 0`` and ``confidence = 0``.
* Otherwise, with ``l = win(s*-1)`` and ``r = win(s*+1)``:
  ``den = l + r - 2m`` and ``num = l - r`` (signed). ``subpixel = 0`` if
  ``den = 0``, else ``subpixel = sign(num) * floor(|num| * 64 / den)``,
  which lies in -64 to 64 in units of 1/128 lane. ``confidence`` is
  ``min(den, 65535)``, the curvature of the cost at its minimum.

Windows are numbered in raster order and their records leave in that order.
An 8,192 by 6,144 frame gives 127 by 383 windows. With ``SHIFTS`` at 24 the
disparity range is -12 to 11 phase columns.

Zone statistics
---------------

With zone width ``ZW`` (beats) and height ``ZH`` (rows), the beat at column
``k`` of row ``y`` belongs to zone ``z = 16 * min(y / ZH, 11) + min(k / ZW, 15)``
(integer division), so the last zone column and row take any remainder. For
every zone, ``sum_left`` and ``sum_right`` (32 bits, modulo 2\ :sup:`32`)
add ``c_even + c_odd`` of their side over every line beat of the frame. ``ZW``
and ``ZH`` of 0 are reserved.

Configuration packets
=====================

A packet is a run of blanking beats. Valid-low cycles may stand between its
beats. The first beat is the header, with the opcode in ``sen_data[39:36]``.
The markers of a blanking beat are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Beats
     - Header fields
   * - 0
     - no operation
     - 1
     -
   * - 1
     - register write
     - 1
     - ``[35:32]`` register address, ``[31:0]`` data
   * - 2
     - grid load
     - 5
     - ``[7:0]`` grid word address
   * - 3
     - readback request
     - 1
     - ``[35:32]`` register address
   * - 4 to 15
     - reserved
     - 1
     - the beat is ignored and sets ``PACKET_ERR``

The four beats after a grid-load header carry the grid word,
``sen_data[31:0]`` of payload beat ``i`` (0 to 3) giving bits
``[32i+31:32i]``. A grid load whose header comes in vertical blanking writes
the word after its last beat. One whose header comes in horizontal blanking,
or in the blanking of a dropped frame, is consumed whole, writes nothing and
sets ``GRID_HBLANK``. A line beat that comes before a grid load is complete
cuts it. The partial load is discarded, ``PACKET_ERR`` is set, and the line
beat is handled normally.

Register writes go to the pending copy of a register, and the whole pending
set is copied to the active set on each accepted ``sen_sof`` beat. That beat
is the first to use the new set, in every stage. Writes to ``STATUS`` and
``DROP_COUNT`` act at once, and writes to read-only registers are ignored.

A readback request returns the register as a readback record. A
configuration register returns its pending copy, and the others their
current value, all as they stand after every earlier beat. Up to two
requests wait to enter the record FIFO, and a third is held until one of
them leaves (*Autofocus records*, *Sources and priority*). A held request
is dropped and sets ``RB_DROP`` when the next request comes before it
enters the queue. So is a waiting request that has seen ``af_rec_ready``
low through its first 7 cycles, and one that saw it high then but still
waits, with the FIFO too full for its record, when the pixel side sees it
low after them (*Sources and priority*). A request made while
``af_rec_ready`` is high is therefore dropped only where ``af_rec_ready``
falls after it, and requests at least 8 cycles apart made after
``af_rec_ready`` rises, with ``af_rec_ready`` high from then on, are never
dropped.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0
     - ``ID``
     - RO
     - ``[31:8]`` ``0x445046``, ``[7:0]`` ``SHIFTS``
     - ``0x44504618``
   * - 0x1
     - ``STATUS``
     - W1C
     - status bits below
     - 0
   * - 0x2
     - ``GEOMETRY``
     - RW
     - ``[13:0]`` width ``W``, ``[29:16]`` height ``H``
     - ``0x00F00140``
   * - 0x3
     - ``BLACK_A``
     - RW
     - ``[9:0]`` ``BLACK[0]``, ``[25:16]`` ``BLACK[1]``
     - 0
   * - 0x4
     - ``BLACK_B``
     - RW
     - ``[9:0]`` ``BLACK[2]``, ``[25:16]`` ``BLACK[3]``
     - 0
   * - 0x5
     - ``CONTROL``
     - RW
     - ``[12:0]`` ``PEDESTAL`` (two's complement), ``[19:16]``
       ``PHASE_SHIFT``, ``[24]`` window records on, ``[25]`` zone records
       on, ``[26]`` ``SWAP``, left and right exchanged (release 1.3 only,
       see below)
     - ``0x03040000``
   * - 0x6
     - ``STEP_X``
     - RW
     - ``[17:0]`` ``STEP_X``
     - ``0x06666``
   * - 0x7
     - ``STEP_Y``
     - RW
     - ``[17:0]`` ``STEP_Y``
     - ``0x03333``
   * - 0x8
     - ``CENTER_L``
     - RW
     - ``[13:0]`` ``cx``, ``[29:16]`` ``cy`` of the left side, each at most
       8,191 (larger values are reserved)
     - ``0x007800A0``
   * - 0x9
     - ``CENTER_R``
     - RW
     - as ``CENTER_L``, right side
     - ``0x007800A0``
   * - 0xA
     - ``RADIAL_K``
     - RW
     - ``[15:0]`` ``K_MANT``, ``[20:16]`` ``K_SHIFT``
     - 0
   * - 0xB
     - ``RADIAL_L``
     - RW
     - ``[15:0]`` ``A``, ``[31:16]`` ``B`` of the left side, 14 fraction bits
     - 0
   * - 0xC
     - ``RADIAL_R``
     - RW
     - as ``RADIAL_L``, right side
     - 0
   * - 0xD
     - ``ZONE``
     - RW
     - ``[11:0]`` ``ZW`` (beats), ``[27:16]`` ``ZH`` (rows)
     - ``0x0014000A``
   * - 0xE
     - ``DROP_COUNT``
     - RO, write clears
     - ``[15:0]`` records dropped, saturating at 65,535
     - 0
   * - 0xF
     - ``FRAME_COUNT``
     - RO
     - ``[31:0]`` accepted frames, wrapping
     - 0

Unused bits read as 0 and are ignored on write. The reset values describe a
320 by 240 frame with unit gains apart from the grid.

Left and right exchange (``SWAP``)
----------------------------------

A sensor module can deliver its half-photodiode values with left and right
exchanged, for example a module mounted the other way round on either of the
ISP's two sensor ports. ``CONTROL[26]`` (``SWAP``) undoes that.

**Which netlist has it.** ``SWAP`` is the functional change of release 1.3,
made on release 1.2's routed database (the change's netlist, design
``dpfe_swap``). Release 1.2's netlist (design ``dpfe``) does not have it:
there ``CONTROL[26]`` is an unused bit, reads as 0 and is ignored on write.
Everything else in this document holds for both netlists, except the two
record-output faults of release 1.2 given in *Autofocus records*, *Release
1.2's netlist*.

**Register.** ``SWAP`` is read/write with reset value 0, so the reset value
of ``CONTROL`` stays ``0x03040000``. It is a configuration register bit like
the others: a register write to ``CONTROL`` sets the pending copy of all its
fields, ``SWAP`` included; the whole pending set is copied to the active set
on each accepted ``sen_sof`` beat; and that beat is the first to use the new
value, in every stage. A readback request for ``CONTROL`` returns the
pending copy with ``SWAP`` in bit 26.

**The exchange.** While the active ``SWAP`` is 1, every line beat of an
accepted frame is taken into the datapath with the two halves of each
photosite exchanged, ahead of black-level subtraction. With ``d`` the beat's
``sen_data``, the datapath takes:

* left of the even photosite: ``d[19:10]``; right of the even photosite:
  ``d[9:0]``
* left of the odd photosite: ``d[39:30]``; right of the odd photosite:
  ``d[29:20]``

While ``SWAP`` is 0 it takes ``d[9:0]``, ``d[19:10]``, ``d[29:20]`` and
``d[39:30]`` as the port table gives them. Every later stage sees the
exchanged values as the sides they are taken for: black level (the same for
both sides of a photosite), the grid gain field and the radial center and
coefficients of the side, the image pixel, the phase bins ``qL`` and ``qR``,
the zone sums ``sum_left`` and ``sum_right``, and the correlation. The
correlation therefore compares the sides the other way round. Note that the
disparity is not simply negated: the gains of each side stay with their side,
the lane range is not symmetric (-12 to 11 with ``SHIFTS`` at 24), columns
clamp at the row ends, and ties go to the lowest lane.
The exchange changes no timing: the image latency stays 7 cycles, the
throughput 2 photosites per cycle, and the markers, windows, zones and
records keep their positions and order. Blanking beats, and so configuration
packets, are never exchanged. ``img_data`` while ``img_valid`` is low is not
specified, in either netlist.

**Where events meet.** The outcomes below follow from the rules above and
from `Where requests meet`_.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a ``CONTROL`` write that changes ``SWAP`` in vertical blanking, at
       least 64 cycles before the next ``sen_sof`` beat, which is accepted
     - that frame is exchanged from its ``sen_sof`` beat, the first beat
       that uses the new value, to its last beat; the frame before it is
       not affected
   * - a ``CONTROL`` write in horizontal blanking of an accepted frame
     - the frame goes on with the value it started with; the new value
       takes effect at the next accepted ``sen_sof`` beat
   * - a ``SWAP`` write in the blanking before a frame that is then dropped
       (``START_LATE``, or a line beat in ``VBLANK`` without ``sen_sof``)
     - the dropped frame gives no image beat and no record; the active
       ``SWAP`` keeps its value, and the pending value is copied at the
       next accepted ``sen_sof`` beat
   * - a ``SWAP`` write in the blanking of a dropped frame (state ``DROP``)
     - the write is decoded and goes to the pending copy, which the next
       accepted ``sen_sof`` beat takes
   * - a ``SWAP`` write while the state is ``SYNC``
     - the beat is ignored, as every beat in ``SYNC`` is, so the pending
       copy keeps its value
   * - a ``CONTROL`` write in the horizontal blanking before the last row of
       a frame
     - every beat of that frame, the last (``sen_eof``) beat included, uses
       the value the frame started with
   * - a ``SWAP`` write less than 64 cycles before ``sen_sof``
     - that frame is dropped with ``START_LATE`` (as for any write), and
       the next accepted frame takes the new value
   * - a frame aborted by a marker mismatch
     - it kept the value it started with; the active ``SWAP`` is not
       changed by the abort
   * - a readback of ``CONTROL`` after a write to it, before the next
       ``sen_sof``
     - the readback returns the written value, bit 26 included, though the
       frames in between still use the active value
   * - ``pix_rst_n`` low in the middle of a frame with ``SWAP`` set
     - the pending and active ``SWAP`` return to 0 with every other
       register; the frame is lost as for any pixel reset; after reset a
       readback of ``CONTROL`` returns ``0x03040000``, a write before the
       first ``sen_eol`` is ignored (state ``SYNC``), and frames are not
       exchanged until ``SWAP`` is written again
   * - ``af_rst_n`` low in the middle of a frame with ``SWAP`` set
     - ``SWAP`` and the image beats are not affected; records made while
       the autofocus domain is in reset are dropped as for any
       ``af_rst_n`` reset, and later records of the frame come from the
       exchanged values

Status bits
-----------

Each bit is set by its event and stays set until firmware writes 1 to it.
An event in the same cycle as the clearing write leaves the bit set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``START_LATE``
     - a frame is dropped because its ``sen_sof`` beat came less than 64
       cycles after the previous beat
   * - 1
     - ``GRID_HBLANK``
     - a grid load outside vertical blanking is dropped. The bit is set at
       the header, so a line beat that then cuts the load sets
       ``PACKET_ERR`` as well.
   * - 2
     - ``LINE_ERR``
     - ``sen_sol`` or ``sen_eol`` disagrees with the programmed width
   * - 3
     - ``FRAME_ERR``
     - ``sen_sof`` or ``sen_eof`` disagrees with the programmed height, a
       frame marker comes without its line marker, or a line starts in
       vertical blanking without ``sen_sof``
   * - 4
     - ``PACKET_ERR``
     - a reserved opcode, or a grid load cut by a line
   * - 5
     - ``ZONE_OVERRUN``
     - the zone drain of a frame is not finished at the next accepted
       ``sen_sof``, and its remaining zone records are lost
   * - 6
     - ``RB_DROP``
     - a readback request is dropped: held behind two waiting when the next
       one comes, made during a ready gap, or still waiting with the FIFO too
       full for its record when ``af_rec_ready`` falls after it (*Sources and
       priority*)
   * - 7
     - ``WINDOW_DROP``
     - a window record is dropped because the record FIFO is full
   * - 8
     - ``AF_RESET_DROP``
     - a record is dropped because the autofocus domain is in reset
   * - 9
     - ``FEND_DROP``
     - a frame-end record is dropped because the previous one still waits

``DROP_COUNT`` counts the records dropped for ``WINDOW_DROP``,
``AF_RESET_DROP`` and ``FEND_DROP``. A write to it clears it, and an increment in the same
cycle is lost.

Autofocus records
=================

Every record is a header word followed by one or two payload words. The
header gives the type in ``[31:28]`` and the number of payload words in
``[27:26]``.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Header ``[25:0]``
     - Payload word 1
     - Payload word 2
   * - 1
     - window
     - ``[24:16]`` ``wy``, ``[6:0]`` ``wx``
     - ``[31]`` edge, ``[29:24]`` disparity, ``[23:16]`` subpixel (both two's
       complement), ``[15:0]`` confidence
     - ``[16:0]`` minimum lane sum ``m``
   * - 2
     - zone
     - ``[7:0]`` zone ``z``
     - ``sum_left``
     - ``sum_right``
   * - 3
     - readback
     - ``[3:0]`` register address
     - register value
     -
   * - 4
     - frame end
     - ``[16]`` aborted, ``[15:0]`` frame number (``FRAME_COUNT`` after this
       frame's start)
     - ``[15:0]`` ``STATUS`` after the frame's last beat (for an aborted
       frame, the aborting beat). ``[31:16]`` window records dropped for
       ``WINDOW_DROP`` or ``AF_RESET_DROP`` from the cycle in which the
       previous frame-end record was taken (into the FIFO, or dropped in an
       autofocus reset) to the cycle in which this one is taken, saturating
       at 65,535. The span can include drops of later frames, so the count
       is not the frame's own.
     -

Bits not named are 0.

Order
-----

The records of one type leave in the order in which they were produced:
window records in raster order, zone records in zone order 0 to 191, readback
records in request order, and frame-end records in frame order. The order
between types is free, with two exceptions. The zone records of a frame
follow its last window record, and its frame-end record comes after all of
the frame's window and zone records, also when it has no zone records
because they are off or the frame was aborted.

The zone drain of a frame starts only when the frame is complete, its last
zone sum has been written and its last window record has been produced. A
frame that was aborted sends no zone record. A drain still running at the
next accepted ``sen_sof`` is abandoned with ``ZONE_OVERRUN``, and the
frame-end record is then sent at once.

Sources and priority
--------------------

The record FIFO holds 64 words. A record enters it whole or not at all. When
sources compete, a window record goes first, then a readback record, then a
frame-end record, then a zone record.

* A window record that does not fit is dropped and counted (``WINDOW_DROP``).
* Readback and frame-end records wait until they fit. One frame-end record
  can be offered to the FIFO and one more can be held behind it. If a
  further frame ends before the offered record is taken, the held record is
  dropped and counted (``FEND_DROP``), and the new one is held in its place.
  ``FEND_DROP`` counts as an event of the last beat of the frame whose end
  caused the drop.
* A zone record is moved only while at least 8 words are free, so that one
  window record and one readback record still fit behind it. The drain never
  starves them.

With ``af_rec_ready`` high the autofocus side takes a word every ``af_clk``
cycle, faster than window and readback records come, and only a zone drain
fills the FIFO, up to 8 words short of its depth. A window record takes 3
words, and at most one is made every 32 ``pix_clk`` cycles (29.1 ns). A
readback record takes 2 words, and requests 8 cycles apart bring one every
7.3 ns.

The pixel side registers ``af_rec_ready`` on ``af_clk`` and takes it through
a two-flop synchronizer, so it sees a change up to one ``af_clk`` cycle and
two ``pix_clk`` cycles late (5 ``pix_clk`` cycles at the rated frequencies).

A readback request waits in a queue of two places. A request that finds
both taken is held ahead of the queue and enters it when a place frees; if
the next request comes first, the held request is dropped with ``RB_DROP``
and the new one is held in its place. A request's first 7 cycles are the
cycle of its beat and the 6 after it, or for a held request the cycle in
which it enters the queue and the 6 after it. A held request counts as
having seen ``af_rec_ready`` high in them if the pixel side saw it high
while the request was held. A readback record enters the FIFO while the
pixel side sees ``af_rec_ready`` high, when its request has seen it high in
its first 7 cycles, or while the FIFO holds at most 2 words. Otherwise the
request waits, and so do the frame-end and zone records behind it.

A waiting request leaves the queue without a record, with ``RB_DROP``, in
two cases:

* It has seen ``af_rec_ready`` low in each of its first 7 cycles: it was
  made during a ready gap.
* It has seen ``af_rec_ready`` high in its first 7 cycles, and after them
  the pixel side sees ``af_rec_ready`` low while the FIFO holds more than
  62 words, too many for its record. Since the pixel side sees a change at
  most 5 cycles late, ``af_rec_ready`` then fell after the request's beat,
  and the request still waited when the pixel side saw the fall.

Of two such requests the later one goes first, and the earlier one once it
waits alone, in the next cycle without a new request or a grant. A request
made during a ready gap is dropped 7 cycles after it enters the queue, so
a ``STATUS`` readback requested 10 or more cycles after a request that was
not held shows its drop. The other drops come later, once the pixel side
sees the fall or when the next request comes.

A request made while ``af_rec_ready`` is high sees it high within its first
7 cycles. So does a request made in the cycles after ``af_rec_ready``
falls, before the pixel side sees the fall. Such a request enters the FIFO
at the arbiter's next grant once its two words fit, whether or not the
pixel side still sees ``af_rec_ready`` high. It waits only for a window
record, for the request ahead of it and for room, and not through a ready
gap: after its first 7 cycles it is dropped as soon as the pixel side sees
``af_rec_ready`` low with the FIFO too full for its record and no request
behind it waits. A request made during a ready gap leaves the queue 7
cycles after entering it unless it sees the rise in that time or enters
the FIFO, so requests 8 cycles apart leave at most one such request
waiting at the rise, made in the last cycles of the gap.

A request made after ``af_rec_ready`` rises, with ``af_rec_ready`` high
from then on, can still find two requests waiting where the FIFO was full
at the rise: one made in the last cycles of the gap, and one made before
the gap that the gap was too short to drop, or a second one made after the
rise. It is then held, and it enters the queue at the first grant after
the rise, which comes before the next request 8 cycles later if the
autofocus side frees two words within 16 ``pix_clk`` cycles of the rise.
After the rise the autofocus side first sends the rest of the record on
its port and moves the next record into its stage, and then frees a FIFO
word every ``af_clk`` cycle. At the rated frequencies it freed them within
13 cycles in every case measured (verification plan, *Release 1.3 bench*),
though no bound is proven. Requests at least 8 cycles apart made after
``af_rec_ready`` rises, with ``af_rec_ready`` high from then on, are
therefore never dropped, whatever earlier gaps and highs left in the FIFO
and the queue. A request made while ``af_rec_ready`` is high is dropped
only where ``af_rec_ready`` falls after its beat: because it still waits
when the pixel side sees the fall, with the FIFO too full for its record,
or because it is still held when the next request comes. Short highs can
bring more than the autofocus side takes: with ``af_rec_ready`` high one
``af_clk`` cycle in three, it takes a word every 7.5 ns while requests 8
cycles apart bring two, so no FIFO of this kind keeps every request made in
such highs.

While ``af_rec_ready`` is low, window records fill the FIFO. The readback
records in it are those that entered before the pixel side saw
``af_rec_ready`` fall, at most three whose requests waited or were held
then, and at most two that entered while the FIFO held at most 2 words. Frame-end and zone
records come only after their frame's window records. Without readback records the FIFO takes 21 window records,
which cover 21 window periods less the crossing delay (about 600 ns).
Readback requests come only in blanking, and a phase row makes its first
window record more than 120 cycles after its first beat, so readback
records in the FIFO are followed by at least that long without a window
record. A ready gap of up to 580 ns therefore loses nothing, and a longer
one can drop window records.

The autofocus side holds up to two whole records beyond the FIFO, the one on
the port and the next one in a stage behind it. It moves each record whole
from the FIFO into the stage before ``af_rec_valid`` rises for its header,
and then sends the words back to back as ``af_rec_ready`` allows. The pixel
side tells the autofocus side how many whole records the FIFO holds by a
Gray-coded record count that steps by one for each record, so that a
crossing never sees part of a record.

Release 1.2's netlist
---------------------

Release 1.2's netlist (design ``dpfe``) differs from release 1.3's in three
points of the record output, all mended in release 1.3:

* A readback record enters the FIFO whenever its two words fit, also while
  ``af_rec_ready`` is low, so readbacks requested in a ready gap take the
  room of the gap's window records. 16 readbacks 8 cycles apart in a 560 ns
  gap cost one window record.
* Requests made during a ready gap wait until they enter the FIFO. Where
  their records have filled the FIFO, two of them still wait when
  ``af_rec_ready`` rises, and a request made in the first cycles after the
  rise, before the pixel side sees the FIFO move again, is dropped with
  ``RB_DROP``.
* ``ZONE_OVERRUN`` is also set when the last zone record of a drain is taken
  in the cycle of the next accepted ``sen_sof``, though no zone record is
  lost.

Resets
======

Each reset input is taken through a two-stage synchronizer in each clock
domain that uses it, for assertion and release alike. The logic behind a
port enters reset on a clock edge of its own domain, so a valid output falls
cleanly on a clock edge and never in the setup window of the neighbour. A
reset must be held low for at least 100 ns so that both domains see it.

Cycles are counted on ``pix_clk``, and the rising edge that ends cycle
``n`` samples the values of cycle ``n``. If ``pix_rst_n`` is low in cycle
``n``, every pixel-domain register takes its reset value at the edges that
end cycles ``n + 2`` onwards, for as long as the low level is seen. The last
image beat is therefore the one from the line beat of cycle ``n - 5``, and
line beats from cycle ``n - 4`` on give none. The beat of cycle ``n`` is the
last one taken, so a grid load whose last beat comes in cycle ``n + 1`` or
later is not written. When ``pix_rst_n`` is high again from cycle ``m``,
registers leave reset at the edge that ends cycle ``m + 2``, and the beat of
cycle ``m + 2`` is the first one taken. No port accepts or completes a
transfer while the logic behind it is in reset.
The autofocus domain behaves the same on ``af_rst_n`` and ``af_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pixel side
     - Autofocus side
   * - ``pix_rst_n`` alone
     - every register to its reset value, the state to ``SYNC``, no image
       beats, the record FIFO flushed, records being made are lost. The grid
       RAM keeps its contents.
     - the FIFO read side is flushed. The record on the port and the one in
       the stage are both sent whole, and no later record is started until
       the pixel side has left reset.
   * - ``af_rst_n`` alone
     - the FIFO write side is flushed. Every record made while the
       autofocus domain is in reset, as seen on the pixel side, is dropped
       and counted with ``AF_RESET_DROP``, including one that was being
       written. Image beats are unaffected.
     - ``af_rec_valid`` falls on the edge that starts the reset, and the
       port, the stage and the FIFO read side are cleared. The record on
       the port at that moment is cut.

After a pixel reset, nothing is decoded until the first ``sen_eol`` (state
``SYNC``). The frame in progress is dropped, and a frame whose ``sen_sof``
comes less than 64 cycles after the beat that ended ``SYNC`` is dropped with
``START_LATE``.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two writes to one register before the next ``sen_sof``
     - the later one takes effect
   * - a write, then a readback of the same register
     - the readback returns the written value
   * - a ``STATUS`` clear and an event on the same bit in one cycle
     - the bit stays set
   * - a ``DROP_COUNT`` write and a drop in one cycle
     - the count becomes 0
   * - a grid load while the gain unit primes row 0 from the grid
     - the load is written first and priming starts again, so row 0 uses
       the new word
   * - a register write or grid load less than 64 cycles before
       ``sen_sof``
     - the frame is dropped with ``START_LATE``
   * - several record sources ready in one cycle
     - the priority above decides, and the order between types is free
   * - a readback request while two wait
     - the request is held and enters the queue when a place frees; it is
       dropped with ``RB_DROP`` if the next request comes first
   * - a readback request made in a ready gap, with more than 2 words in the
       FIFO
     - the request is dropped with ``RB_DROP`` 7 cycles after it enters the
       queue, unless the pixel side sees ``af_rec_ready`` high by then
   * - a waiting readback request that saw ``af_rec_ready`` high, when the
       pixel side sees it low with more than 62 words in the FIFO
     - the request is dropped with ``RB_DROP`` once its first 7 cycles are
       over, the later of two first
   * - a zone drain still running at the next accepted ``sen_sof``
     - the drain is abandoned with ``ZONE_OVERRUN``
   * - the last zone record of a drain taken into the FIFO in the cycle of
       the next accepted ``sen_sof``
     - the drain is finished, and ``ZONE_OVERRUN`` is not set
   * - a frame ends while its predecessor's frame-end record still waits
     - the waiting record is dropped with ``FEND_DROP``
   * - drops from two sources in one cycle
     - ``DROP_COUNT`` adds both
