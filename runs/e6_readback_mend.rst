====================================================================
E6 and E7: release 1.3 with readbacks that follow ``af_rec_ready``
====================================================================

The record mend of E5 took a read pointer that stood still as a stopped
autofocus side. Each readback grant then waited for two words to be taken,
which needs a round trip across both clocks, so records left in pairs
15 ns apart while requests 8 cycles apart came every 7.3 ns, and the
two-deep queue overflowed with ``af_rec_ready`` high. After a ready gap the
queue also held two requests of the gap, so a request made in the first
cycles after the rise found no room.

The mend of ``f39e00a`` (``eco/record.patch``) registers ``af_rec_ready`` on
``af_clk`` and brings it across with a two-flop synchronizer. A readback
record enters while the pixel side sees it high or while the FIFO holds at
most 2 words, and a waiting request that saw it low through its first 7
cycles is dropped with ``RB_DROP``. The queue's data registers are not
changed; the drop lowers ``rb_count`` alone.

Before any layout, a probe of ``dpfe_afout`` alone under Icarus (not
committed) ran 5,580 trains of 140 requests through single gaps of 8 to
880 cycles, at ``af_clk`` periods of 2.48, 2.5 and 2.51 ns and five clock
phases, and 51 rises after a FIFO full of window records. No request made
while ``af_rec_ready`` was high was dropped. E5's rule dropped 3 of 140
with ``af_rec_ready`` high throughout. The bench results are in
``doc/verification.rst``.

E6: the change stages on the release 1.2 build
==============================================

E6 ran ``make eco eco-vectors`` with the stages of ``65db262`` on the release
1.2 build that E4 made at ``58360af`` under ``/var/cache`` (its stamps
showed every release 1.2 stage unchanged), on 8 threads, beside the first
hours of E7. The first attempt stopped in the cone script: the patched
synthesis copied part of the exchange select from ``u_packet.active_swap``
straight into stage-1 cones (``cones: u_packet.active_swap$_SDFFE_PP0P_
feeds _106327_, which no copied cone holds``). Those cones are replaced by
the exchange multiplexers, so ``65db262`` accepts such a load where every
register it reaches is a stage-1 register.

::

   cones: 231 cells copied without buffers, 13 new flops, 7 changed registers
   eco: 286 cells added, 28 removed, 258 more instances
   eco: u_afout.u_read.read_ready$_SDFF_PP0_ on leaf clknet_leaf_2_af_clk ...
   eco: pix_clk chains of 1028 to 1029 flops
   eco: af_clk chains of 237 to 237 flops
   eco: 295 cells added, 0 resized, 0 moved, 28 removed since the start
   flow: detailed routing of the change left 0 markers
   flow: 1 listed faults routed again, 0 markers left
   flow: 13_final slow corner setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 11.1 ps
   flow: 13_final fast corner setup WNS 311.9 ps, TNS 0.0 ps, hold WNS 2.1 ps

The new ``read_ready`` flop is on ``af_clk``. The placement stage had
joined every new flop to a ``pix_clk`` leaf and chain, so ``f39e00a``
passes each new register's clock port from the patched netlist to the
placement stage, which picks the leaf and the shortest chain of that clock.

Before the route the repairs read up to -16.5 ps of hold at FF on three
new scan links and -13.9 ps at SS from the ``af_rec_ready`` port to
``read_ready`` (placement estimates of the new nets, with the hold repair
seeing them as met). After the route, the flow's extraction gives +2.1 ps
at FF in function mode (release 1.2's end point), and a separate timing
run in shift mode (not committed) gave +2.76 ps on the new link into
``rb_age[5]`` and +3.93 ps into ``read_ready``. Signoff's ``slack`` check
on E7 judges both modes.

The route needed the listed trunk fault of ``eco/route_faults.txt`` routed
again, as in E5, so that file and its pass stay in use.

``make eco-frozen`` on E6 wrote the frozen table that ``b265ef1`` commits.
``signoff run signoff/dpfe_swap.toml -j 6`` on E6 passed lock, size,
structure, bench (16 of 16), design, coverage, crossings (6 of 6, with the
new synchronizer), equiv, placement, frozen, lvs and grid, and was then
killed by the kernel for memory while E7's clock route ran beside it (the
sign-off run had been given the higher kill score on purpose). The rest
of its checks ran only in E7. ``make eco-scan-shift`` and
``make eco-xreset`` passed on E6.

E7: the release run
===================

