==================
R3: closing run
==================

R3 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``e76d08c``, with an empty build folder, on 8 threads. It carries the
fixes that the trials on R2's databases decided (``c1_closure_trials.rst``):
the supply grid sized from its current, the constraints read after the wires
are estimated, the clock gates' arcs timed unconditionally, the scan chains
stitched branch by branch, ``clock_trunk`` and the delay chains kept on M5
and M6, and a change stage on the routed database. The change stage's trial
E2 stopped at fill, so commit ``d56ddee``, which changes only
``flow/eco.tcl``, was pulled into the clone while R3 was at the clock tree,
before the change stage ran. Every other stage ran with the files of
``e76d08c``.

Stages
======

Synthesis to detailed placement took 36 min, the clock tree and its repairs
18 min, the shift-mode hold stage 3 min, global routing 45 min (R2: 27 min,
the difference is hold repair), detailed routing 61 min (56 min of routing,
peak 37.4 GB, 0 markers) and the change stage 41 min (29 min of routing,
peak 40.3 GB, 0 markers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
   * - detailed placement (ideal clocks)
     - +68.2
     - not timed
     - not timed
     - not timed
   * - clock tree
     - -35.5
     - -48.7
     - +266.1
     - -48.9
   * - clock-tree repair
     - +13.4
     - +18.4
     - +268.9
     - +7.7
   * - shift-mode hold repair (shift constraints; -57.3 and -52.4 before)
     - +426.1
     - +18.0
     - +657.3
     - +10.0
   * - global route (no overflow)
     - +10.7
     - +22.5
     - +270.4
     - +7.4
   * - change stage, before (shift constraints, extracted)
     - +431.0
     - -4.1
     - +659.8
     - -5.8
   * - final, extracted
     - +38.7
     - +19.0
     - +313.3
     - +7.7

With the clock gates' arcs timed, the shift-mode hold stage saw the scan
inputs that feed gated registers (-57.3 ps before, +18.0 ps after, 67
buffers). The routed tree then left -4.1 ps in shift mode, which the change
stage repaired with 22 buffers on the extracted wires.

Hold buffers
============

``scripts/hold_buffers.tcl`` on R3's final database:

.. list-table::
   :header-rows: 1

   * - Stage
     - R2
     - R3
   * - clock-tree repair (margin 10 ps)
     - 4,524
     - 3,467
   * - shift-mode hold
     - 41
     - 67
   * - global route (margin 15 ps)
     - 2,060
     - 3,290
   * - change stage
     -
     - 22
   * - total
     - 6,625
     - 6,846

The new scan order cut the links between branches from 1,215 to 25, but
the total did not fall: buffers on scan links rose from 3,574 to 4,074,
2,857 of them added at global route. They now sit on links inside one
branch (gain to gain 1,634, corr to corr 614, free1 to free1 534). A chain
now runs up and down columns of 5 um over the whole height, so consecutive
flops hang on different region and leaf buffers of the same branch, and the
common clock path again ends high in the tree. The trial S1 counted only
branch changes, not shared clock paths, so it did not show this. Stitching
by leaf buffer after the tree would address it and was not tried.

Clock layers
============

``scripts/clock_layer_causes.tcl`` on the routed database before the change
stage found 114 pieces on 53 of 224 trunk nets (R2: 172 on 83):

.. list-table::
   :header-rows: 1

   * - Cause
     - R2
     - R3 before the change stage
   * - detailed route off its M5/M6 guides
     - 108
     - 90 (M2 22, M3 16, M4 52)
   * - pin access beyond the one-cell reach
     - 21
     - 6
   * - M7
     - 12
     - 18
   * - global route on M2 to M4
     - 31
     - 0
   * - total
     - 172
     - 114

The change stage then rerouted the 53 nets and left 232 pieces on 36
nets. Incremental global routing gave two of them long M4 guides, because
M6 was already full beside them::

   flow: warning: clock_stats_region_6_net keeps 76 guides below M5 more than one routing cell from its pins
   flow: warning: clock_free1_driver_0_net keeps 107 guides below M5 more than one routing cell from its pins
   flow: 232 clock layer pieces left on 36 trunk nets

The reroute step is kept in the flow as R3 ran it, and its figure is the
one the rule check reports on R3's final database.

Sign-off
========

The ``signoff`` command took 34 min and passed every check that judges the
layout. Its verdict was SIGNOFF FAIL only because the pending list of
``e76d08c`` still held the rows that R3 closed::

   FAIL  slack        36 of 37 items passed, 1212 s
           fail pending/hold/shift/*: nothing fails under the pending row dpfe:slack:hold/shift/*: remove the row
   FAIL  ir           2 of 3 items passed, 1465 s
           fail pending/*: nothing fails under the pending row dpfe:ir: remove the row
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  routing      6 of 6 items passed, 2028 s
   SIGNOFF FAIL dpfe (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - setup WNS, SS
     - +39.0 ps
     - +38.7 ps
   * - hold WNS, functional, SS / TT / FF
     - met / met / +3.4 ps
     - +18.5 / +12.1 / +7.7 ps
   * - hold WNS, shift, SS / TT / FF
     - -62.8 ps at SS
     - +18.5 / +11.9 / +7.7 ps
   * - static drop, VDD / VSS
     - 5.07% / 4.00%
     - 1.76% / 1.59%
   * - power, workload
     - 82.3 mW
     - 82.2 mW
   * - standard cells placed
     - 102,034
     - 102,321
   * - standard-cell area
     - 14,721.6 um2
     - 14,746.6 um2
   * - signal wire
     - 524,586 um
     - 534,757 um
   * - router markers
     - 0
     - 0

The drop estimate of the grid trial (1.74% and 1.58%) was within 0.02
points of sign-off.

A second ``signoff run`` on R3's layout (``-j 12``, 30 min), from the clone
with the two stale rows removed from the pending list, gave::

   PASS  slack        36 of 36 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1609 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project's checks
================

``make signoff`` ended ``signoff: 3 of 16 parts failed`` after 4 h 19 min:
the command (for the two stale rows above), ``rules-check-final`` (232
clock-layer pieces, padding 0, reserved tracks 0) and
``rules-check-planted-final``. The last failure was caused here, not by the
layout. To run the command again with the corrected pending list, later
commits were pulled into R3's clone while its checks ran. They changed the
place stage's stamp, so the sub-make of ``rules-check-planted-final``
started placement again. It was stopped within two minutes, the three flow
files were put back to ``d56ddee`` and the stamp to its content; no
database had been written, but R3's placement log was overwritten. The
check was then run again on its own on R3's final database and passed::

   plant: reserved tracks: 0 violations before, 1 after planting
   plant: PASS, the check fails on each planted violation

The other checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - R3
   * - feed points against the layout, and a moved point rejected
     - pass
   * - floorplan, utilization 51.93%, 2:1, and two bad cases rejected
     - pass
   * - scan shift through all 16 chains of the final netlist
     - pass
   * - clock skew / insertion, ``pix_clk`` SS, TT, FF
     - 60.7 / 306.6, 38.7 / 233.0, 30.7 / 191.0 ps
   * - clock skew / insertion, ``af_clk`` SS, TT, FF
     - 9.4 / 136.9, 7.7 / 100.8, 7.4 / 81.1 ps
   * - SLVT share, and a bad case rejected
     - 3.3% (3,420 cells)
   * - four-state reset simulation, and a bad case rejected
     - pass
   * - abstract: reserved tracks, M9 supply pins, pin edges, size; two
       planted cases rejected
     - pass

``make picture`` drew the layout picture from R3's GDS.
