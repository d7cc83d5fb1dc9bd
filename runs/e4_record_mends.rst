==========================================================================
E4 and E5: release 1.3 with the record mends, on a fresh release 1.2 build
==========================================================================

Run E4 is one release build in a clean clone under ``/var/cache``, on 8
threads. Release 1.2's part (``make platform`` and ``make views``) ran the
committed flow at ``58360af`` from 17:30 to 20:26 UTC. The clone was then
brought to ``8a8a042``, which changes no input of release 1.2's stages, and
``make eco eco-vectors`` ran release 1.3's change with the stages of
``d94213f`` (the route stage file was brought in before that stage began).
The change's route was killed by the kernel for memory at 20:48, while
``signoff run signoff/dpfe.toml --release`` ran beside it, and was run again
alone from 21:09 in the same build. ``make eco-frozen`` then wrote the frozen
table that ``006a01c`` commits, and the ``signoff`` command and the
project's own checks ran on that commit.

Release 1.2's part repeated R7: 106 nets routed again and 53 buffers in its
change stage, +13.6 ps setup at SS and +2.1 ps hold at FF, and ``signoff run
signoff/dpfe.toml --release`` gave SIGNOFF PASS (29 passed, the record's 18
figures equal).

The change
==========

The patched synthesis (release 1.2's settings) gave 25,885.0 um2. Its cones,
found by ``scripts/eco/cones.py``:

* new registers: ``u_packet.pending_swap``, ``u_packet.active_swap`` and
  ``u_afout.u_write.moved_words[1:0]``;
* changed registers: ``u_packet.rb_data[26]``,
  ``u_afout.u_write.grant_readback`` and ``u_afout.u_write.granted`` (they
  read a new register), and ``u_stats.ev_zone_overrun`` (named with
  ``--changed``);
* 187 cone cells. The patched synthesis copies part of the select logic
  into the cones of 10 of the 40 stage-1 registers, so the kept net
  ``beat_swap`` reaches 30 of them. The first run of the cone script
  stopped on that, since it required the select to reach all 40; it now
  requires only that the select reach no register outside stage 1.

::

   eco: 187 cone cells copied
   eco: 4 scan flops added
   eco: 40 exchange multiplexers at the stage-1 register inputs
   eco: 17 start cells removed, left without a load
   eco: 232 cells added, 17 removed, 215 more instances

Repair added 2 buffers on one slew fault and 3 hold cells, so 237 cells were
added in all (E3: 107). The new flops went into chains 9, 11, 6 and 8, and
the ``pix_clk`` chains hold 1,028 to 1,029 flops. 390 nets were routed again.
The route with the 263 trunk nets held left 0 markers and 0 clock-layer
pieces.

Stage times on 8 threads, from ``stage_times.txt`` (the route's second
attempt):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - netlist change
     - 13
   * - placement and scan
     - 10
   * - extraction
     - 44
   * - functional repair
     - 212
   * - shift-mode hold and global route
     - 316
   * - detailed route and fill
     - 1,949
   * - final
     - 140
   * - GDS
     - 19
   * - views, three corners
     - 171
   * - total
     - 2,874 (47.9 min, against 90 min)

The killed first attempt of the route ran 12 minutes before the kernel
stopped it; the total above leaves it out.

Timing
======

The flow's extraction of the change's final database::

   flow: 13_final slow corner setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 16.4 ps
   flow: 13_final fast corner setup WNS 311.9 ps, TNS 0.0 ps, hold WNS 2.1 ps

Both worst end points are release 1.2's. On the placement estimates of the
changed nets, the repairs had left one scan link at -5.0 ps of hold at FF
(``pending_swap/QN`` to ``u_gain.cfg_local[67]/SI``), which the shift stage's
hold repair did not mend. On the routed wires it is not among the worst
paths. Setup through the exchange multiplexers was +99.6 ps before the route
(placement estimate); no report of it after the route was written.

The signoff command
===================

``signoff run signoff/dpfe_swap.toml --record -j 8`` on E4's final database
(commit ``006a01c``) ran 33 minutes and ended SIGNOFF FAIL: 24 passed
(lock, size, structure, bench, crossings, equiv, design, placement, coverage,
frozen, grid, lvs, mutants, slack 36 of 36, corners, gatesim, macros,
exceptions, constrained, clocks, sdc, drc on the default draw, rtl, and
goals with ``cells_added`` at 237 against at most 300). It failed:

* ``parasitics``, ``power`` and ``ir``::

     fail SS: 8 of 97910 loaded nets have no or partial parasitics (unrouted or open?): _007526_, net9077, net6659, clock_free1_leaf_9_net, swap003507 and 3 more
     error run: the parasitics do not fit the layout (instance u_afout.u_write.moved_words\[0\]$_SDFFE_PP0P_:SI not found)

  The netlist stage had created the two ``moved_words`` flops with bare
  brackets in their names, where the start database and the written SPEF
  escape them, so the SPEF and the database named the flops differently
  and every net on their pins lost its parasitics. E3's two new flops had
  no brackets. Fix in ``b81c0e9``: the flops keep the escaped form, and the
  cell list is written as Tcl lists so that the placement stage finds them.
* ``electrical``: 40 pins ``swap_exchange_*/B2`` at 326.5 ps of slew at SS
  in both modes, against 320 ps. The high select is driven by the copied
  cone's own cell (the INVx4 of ``6aea134`` cured the low select, A2, which
  failed in E3). Fix in ``b81c0e9``: a BUFx4f drives the high select.
