=================
DPFE verification
=================

The block is verified against a bit-exact reference model written in Python
from the interface specification. The model turns a test description into a
cycle-by-cycle stimulus and the expected image beats and records. A
self-checking SystemVerilog testbench, written from the specification and
not from the RTL, drives the stimulus into ``dpfe`` and compares every image
beat, marker and record word with the model's.

Test vectors
============

Each test has a folder ``tests/cases/NAME/`` made by ``make vectors`` from
``model/``. The files are generated and committed with their generator. Every
file holds one 64-bit word per line in hexadecimal (16 digits), and its last
line is the end marker ``FFFFFFFFFFFFFFFF``.

``stim.hex`` holds commands. The cycle count starts at 0 with the first
command.

.. list-table::
   :header-rows: 1

   * - ``[63:60]``
     - Command
     - Fields
     - Cycles
   * - 1
     - beat
     - ``[39:0]`` ``sen_data``, ``[40]`` ``sen_sol``, ``[41]`` ``sen_eol``,
       ``[42]`` ``sen_sof``, ``[43]`` ``sen_eof``, with ``sen_valid`` high
     - 1
   * - 2
     - idle
     - ``[31:0]`` number of cycles with ``sen_valid`` low
     - N
   * - 3
     - pixel reset level
     - ``[0]`` the level of ``pix_rst_n`` from the next cycle on
     - 0
   * - 4
     - autofocus reset level
     - ``[0]`` the level of ``af_rst_n`` from the next cycle on, applied
       at that time without regard to ``af_clk``
     - 0
   * - 5
     - ready level
     - ``[0]`` the level of ``af_rec_ready`` from the next ``af_clk`` edge on
     - 0

The bench drives a command's values just after the rising edge of
``pix_clk`` that ends the previous cycle, so they are sampled at the edge that
ends their own cycle. A level command takes effect from the cycle of the next
beat or idle command. Before the first command ``pix_rst_n``, ``af_rst_n``
and ``af_rec_ready`` are low. In idle cycles ``sen_valid`` is low and the
other inputs keep the last beat's values. After the last command the bench keeps ``sen_valid``
low and runs until every expected output has arrived or a watchdog expires.

``img.hex`` holds the expected image beats in order: ``[63:32]`` the cycle
of the line beat that gives it, ``[27:24]`` the markers (``[24]`` sol,
``[25]`` eol, ``[26]`` sof, ``[27]`` eof) and ``[23:0]`` ``img_data``.

``rec.hex`` holds the expected record words in ``[31:0]``, records whole, in
the order in which the model produces them, which keeps each type's own
order and tells which frame each record belongs to. The bench splits both streams by
record type and compares each type separately, so the order between types
is not checked, apart from the two rules of the interface specification.

``info.txt`` says in words what the test does, and which checks allow for
drops. In a run that allows drops the fields that depend on them (the
frame-end record's dropped-window count, ``STATUS`` bits 6 to 9 and
``DROP_COUNT``) are checked against the records actually missing instead of
the model's values.

Checks in every run
===================

* Every image beat equals the next expected one, data and markers.
* The latency of every image beat, from the cycle of its line beat to the
  cycle in which it is on the port, is exactly 7 in the whole run. The run prints ``FIGURE latency_cycles N``.
* No image beat and no record word is transferred while the logic behind its
  port is in reset, and ``af_rec_data`` is stable while ``af_rec_valid`` waits.
* ``img_valid`` and ``af_rec_valid`` change only at a rising edge of their
  own clock, never when a reset input changes between edges.
* Every received record is whole and equals an expected record of its type,
  in that type's order. A record is missing only where the test allows drops,
  and the missing window records then equal what ``DROP_COUNT`` and the
  frame-end records report.
* The zone records of a frame come after its last window record, and its
  frame-end record after its last zone record.
