=====================
R4: release run, 1.1
=====================

R4 is one ``make signoff`` in a clean clone of commit ``fead073``, with an
empty build folder under ``/var/cache``, on 8 threads, started at 13:28 UTC.
It is the first whole run of the clock-first route of the C2 record: the
trunk nets routed alone with M2 to M4 blocked outside their pin windows, a
second pass for a net that keeps pieces, and the trunk wires held as
special wiring while every other net routes.

The run went through to the ``signoff`` command and the project's checks in
3 h 26 min. The command said SIGNOFF FAIL on three checks that R3 had
passed (first layout, below). Commit ``146343d`` changed
the change stage and its route, and the run was resumed in the same clone
after ``git pull``: make's content stamps kept every stage up to the
detailed route, whose inputs had not changed, and ran the change stage,
its route, the final stage, GDS, views, the command and the checks again.
Commits ``9756138`` (a script that the flow does not use) and ``025a057``
(which only empties ``signoff/pending``) were pulled in before the resumed
command started. The release commit's flow is that of
``025a057``; the stages before the change stage ran with the files of
``fead073``, which are the same for those stages.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Slow setup WNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
   * - synthesis to detailed placement
     - 19 min
     - +68.2 (ideal clocks)
     - not timed
     - not timed
     - not timed
   * - clock tree
     - 3 min
     - -35.5
     - -48.7
     - +266.1
     - -48.9
   * - clock-tree repair
     - 4 min
     - +13.4
     - +18.4
     - +268.9
     - +7.7
   * - shift-mode hold repair (shift constraints)
     - 2 min
     - +426.1
     - +18.0
     - +657.3
     - +10.0
   * - global route, no overflow
     - 24 min
     - +10.7
     - +22.5
     - +270.4
     - +7.4
   * - trunk route, then its second pass
     - 19 + 1 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - detailed route of the rest, trunk nets held
     - 43 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - change stage, before (shift constraints, extracted)
     - 1 min
     - +431.4
     - -3.0
     - +660.0
     - -4.7
   * - change stage, its route, final, GDS and views, first layout (``fead073``)
     - 4 + 33 + 7 min
     - +34.9
     - +21.3
     - +313.8
     - +9.5
   * - the same, resumed (``146343d``)
     - 5 + 33 + 5 min
     - +34.9
     - +21.3
     - +313.8
     - +6.7

Every stage up to global route gave R3's figures to the tenth of a
picosecond. The trunk route left 3 pieces on ``clock_trunk`` and its second
pass 0, as in trial W4. The detailed route of the rest took 43 min with
21,942 violations after its first pass and 0 after its eighth, at a peak of
37.6 GB; the trunk nets came back unchanged with 0 pieces.

First layout
============

