===========================================================
C3: scan chains stitched by clock leaf, on the release tree
===========================================================

R3 and R4 ended with about 6,850 hold buffers, 4,074 of them on scan links.
A link whose two flops hang on different leaf or region buffers loses the
common clock path to the 5% hold derate, so its QN to SI wire misses the
repair margin. The chains were stitched at placement, before the tree
existed, and most links crossed leaf buffers.

The new stage ``flow/restitch.tcl`` runs between the clock tree and its
repair. It walks each clock tree depth first, always on to the nearest
sibling, orders the flops of each leaf buffer by a nearest-neighbour path,
and cuts each domain's walk into its chains. It keeps the domains, port
numbers and lengths of the placement stitch and the rule on synchronizer
first stages, and writes ``scan_chains_tree.txt``.

The trial ran on a copy of the release build's ``9_cts.odb`` with the stage
scripts of commit ``158945f`` on 4 threads: the new stage, then
``cts_repair``, ``shift_hold`` and ``route`` (global route). The
``9_restitch`` that the repair read was written before the stage gained its
port-link lines, and the committed stage wrote the same record and netlist
again. The reference is the release build's own databases of the same
stages. Detailed routing and everything after it were not run.

Stitch
======

The stage's log on ``9_cts``::

   scan: before,   6431 links within one leaf
   scan: before,   7425 links between leaves of one region
   scan: before,   1680 links between regions of one branch
   scan: before,    112 links between branches
   scan: after,  14900 links within one leaf
   scan: after,    676 links between leaves of one region
   scan: after,     67 links between regions of one branch
   scan: after,      5 links between branches
   scan: 13 buffers left without a load removed

.. list-table::
   :header-rows: 1

   * - Scan wire, placement estimate (um)
     - Placement stitch
     - Leaf stitch
   * - half-perimeter of the nets on scan inputs
     - 108,418
     - 103,572
   * - links, driver to scan input
     - 39,001
     - 33,119
   * - port links, input buffers to first flops and last flops to output
       buffers
     - 1,534
     - 2,587

The port links grow because the output buffer chains stay where the
placement stitch left them, and the new last flops lie elsewhere.

Hold buffers
============

``scripts/hold_buffers.tcl`` on each database, with its own chain record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Leaf stitch
   * - hold buffers added by ``cts_repair`` (margin 10 ps)
     - 3,467
     - 2,322
   * - of them on scan links, at ``10_cts_repair``
     - 1,198
     - 32
   * - links within one leaf, and their hold buffers, at ``10_cts_repair``
     - 6,431, 0
     - 14,900, 0
   * - links between leaves, and their hold buffers, at ``10_cts_repair``
     - 9,217, 1,194
     - 748, 34
   * - hold buffers added by ``shift_hold``
     - 67
     - 64
   * - hold buffers added by global route (margin 15 ps)
     - 3,290
     - 767
   * - of them on scan links
     - 2,849
     - 307
   * - hold buffers at ``11_groute``, all stages
     - 6,824
     - 3,153
   * - of them on scan links
     - 4,063
     - 340

The clock-tree repair also found half the endpoints it had before::

   [INFO RSZ-0046] Found 2047 endpoints with hold violations.   (release)
   [INFO RSZ-0046] Found 1008 endpoints with hold violations.   (leaf stitch)

Timing
======

.. list-table::
   :header-rows: 1

   * - Stage, figure (ps)
     - Release
     - Leaf stitch
   * - clock-tree repair, slow setup WNS
     - +13.4
     - +13.4
   * - clock-tree repair, hold WNS slow / fast
     - +18.4 / +7.7
     - +27.6 / +7.3
   * - shift-mode hold, hold WNS slow / fast
     - +18.0 / +10.0
     - +17.7 / +10.0
   * - global route, overflow
     - 0
     - 0
   * - global route, slow setup WNS
     - +10.7
     - -7.4
   * - global route, hold WNS slow / fast
     - +22.5 / +7.4
     - +24.6 / +7.4

Setup at global route fell by 18.1 ps on a path that holds no scan link,
from the pixel reset synchronizer through the reset buffers to the enable
of the statistics clock gate::

   Startpoint: u_pix_rst_sync.stage[1]$_DFF_P_
   Endpoint: u_stats.u_clock_gate.u_icg
                                 -7.4   slack (VIOLATED)

The setup repair stopped at +1.1 ps on that endpoint, against +11.1 ps in
the release, and the hold repair and legalization that follow it took the
rest. The route still passes the flow's floor of -60 ps. Whether detailed
routing and extraction recover it, as they recovered R3's +10.7 ps to
+38.7 ps, was not checked.

Checks
======

``scripts/check_floorplan.tcl`` passed on ``9_restitch`` and ``11_groute``
with ``scan_chains_tree.txt``, the new chain items included (16 chains, one
clock each, ``pix_clk`` 1,028 to 1,029 flops and ``af_clk`` 236, 0 broken
links). The scan shift simulation passed through all 16 chains on netlists
written from both databases. ``make check-floorplan-bad`` rejected both
generated bad records on their own items, and the placement record still
passes. On the release placement, the split stitching script gave the same
record, netlist and DEF as before, byte for byte. The chain check and the
signal-layer check also passed on the release's ``12_route_unfilled``, after
the layer walk was changed to read routed wires. A wire planted on M8 made
it fail. ``check-floorplan-final`` itself and sign-off were not run.