* The run ends with every expected image beat and record received, then
  prints ``BENCH PASS`` as its last line. Any mismatch prints ``BENCH FAIL``
  with the cycle and both values.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Review cases
   * - ``workload``
     - two full-rate frames 8,192 wide and 32 rows tall, minimum blanking,
       ``af_rec_ready`` high. Prints ``FIGURE photosites_per_cycle`` and
       gives the activity for power.
     -
   * - ``pix_reset``
     - pixel reset in mid-row with pixel data shaped like a register write,
       readback afterwards, ``sen_sof`` at 1 and at 64 cycles after the
       first end marker, and a beat in the first cycle after release
     - R5, R6, R7
   * - ``af_reset``
     - autofocus reset with records in flight and again during a zone drain,
       and a record in the first cycle after release
     - R2, R7
   * - ``packets``
     - register writes, grid loads in vertical and horizontal blanking,
       readbacks, a write 10 cycles before ``sen_sof``, reserved opcodes and
       a grid load cut by a line
     - R1
   * - ``new_set``
     - a wide frame, then a 320 by 240 frame with new geometry, centers,
       coefficients and grid written in the blanking between, row 0
       compared with the model
     - R1
   * - ``geometry``
     - 320 by 240, a width that is not a multiple of 64, and 8,192 wide
     - R3
   * - ``extremes``
     - black above the raw value, the largest gains, a minimum at the first
       and at the last lane, and a flat lane cost
     -
   * - ``ready_gap``
     - ``af_rec_ready`` low long enough to drop window records, which are
       counted, then high with readbacks during the zone drain. A later
       wait holds a frame-end record while two frames end, so the held
       record of the first is dropped (``FEND_DROP``). In a third wait the
       held record is sent at once because the next frame has started
     - R4
   * - ``markers``
     - marker errors against the programmed geometry
     -
   * - ``readback_queue``
     - readback requests while two are waiting and the FIFO is full
     -
   * - ``zone_tail``
     - a frame whose height is not a multiple of 16, so that its bottom
       zones are written after the last window record
     -
   * - ``record_enables``
     - the window and zone record switches changed between frames, and an
       aborted last frame whose frame-end record comes with no later
       ``sen_sof``
     -

Runs that allow records to be missing are ``pix_reset`` (records in the
FIFO at the reset), ``af_reset``, ``ready_gap`` and ``readback_queue``. The
others allow no drop.

Mutants and coverage
====================

``signoff`` draws mutants from the RTL and requires the runs to catch 26 of
30 over all modules and 14 of 20 in control logic. Coverage must reach 90%
of lines and branches. Both run in CI. The latest figures are in the README.

Each surviving mutant was traced to the behaviour it changes. The table
gives the reason that no run catches it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - a low bit of a coefficient partial product in a gain lane
     - the low bits of the product are truncated before use and carry
       nothing into the bits kept
   * - ``pending_final`` stuck at 1 in the correlation unit
     - only a short last block of a row can be pending, and that block is
       always the row's last
   * - the update term of the statistics unit's busy signal
     - it only holds the statistics clock gate open, and the RAM and its
       read flop are behind the same gate, so the unit keeps its state
   * - the statistics clock gate held on
     - it changes power only
   * - the reset of a register that loads every cycle from a reset
       register
     - a reset lasts at least 100 ns, so the register is reset in any case
   * - a ``fend_valid`` term in the zone grant
     - no run offers a zone and a frame-end record in the same cycle. The
       order rules should exclude it, but that was not proved, so this
       survivor stays listed as a weakness of the runs

Release 1.3 bench
=================

