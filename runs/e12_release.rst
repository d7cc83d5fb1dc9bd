============================================================================
E12: release 1.3 with the readback mend of review finding E17, make signoff
============================================================================

The form of the readback mend that run E11 laid out (``eco/record.patch`` of
``cf4e901``) let a request that had seen ``af_rec_ready`` high wait for room
whatever the pixel side saw after it. After a ready gap in a band's last row
that filled the FIFO with window records, a short high left such a request
waiting with 64 words in the FIFO through a second gap; at the next rise it
and the gap's last request filled the two-place queue, and a request made 6
cycles after the rise was dropped with ``RB_DROP`` (review finding E17).
Scratch sweeps found the same with short highs and lows, and with the gap's
last request and one made at the rise waiting in a full FIFO.

The mend (``c23e887``, comments ``4065d43``) keeps the queue's two places
and its write path:

* a waiting request that saw ``af_rec_ready`` high in its first 7 cycles
  is dropped after them when the pixel side sees ``af_rec_ready`` low with
  more than 62 words in the FIFO, the later of two first (``rb_stale``);
* a request that finds two waiting is held in the packet decoder's request
  register (``u_packet.rb_valid`` kept by ``rb_hold``) until a place frees,
  and dropped only when the next request comes first;
* a held request enters the queue as having seen ``af_rec_ready`` high if
  the pixel side saw it high while it was held (``held_high``).

Bench cases ``readback_double_gap`` (the reported input, ``af_rec_ready``
changed on ``af_clk`` edges by the new option ``+ready_af_NAME``) and
``readback_short_highs`` (seeded draws); results in the verification plan.

E12: one make signoff
=====================

E12 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an
empty build under ``/var/cache``, on 8 threads, started at 21:25 at
``ab047f0``. The clone was fast-forwarded during release 1.2's stages to
``b28bf0b``, ``4065d43``, ``44a2b89``, ``b629dd6`` and ``3184192`` (the mend,
its documents and its bench cases; none of them changes a file that release
1.2's stages read), and, once the change's final database existed and before
its sign-off run began, to ``d6a21be``, whose
``signoff/dpfe_swap.frozen.toml`` ``scripts/eco/frozen.tcl`` wrote from that
database (14 new flops, 27 start cells removed, 0 resized, 0 moved). The
scratch sweeps and a ``signoff --only mutants,coverage`` ran beside the
first hours, and ``.ci/run`` beside the sign-off of ``dpfe``.

Release 1.2's stages ended at about 00:30 and repeated R7's figures::

   flow: 13_final slow corner setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 33.7 ps
   flow: 13_final fast corner setup WNS 312.0 ps, TNS 0.0 ps, hold WNS 2.1 ps

The change stages took 61.3 min on 8 threads (``start_slack`` 56 s,
``repair`` 207 s, ``shift`` 304 s, ``route`` 44.1 min, ``views`` 225 s)::

   cones: 10 cells copied where the start cell of the same structure has less than 150 ps of setup slack or is not in the start database
   cones: 175 cells copied without buffers, 37 start cells reused, 14 new flops, 8 changed registers
   eco: 231 cells added, 0 resized, 0 moved, 27 removed since the start
   [repair]  final | 33 resized, 11 inserted | 13.563   (setup, derate 1.15 on the change's cells)
   [repair]  Inserted 6 hold buffers.
   eco: 248 cells added, 0 resized, 0 moved, 27 removed since the start
   eco: 14 delay cells ahead of the new flops' scan inputs
   eco: 265 cells added, 0 resized, 0 moved, 27 removed since the start
   flow: detailed routing of the change left 0 markers
   flow: 1 listed faults routed again, 0 markers left
   flow: 13_final slow corner setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 33.7 ps
   flow: 13_final fast corner setup WNS 310.8 ps, TNS 0.0 ps, hold WNS 2.2 ps

The shift stage added 17 cells, 14 of them the delay cells; its hold repair
inserted none, and the other 3 were not traced. Before the route its
report read -16.0 ps hold at FF in shift mode on the new link from
``rb_high[1]`` into ``u_stats.fend_number[5]``'s scan input; signoff's
``slack`` passed both modes after the route.

.. list-table::
   :header-rows: 1

   * - Step of E12
     - Result
   * - ``signoff run signoff/dpfe.toml -j 8 --record``
     - SIGNOFF PASS, 28 passed; setup +13.6 ps at SS, hold +2.1 ps at FF;
       power 81.781 mW
   * - ``signoff run signoff/dpfe_swap.toml -j 8 --record``
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record. ``slack`` 36 of 36: +13.6 ps setup at SS and +2.2
       ps hold at FF, release 1.2's own end points; ``electrical`` 13 of 13
       (worst slew 286.2 ps, limit 320); ``goals`` 7 of 7 (265 cells added,
       at most 300); ``ir`` 2.01% VDD and 1.64% VSS; ``frozen`` 7 of 7;
       ``mutants`` 28 of 30 and 18 of 20 (survivors as in the verification
       plan); coverage 99.9% and 99.8%; power 81.823 mW
   * - the project's own checks of ``make signoff``
     - all 37 passed (release 1.2's 17 and the change's 20, each bad
       input rejected): ``signoff: 0 of 39 parts failed``. ``eco-check-clocks``
       ``pix_clk`` 68.5 / 321.8 ps and ``af_clk`` 21.4 / 155.3 ps skew /
       insertion at SS; ``eco-check-vt`` SLVT 3.0%; ``eco-rules-check`` 0, 0,
       0; ``eco-time-check`` 61.3 min. The whole command took 6 h 7 min wall
       clock with a peak of 38 GB
   * - ``.ci/run`` in a clean clone of ``d6a21be`` with an empty HOME
     - 6 of 6 steps passed in 1,001 s, beside the sign-off of ``dpfe``

``runs/signoff.csv`` holds E12's rows of both levels (written by
``--record``). ``runs/layout_swap.png`` is E12's change, its new cells
outlined in cyan (``make eco-picture`` run by hand on E12's build).

Not done: ``signoff --release`` on either level on this build, and DRC seed
draws on the change's GDS.