The first change stage added 27 hold buffers and routed them with the trunk
nets held, with 0 markers and 0 clock-layer pieces. On the final database
the rule check passed (clock layers 0, padding 0, reserved tracks 0), and
every other check of the project passed. The ``signoff`` command failed
three checks::

   FAIL  electrical   11 of 13 items passed, 914 s
           fail slew/func/SS: 1 pins over; worst _118407_/A2 0.3205 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 1389 s
           fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (129.38, 72.33) in dpfe, (224.27, 68.86) in dpfe, (267.33, 68.30) in dpfe and 1 more; stock blocks have none
   FAIL  routing      5 of 6 items passed, 2129 s
           fail rules/Corner_Spacing/M3: 15 in .../routing/violations.txt: _005053_ and clock_delay_51_net at 129.375 72.331 um, _005627_ and clock_free1_region_6_net at 166.419 148.781 um, _007352_ and clock_corr_region_3_net at 256.455 88.301 um and 12 more
   SIGNOFF FAIL dpfe (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

All 15 corner-spacing faults lie between a signal wire and the pin stack of
a trunk net, on M3. The router's own check (``drt::check_drc``) over a box
of 6 um around the first of them found one corner-spacing fault on the
final database, and none on the same database with the 224 trunk nets held
as special wiring as in the route. The held wiring has the same shapes as
the released wires (the via's M3 enclosure ends at 72.331 um in both), so
the router does not judge corner spacing between its own wires and special
wiring. R3 routed the trunk nets with the others and had none.

The slew miss is a long net from a weak driver: the scan flop
``u_afout.u_write.win_word[39]`` (SDFHx1, QN) drives three loads, one of
them 56 um away, through 20.6 fF of extracted wire. Global route's repair,
with its 10% margin on estimated wires, had left it alone. A DRC seed run on
this layout (``--seed 1``) found 4 more M3.S.6 markers in its draw.

The fix (``146343d``):

* The change stage runs ``repair_design`` with global route's margins on
  the extracted wires before hold repair, and reroutes the nets of resized
  cells as well as new ones. A trial on the first layout's routed database
  found 5 nets over 288 ps and added 6 buffers; it resized no cell.
* The change stage's route no longer holds the trunk nets, and runs even
  when nothing changed. The router keeps every routed wire and rips up only
  nets at its markers, so its first pass sees the corner faults and repairs
  them. A trunk net ripped up there is counted by ``report_clock_layers``
  afterwards.

Resumed run
===========

The change stage added 34 buffers (repair_design and hold repair together)
and no resized cell, and sent 67 nets to the router. The router's first
pass, now with the trunk nets as ordinary nets, found 144 violations and
its fourth 0. The trunk nets kept 0 pieces off M5 and M6.

The resumed run, from ``git pull`` to the end of the project's checks,
took 1 h 20 min: the change stage and its route 38 min, final, GDS and
views 5 min, the ``signoff`` command 35 min (``-j 8``) and the checks
10 min.

Sign-off
========

The ``signoff`` command in ``make signoff`` and, beside it on the same
build, ``signoff run signoff/dpfe.toml --release -j 6 --out
build/signoff/release`` both ended::

   PASS  electrical   13 of 13 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  routing      6 of 6 items passed, 1609 s
   SIGNOFF PASS dpfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the lines are the first run's; the ``--release`` run gave the same
verdict and figures, with ``release`` true in its report). The lock check
passed in both, since the clone sits beside the lock. The pending list was
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - setup WNS, SS, functional
     - +38.7 ps
     - +34.9 ps
   * - hold WNS, functional, SS / TT / FF
     - +18.5 / +12.1 / +7.7 ps
     - +21.2 / +15.3 / +6.7 ps
   * - hold WNS, shift, SS / TT / FF
     - +18.5 / +11.9 / +7.7 ps
     - +21.2 / +12.9 / +6.7 ps
   * - worst slew, SS (limit 320 ps)
     - passed
     - 281.7 ps
   * - static drop, VDD / VSS
     - 1.76% / 1.59%
     - 1.77% / 1.58%
   * - power, workload
     - 82.2 mW
     - 82.2 mW
   * - standard cells placed
     - 102,321
     - 102,333
   * - standard-cell area
     - 14,746.6 um2
     - 14,748.2 um2
   * - signal wire
     - 534,757 um
     - 535,000 um (M7 978 um)
   * - router markers (signoff's routing check)
     - 0
     - 0
   * - DRC markers in signoff's draw of 113 windows
     - 0
     - 0
   * - clock-layer pieces on the final database
     - 232 (114 before the change stage)
     - 0 (0 before the change stage)
   * - padding / reserved-track violations
     - 0 / 0
     - 0 / 0
   * - SLVT share
     - 3.3% (3,420 cells)
     - 3.3% (3,424 cells)

Project's checks
================

``make signoff`` ended ``signoff: 0 of 16 parts failed``. The rule check on
the final database::

   check_rules: reserved tracks: 71924 shapes on M6 and M7 from 103619 nets, pins, fill and cells, 0 violations
   check_rules: clock layers:    0 violations
   check_rules: padding:         0 violations
   check_rules: reserved tracks: 0 violations
   check_rules: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - R4
   * - feed points against the layout, and a moved point rejected
     - pass
   * - floorplan, utilization 51.93% at the start, 2:1, and two bad cases rejected
     - pass
   * - rule check, and its planted violations found
     - pass (0, 0, 0)
   * - scan shift through all 16 chains of the final netlist
     - pass
   * - clock skew / insertion, ``pix_clk`` SS, TT, FF
     - 61.0 / 303.8, 36.8 / 230.5, 27.8 / 188.9 ps
   * - clock skew / insertion, ``af_clk`` SS, TT, FF
     - 10.2 / 137.0, 8.7 / 100.9, 8.0 / 81.3 ps
   * - a slowed tree rejected by the clock check
     - pass
   * - SLVT share, and a bad case rejected
     - 3.3%
   * - four-state reset simulation, and a bad case rejected
     - pass
   * - abstract, and two planted cases rejected
     - pass

``runs/layout.png`` is R4's final GDS, drawn by ``scripts/layout_picture.py``
with the arguments of ``make picture``.

DRC over the whole die
======================

The default draw (the same 113 windows in both runs of the command) and
six more draws (``signoff run signoff/dpfe.toml --only drc --seed N``,
N = 1 to 6, each with its own ``--out``, three side by side) each passed
with 0 markers on R4's final GDS. ``scripts/drc_windows.py`` over the
eight output folders::

   drc_windows: /var/cache/dpfe-rel/signoff/dpfe: 113 windows, 113 not drawn before, 113 of 561 so far
   drc_windows: /var/cache/drc/s1: 113 windows, 78 not drawn before, 191 of 561 so far
   drc_windows: /var/cache/drc/s3: 113 windows, 36 not drawn before, 270 of 561 so far
   drc_windows: /var/cache/drc/s6: 113 windows, 6 not drawn before, 317 of 561 so far
   drc_windows: 317 of the die's 561 windows drawn (56.5%), 244 not drawn

(lines for the ``--release`` run and seeds 2, 4 and 5 left out). The draw
favours windows that hold many signal wires, so each new seed added fewer
new windows (78, 43, 36, 26, 15, 6). Of the 244 windows never drawn, 169
lie in the upper nine of the 17 window rows, over and between the RAMs,
where few signal wires run, and 20 in the bottom row along the pin edge.
They were not checked. The first layout's seed-1 draw found 4 M3.S.6
markers, all of the corner-spacing class that the resumed run removed.

Not run
=======

* A whole ``make signoff`` of the release commit from a clean clone without
  a stop: R4 was resumed at the change stage.
* ``runs/signoff.csv`` was not renewed (``--record`` not given); the
  command's record check passed against it.
* DRC on 244 of the die's 561 windows, which no draw reached.
* Flat timing with two copies at the ISP top.
