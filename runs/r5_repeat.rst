===================================================
R5: repeat of the release run on a slower machine
===================================================

R5 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``025a057`` (the flow of release 1.1), with an empty build folder
under ``/var/cache``, on 8 threads, started at 19:25 UTC. Its aim was the
whole run of the release commit without a stop that R4 did not make (R4
was resumed at the change stage after a fix). The machine is of the same
kind as R4's (15 cores of an Intel Xeon at 2.00 GHz, 47 GB) but ran every
stage 2.2 to 4.3 times slower. For the first 26 minutes a CI run
(``.ci/run`` in another clean clone, 6 threads) ran beside it, during
synthesis, grid and the start of placement.

R5 was stopped in the change stage, after its repair and before its
route, at 00:21 UTC, 4 h 56 min after its start, because the rest of the
run would not have ended within the time left on the machine. It did not
reach the change stage's route, the final database, the ``signoff``
command or the project's checks, so it signs off nothing: the release
stands on R4.

Stages
======

Slack in ps with 5% OCV and the flow's uncertainty, as the flow logs it;
hold in the functional constraints except for the shift-mode stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - R5 time
     - R4 time
     - Slow setup WNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
     - Same as R4
   * - synthesis to detailed placement
     - 52 min (7 synthesis, 4 grid, 34 placement, 3 repair, 4 detailed placement)
     - 19 min
     - +68.2 (ideal clocks)
     - not timed
     - not timed
     - not timed
     - the same databases follow
   * - clock tree
     - 13 min
     - 3 min
     - -35.5
     - -48.7
     - +266.1
     - -48.9
     - yes
   * - clock-tree repair
     - 12 min
     - 4 min
     - +13.4
     - +18.4
     - +268.9
     - +7.7
     - yes
   * - shift-mode hold repair (shift constraints)
     - 6 min
     - 2 min
     - +426.1
     - +18.0
     - +657.3
     - +10.0
     - yes
   * - global route, no overflow
     - 54 min
     - 24 min
     - +10.7
     - +22.5
     - +270.4
     - +7.4
     - yes
   * - trunk route, then its second pass
     - 53 + 3 min
     - 19 + 1 min
     - not timed
     - not timed
     - not timed
     - not timed
     - yes: 3 pieces on ``clock_trunk``, then 0 on 224 nets; 0 router markers
   * - detailed route of the rest, trunk nets held
     - 94 min
     - 43 min
     - not timed
     - not timed
     - not timed
     - not timed
     - yes: 21,942 violations after the first pass, 0 after the eighth; 0 markers; the 224 held nets routed as before with 0 pieces

During the trunk route, ``free`` read once showed 28 GB in use; its peak
was not recorded. Detailed routing peaked at 37.2 GB (the router's own count), against
R4's 37.6 GB. The change stage then began: with the shift constraints on
the extracted wires it read setup +431.4 / +660.0 ps and hold -3.0 / -4.7
ps at the slow and fast corners, as R4 did, and added 34 buffers and
resized no cell, sending 67 nets to the router, as R4's resumed run did.
R5 was stopped there, before the change's route.

What it shows
=============

* On a second machine, every stage that R5 reached gave R4's figures to
  the tenth of a picosecond and R4's clock-layer counts, so the flow at a
  pinned thread count repeats across machines of this kind.
* The stages took 2.2 to 4.3 times R4's time (clock tree 4.3 times,
  global route 2.3 times, trunk route 2.8 times, detailed route 2.2
  times). R5 reached the end of detailed routing in 4 h 47 min, where R4
  took about 1 h 55 min; R4's remaining 1 h 31 min at the same ratio of
  2.5 gives about 8 h 30 min for a whole run on this machine, longer than the machine was available for with the records
  still to be written. The C2 record's rebuild of R3 was slow in the same
  way (detailed routing 1 h 58 min against R3's 56 min).

Not run
=======

* The change stage's route, the final database, GDS, views, the
  ``signoff`` command, ``--release`` and the project's checks: R5 stopped
  before them.
* DRC on the 244 windows that R4's draws did not reach: they need a final
  GDS, which R5 did not build.
