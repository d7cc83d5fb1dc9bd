=======================
Release notes, dpfe 1.0
=======================

Release 1.0 is the first hand-off of ``dpfe`` to chip integration. It holds
the RTL frozen at the content of commit ``a8341f6``, the flow that builds
the block from that RTL to GDS and the hand-off views, and the record of the
run that judged it.

What 1.0 is
===========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - the commit that adds these notes. Its RTL, constraints and layout
       stages are those of ``d56ddee``, from which run R3 built the layout.
       Later commits changed only documents, run records, the pending list
       and CI's quick placement mode, which ``make signoff`` does not use.
   * - release run
     - R3, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
       ``e76d08c``, with ``flow/eco.tcl`` of ``d56ddee`` pulled in before
       the change stage ran
   * - verdict of ``signoff``
     - SIGNOFF PASS (29 passed) on R3's layout, in a second ``signoff run`` after two pending rows that R3 closed were removed; R3's own run said SIGNOFF FAIL for those two stale rows only
   * - project's own checks
     - all pass but the routed-database rule check, which finds 232 clock-layer pieces (padding 0, reserved tracks 0)
   * - signed off
     - no, because the clock-layer rule is open; ``signoff run --release`` was therefore not run

Rebuilding it
=============

In a clean checkout of the release commit on a machine with the tools that
the README lists, run::

   make signoff

It rebuilds the platform copy, synthesis, scan, floorplan, grid, placement,
the clock trees and their repairs, the shift-mode hold stage, global and
detailed routing, the change stage on the routed database, fill, the final
database, GDS and views, and then runs the ``signoff`` command and the
project's own checks. R3 took 4 h 19 min on 8 threads, with a peak of about
40 GB of memory, so give the machine at least 48 GB and run no other
detailed route beside it. ``make views`` stops after the views.

Hand-off list
=============

All of these are built, never committed, under ``build/flow``:

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Path
   * - routed database
     - ``build/flow/13_final.odb``
   * - GDS
     - ``build/flow/13_final.gds``
   * - abstract (LEF)
     - ``build/flow/views/dpfe.lef``
   * - timing views at SS, TT and FF
     - ``build/flow/views/dpfe_slow.lib``, ``dpfe_typical.lib``, ``dpfe_fast.lib``
   * - final netlist
     - ``build/flow/13_final.v``
   * - parasitics
     - ``build/flow/13_final.spef``
   * - constraints
     - ``build/flow/views/dpfe.sdc``, and ``constraints/`` for both modes
   * - scan chain file
     - ``build/flow/scan_chains.txt``
   * - rule script
     - ``flow/rules/rules.tcl``, applied by ``make platform`` to the copy in
       ``build/platform/asap7``
   * - routed-database rule check
     - ``scripts/check_rules.tcl`` (``make rules-check ODB=...``)

Open items
==========

1.0 is not signed off. What stays open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (R3)
     - Cause
   * - clock-layer rule on the routed database
     - 232 pieces off M5 and M6 on 36 trunk nets (114 on 53 before the change
       stage)
     - The detailed router leaves the M5/M6 guides within about a micron of
       the pins, mostly on M4, and puts some pieces on M7. The change stage's
       reroute gave two nets long M4 guides where M6 was full, and made the
       figure worse.
   * - hold buffers
     - 6,846 (R2: 6,625)
     - Chains stitched branch by branch now link flops under different leaf
       and region buffers of one branch. Stitching by leaf buffer after the
       tree was not tried.

Figures that rest on the RAMs' typical-only views (every path through a RAM,
the power and the drop) are estimates. Signoff's DRC ran on 113 of the die's
561 windows. Flat timing with two copies at the ISP top was not run.