The bench of release 1.3 (``dpfe_swap``) is release 1.2's, changed by the
patches in ``eco/`` like the RTL and the model, and runs on the patched copy
of the sources under ``build/eco/src`` (``make eco-bench``). Its vectors
are made by the patched generator (``make eco-vectors``), which models either
netlist (``--design dpfe`` or ``dpfe_swap``). A run may hold several cases
with ``+then=NAME``: each case starts from its own reset, and the bench
clears every checking state between cases. Release 1.2's twelve runs keep
their names and their cases, with ``SWAP`` clear, and four of them go on
with a case that sets it. Seven more go on with cases of the record output,
which release 1.3 also changes. The bench holds at most twelve runs, so a
new case follows a short run of release 1.2 rather than standing alone. Every ``SWAP`` case gives left and right different
values in every photosite and the right side its own radial coefficients, so
that the exchange shows in the image as well as in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Case added
     - What the case does
     - Review cases
   * - ``workload``
     - ``swap_workload``
     - an exchanged 8,192 by 32 frame at full rate. The run prints the
       lower throughput and the latency of both cases.
     -
   * - ``pix_reset``
     - ``swap_pix_reset``
     - pixel reset in the middle of an exchanged frame, an end marker as the
       first beat after release and a ``CONTROL`` readback in the next cycle
       (``0x03040000``), a frame with every other register written again,
       not exchanged, then the same frame after a ``SWAP`` write
     - E9
   * - ``af_reset``
     - ``swap_af_reset``
     - autofocus reset while window records of an exchanged frame are made,
       readbacks from 2 cycles after release, then a second exchanged frame
     -
   * - ``packets``
     - ``swap_frames``
     - ``SWAP`` set on the first beat after a frame, cleared in the
       horizontal blanking before the last row (the ``sen_eof`` beat stays
       exchanged) and taken by the next frame with no write between; a
       write 10 cycles before ``sen_sof`` (``START_LATE``); a write before a
       line without ``sen_sof`` (``FRAME_ERR``); an aborted exchanged frame
       whose next ``sen_sof`` comes in ``DROP`` after a write there.
       ``CONTROL`` is read back after every write.
     - E4, E10
   * - ``readback_queue``
     - ``readback_gap``
     - four 2,048 by 32 frames, window records on and zone records off.
       In the blanking before row 31, the last phase row of band 1,
       readback requests come 8 cycles apart, one per register in turn,
       and ``af_rec_ready`` is low from the cycle after row 30's last beat:
       16, 18 and 30 requests with a 560 ns gap (616 cycles), then 16
       requests with a 580 ns gap (638 cycles). Readback records of the
       requests in the gap may be missing
       (``+missing_readback_gap=gap-readback``), window records may not,
       and ``DROP_COUNT`` must read 0.
     -
   * - ``readback_queue``
     - ``readback_after_gap``
     - two 2,048 by 48 frames, window records on. ``af_rec_ready`` is low
       through row 31, so its window records fill the FIFO and 14 are
       dropped. It rises in the first cycle of the blanking, where 16 and
       then 30 requests follow 8 cycles apart while the row's last window
       records are made. Window records may be missing and must be counted
       (``+missing_readback_after_gap=window``), readback records may not.
     -
   * - ``zone_tail``
     - ``zone_race``
     - 82 frames of 64 by 16, zone records on and window records off, each
       ``sen_sof`` 4,097 cycles after the previous ``sen_eof``.
       ``af_rec_ready`` is low from the start of each frame's last row and
       rises 1,370 to 1,450 cycles before the next ``sen_sof``, one cycle
       more for each frame, so that the drain is cut, ends in the cycle of
       the ``sen_sof``, or ends before it. ``STATUS`` is read back and
       cleared in the third horizontal blanking of every frame, and
       ``ZONE_OVERRUN`` is judged from the missing zone records
       (``+missing_zone_race=overrun``).
     -
   * - ``zone_tail``
     - ``readback_drain``
     - two 2,048 by 32 frames with both record types on and
       ``af_rec_ready`` high. In each vertical blanking 96 requests come 8
       cycles apart while the zone drain holds the FIFO at its 8 free
       words. No record may be lost.
     -
   * - ``markers``, ``record_enables``, ``af_reset``
     - ``readback_train``
     - no frame. Three trains of 140 requests 8 cycles apart, every
       register in turn, with ``af_rec_ready`` high throughout, so that the
       FIFO holds readback records alone. The trains start 2,070 cycles
       apart, which together meet every ``af_clk`` phase within 8 ps. The
       three runs give ``af_clk`` periods of 2.5, 2.48 and 2.51 ns
       (``+af_period_ns_readback_train``). No readback record may be
       missing, and no ``STATUS`` readback may show ``RB_DROP``.
     -
   * - ``extremes``
     - ``readback_gaps``
     - no frame. 127 trains of requests 8 cycles apart, each through one
       ready gap of ``G`` cycles: 8 requests with ``af_rec_ready`` high,
       the gap, and 40 requests after the rise. ``G`` runs from 8 to 876
       in steps of 7 and takes 440 and 880 as well, so that the rise meets
       every phase of the request grid. The fall moves one cycle against
       the grid every 8 trains. Each request reads one of the twelve
       configuration registers after a write gives it a value of its own.
       After each train the FIFO empties, and ``STATUS`` is read back and
       cleared. Only records of requests in the gap may be missing
       (``gap-readback``).
     -
   * - ``new_set``
     - ``readback_full_gap``
     - two 2,048 by 160 frames, window records on. ``af_rec_ready`` is low
       through the last row of bands 1 to 8, whose window records fill the
       FIFO. It rises 16 to 2,515 cycles after the row's last beat, chosen
       so that the 16 rises step over the ``af_clk`` period in 156 ps
       steps. 16 requests 8 cycles apart follow, the first 1 to 8 cycles
       before the rise. Window records may be missing and must be counted,
       and only the first request of each blanking may lose its record
       (``window,gap-readback``).
     -
   * - ``ready_gap``
     - ``readback_band_end``
     - six 512 by 256 frames, window records on, zone records off. In the
       horizontal blanking after the last row of bands 1 to 15, 14
       requests come 8 cycles apart from the 7th cycle after the row's
       last beat, while the row's last two window records enter the FIFO,
       about 23 and 55 cycles after that beat. ``af_rec_ready`` falls 18
       to 26 cycles and rises 48 to 56 cycles after it, so that the fall
       steps across the first window record and the rise across the
       second. The 90 gaps take all 81 pairs of fall and rise, 9 of them
       twice. No window record may be missing, and only records of
       requests made in the gaps (``gap-readback``).
     -
   * - ``geometry``
     - ``readback_double_gap``
     - four 2,048 by 64 frames, window records on, zone records off.
       ``af_rec_ready`` falls 776 cycles before the last beat of rows 31
       and 47, so that the row's window records fill the FIFO and later
       ones are dropped, is high from cycle 63 to 76 after that beat, low
       from 77 to 136 and high from 137 on. In that blanking a write of a
       configuration register and its readback alternate, the readbacks 8
       cycles apart from cycle 7. The bench changes ``af_rec_ready`` on
       ``af_clk`` edges (``+ready_af_readback_double_gap``). Window records
       may be missing and must be counted (``window,gap-readback``).
     - E17
   * - ``geometry``
     - ``readback_short_highs``
     - two 2,048 by 256 frames with the same first gap after each band's
       last row from row 31 on, and the same writes and readbacks.
       ``af_rec_ready`` rises and falls again before it stays high. First
       frame: 14 double gaps, a high of 1 to 60 cycles from cycle 63 and a
       second gap of 4 to 140 cycles; second frame: 14 trains from cycle 40
       to 80 of 1 to 6 lows, every high and low 1 to 12 cycles; both drawn
       from seeded generators (``window,gap-readback``).
     - E17

