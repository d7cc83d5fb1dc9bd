=============================================
A1: measurement and trials for power and area
=============================================

Release 1.1 (run R4) adds about 6,850 hold buffers, 6.7% of the placed
cells. These runs measure where the cells and the workload's power go, and
judge each change at the clock-tree repair or at global route. None of them
is a release run. Each ran in a scratch folder with the stage scripts named
below and the release build's synthesis settings.

Measurement on the release database
===================================

R4's build was on an earlier machine. R5's build of the same commit
(``025a057``) had stopped in the change stage with R4's figures at every
stage before it (``r5_repeat.rst``). It was resumed in the same clone and
build with ``make final`` on 8 threads: the change stage again added 34
buffers and sent 67 nets to the router (70 min for its route, peak
38.1 GB), and the final stage reported R4's figures::

   flow: 13_final slow corner setup WNS 34.9 ps, TNS 0.0 ps, hold WNS 21.3 ps
   flow: 13_final fast corner setup WNS 313.8 ps, TNS 0.0 ps, hold WNS 6.7 ps

``signoff run signoff/dpfe.toml --only power`` on that final database
passed with ``power_mw=82.226`` (R4: 82.2). ``scripts/placed_cells.tcl``
counts 102,333 cells and 14,748.2 um2 on it, as in R4.
``scripts/hold_buffers.tcl`` with the final SPEF and every stage's database:

.. list-table::
   :header-rows: 1

   * - Stage that added them
     - Hold buffers
   * - clock-tree repair (margin 10 ps)
     - 3,467
   * - shift-mode hold (margin 10 ps)
     - 67
   * - global route (margin 15 ps)
     - 3,290
   * - change stage
     - 28
   * - total, all BUFx2
     - 6,852

.. list-table::
   :header-rows: 1

   * - Kind of link
     - Within one unit
     - Between units
   * - scan link (QN to SI, or a scan port)
     - 3,999
     - 134
   * - functional path
     - 1,341
     - 1,378

The functional buffers are mostly on RAM inputs (1,312 from flops, 730 from
logic), whose views give 50 ps of hold, and 1,111 of them lie between the
packet and gain units.

``scripts/power_table.tcl`` adds up the command's ``power/instances.tsv``
(TT, the workload's activity) by class, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - RAMs, Liberty
     - 8
     - 18.968
     - 0.025
     - 1.031
     - 20.024
   * - RAMs, added by the limits
     -
     -
     -
     -
     - 22.000
   * - registers
     - 15,672
     - 18.194
     - 0.981
     - 0.041
     - 19.217
   * - clock tree, clock gates included
     - 983
     - 5.241
     - 6.210
     - 0.004
     - 11.455
   * - other logic
     - 78,826
     - 4.552
     - 4.547
     - 0.108
     - 9.207
   * - hold buffers, scan links
     - 4,133
     - 0.108
     - 0.041
     - 0.004
     - 0.153
   * - hold buffers, functional paths
     - 2,719
     - 0.081
     - 0.087
     - 0.003
     - 0.171
   * - total
     -
     - 47.143
     - 11.891
     - 1.192
     - 82.226

Leakage by threshold voltage is 0.128 mW for LVT, 0.033 mW for SLVT and
1.031 mW for the RAMs.

The table decides what pays. The hold buffers take 0.32 mW, so removing
most of them saves area and cells but only about 0.4% of the power. The
standard cells leak 0.16 mW at TT, 0.2% of the workload's power, so moving
logic off the critical paths to RVT could save at most about 0.1 mW and
was not pursued. The power lies in the registers, the clock tree and the
RAMs, whose activity the function sets.

Hold margins
============

``scripts/hold_estimate.tcl`` wrote the fast-corner hold slack of every
timed end point of R5's routed database before the change stage (R4's
database at that point), once with the placement estimate and the clock on
M5 as the clock-tree repair has it, once with the global-route estimate of
R5's ``11_groute`` database (same netlist), and once with the flow's
extraction (``12_eco.spef``), in each mode. ``scripts/hold_margin.py``
compares them. Estimated minus extracted slack, in ps:

.. list-table::
   :header-rows: 1

   * - Estimate, mode, end points
     - Median
     - 1 in 100 over
     - 1 in 1,000 over
     - Largest
   * - placement, functional, all 32,549
     - +0.1
     - +9.0
     - +21.2
     - +36.8 (``img_eol``, +129.6 extracted)
   * - placement, functional, 25,336 estimated under 40 ps
     - +0.1
     - +5.5
     - +19.7
     - +23.2
   * - placement, shift, 25,351 estimated under 40 ps
     - +0.1
     - +5.6
     - +19.7
     - +23.2
   * - global route, functional, all 32,549
     - +0.9
     - +8.9
     - +19.9
     - +38.4 (``img_sol``, +123.6 extracted)
   * - global route, functional, 24,674 estimated under 40 ps
     - +0.8
     - +5.4
     - +9.1
     - +14.9
   * - global route, shift, 24,690 estimated under 40 ps
     - +0.8
     - +5.4
     - +9.2
     - +26.0 (one scan input of ``af_rec_data``, +2.7 extracted)

