===========================================
C1: trials on R2's databases before closure
===========================================

These runs were made on the databases of run R2 (commit ``4b31af0``), each
in a scratch folder, to find the cause of each miss before the closing run
R3. None of them is a flow run, and none changed R2's files. Each decided a
change that R3 carries.

Hold buffers (H1)
=================

``scripts/hold_buffers.tcl`` walks every hold buffer of R2's final database
forward to its end point and back to its start point, at the fast corner
with R2's SPEF and the functional constraints, and names the stage that
added it by comparing the databases of the stages.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Buffers
     - Median slack without the buffers (ps)
   * - scan output
     - scan input (SI)
     - 3,574
     - +5.2
   * - flop or logic
     - RAM input
     - 2,137
     - -5.5 and -1.4
   * - flop or logic
     - flop D
     - 643
     - +6.6 and +13.7
   * - input port
     - flop D or SI
     - 271
     - -9.3 and +1.0
   * - total
     -
     - 6,625
     -

Of the 15,648 scan links, the 1,215 that join flops of two branches of the
clock tree (the three free strips and the gain, correlation and statistics
gates) carried 3,069 buffers, 2.5 a link, against 0.07 a link inside one
branch. The skew between launch and capture is under 1 ps on both kinds.
The cause is the 5% derate on the clock path that the two flops do not
share: between branches the common path ends at the trunk buffer and gives
back only about 7 ps, so a direct QN to SI wire misses the 8 ps uncertainty,
the SI hold time and the repair margin.

The chains are now stitched branch by branch within each strip (S1 below).
The RAM inputs need their buffers because the RAM views give 50 ps of hold.
Moving the RAM clock pins about 30 ps earlier would free about 1,600 of
them, and R2 has at least 319 ps of setup slack on every RAM input, but the
specification balances the RAM clock pins with the register tree and the
clock skew budget of 80 ps has about 26 ps left, so that change was not
made.

Scan order (S1)
===============

The stitching script was run again on R2's placement, once as committed and
once with the new order. It changes neither the strips nor the chain
lengths.

.. list-table::
   :header-rows: 1

   * - Order
     - Links between branches
     - Scan wire, Manhattan (um)
   * - R2: serpentine of horizontal bands
     - 1,194
     - 34,520
   * - branch by branch, vertical bands
     - 25
     - 38,274

Clock layers (K1)
=================

``scripts/clock_layer_causes.tcl`` sorts the 172 pieces that the rule check
found on R2's final database by cause, from the global-route guides that the
database keeps. It finds the same 223 trunk nets and 172 pieces as the check.

.. list-table::
   :header-rows: 1

   * - Cause
     - Pieces
     - Nets
     - Fix in R3
   * - driver and loads in one routing cell, no M5/M6 guide
     - 0
     - 0
     -
   * - detailed route off its M5/M6 guides
     - 108
     - 62
     - delay chains abut (cts.tcl); the rest rerouted by the change stage
   * - pin access beyond the one-cell reach (0.57 um)
     - 21
     - 21
     - as above
   * - M7, on no M7 guide
     - 12
     - 4
     - rerouted by the change stage
   * - global route on M2 to M4 (``clock_trunk``)
     - 31
     - 1
     - route.tcl moves nets that feed clock gates to M5/M6

The router takes a net with a clock-gate ``CLK`` among its loads for a leaf
net, so ``clock_trunk`` got the signal layers. On R2's tree, global routing
with the fix left no trunk net with a guide off M5/M6 outside its pin cells
(one before), with no overflow. The delay buffers that balance the regions
were placed at the centre of the region buffer and legalized 0.7 to 2.0 um
apart; all 45 chain nets with a gap of 0.47 um or more broke the rule and
none with less did. With the chain head placed against the cell it drives,
the median gap on R2's placement fell from 0.66 to 0.05 um.

An earlier trial that rerouted these nets with M5 and M6 as the router's
only layers ran out of the machine's 48 GB. Its cause was not recorded; a
likely one is that every other net then lay outside the router's layers.
The change stage narrows only the moved nets' guides.

Supply grid (G1)
================