A case may lose records of the types that ``+missing_NAME=TYPES`` names
for case ``NAME``, a comma list of ``window``, ``zone``, ``readback``,
``gap-readback``, ``frame-end`` and ``overrun``. The option is given per case because a run
holds several, and release 1.2's cases keep the allowances that their names
give them. With ``overrun`` zone records may be missing, and the bench
compares ``ZONE_OVERRUN`` in every ``STATUS`` readback with the zone
records listed in ``rec.hex`` between that readback and the ``STATUS``
readback before it. The bit must be set exactly when one of them is
missing. The case fails if no write clears the bit between two ``STATUS``
readback requests, if a ``STATUS`` readback is missing, or if a zone record
is missing after the last one. The model cannot tell on which side of the
next ``sen_sof`` a drain in ``zone_race`` ends, so it lists every zone record
of those frames, leaves ``ZONE_OVERRUN`` clear, and names them under
``open-drains`` in ``info.txt``. Any other run still refuses such a
stimulus.

With ``gap-readback`` a readback record may be missing only where
``af_rec_ready`` was low at its request, or where it falls after the
request and before the later readback record whose arrival shows the
loss. The bench decodes every readback request from ``stim.hex`` with its
cycle, the ``af_rec_ready`` level that it drives in that cycle and the
first cycle after it in which it drives the level low, and pairs the i-th
request with the i-th readback record of ``rec.hex``. The generator checks that pairing for
these cases, and the bench fails if the counts or addresses differ. A
request in the cycle in which ``af_rec_ready`` rises counts as made while
it is high. A failure names the request's cycle, its register, the ready
level and the cycle since which it has held:

.. code-block:: text

   BENCH FAIL cycle 247665 (225377.877 ns): readback request of cycle 247470 (register 5,
   af_rec_ready high since cycle 247460, 10 cycles before it) returned no record, and
   af_rec_ready did not fall after it, expected 34000005 0000019c (rec.hex line 2032)