Global route is the last repair on estimated wires, so its margin must
cover the largest overstatement among the end points that it can leave at
the margin. That is 14.9 ps in functional mode, and 15 ps stays. The
placement estimate overstates by up to 23.2 ps, but global route times and
repairs every end point again, so the clock-tree margin decides only how
the work is shared. Trials T1 and T2 below measured that share, and 10 ps
stays. The derivation is in the specification's section on hold repair.

Trials
======

Every trial started from the release build's ``9_cts.odb``. T4 continued
from T3's database after the shift-mode stage. C3 is in its own record.

.. list-table::
   :header-rows: 1

   * - Trial
     - Chains
     - Delay cells
     - Margins (tree, shift, route)
     - Scripts
   * - release (R5)
     - placement stitch
     - BUFx2
     - 10, 10, 15
     - ``025a057``
   * - T1
     - placement stitch
     - HB4xp67 at every stage
     - 10, 10, 15
     - ``7cb8020``
   * - T2
     - placement stitch
     - HB4xp67 at every stage
     - 15, 15, 15
     - ``7cb8020``, margins changed
   * - C3
     - stitched by clock leaf
     - BUFx2
     - 10, 10, 15
     - ``158945f``
   * - T3
     - stitched by clock leaf
     - HB4xp67 at every stage
     - 10, 10, 15
     - ``bc452f9``
   * - T4
     - stitched by clock leaf
     - HB4xp67, HB1xp67 at global route
     - 10, 10, 15
     - ``a91bf8d``

.. list-table::
   :header-rows: 1

   * - At global route
     - Release
     - T1
     - T2
     - C3
     - T3
     - T4
   * - added by the tree's repair
     - 3,467
     - 2,082
     - 4,919
     - 2,322
     - 1,040
     - 1,040
   * - added by the shift-mode stage
     - 67
     - 19
     - 36
     - 64
     - 17
     - 17
   * - added by global route
     - 3,290
     - 2,990
     - 426
     - 767
     - 550
     - 626
   * - hold cells in all
     - 6,824
     - 5,091
     - 5,381
     - 3,153
     - 1,607
     - 1,683
   * - of them on scan links
     - 4,063
     - not counted
     - not counted
     - 340
     - 330
     - 383
   * - setup WNS, SS (ps)
     - +10.7
     - -2.1
     - +2.2
     - -7.4
     - +2.9
     - +2.9
   * - hold WNS, FF (ps)
     - +7.4
     - +3.7
     - +11.2
     - +7.4
     - +8.3
     - +8.3
   * - overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - design area, RAMs included (um2)
     - 28,217
     - 28,237
     - 28,274
     - not recorded
     - 27,887
     - 27,868

The delay cells alone (T1) cut the count by a quarter but not the area,
because global route put an HB4xp67 of 31 ps on each of its 2,990 small
fixes. A 15 ps margin at the clock-tree repair (T2) moved work from global
route to that repair and raised the total. Stitching by clock leaf (C3)
halved the count, and with the delay cells (T3) the total fell to 1,607.
HB1xp67 at global route (T4) took 76 more cells than HB4xp67 for 19 um2
less area. ``scripts/placed_cells.tcl`` on T4's global route: 97,177 cells
and 14,396.0 um2, against 102,299 and 14,745.0 um2 at the release's global
route.

Detailed route of T4
====================

T4 went on from its global route with the trunk route, its second pass and
the detailed route of the rest, on 8 threads beside one CI run. The trunk
route left 5 pieces on 2 nets and its second pass 0. The detailed route
took 1 h 32 min at a peak of 37.4 GB, as R5's did (1 h 32 min, 37.7 GB)::

   violations after each pass   T4: 21,460  1,924  933  38  9  9  0
                                R5: 21,942  2,073  966  25  9  7  7  0
   flow: detailed routing left 0 markers
   flow: 0 clock layer pieces on 0 of 224 trunk nets

What was not run
================

No flow with these changes has run the change stage, the final stage or
sign-off, so extracted timing, sign-off power, DRC with the delay cells
and the hold cells that the change stage adds are not judged here.

The scan shift simulation as it stood checked what leaves each chain, which
depends on the chain's length and inversion but not on the order of its
flops. It now reads every recorded flop by name after the shift. On the
netlist written from C3's ``9_restitch`` it passed with that stage's record
(501,248 flop states read, 0 differences, 4 min 32 s), failed with the
placement record (every chain differed), and ``make scan-shift-bad``, which
swaps the flops at positions 343 and 686 of chain 0, saw it name exactly
those two. It was not run on a final netlist of the new flow.
