==========================
DPFE units and their links
==========================

The top module ``dpfe`` holds six units, four reset synchronizers and the
wiring between them. This page gives the meaning and timing of every signal
between units. The externally visible behaviour is in the interface
specification, and the arithmetic there is binding for every unit.

All unit signals are in the ``pix_clk`` domain unless marked, active high,
and registered at the unit that drives them unless marked as combinational.
``rst`` is the synchronous reset of the unit's domain. Every flop except the
reset synchronizers' uses a synchronous reset, because no ASAP7 scan flop has
an asynchronous one.

Stages of the image path
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Unit
   * - 0
     - input port register of ``sen_*``
     - ``u_packet``
   * - 1
     - black level subtracted, gain taken from the gain FIFO
     - ``u_gain``
   * - 2, 3
     - multiply by ``g`` over two stages, ``gc_*`` at the end of stage 3
     - ``u_gain``
   * - 4
     - sum of both sides with pedestal, clipped
     - ``u_combine``
   * - 5
     - transport register
     - ``u_combine``
   * - 6
     - output port register of ``img_*``
     - ``u_combine``

A line beat sampled into stage 0 at edge ``e`` is in the stage 6 register
after edge ``e + 6``, giving the latency of 7.

Resets
======

``dpfe_reset_sync`` is a two-flop synchronizer of ``!rst_n_in`` with no
asynchronous reset. Its output ``rst`` is forced low while ``scan_mode`` is
high. The four instances give ``rst_pix`` and ``rst_af`` (each reset in its
own domain), ``rst_af_pix`` (``af_rst_n`` on ``pix_clk``) and ``rst_pix_af``
(``pix_rst_n`` on ``af_clk``).

Every clock gate enable includes its domain's reset, so that the flops
behind a gate see clock edges while the reset is held.

u_packet
========

Holds the stage 0 register, the frame state machine, the position counters,
the packet decoder and the register bank.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``beat_valid``
     - out
     - the beat in stage 0 is a line beat of an accepted frame that matches
       the expected markers, so it gives an image beat. May be
       combinational from stage 0.
   * - ``beat_data``, ``beat_sol/eol/sof/eof``
     - out
     - the stage 0 data and markers
   * - ``beat_col``, ``beat_row``
     - out
     - column ``k`` and row ``y`` of the stage 0 beat
   * - ``cfg_beat``
     - out
     - the register set that applies to the beat in stage 0, which is the
       new set on the accepted ``sen_sof`` beat. Used only by stage 0 logic.
   * - ``cfg_active``
     - out
     - the active set, registered, from the cycle after the ``sen_sof``
       beat's stage 0 on
   * - ``cfg_pending``
     - out
     - the pending set, for priming
   * - ``frame_start``
     - out
     - pulse with the accepted ``sen_sof`` beat in stage 0
   * - ``frame_end``
     - out
     - pulse with the expected ``sen_eof`` beat in stage 0
   * - ``frame_abort``
     - out
     - pulse with the beat that aborts an accepted frame, in stage 0
   * - ``in_vblank``
     - out
     - frame state is ``VBLANK``
   * - ``prime_start``
     - out
     - pulse: start priming row 0 from ``cfg_pending`` and the grid again.
       Given on entering ``VBLANK`` and after each register write or grid
       load that completes in ``VBLANK``.
   * - ``frame_info``
     - out
     - aborted flag, frame number and ``STATUS`` of the frame that ended,
       valid from two cycles after ``frame_end`` or ``frame_abort`` until
       the next one. The status includes events of the last beat.
   * - ``grid_wr_*``
     - out
     - one-cycle grid RAM write request with address and 128-bit word
   * - ``rb_valid``, ``rb_addr``, ``rb_data``
     - out
     - one-cycle readback request with the register value as it stands after
       every earlier beat
   * - ``ev_*``
     - in
     - one-cycle status events from other units. ``ev_drop_count`` and
       ``ev_fend_drop`` each add one to ``DROP_COUNT``.

u_gain
======

Computes ``g`` for the four samples of each beat ahead of the pixels and
keeps the results in a gain FIFO, then applies black level and gain to the
stage 0 beat. Owns ``u_grid_ram`` and its clock gate.

``gc_valid`` and the ``gc_*`` signals are the stage 3 register: the corrected
samples ``c`` of a beat (``gc_data[11:0]`` left even, ``[23:12]`` right even,
``[35:24]`` left odd, ``[47:36]`` right odd), its markers, column and row.
``gc_valid`` is high exactly three cycles after ``beat_valid``.

