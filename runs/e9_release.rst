==========================================================================
E9 and E10: release 1.3 with the band-end readback mend, signed off whole
==========================================================================

The readback mend of ``eco/record.patch`` as E8 built it let a readback
record into the FIFO during a ready gap only while the FIFO held at most 2
words. In the horizontal blanking after a band's last row, the row's last
two window records enter the FIFO about 23 and 55 cycles after its last
beat. A request made just before ``af_rec_ready`` fell, or in the cycles
after the fall before the pixel side saw it, waited behind the first of
them until the fall was seen, and then through the whole gap. With a
request from the gap's last cycles also kept, the two-deep queue was full
at the rise, and a request made just after the rise was dropped with
``RB_DROP``.

The mend of ``cf4e901`` lets a request that has seen ``af_rec_ready`` high in
its first 7 cycles (``rb_high`` of the first queue slot) enter the FIFO at the
arbiter's next grant, whether or not the pixel side still sees it high. The
bench case ``readback_band_end`` (six 512 by 256 frames, falls 18 to 26 and
rises 48 to 56 cycles after the row's last beat, all 81 pairs over 90
gaps) fails on the earlier form at ``af_clk`` 2.49 and 2.5 ns and passes on
the mend at 2.48, 2.49, 2.5 and 2.51 ns (``doc/verification.rst``). On the
patched sources of ``cf4e901``, ``signoff run signoff/dpfe_swap.toml --only
lock,design,bench,coverage,mutants`` passed 5 checks: bench 16 of 16,
coverage 3 of 3, mutants 28 of 30 and 19 of 20.

E9: previews of the change stages
=================================

Each preview ran the change stages on the release 1.2 build that E4 made at
``58360af`` (its stamps showed every release 1.2 stage unchanged), on 8
threads unless said, in ``/var/cache``, beside the first hours of E10.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
     - Cells added: netlist, repair, shift
     - Result
   * - ``cf4e901``
     - netlist to shift (the netlist and repair stages also on 4 threads,
       with the same counts)
     - 292, 299, 301
     - over the goal of 300 cells. The mend's term made the patched
       synthesis give 237 cone cells, against 231 at ``d439f97``.
   * - ``107ad94``
     - netlist to final
     - 230, 238, 240
     - 0 router markers, hold +2.2 ps at FF, but setup -23.5 ps at SS (the
       flow's timing after extraction)
   * - ``131181f``
     - start slack to shift
     - 239, 244, 246
     - 9 cells copied where the start cell had less than 150 ps of slack

``107ad94`` takes a cone cell's output from a start cell of the same
structure where the start netlist has one: 45 start cells served, and 62
fewer cells were copied. Its failing path::

   u_pix_rst_sync.stage[1]$_DFF_P_/QN
   _099535_/Y (OR2x2_ASAP7_75t_SL)    17 loads
   _099537_/Y (INVx1_ASAP7_75t_SL)     6 loads, 179.3 ps slew
   place3516, _161484_, _162863_, _162865_
   u_corr.u_lane_gate.u_icg/ENA        -23.5 ps

The two reset gates had +66.8 ps of setup slack in release 1.2's final
timing. The cones' new loads cost them 90 ps after the route, which the
placement estimates before it did not show (+13.6 ps at SS after repair,
as before). ``131181f`` adds the stage ``start_slack``, which writes the
setup slack at every logic cell output of the start database at the slow
corner in function mode with its extracted wires (80,869 outputs, 59 s),
and the cone script takes a start cell's output only with at least 150 ps
of it. 36 start cells serve; the lowest slack among them is 187 ps.
Whether the route leaves them that margin was not previewed: a route needs
about 36 GB, which E10 used at that time.

Bad inputs, run by hand: with one start cell of the written description
given another cell family the netlist stage stopped (``eco: start cell
_099535_ is a OR2x2_ASAP7_75t_SL, synthesized as XOR2xp5_ASAP7_75t_R``); a
start database without its SPEF stopped ``start_slack`` (``slack: no
extracted wires ...``); a slack line without its value stopped the cone
script (``line 4 is not 'cell pin slack'``).

The frozen table that ``107ad94`` commits was written by
``scripts/eco/frozen.tcl`` from the preview's database after the shift
stage, whose added, removed and moved cells the later stages do not change.
The preview of ``131181f`` gives the same table.

E10: the release run
====================

E10 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an
empty build under ``/var/cache``, on 8 threads, started at 09:57 UTC at
``107ad94``. At 11:02, during release 1.2's clock route, the clone was
fast-forwarded to ``131181f``. The commits between change only
``mk/swap.mk``, ``scripts/eco/``, and ``doc/eco.rst``, none of which is an
input of release 1.2's stages, so those stages ran the same committed
files at either commit, and every stage of the change and every sign-off
step ran ``131181f``. Two earlier starts of the same command, at ``22b7e34``
and at ``cf4e901``, were stopped in release 1.2's placement when the mend
and then the cone script changed.

``.ci/run`` in a clean clone of ``131181f`` with an empty HOME passed 6 of 6
steps in 15 min 8 s, beside E10's clock route.

Release 1.2's stages of E10 ended at 12:55 (2 h 58 min, with the previews
and CI beside them) and repeated R7's flow figures: +13.6 ps setup at SS,
+33.7 ps and +2.1 ps hold at SS and FF after extraction. The change stages
took 52.9 min on 8 threads (``start_slack`` 1.1, route 38.4 min) and made
the change of the last preview: 239 cells added at the netlist stage, 244
after repair, 246 after the shift stage, 26 removed, 0 router markers, the
listed trunk fault routed again. The flow's timing of the change's final
database, after extraction, missed both ways::

   flow: 13_final slow corner setup WNS -6.1 ps, TNS -6.1 ps, hold WNS 16.6 ps
   flow: 13_final fast corner setup WNS 312.1 ps, TNS 0.0 ps, hold WNS -1.2 ps

