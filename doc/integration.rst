=================
Integration notes
=================

This page is for you if you place ``dpfe`` in the ISP top. The ISP carries
two instances, one per main sensor port, and each is a hard block with its
own views.

Views
=====

``make`` builds every view from a clean checkout under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout for the top-level merge
   * - LEF
     - abstract for placement and routing at the top
   * - Liberty, one file per corner
     - timing at the top, each written in a session with one corner loaded
   * - netlist
     - gate-level simulation and equivalence, with the scan chains
   * - SPEF
     - parasitics of the block's own nets
   * - SDC
     - ``constraints/dpfe_func.sdc`` and ``constraints/dpfe_shift.sdc``

Placement at the top
====================

The block's outline is twice as wide as tall, with its data flowing west to
east. Put the sensor receiver on its west side and the demosaic stage on its
east side, because both port budgets assume adjacent neighbours (360 ps
outside the block on ``sen_*`` and 410 ps on ``img_*``). The autofocus port
on the east side allows 1.25 ns outside the block.

Every fourth M6 and M7 track is left free across the block for the top's own
buses. The free tracks lie at 0.016 + 0.256 k um from the block's origin (in
y on M6 and in x on M7), so place the block on a 0.256 um grid to keep them on
the top's tracks. The block's supply pins are its M9 straps. Nothing else of
the block uses M8 or M9, and no pin uses M6 or above.

Clocks and resets
=================

``pix_clk`` enters near the middle of the south edge and ``af_clk`` on the
east edge. The two clocks are asynchronous. Both clock trees are inside the
block, with their insertion delay in the Liberty views.

Each reset input is synchronized inside the block for both edges, in every
domain that uses it. You can drive ``pix_rst_n`` and ``af_rst_n`` from any
source, with no timing relation to the clocks, but you must hold each low for
at least 100 ns. ``img_valid`` and ``af_rec_valid`` fall on a clock edge of
their own domain two or three cycles after the reset input falls, so a
neighbour that keeps running sees a clean end of traffic.

Test
====

In functional operation tie ``scan_mode`` and ``scan_en`` low. The 16 scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains never mix the two
clock domains, so shift each domain with its own clock. The scan flops of
ASAP7 have only an inverted output, so a chain with an odd number of flops
inverts. The chain file written by the flow gives each chain's length and
parity.

Power
=====

The block is one supply domain (``VDD``, ``VSS``). Its static drop is held to
3% of the supply inside the block, with the RAMs at 4.0, 2.5 and 1.5 mW each
and the workload's power for the logic. The top's own grid drop comes on top
of this and must be budgeted there.

The drop is judged with the block fed only at both ends of each M9 strap,
where the top's M9 mesh continues across the block's north and south edges.
Continue every strap across both edges. A bump over the block only shortens
the path, so the block's figure still holds.
