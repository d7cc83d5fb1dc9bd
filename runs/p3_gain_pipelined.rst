====================================
P3: placement with the gain pipeline
====================================

Commit ``a8341f6`` re-pipelined the gain unit after P2. Every failing group
of P2 was inside that unit: the row position loop, the column queue push,
the running sums of d2*K and the coefficient products. The accumulators now
carry in registered halves, next-state controls are computed a cycle early,
and the products take a stage of their own. The image path and the gain FIFO
depth of 16 are unchanged.

A second cause was found on the way. ORFS's speed script for ABC has no
delay target, so ``ABC_CLOCK_PERIOD_IN_PS`` is ignored and ABC maps every
cone of the flat netlist to the delay of the deepest one. The old gain
unit's deep cones therefore slowed the adders of the other units as well.
With the shorter cones of the new gain unit, the whole design gains margin.

::

   flow: standard cells 14034.7 um2 after scan replacement, RAMs 13310.6 um2
   flow: core 324.540 x 162.270 um, 52663.1 um2, starting utilization 51.93%
   flow: 6_place slow corner WNS 76.3 ps, TNS 0.0 ps
   flow: 7_repair slow corner WNS 74.8 ps, TNS 0.0 ps
   flow: 8_detail slow corner WNS 69.5 ps, TNS 0.0 ps
   overflow 0

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - WNS after detailed placement (ps)
     - -25.2
     - +69.5
   * - TNS (ps)
     - -313.6
     - 0
   * - instances
     - 106,131
     - 99,808
   * - standard cells
     - 100,764
     - 94,280
   * - SLVT cells
     - 6,215 (5.9%)
     - 3,411 (3.4%)
   * - utilization
     - 53%
     - 52.1%

The worst path is now a square-root stage of the gain unit, at +69.5 ps,
followed by the crossing paths of the record FIFO, which are bounded by one
``pix_clk`` period and meet with over 400 ps. The placed picture is
``layout.png``.

The run was made from a clean clone of the commit with ``make detail
FLOW_THREADS=8`` and took about 32 minutes. Not checked in this run: hold,
the fast corner, the clock tree and routing. Slack is estimated from
placement parasitics with ideal clocks.