* Setup, -6.1 ps at SS: from ``u_afout.u_write.alloc_ptr[1]`` through 16
  copied cone cells (the FIFO word count, its compare and the readback
  grant) into ``u_afout.u_write.rb_count[0]``. Every cell on it is new; an
  ``OR4x1`` and an ``AND5x1`` on it drive 9.4 and 7.6 fF with about 100 ps
  of slew. The placement estimates had read it as met (the stage's worst was
  release 1.2's own +13.6 ps).
* Hold, -1.2 ps at FF: the new scan link from
  ``u_gain.g_lane[0].u_lane.grid_gain[6][2]`` into ``rb_age[0]``, which the
  shift-mode repair had taken to its 2 ps margin.

E10 was stopped in its ``signoff run signoff/dpfe.toml`` (release 1.2; lock,
size, structure, bench 16 of 16 and design had passed), since
``dpfe_swap`` could not pass ``slack``. ``24b667f`` times the change's cells
with a late cell-delay derate of 1.15 in place of 1.05 during the setup
repair, and gives the shift-mode hold repair 8 ps of margin.

E11: the change stages of the fix
=================================

E11 ran ``make eco eco-vectors`` at ``cf32a13`` in E10's build, from the
netlist stage on (the netlist database was removed so that the stage times
hold one run; ``start_slack`` was not run again, and its time is E10's).
A first attempt at ``24b667f`` was stopped in its route: its shift-mode
hold repair with 8 ps of margin had inserted nothing, as the table of the
repair showed, so the link of E10 would have stayed.

::

   [repair]  0* | ... | -61.677 | ... u_afout.u_write.rb_count\[0\]$_SDFFE_PP0P_/D   (derate 1.15)
   [repair]  final | ... 2 buffers inserted, 5 resized ... | 11.859
   eco: 245 cells added, 0 resized, 0 moved, 26 removed since the start
   eco: 13 delay cells ahead of the new flops' scan inputs
   eco: 260 cells added, 0 resized, 0 moved, 26 removed since the start
   flow: detailed routing of the change left 0 markers
   flow: 1 listed faults routed again, 0 markers left
   flow: 13_final slow corner setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 33.6 ps
   flow: 13_final fast corner setup WNS 312.1 ps, TNS 0.0 ps, hold WNS 2.1 ps
   stage-time: PASS, the stages took 54.9 min on 8 threads, within 90

The shift stage added 15 cells, 13 of them the delay cells; its hold repair
inserted none, and the other 2 were not traced.

.. list-table::
   :header-rows: 1

   * - Step of E11
     - Result
   * - ``signoff run signoff/dpfe_swap.toml -j 8 --record``
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record. ``slack`` 36 of 36: +13.6 ps setup at SS and +2.1
       ps hold at FF, both release 1.2's own end points; ``electrical``
       13 of 13 (worst slew 286.8 ps, limit 320); ``equiv``, ``frozen``,
       ``crossings`` 6 of 6, ``gatesim`` 24 of 24, ``mutants``, ``goals``
       (260 cells added, at most 300), ``ir`` (2.01% and 1.64%), ``drc`` on
       the default draw (113 of 561 windows), ``lvs``
   * - the change's 20 own checks (the ``make signoff`` list, run one by
       one by a script outside the repository)
     - all 20 passed
   * - ``signoff run signoff/dpfe.toml`` and release 1.2's 17 own checks
     - not run on this build

Power on the workload: 81.818 mW (estimate, typical-only RAM views).
``runs/signoff.csv`` holds E11's rows of ``dpfe_swap``.

After the record was committed, ``signoff run signoff/dpfe_swap.toml -j 8
--release`` on the same build, from a clone of ``009f624``, gave SIGNOFF
PASS, 30 passed (``record`` 18 of 18 figures compared). ``.ci/run`` in a
clean clone of ``009f624`` with an empty HOME passed 6 of 6 steps in
12 min 25 s.

Not done: one whole ``make signoff`` with this layout, ``signoff
--release`` on ``dpfe``, DRC seed draws on the change's GDS.