E7 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an
empty build under ``/var/cache``, on 8 threads, started at 01:37 UTC at
``76c9472``. At 02:19 it was stopped by ``SIGSTOP`` in its global route,
because E6's route needed 37 GB, and continued at 03:04. At 03:37, during
its clock route, the clone was fast-forwarded to ``b265ef1``. The commits
between change no input of release 1.2's stages (they change ``eco/``,
``flow/eco/``, ``scripts/eco/``, ``signoff/dpfe_swap*.toml`` and documents),
so release 1.2's stages ran the committed flow of ``76c9472`` and
``b265ef1`` alike, and every later stage, the change included, ran
``b265ef1``.

Release 1.2's stages ended at 05:04 (2 h 42 min of running, the pause left
out) and repeated R7: 106 nets routed again and 53 buffers in its change
stage, +13.6 ps setup at SS, +33.7 ps and +2.1 ps hold at SS and FF, and
``runs/signoff.csv``'s rows of ``dpfe`` written again with the same
values. The change stages took 55.9 min on 8 threads and made the same
change as E6 (295 cells added, 28 removed, 0 router markers, the listed
fault routed again, +13.6 ps and +2.1 ps).

.. list-table::
   :header-rows: 1

   * - Step of E7
     - Result
   * - ``signoff run signoff/dpfe.toml --record``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/dpfe_swap.toml --record``
     - SIGNOFF FAIL, 28 passed, ``electrical`` failed
   * - the project's own checks
     - all 37 passed (17 of release 1.2, 20 of the change on its database), "signoff: 1 of 39 parts failed"

The one failure::

   FAIL  electrical   12 of 13 items passed, 1094 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: af_rec_ready

The netlist stage had joined the copied cone of ``read_ready`` to the
``af_rec_ready`` port net itself, where every start cell takes the port
through its input buffer. E6's sign-off had been killed before its
``electrical`` check. ``d439f97`` takes an input port leaf from the port's
one input buffer and stops if the port has another load. The cones of the
change take ``af_rec_ready`` and ``scan_mode`` that way.

E8: the change stages of the fix
================================

E8 ran the change stages of ``d439f97`` from the netlist stage on, in the
build of E4 and E6 (release 1.2 at ``58360af``, which repeated R7's flow
figures as E7's did; the two databases were not compared byte for byte),
on 8 threads, while E7's own checks were stopped by ``SIGSTOP`` for
its route. The repairs now read -0.1 ps at SS and -11.1 ps at FF of hold
before the route, on new scan links, and the repairs added 4 cells fewer
than in E6.

::

   eco: input port scan_mode taken from its buffer _099534_
   eco: input port af_rec_ready taken from its buffer input7145
   eco: 291 cells added, 0 resized, 0 moved, 28 removed since the start
   flow: detailed routing of the change left 0 markers
   flow: 1 listed faults routed again, 0 markers left
   flow: 13_final slow corner setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 19.6 ps
   flow: 13_final fast corner setup WNS 311.8 ps, TNS 0.0 ps, hold WNS 1.7 ps
   SIGNOFF PASS dpfe_swap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table of ``b265ef1`` matched E8's database (``make
eco-frozen-check``), since the fix removes and moves no further start cell.
``signoff run signoff/dpfe_swap.toml -j 10 --record`` passed 29 checks,
among them ``electrical`` 13 of 13, ``slack`` 36 of 36, ``crossings`` 6 of 6,
``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``frozen``, ``goals`` (291 cells
added, at most 300) and ``drc`` on the default draw. All 20 of the change's
own checks passed on E8.

.. list-table::
   :header-rows: 1

   * - Figure
     - E5
     - E8
   * - cells added
     - 238
     - 291
   * - start cells removed
     - 17
     - 28
   * - setup at SS (signoff)
     - +13.5 ps
     - +13.4 ps
   * - hold at FF (signoff)
     - +2.1 ps
     - +1.7 ps
   * - power, workload (estimate)
     - 81.825 mW
     - 81.845 mW
   * - drop (VDD)
     - 2.01%
     - 2.01%
   * - change stages on 8 threads
     - 58.2 min
     - 49.6 min

Not run: a second whole ``make signoff`` with the fix, ``signoff --release``
on ``dpfe_swap``, and DRC seed draws on the change's GDS. The worst hold of E8 at
FF (+1.7 ps) is 0.4 ps below release 1.2's worst end point; which path it
is was not read.
