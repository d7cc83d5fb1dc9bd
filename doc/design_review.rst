=============
Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and
the plan. Every case below held for the plan as it then stood, and the plan
and the interface specification were changed for it. The last column names
the bench run, assertion, script or sign-off check that shows the case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An 8,192 by 6,144 frame, then a 320 by 240 frame with new geometry,
       centers, coefficients and grid written in the blanking between. Row
       0 was primed from the old set, so photosite 31 got a radial factor
       of 1.99 in place of 1.78 and the wrong grid cell, and the
       ``sen_sof`` beat used the old black level.
     - high
     - Row 0 is primed from the pending set in vertical blanking, again
       after each write or grid load. The ``sen_sof`` beat uses the new set
       in every stage. A frame whose ``sen_sof`` comes less than 64 cycles
       after the previous beat is dropped with ``START_LATE``.
     - bench ``new_set`` (row 0 against the model), bench ``packets``
       (write 10 cycles before ``sen_sof``)
   * - R2
     - FIFO empty with both pointers at 5, then ``af_rst_n`` alone. The read
       pointer went to 0 and the autofocus side sent 5 stale words starting
       mid-record. A pixel reset alone showed 27 stale words.
     - high
     - Either reset flushes both pointers and both synchronizers, each
       reset synchronized into its own domain. Whole records only cross,
       and the autofocus side buffers a whole record before sending it.
     - bench ``af_reset`` and ``pix_reset`` (no partial, repeated or stale
       record, drops counted)
   * - R3
     - A 4,096-column phase row. Block 127 still needs 16 cycles of
       blanking for the delayed right samples. A clock gate shut at
       ``sen_eol`` summed 16 of 32 columns and skipped the band update, and
       also stopped the last zone update, the zone drain and gain priming.
     - high
     - Each gate is enabled by its pipeline's busy state and never by
       blanking.
     - bench ``geometry`` and ``workload`` (rightmost window of every band
       and all 192 zone records against the model)
   * - R4
     - 192 zone records of 3 words leave at one word per ``af_clk`` cycle
       but arrived at one per ``pix_clk`` cycle, so a 16-word FIFO was full
       25 cycles after ``sen_eof``. The frame's last window record was
       dropped with ``af_rec_ready`` high.
     - medium
     - The drain starts after the last window record and moves a zone
       record only while a window and a readback record still fit.
       Readback records wait. The FIFO depth is derived in the plan.
     - bench ``ready_gap`` and ``workload`` (no drop with ready high and
       readbacks during the drain)
   * - R5
     - ``pix_rst_n`` pulsed at photosite 2,000 of a row. The rest of the row
       was parsed as packets, and pixel data shaped like a header could
       write registers or the grid.
     - medium
     - After a pixel reset nothing is decoded until the first ``sen_eol``
       or ``sen_eof``, and the frame in progress is dropped.
     - bench ``pix_reset`` (pixel data shaped like a register write, then a
       readback shows no change)
   * - R6
     - ``sen_sof`` in the first cycle after a reset release found an empty
       gain FIFO, and the 7-cycle latency allows no wait.
     - low
     - A frame whose ``sen_sof`` comes less than 64 cycles after the beat
       that ended the wait after reset is dropped with ``START_LATE``.
     - bench ``pix_reset`` (``sen_sof`` at 1 and at 64 cycles after that
       beat)
   * - R7
     - ``af_rst_n`` asserted just after an ``af_clk`` edge with
       ``af_rec_valid`` and ``af_rec_ready`` high. The port register
       cleared only at the next edge, where the processor took a word.
     - low
     - The logic behind each port enters reset on the same clock edge as
       its valid output, so no transfer is accepted while that logic is in
       reset (see also S4).
     - bench ``af_reset`` and ``pix_reset`` (no transfer while the logic
       behind the port is in reset)
   * - R8
     - The plan allowed M6 and M7 straps up to 0.144 um wide between
       reserved tracks 0.256 um apart, but the kit allows only 0.032, 0.16,
       0.288 um and up, and wider wires need 0.072 um of spacing.
     - medium
     - M6 and M7 carry power only as 0.032 um wires on free tracks in the
       via stacks from M5 to M8.
     - routed-database rule check on reserved tracks, sign-off routing,
       DRC and IR drop

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The write pointer was Gray-coded but published only at record ends,
       so it jumped by three words (3 to 6 changes three bits). An
       ``af_clk`` sample during the change could settle on 7, a word never
       written, or on 1, a FIFO that looked almost full of stale words.
       RTL simulation and a structural crossing check both passed it.
     - high
     - The pixel side publishes a Gray count of whole records that steps by
       one per record. The autofocus side takes each record's length from
       its header and returns a word read pointer that steps by one.
     - bench ``af_reset``, ``pix_reset`` and ``ready_gap`` (whole records
       only, drops counted), sign-off ``crossings`` on the final netlist
       (passed in run R2). The count register loads only ``count + 1`` in
       Gray code or 0 in a flush, which the RTL shows directly.
   * - S2
     - Clock gates closed during reset, so the synchronously reset flops
       behind them saw no clock edge and kept their power-up values. A
       valid bit in the gain pipeline that powered up as 1 pushed a false
       gain into the FIFO, and the pixels of row 0 got wrong gains.
     - high
     - Every functional clock-gate enable includes the domain's reset, and
       a reset is held for at least 100 ns.
     - bench on the RTL from random initial values, and on the RTL as
       Yosys reads it in the mutants check; the four-state reset simulation
       (``make xreset``); sign-off ``gatesim`` on the final netlist from
       random and all-ones starts (passed in run R2)
   * - S3
     - A 252-row frame with 21-row zones. The last window record comes at
       row 239, and the drain sent the bottom zones with 9 of their 21 rows.
     - medium
     - The drain starts only when the frame is complete, its last zone sum
       is written and its last window record has been produced.
     - bench ``zone_tail``
   * - S4
     - ``af_rst_n`` forced ``af_rec_valid`` low through logic after the port
       register, at any time, so it could fall inside the setup window of
       a running autofocus processor. ``pix_rst_n`` did the same to
       ``img_valid``.
     - medium
     - Reset assertion is synchronized too. Each valid output is a plain
       register that falls on its clock edge, and the logic behind it
       enters reset on the same edge.
     - bench ``af_reset`` and ``pix_reset`` (valid outputs change only at
       their clock edges), sign-off ``timing`` (no path from a reset input
       to an output)
   * - S5
     - Firmware requested two registers while the FIFO was full, and the
       plan gave no queue, limit or overflow rule, so the outcome depended
       on the designer.
     - medium
     - Up to two readback requests wait. A further request is dropped whole
       and sets ``RB_DROP``.
     - bench ``readback_queue``

