===============================
T1: first clock tree and route
===============================

The clock tree and routing stages were tried on a development database,
placed from the working tree between runs P2 and P3 while the gain unit was
being pipelined. That tree is no commit, so the figures only decide the next
work and are not results of the design.

::

   Clock pix_clk   265.47 min   366.92 max latency   101.45 skew
   Clock af_clk    156.13 min   197.08 max latency    40.94 skew
   setup_wns_before_ps -63.0   hold_wns_before_ps -63.8
   setup_wns_ps -60.0          hold_wns_ps 6.8
   overflow 0                  (global route: setup_wns_ps -71.9)

The stock tree builder gave ``pix_clk`` 101 ps of skew and 367 ps of
insertion delay, both over the specification's 80 and 350 ps. The latest
sink was in the correlation lanes' delay line, under the band RAMs at the
east end, and the earliest a phase RAM's read flop in the middle. The plan
expects this: across 250 um the insertion delay cannot be much below 290 ps,
so the trunk from the middle of the south edge must be planned and not left
to the stock builder. The setup misses after the tree came from the gain
unit's old paths, which P3 removed.

Detailed routing was started on this database to learn its run time and
memory. It used about 34 GB on 8 threads and had 465 violations at 60% of
its second iteration when this record was written.

Next: plan the ``pix_clk`` trunk, rerun the clock tree on P3, and route it.
