========================================
P1: trial synthesis and first placement
========================================

The first synthesis of the whole RTL at ``SHIFTS`` 32 gave 101,112 cells and
26,276 um2 including 13,311 um2 of RAMs, with 15,279 flops. The planned
count was about 48,000 instances, so the design is about twice the plan.
Per unit, the gain unit took about 43,000 to 54,000 cells, the correlation
unit 19,000, the record output 12,700 and the packet, combine and statistics
units together 12,400.

::

   Chip area for module '\dpfe': 26275.775260
     of which used for sequential elements: 4455.356400 (16.96%)
   101112 2.63E+04 cells

Global placement, timing repair and detailed placement then gave:

::

   flow: 6_place slow corner WNS -198.6 ps, TNS -116927.1 ps
   flow: 7_repair slow corner WNS -117.0 ps, TNS -66556.4 ps
   wns_ps -118.5  tns_ps -69711.1  overflow 0

The worst paths started at the gain unit's choice between the pending and the
active register set and ran straight into a coefficient multiply that ABC had
mapped as a ripple chain of ``MAJx2`` cells.

Decisions
=========

``SHIFTS`` was set to 24, the value of the plan's range that comes nearest to
48,000 instances. It saves about 4,400 cells of the correlation unit (19,023
at 32, 14,633 at 24 by a separate mapping of that unit). The design is still
about twice the planned count at 24, and no function was cut to close the
gap. The gain unit keeps a registered local copy of the register set, and its
d2*K products are kept by exact running sums in place of multipliers.

Not checked in this run: hold, clock tree, routing.
