==========================
P2: placement at SHIFTS 24
==========================

Synthesis of commit ``a907183`` (``SHIFTS`` 24, gain unit with a registered
register set) gave 25,754 um2 including the RAMs. Scan replacement swapped
14,965 flops for ``SDFHx1`` and kept the 8 reset-synchronizer flops.

::

   flow: standard cells 13773.9 um2 after scan replacement, RAMs 13310.6 um2
   flow: core 322.920 x 161.460 um, 52138.7 um2, starting utilization 51.95%
   flow: 6_place slow corner WNS -130.2 ps, TNS -13026.8 ps
   flow: 8_detail slow corner WNS -25.2 ps, TNS -313.6 ps
   overflow 0

After timing repair and detailed placement the worst path is inside the gain
unit's position sequencer (``column_diff`` into the column queue), at
-25.2 ps, within the plan's gate of -45 ps before the clock tree. Every
other unit meets. Grouping the failing paths of the placed database before
repair by start and end register showed only gain-unit paths: the row position
accumulator loop (-142 ps), the column queue push (-120 ps), the running sums
of d2*K (-116 ps) and the coefficient multiplies (-77 ps). These are being
pipelined in the RTL.

The placed picture is ``layout.png``. The logic gathers in the west and the
middle under the RAMs, and the strip south of the band RAMs is sparse.

Figures: 106,131 instances (100,764 standard cells, 5,359 taps, 8 RAMs),
6,215 SLVT cells (5.9%), standard-cell area 14,351 um2 (27,662 um2 with the
RAMs, 53%).

Not checked in this run: hold, clock tree, routing, the fast corner.