* ``routing``: ``Corner Spacing/M3: _044413_ and clock_free0_region_2_net at
  81.243 35.117 um``, the same fault as E3. Fix in ``138bd08``: the route
  stage routes ``_044413_`` again with a blockage over that place, from the
  list in ``eco/route_faults.txt``.
* ``record``: the pending row ``dpfe_swap:record`` was stale, since a
  ``--record`` run writes the rows. The rows that this failed run wrote to
  ``runs/signoff.csv`` were not committed.

Of the project's own checks, release 1.2's 17 and the change's
``eco-power-sources-check``, ``eco-rules-check`` (0 clock-layer pieces, 0
padding and 0 reserved-track violations) and ``eco-rules-check-planted``
passed on E4's databases. The rest of the change's checks were stopped when
run E5 began to write the same folder.

E5
==

Run E5 ran the change stages again in the same build with the fixes of
``b81c0e9`` and ``138bd08``, from the netlist stage on; release 1.2's part
and the patched synthesis were not run again. Its first route attempt was
stopped after about 5 minutes to bring in ``138bd08``, and the route then ran
once from 22:26.

::

   eco: 233 cells added, 17 removed, 216 more instances
   flow: detailed routing of the change left 0 markers
   flow: _044413_ unrouted for the fault on M3 at 81.243 35.117
   flow: 1 listed faults routed again, 0 markers left
   flow: 0 clock layer pieces on 0 of 263 trunk nets
   flow: 13_final slow corner setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 17.1 ps
   flow: 13_final fast corner setup WNS 311.9 ps, TNS 0.0 ps, hold WNS 2.1 ps

238 cells were added (233 from the netlist stage, 5 by the repairs), 17
removed, none moved or resized; ``make eco-frozen`` wrote the same table as
for E4. The stage times, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - E4 (s)
     - E5 (s)
   * - netlist change
     - 13
     - 15
   * - placement and scan
     - 10
     - 12
   * - extraction
     - 44
     - 44
   * - functional repair
     - 212
     - 200
   * - shift-mode hold and global route
     - 316
     - 315
   * - detailed route, the listed fault's second route (E5), and fill
     - 1,949
     - 2,595
   * - final
     - 140
     - 135
   * - GDS
     - 19
     - 16
   * - views, three corners
     - 171
     - 158
   * - total
     - 2,874 (47.9 min)
     - 3,490 (58.2 min)

The second route of the one listed net took about 10 minutes, nearly all of
it the router's set-up over the whole block.

The signoff command on E5
-------------------------

The first sign-off run on E5 read ``signoff/pending`` with E3's three rows
still in it, and ``electrical`` failed only on the stale row (13 of 14
items, the slew items passing). It was stopped, the rows removed
(``4a7d90b``), and ``signoff run signoff/dpfe_swap.toml --record -j 8`` ran
again from 23:42 to 00:14 UTC, beside a run of ``.ci/run``::

   PASS  routing      6 of 6 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dpfe_swap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +13.5 ps and hold +2.1 ps, 14,317 um2 of cells, 528,826 um
of wire, 81.825 mW and 2.01% of drop (both estimates with the RAMs'
typical-only views), 95,913 synthesized cells. All 20 of the change's own
checks passed on E5's databases, among them ``eco-time-check`` (58.2 min)
and ``eco-rules-check`` (0, 0, 0); release 1.2's 17 had passed on this build
before E5 began.

Not run: ``signoff --release`` on ``dpfe_swap``, DRC seed draws on the
change's GDS, and a whole ``make signoff`` of one commit.