The gain FIFO must never run empty at a line beat of an accepted frame,
given 64 cycles of horizontal blanking and the 64-cycle rule before
``sen_sof``. Priming row 0 restarts on every ``prime_start``. After
``frame_end`` or ``frame_abort`` the gain pipeline stops until the next
``prime_start``.

u_combine
=========

Stages 4 to 6 of the image path, and the phase plane. Owns
``u_phase_ram_0`` to ``u_phase_ram_3``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``img_*``
     - out
     - the output port register (stage 6)
   * - ``ph_valid``
     - out
     - one phase sample pair, in column order, one per cycle during the last
       image row of each group of four
   * - ``ph_left``, ``ph_right``
     - out
     - ``qL`` and ``qR`` of the phase sample
   * - ``ph_col``, ``ph_row``
     - out
     - phase column ``k`` and phase row ``p``
   * - ``ph_first``, ``ph_last``
     - out
     - first and last column of the phase row
   * - ``ph_frame_last``
     - out
     - the phase row is the frame's last, ``p = floor(H/4) - 1``

u_stats
=======

Zone sums, the zone drain and the frame-end record. Owns ``u_zone_ram`` and
its clock gate.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``zone_valid``, ``zone_data``
     - out
     - a zone record (``[31:0]`` header, ``[63:32]`` and ``[95:64]`` payload),
       held until ``zone_ready``
   * - ``zone_ready``
     - in
     - the record is taken in this cycle
   * - ``fend_valid``, ``fend_data``
     - out
     - the frame-end record (``[31:0]`` header, ``[63:32]`` payload with
       ``[63:48]`` zero), held until ``fend_ready``
   * - ``fend_ready``
     - in
     - the record is taken in this cycle
   * - ``ev_zone_overrun``
     - out
     - a drain was abandoned at ``frame_start``
   * - ``ev_fend_drop``
     - out
     - a waiting frame-end record was dropped because another frame ended

The drain of a complete frame starts when the frame's last zone sum is
written and ``corr_frame_done`` has been seen for the frame. For an aborted
frame, the frame-end record is requested once ``corr_idle`` has been high
for a cycle at least 16 cycles after ``frame_abort``.

u_corr
======

The correlation lanes, band sums, window minimum, subpixel fit and
confidence. Owns ``u_band_ram_0``, ``u_band_ram_1`` and the lanes' clock
gate.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``win_valid``, ``win_data``
     - out
     - one-cycle pulse with a whole window record (``[31:0]`` header,
       ``[63:32]`` and ``[95:64]`` payload). At most one every 32 cycles.
       None while ``cfg_active.window_en`` is low.
   * - ``corr_frame_done``
     - out
     - pulse after the phase row marked ``ph_frame_last`` has been processed
       and its last window record, if any, has been given
   * - ``corr_idle``
     - out
     - no phase sample, band update or window is in progress

u_afout
=======

The record arbiter, the record FIFO across the clock domains, and the
autofocus port. Owns no RAM. The FIFO is a flop array of 64 words.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``win_*``, ``zone_*``, ``fend_*``
     - in
     - record sources as above
   * - ``rb_*``
     - in
     - readback requests, queued two deep, with a third held in the packet
       decoder's request register
   * - ``ev_rb_drop``, ``ev_window_drop``, ``ev_af_reset_drop``
     - out
     - status events
   * - ``ev_drop_count``
     - out
     - a record was dropped for ``WINDOW_DROP`` or ``AF_RESET_DROP``
   * - ``af_rec_*``
     - port
     - the autofocus port, on ``af_clk``

The pixel side fills in ``[63:48]`` of the frame-end record with the number
of window records dropped since the previous frame-end record.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - Module
     - Holds
   * - ``dpfe_sram_256x128``, ``dpfe_sram_256x64``, ``dpfe_sram_256x256``
     - the RAM macro as ``u_macro``, and a flop on every read data bit that
       loads every cycle. A read issued at edge ``e`` is in ``rdata`` after
       edge ``e + 1`` and only then.
   * - ``dpfe_clock_gate``
     - ``ICGx1_ASAP7_75t_L`` with ``SE`` from ``scan_en``
   * - ``dpfe_sync``
     - a two-flop synchronizer of a bus whose bits change one at a time
   * - ``dpfe_reset_sync``
     - as above