(``readback_short_highs`` on the form of the record mend before review
finding E17.)

Where a received record equals both a request in a gap and a later request
made with ``af_rec_ready`` high, with only gap requests between, the bench
gives it to the later one, provided that request came before the record.
The case also compares ``RB_DROP`` in every ``STATUS`` readback that
arrives with the readback records requested since the last write that
clears the bit. A request made during a ready gap is dropped after it has
waited, and the interface specification promises its drop only to a
``STATUS`` readback requested 10 or more cycles later. The bit must
therefore be set when a record is missing whose request came at least 10
cycles before the ``STATUS`` request, and may be set only when a record is
missing whose request came after the clear less 10 cycles. Missing records
that no later ``STATUS`` readback can show are counted in the log and not
judged. With a window of 8 cycles the check failed ``readback_full_gap``
on the mended RTL (``STATUS readback of cycle 145759 ... reads 00000080
with RB_DROP clear, but the readback request of cycle 145751 ... returned
no record``). With RB_DROP never set it fails ``readback_gap``, and with
the bit always set ``readback_full_gap``, on copies of the RTL changed
for that purpose alone.

``+af_period_ns_NAME=P`` runs case ``NAME`` with an ``af_clk`` period of
``P`` ns from its own reset, and the other cases of the run at 2.5 ns.
``+ready_af_NAME`` makes case ``NAME`` change ``af_rec_ready`` on the
``af_clk`` edge after the ``pix_clk`` cycle that the stimulus names, rather
than on that cycle's ``pix_clk`` edge, so that the pixel side sees every
change a whole ``af_clk`` cycle and two ``pix_clk`` cycles late. A request
in the first 3 cycles after a named rise then counts as made with
``af_rec_ready`` low, since the port may not have risen yet.

``readback_gap`` and ``zone_race`` show the two defects of the record output
that release 1.3 mends. ``readback_after_gap`` and ``readback_drain`` hold
the mend to what it must keep: requests 8 cycles apart are never dropped
while ``af_rec_ready`` is high, right after a gap that filled the FIFO or
behind a zone drain held back by the 8 free words. ``readback_train``,
``readback_gaps`` and ``readback_full_gap`` hold the same promise in
vertical blanking with no frame, through single gaps of every length, and
when the rise meets a FIFO full of window records. ``readback_band_end``
holds it where a window record holds the arbiter at the fall and another
at the rise. Release 1.2's record
output fails ``readback_gaps`` right after the rise of every gap from 260
cycles on. An earlier form of the mend, which took a read pointer that
stood still as a stopped autofocus side, failed ``readback_train`` at each
period (at 2.5 ns ``BENCH FAIL cycle 758: readback request of cycle 719
(register 2, af_rec_ready high since cycle 0, 719 cycles before it)
returned no record``) and ``readback_gaps`` from the gap of 15 cycles on. The table gives the
bench of the patched sources with the record mend left out (``eco/record.patch``
removed from a clone, ``signoff run signoff/dpfe_swap.toml --only
design,bench``) and with it (``make eco-bench``).

.. list-table::
   :header-rows: 1

   * - Case
     - Without the record mend
     - With the record mend
   * - ``readback_gap``
     - ``BENCH FAIL cycle 74689: expected window record 1800000a 03fb5385
       00000622 (rec.hex line 200) missing``. With window records allowed
       to be missing, the frames lose 0, 2, 7 and 1 window records.
     - passes. All 124 window records arrive, 64 of the 92 readback
       records are missing, all of requests made in the gaps, and
       ``RB_DROP`` of 12 ``STATUS`` readbacks matches them, 8 set and 4
       clear.
   * - ``zone_race``
     - ``BENCH FAIL cycle 457471: STATUS readback (rec.hex line 23201)
       reads 00000020 with ZONE_OVERRUN set, but every zone record listed
       since rec.hex line 22621 arrived``. This is the frame whose
       ``af_rec_ready`` rose 1,409 cycles before the ``sen_sof``.
     - passes. ``ZONE_OVERRUN of 83 STATUS readbacks matches the missing
       zone records, 40 set and 43 clear``, with 122 zone records missing.
   * - ``readback_after_gap``
     - passes, 14 window records missing and counted, no readback missing
     - the same
   * - ``readback_drain``
     - passes, nothing missing
     - the same
   * - ``readback_train``
     - passes at 2.5, 2.48 and 2.51 ns, all 422 readback records, and
       ``RB_DROP`` clear in all 28 ``STATUS`` readbacks
     - the same
   * - ``readback_gaps``
     - ``BENCH FAIL cycle 34313: readback request of cycle 34119 (register
       8, af_rec_ready high since cycle 34111, 8 cycles before it) returned
       no record``, in the gap of 260 cycles. Run with ``readback`` in
       place of ``gap-readback``, 84 of the 127 gaps lose a request made
       0 to 9 cycles after the rise, every gap from 260 cycles on, 440 and
       880 included. For 440 and 880 alone it is the request in the cycle
       of the rise.
     - passes. 6,855 of 13,404 readback records are missing, all of
       requests made in the gaps, and ``RB_DROP`` of 127 ``STATUS``
       readbacks matches them, 126 set and 1 clear.
   * - ``readback_full_gap``
     - passes, 128 window records missing and counted, no readback
       record missing
     - passes. 128 window records missing and counted, 4 of 260 readback
       records missing, all of requests made before the rise, and
       ``RB_DROP`` of 18 ``STATUS`` readbacks matches them, 11 set and 7
       clear.