Release 1.3 change
==================

The specification of ``SWAP`` and the plan of the change on release 1.2's
routed database were worked through case by case with only the requirements,
the interface specification and the plan at hand, before the patch was
written. Cases that needed no change are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The new copies of ``SWAP`` placed behind a clock gate of the
       configuration registers, with their data cone copied without the
       enable: a grid payload word with bit 26 set would set ``SWAP``.
     - high
     - Synthesis maps no clock gate in the configuration registers (``ICG*``
       is not used), so each enable is in the data cone that the stage
       copies, and both new flops go on a free-running ``pix_clk`` leaf as
       in the patched synthesis.
     - sign-off ``equiv`` (next state and clock of every register) and
       ``rtl`` on ``dpfe_swap``
   * - E2
     - Release 1.2's final database is filled, so no free site is left for
       the new cells.
     - high
     - The netlist stage removes the fill first. Release 1.2's route stage
       fills the change's database again after routing.
     - change stage log (``fill cells removed``), sign-off ``placement`` on
       ``dpfe_swap``
   * - E3
     - A new four-pin cell legalized into the empty site beside a start
       ``SDFHx1``, which needs that site as padding.
     - high
     - Padding is set on every master with five or more signal pins, start
       cells included, before each legalization of the change. The 40
       ``AO22x1`` exchange multiplexers have five signal pins and are padded
       too.
     - ``make eco-rules-check`` on the change's routed database
   * - E4
     - If ``state`` were taken after the beat in the input register is
       decoded, the ``sen_eof`` beat would see ``VBLANK`` and use the
       pending copy. A ``CONTROL`` write in the horizontal blanking before
       the last row would then exchange the last beat of the frame.
     - high
     - ``state`` is the register before the beat is decoded, the same value
       that ``accept`` uses, so the ``sen_eof`` beat sees ``ACTIVE``. The
       plan and the interface specification state it.
     - bench, a ``CONTROL`` write in the horizontal blanking before the last
       row
   * - E5
     - The multiplexer lengthens the stage-1 path, against release 1.2's
       setup slack of +13.6 ps over the whole block.
     - high
     - The stage-1 paths to ``u_gain.sample`` have +99.0 ps at the slow
       corner in release 1.2's repaired placement (ideal clocks). A trial
       then showed that the select, not the data, is late at the start of
       the stage (-56.3 ps before repair), so the multiplexers sit at the
       stage-1 register inputs, the same function because both sides of a
       photosite take the same black level (+21.3 ps after repair in the
       trial).
     - the change's timing report through the multiplexers, before and
       after repair; sign-off ``equiv`` and ``slack`` on ``dpfe_swap``
   * - E6
     - A beat data register stored inverted, or a buffer or inverter shared
       between the datapath and the packet decode, would pair the wrong
       values or stop the change.
     - medium
     - With the multiplexers at the stage-1 register inputs (E5), no load
       of a beat data register is moved: each multiplexer joins two data
       nets of the same polarity, those of lanes ``L`` and ``L^1`` at bit
       ``b``, ahead of the register's own data pin.
     - sign-off ``equiv`` on ``dpfe_swap``
   * - E7
     - Both new flops put into one chain leave it two flops longer than
       another, and a link to a port or between clocks breaks a chain.
     - medium
     - The shortest ``pix_clk`` chains are found again for each new flop,
       only links between two ``pix_clk`` flops are used, and the chain
       record is written again with lengths and inversion.
     - ``make eco-check-floorplan`` (chain balance, clocks, links) and
       ``make eco-scan-shift``
   * - E8
     - The equivalence proof compares with the patched synthesis, so a
       wrong patch passes it, and the list of changed registers is written
       by hand.
     - medium
     - The changed registers are found by ``scripts/eco/cones.py``: every
       register whose next state reads a new register, and those named to
       it because their cone changed without one. The select must reach no
       register outside stage 1.
       Sign-off also compares the final netlist with the patched RTL
       (``rtl``), and runs the bench on it (``gatesim``).
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` on ``dpfe_swap``
   * - E9
     - A ``SWAP`` write while the state is ``SYNC`` was listed as reaching
       the pending copy, though every beat in ``SYNC`` is ignored.
     - medium
     - The table of outcomes has separate rows for a write in ``SYNC``, in
       a dropped frame and before a dropped frame.
     - bench, pixel reset with ``SWAP`` set
   * - E10
     - The specification said that a scene gives the disparity of the
       opposite sign when only ``SWAP`` differs. That is not exact: the
       gains stay with their side, the lane range is not symmetric, columns
       clamp and ties go to the lowest lane.
     - medium
     - The specification says that the correlation compares the sides the
       other way round, and why the disparity is not simply negated.
     - bench, ``SWAP`` set against the reference model

Record output mends of release 1.3
==================================

The readback rule and the ``ZONE_OVERRUN`` mend were worked through in the
same way, with only the requirements, the interface specification and the
plan at hand, using a cycle model of the record output built from the
documents alone. The findings came after the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E11
     - Readback requests every 8 cycles through a ready gap of 22.5 ns leave
       two waiting when ``af_rec_ready`` rises. A request 5.4 ns after the
       rise finds both still waiting and is dropped, because the pixel side
       sees the read pointer move only 7.5 to 15 ns after the rise. No
       grant rule can see the rise sooner.
     - high
     - The pixel side takes ``af_rec_ready`` through a synchronizer, and a
       waiting request that saw it low through its first 7 cycles is
       dropped, so requests made during a gap leave the queue before the
       next request. The readback rule follows the synchronized
       ``af_rec_ready`` instead of the read pointer. A request that saw
       ``af_rec_ready`` high enters the FIFO whether or not the pixel side
       still sees it high, once its record fits; E17 gives the case where
       it does not fit.
     - bench ``readback_train``, ``readback_gaps``,
       ``readback_full_gap`` and ``readback_band_end``
   * - E12
     - "Room is seen again at most 12 ns after ``af_rec_ready`` rises"
       counted the first free word, but a full FIFO needs three for a
       window record: up to 15.3 ns.
     - low
     - The sentence is gone. The gap promise rests on 21 window records
       (21 periods less the crossing, about 600 ns) without readbacks, and
       on readback requests coming only in blanking, more than 120 cycles
       before a phase row's first window record.
     - bench ``readback_gap`` (a 580 ns gap with readbacks), and the
       measurement in the verification plan
   * - E13
     - The plan still said that only window records keep coming in a gap and
       that 21 records fit, against the interface specification.
     - low
     - The plan's *Record output* gives the readback wait and the same
       reason as the interface specification.
     - none (documents)
   * - E14
     - "While ``af_rec_ready`` is low the FIFO holds at most two readback
       records" fails after a gap, when readbacks enter by the moved-word
       rule while the FIFO is still full of window records and
       ``af_rec_ready`` falls again.
     - low
     - The statement is gone. The specification says only which readback
       records can be in the FIFO during a gap.
     - none (documents)
   * - E15
     - "With ``af_rec_ready`` high the FIFO never holds more than about 16
       words" fails in a zone drain, which keeps it at 56 to 61 words. This
       is release 1.2's text.
     - low
     - Both documents say that only a zone drain fills the FIFO with
       ``af_rec_ready`` high, up to 8 words short of its depth.
     - bench ``readback_drain``
   * - E16
     - A pixel reset alone was thought to reset the FIFO words and the
       published record count while the autofocus side still moves a
       record, so that a record with zero payload or a record that does not
       exist could be sent.
     - none
     - No fault in the RTL: the FIFO words have no reset, a move cut by the
       reset leaves the stage empty so the partial record is not sent, and
       the count is cleared at least two cycles after the reset pin, when
       the autofocus side is already in reset.
     - bench ``pix_reset`` and ``swap_pix_reset``
   * - E17
     - After a ready gap in a band's last row that filled the FIFO, a high
       of 14 cycles from cycle 63 after the row's last beat, a second gap
       to cycle 136 and requests 8 cycles apart from cycle 7: the request
       of cycle 79, made just after the fall and before the pixel side saw
       it, had seen ``af_rec_ready`` high but found 64 words in the FIFO and
       waited through the second gap. At the rise it and the gap's last
       request filled the queue, and the request of cycle 143, made with
       ``af_rec_ready`` high from cycle 137 on, was dropped. Short highs and
       lows after such a gap, and a full FIFO at the rise with a request
       from before it still waiting, fail the same way.
     - high
     - A waiting request that saw ``af_rec_ready`` high is dropped after its
       first 7 cycles when the pixel side sees ``af_rec_ready`` low with
       more than 62 words in the FIFO, the later of two first. A request
       that finds two waiting is held in the packet decoder's request
       register until a place frees, and dropped only when the next request
       comes first. The queue's write path is unchanged.
     - bench ``readback_double_gap`` and ``readback_short_highs``