The grid script was run on R2's final placement with its supply wires
removed, and ``scripts/ir_estimate.tcl`` solved each rail with R2's sign-off
power report (60.3 mW of cells, 22 mW of RAMs) and the strap-end feed.

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 / M9 width (um)
     - Pitch (um)
     - Stacks a crossing
     - VDD drop
     - VSS drop
   * - R2 (sign-off: 5.07%, 4.00%)
     - 1.6 / 1.6
     - 14.4
     - 4
     - 5.06%
     - 3.99%
   * - A
     - 2.0 / 2.0
     - 6.0
     - 4
     - 1.69%
     - 1.52%
   * - B
     - 2.0 / 2.0
     - 6.0
     - 8
     - 1.59%
     - 1.42%
   * - C, taken
     - 1.6 / 2.0
     - 6.0
     - 4
     - 1.74%
     - 1.58%

Eight stacks a crossing gain 0.1 point, so the stacks are not where the drop
is. M8 at 2.0 um would break the two-cut rule for the single-cut stacks
from M7, so C keeps it at 1.6 um. C draws 5,920 stacks on VDD and 6,120 on
VSS, against 2,308 and 2,348. Global routing of R2's tree over grid C and
over R2's own grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflow
     - Wire (um)
     - M6 capacity
     - M7 capacity
   * - R2
     - 0
     - 707,566
     - 595,582
     - 595,276
   * - C
     - 0
     - 705,747
     - 590,844
     - 591,462

Change stage (E1, E2)
=====================

E1 ran the change stage on R2's routed database before fill. With R2's
platform Liberty it found shift-mode hold met (+15.3 ps at the slow corner,
+2.4 ps at the fast), added 7 buffers and moved 83 trunk nets, 81 of them
with M5/M6 guides only. The shift-mode figure disagreed with sign-off's
-62.8 ps, and a report from ``scan_in[0]`` showed why: the capture flop,
behind the gain clock gate, was unclocked::

   Endpoint: u_gain.u_distance.accumulator[38]$_DFF_P_
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

The clock gates' ``CLK`` to ``GCLK`` arcs hold ``when : "(ENA) + (!ENA *
SE)"``, which the timer drops once shift mode holds ``scan_en`` high, so
every gated register was untimed in the flow's shift-mode stages. The
platform copy now times those arcs without the condition, as sign-off does.
The detailed route of E1 was stopped by hand at 20% of its first pass,
3 min in, at 32 GB, because a whole-die pass beside R3 risked the machine's
memory.

E2 repeated E1 with the corrected Liberty on 6 threads. It saw shift-mode
hold at -60.6 ps (slow) and -52.5 ps (fast), close to sign-off's -62.8 ps,
added 142 buffers and moved the same 83 trunk nets. Detailed routing of the
change swept the whole die like a first route: 18 min for its first pass,
43 min for the stage, 39.3 GB at its peak, and 0 markers at the end. It
then stopped at fill::

   [WARNING DPL-0005] Overlap check failed (46662).
    RULES_PAD_0 (FILLERxp5_ASAP7_75t_SL) overlaps FILLER_37_1864 (FILLERxp5_ASAP7_75t_L)

The legalizer keeps the rows it read when it placed the new buffers, so
filler placement did not see the padding fillers. A detailed placement with
every cell locked makes it read them again. Without it the fill fails on
R2's routed database after a legalization; with it the fill passes.

The reroute did not clear the rule: the stage counted 143 pieces left on 68
trunk nets, against 172 on 83. The detailed router again left the M5/M6
guides near the pins of the moved nets.

CI (CI1)
========

One ``make ci`` in a clean clone, with the function checks beside the flow:
27 min 23 s, against about 29 min one after the other. Global placement
took about 19 min of it and was the whole critical path. CI judges no slack
on that placement, so it now places without the timing-driven and
routability passes (``FLOW_PLACE_MODE=quick``): 535 s for the stage on R3's
grid. ``.ci/run`` in a clean clone of ``795416f``, beside R3's global
route, then took 19 min 15 s and ended ``ci: 5 of 5 steps passed``.