``readback_band_end`` was also run on the form of the mend in which a
readback record entered during a gap only while the FIFO held at most 2
words, whatever its request had seen. A request kept at the fall then
waited through the gap behind the row's window record, and with a request
from the gap's last cycles the queue was full at the rise. The table gives
runs of the bench binary that ``signoff`` builds, made by hand with its
command line and ``+af_period_ns_readback_band_end``, on both forms; the
bench itself runs the case at 2.5 ns.

.. list-table::
   :header-rows: 1

   * - ``af_clk`` period
     - Earlier form of the mend
     - Mend
   * - 2.48 ns
     - passes
     - passes
   * - 2.49 ns
     - ``BENCH FAIL cycle 460686: readback request of cycle 460644
       (register 6, af_rec_ready high since cycle 460640, 4 cycles before
       it) returned no record``
     - passes
   * - 2.5 ns
     - ``BENCH FAIL cycle 328580: readback request of cycle 328538
       (register 6, af_rec_ready high since cycle 328535, 3 cycles before
       it) returned no record``
     - passes. All 630 window records arrive, 269 of 1,272 readback
       records are missing, all of requests made in the gaps, and
       ``RB_DROP`` of 96 ``STATUS`` readbacks matches them, 95 set and 1
       clear.
   * - 2.51 ns
     - passes
     - passes

The earlier form passes at two of the four periods, so the case depends
on the phase at which the gaps meet ``af_clk``. A wider sweep with
stimuli that are not committed, 640 gaps with every fall from 14 to 33
cycles and every rise from 40 to 71 cycles after the row's last beat over
44 frames, failed on the earlier form in two of four parts at 2.5 ns and
passed on the mend in all four at 2.5 and 2.51 ns.

``readback_double_gap`` and ``readback_short_highs`` hold the promise
after gaps that fill the FIFO (review finding E17). On the patched sources
with the form of ``eco/record.patch`` before the stale-request rule and the
hold (that of run E11), run by hand with the bench binary,
``readback_double_gap`` fails at the first band end:

.. code-block:: text

   BENCH FAIL cycle 36399 (33125.377 ns): readback request of cycle 36202 (register 7,
   af_rec_ready high since cycle 36196, 6 cycles before it) returned no record, and
   af_rec_ready did not fall after it, expected 34000007 00000012 (rec.hex line 128)

This is the request of cycle 143 after the row's last beat, 6 cycles after
the rise of cycle 137. With ``af_rec_ready`` changed on ``pix_clk`` edges
the same input passed on that form, over 4 band ends at each ``af_clk``
period of 2.45, 2.47, 2.48, 2.49, 2.5, 2.51, 2.52 and 2.55 ns and over 24
at 2.49, 2.5 and 2.51 ns. In the traces read, the pixel side then saw the
changes 2 to 4 cycles late rather than the 5 of the reported input, and the
request of cycle 79 saw ``af_rec_ready`` low. ``readback_short_highs`` fails that form with the
line quoted above, at a request 10 cycles after the rise behind the gap's
last request and one made at the rise, in a full FIFO. It also fails each
half of the mend: the stale-request rule alone at the same request, and the
hold alone at cycle 498,220 (``readback request of cycle 498018 ...
af_rec_ready high since cycle 498016``); ``readback_double_gap`` passes on
both halves. With the mend both pass. ``readback_double_gap`` loses 32 of
372 window records, counted, and 112 of 268 readback records;
``readback_short_highs`` loses 112 of 930 window records, counted, and 334
of 1,014 readback records. In the two together 7 of the missing readback
records are of requests made with ``af_rec_ready`` high after which it
fell, and ``RB_DROP`` of 12 ``STATUS`` readbacks matches them, all set. The
run of ``geometry`` with both simulates for about 6 s. The draws of
``readback_short_highs`` were chosen, among those of the sweeps below, as
ones that fail these forms; no case fails without ``held_high``, which
rests on the reading of the rule alone.

The case's draws come from wider sweeps with stimuli that are not
committed, run by hand with the bench binary on the patched sources: 40
seeds each of three kinds of 42 trains (three 2,048 by 256 frames per
seed), the double gaps and short trains above and trains of 1 to 4 lows
of 1 to 30 cycles from cycle 63, at 2.5 ns. The form before the mend
failed 7 of 18 double-gap seeds and 4 of 5 seeds of the third kind. With
the stale-request rule alone one double-gap seed of 18 failed: a request
10 cycles after the rise found the gap's last request and one made at the
rise waiting in a full FIFO. With the hold alone 8 of 14 seeds of short
trains failed. The mend passed all 120 runs. The same runs measured the
time from each rise of ``af_rec_ready`` that meets more than 62 words in
the FIFO to the first cycle in which the pixel side counts at most 62:
8,360 rises, at most 13 cycles. The interface specification's promise for
requests after a rise needs at most 16; the bound is measured, not proven.

Note that the first frame of ``readback_gap``, which has the 16 requests and
the 560 ns gap, loses no window record even without the mend at this
bench's clock phase. A window record is lost from a gap of 618 cycles
(562 ns) on, so that frame passes by a few cycles, and the 580 ns frame
covers it. The first four record output cases add about 5 s of simulation.
Of the later three, ``readback_train`` takes about 0.1 s at each period,
``readback_gaps`` about 1.1 s and ``readback_full_gap`` about 3.2 s, so
the longest run, ``new_set`` with ``readback_full_gap``, takes about 4 s.
``readback_band_end`` takes about 3 s, and its run with ``ready_gap``
about 5 s, the longest run of the bench. The twelve runs simulate for
about 25 s together (the sum of the runs' wall times, measured by hand
with the bench binary on the patched sources), and ``make eco-bench``
passed in 29 s on 6 jobs beside a layout run.

The longest ready gap that loses no window record with the mend was also
measured with stimuli that are not committed, on the patched RTL: a 2,048 by
32 frame, two to six readback requests 16 to 19 cycles before
``af_rec_ready`` falls (so that the port and stage hold records), four more
just after the fall, and row 31 starting 9 cycles after it. Over 4 such
arrangements and 6 clock phases, window records are lost from a gap of 743
cycles (675 ns) on, against 849 cycles with no readback request. A gap that
starts in the middle of row 31, with requests in the blanking that follows,
was not measured. These are the figures behind the 580 ns of the interface
specification, *Sources and priority*.

``make eco-same`` checks that the patched generator writes release 1.2's
twelve cases for ``dpfe`` byte for byte as committed, and for ``dpfe_swap``
with stimulus and image unchanged and record words that differ only in bit
26 (the ``packets`` case writes all ones to ``CONTROL`` and reads it back).
``make eco-same-bad`` changes one committed word and requires ``eco-same`` to
fail on that file and line alone.

The mutants and coverage of ``signoff/dpfe_swap.toml`` met release 1.2's
bars on the patched RTL: 28 of 30 mutants over all modules and 19 of 20 in
control logic, 99.9% of lines and 99.8% of branches. No drawn mutant fell in
the new logic, and the survivors are release 1.2's. Mutants of the new logic
made by hand and run on the four ``SWAP`` cases above were caught: the select held at
either copy or inverted, the multiplexer off, the wrong lanes exchanged,
readback bit 26 stuck or reading the active copy, a lost reset of the
pending copy, the pending copy written by any register or from bit 25, and
the ``sen_eof`` beat taking the pending copy. Two survived because they
change nothing that the interface specification defines: a lost reset of the
active copy, and the active copy loaded throughout vertical blanking. Every
path into an accepted frame loads the active copy again, and only accepted
frames reach the datapath. These hand-made mutants have no make target.

With the record output cases added and the record mend in the RTL, the
mutants and coverage ran again with the same results: 28 of 30 and 19 of
20 mutants, 99.9% of lines and 99.8% of branches, and the same survivors.
One drawn mutant fell in the mend, a bit of the count of words taken since
the last readback record stuck at 1, and ``readback_gap`` caught it.

With the mend of review finding E17, ``signoff run signoff/dpfe_swap.toml
--only mutants,coverage`` on the patched sources of commit ``44a2b89``
(before the case's draws were changed) gave 28 of 30 mutants over all
modules (1 more proved equivalent) and 18 of 20 in control logic, 99.9% of
lines and 99.8% of branches. Three survivors are release 1.2's
(``u_corr.pending_final`` stuck at 1, twice, and ``update_valid != 3'd0``
stuck at 0 in ``u_stats.busy``). The fourth is in the mend:
``drop_mode | ready_seen`` stuck at 0 in ``readback_room``, so that a
readback record enters only when its request saw ``af_rec_ready`` high or
the FIFO holds at most 2 words. No test was found that catches it, and
none was added. Reading the RTL: in ``drop_mode`` the FIFO pointers are
held at zero, so the word count keeps the term true; with ``ready_seen``
high, a waiting request sets ``rb_high`` in the next cycle unless its first
7 cycles are over, and then it was made in a gap and is being dropped. The
mutant therefore grants a readback record one cycle later in the cycle in
which the pixel side first sees the rise, or lets a gap request whose drop
waits for a free cycle be dropped rather than taken. The interface
specification defines neither the cycle of a grant nor which of two
records of different types goes first, so the bench cannot tell the two
apart; the survivor stays listed.

Known weaknesses of these runs: a ``BENCH FAIL`` line in a run of several
cases does not name the case (the log's earlier ``next case`` line does);
``RB_DROP`` is compared with the missing readback records only in the
``gap-readback`` cases;
the ``overrun`` check relies on the stimulus to clear ``ZONE_OVERRUN``
before the frame end whose drain the next readback judges;
``swap_af_reset`` allows any window record to be missing; the pixel reset
case stops the sensor stream at the first beat after release, so a stream
that goes on through a reset is covered only with ``SWAP`` clear; in
``swap_workload`` about 2% of pixels come out equal with and without the
exchange, where the two sides' gains are too close, though the zone and
window records show the exchange everywhere; and ``eco-same`` accepts a
difference in bit 26 of any record word, not only of ``CONTROL`` readbacks.

The readback cases have weaknesses of their own. The rule that lets a
request made with ``af_rec_ready`` high lose its record where
``af_rec_ready`` falls before a later record arrives accepts a fall long
after the request, and does not check that the FIFO was too full for the
record; the interface specification's rule is finer. The ``RB_DROP``
check's 10-cycle window fits the drop of a request made in a gap; a
dropped request that saw ``af_rec_ready`` high or was held is dropped
later, and the two cases of E17 read ``STATUS`` only after each frame,
so no ``STATUS`` readback falls between such a request and its drop.
``readback_double_gap`` and ``readback_short_highs`` run at one ``af_clk``
period, and the sweeps behind them, which change ``af_rec_ready`` on
``pix_clk`` edges, are not committed. At rated clocks 11
``pix_clk`` cycles are 1 ps short of 4 ``af_clk`` cycles, so a case meets
only the ``af_clk`` phases that its place in the run and its length give it.
``readback_train`` meets every phase within 8 ps and also runs at two other
periods, but ``readback_full_gap`` meets each lead (1 to 8 cycles before the
rise) at only 2 of its 16 phases. An earlier arrangement of that case, with
every rise 16 cycles after the row, lost two records with the record mend,
8 and 9 cycles after the rise, when it ran as the first case of a run, and
none where the bench runs it. The rule that gives an equal record to the
later request made with ``af_rec_ready`` high can misplace a gap request's
record that arrives after such a request of the same register and value,
which is why ``readback_gaps`` writes a value of its own before each read.
``RB_DROP`` is judged only in ``STATUS`` readbacks that arrive.
