=================
Integration notes
=================

This page is for you if you place ``dpfe`` in the ISP top. The ISP carries
two copies, one per main sensor port. Each copy is a hard block of 328.86 by
164.43 um with one supply domain (``VDD``, ``VSS``) and two asynchronous
clocks. Its signals use M1 to M7, and M8 and M9 carry only its supply mesh,
whose M9 straps are the supply pins. Every fourth M6 and M7 track stays free
across the block for your own buses.

Views
=====

In a clean checkout run ``make platform`` once. ``make views`` then builds
every view, with the layout stages before it. The final stage writes
``build/flow/13_final.*``, and the views land in ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Content
     - Checked by
   * - GDS
     - ``13_final.gds``, copied to ``views/dpfe.gds``
     - ``make gds``
     - layout for the merge at the top. The kit has no layout for the
       ``fakeram`` macros, so each RAM is an empty cell of its own name.
     - signoff ``drc`` (on the windows it drew) and ``lvs``, both passed in
       R7
   * - LEF
     - ``views/dpfe.lef``
     - ``make views``
     - abstract with the die as its size, the signal pins, the M9 straps as
       ``VDD`` and ``VSS`` pins, and every layer obstructed except the
       reserved M6 and M7 tracks, the pins and the strap columns
     - ``make check-lef``
   * - Liberty
     - ``views/dpfe_slow.lib``, ``dpfe_typical.lib``, ``dpfe_fast.lib``
     - ``make views``
     - timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C,
       each written in a session with its corner alone and the final
       parasitics
     - no check of its own
   * - netlist
     - ``13_final.v``, copied to ``views/dpfe.v``
     - ``make final``
     - final gate-level netlist with the stitched scan chains
     - ``make scan-shift-final``, and signoff ``gatesim`` and ``equiv`` on the
       final database, all passed in R7
   * - SPEF
     - ``13_final.spef``, copied to ``views/dpfe.spef``
     - ``make final``
     - parasitics of the block's own nets
     - not checked on its own. The Liberty views are written with it.
   * - SDC
     - ``views/dpfe.sdc``
     - ``make views``
     - functional constraints as the slow session writes them. Their port
       delays refer to the clock pin of one register inside the block, so
       the file serves to time the block alone. Shift mode is in
       ``constraints/dpfe_shift.sdc``.
     - not checked as written. Its sources passed signoff's ``sdc``,
       ``constrained`` and ``exceptions`` checks in R7.

Release 1.3 views
-----------------

Release 1.3 (``SWAP``, see the interface specification under *Registers*)
is a change on release 1.2's routed database, and ``make eco`` writes its
views in the same form to ``build/eco/flow/views/``. Take release 1.3's
views for every copy of the block. A sensor module can be mounted the other
way round on either sensor port, and release 1.2's netlist keeps the record
faults that the interface specification lists under *Release 1.2's
netlist*. With ``SWAP`` clear the change's image path behaves exactly as
release 1.2's. Outline, pins, pin order, RAM places and the clock tree's
buffers are those of release 1.2, so the placement rules below hold
unchanged. Release 1.2's routed database is kept as the start of the
change, and its views are not handed off.

Release 1.3's views are handed off from run E11 (see *Status* in the
README). Release 1.2's views, from run R7, are no longer handed off.

``make check-lef`` reads the abstract, the final DEF and the kit's technology
LEF, and fails unless the size equals the die, every reserved track is open
across the die, no other M6 or M7 track can take a wire, every signal pin is
on its edge and layer, and the supply straps are open from edge to edge. It
passed on R7's views. The abstract that R2 wrote with the tool's bloated
obstructions fails it.

Placement
=========

Orientation
-----------

Data flows from west to east through the block. Put the sensor receiver at
its west edge and the demosaic stage at its east edge, because the port
budgets assume adjacent neighbours. The autofocus processor may be further
away, since its port allows 1.25 ns outside the block.

Two orientations keep the sensor stream on the west and the outputs on the
east: R0 (DEF ``N``) and MX (DEF ``FS``). MX mirrors the block about the x
axis, so north and south swap. The RAM row then lies along the south edge,
and ``pix_clk``, ``pix_rst_n`` and the scan ports move to the north edge. The
west and east pins keep their edges in reverse order. The M9 straps keep
their x positions, and their ends change edges. In R7 every strap runs from
1.071 um above the south edge to 1.071 um below the north edge, as its feed
points 1.0 um inside the ends show, so MX leaves the gaps as they are. Read
the ends from the abstract of the build you place. MY and R180 would put
``sen_*`` on the east edge, so they are not allowed, and neither is any
rotation.

Alignment with your tracks and mesh
-----------------------------------

Each copy must be placed so that its reserved tracks lie on your reserved
tracks and its M9 straps on your M9 mesh. A reserved track is every fourth
track of the layer's preferred direction, counted from its first track, as
``make check-lef`` finds them. Positions below are from the block's origin
(``x0``, ``y0``), the lower-left corner of the placed copy.

.. list-table::
   :header-rows: 1

   * - Feature
     - R0 (um)
     - MX (um)
     - Period (um)
   * - reserved M7 tracks, vertical, 1,285 of them
     - x = 0.016 + 0.256 k
     - x = 0.016 + 0.256 k
     - 0.256
   * - reserved M6 tracks, horizontal, 643 of them
     - y = 0.016 + 0.256 k
     - y = 0.062 + 0.256 k
     - 0.256
   * - ``VSS`` M9 strap centres, 2.0 um wide
     - x = 3.66 + 6.0 k
     - x = 3.66 + 6.0 k
     - 6.0
   * - ``VDD`` M9 strap centres, 2.0 um wide
     - x = 6.66 + 6.0 k
     - x = 6.66 + 6.0 k
     - 6.0

The MX column follows from the height, because 164.43 - 0.016 = 0.062 +
642 x 0.256. The strap centres follow from the grid settings, a pair pitch of
6.0 um offset by a quarter pitch from the core edge at 2.16 um, with 54
straps of each rail, as R7's feed points show them.

In x both the reserved M7 tracks and the straps must match. Their periods are
256 nm and 6,000 nm, and their least common multiple in the 1 nm grid is
96,000 nm, so one ``x0`` in every 96.0 um fits. The two can only match at
once if your own reserved M7 tracks and M9 strap centres keep the block's
relation modulo 16 nm, the greatest common divisor, where the block's first
``VSS`` strap centre lies 3.644 um east of its first reserved M7 track. In y
only the reserved M6 tracks count, so ``y0`` can move in steps of 0.256 um.
A step of 96 um is coarse, so it is usually simpler to set the phase of your
M9 mesh over the block from ``x0`` than to move the block.

Route your buses on the reserved tracks with minimum-width wires (0.032 um).
The abstract opens 0.088 um on each side of a reserved track's centre, which
a wider wire and its spacing do not fit. M8 holds the block's mesh and is
obstructed whole, and no pin uses M6 or above.

Spacing between the two copies
------------------------------

Stack the copies north to south at the same ``x0``, so that both sensor
streams enter from the west and the strap columns of both copies line up.
The copies must not abut, because the channel between them must hold your
feed to the strap ends that face it (see Power). The channel height ``h``
follows from the y rule, with 164.43 = 642 x 0.256 + 0.078:

.. list-table::
   :header-rows: 1

   * - Lower copy
     - Upper copy
     - Channel height h (um)
   * - R0
     - R0
     - 0.178 + 0.256 n
   * - MX
     - MX
     - 0.178 + 0.256 n
   * - R0
     - MX
     - 0.132 + 0.256 n
   * - MX
     - R0
     - 0.224 + 0.256 n

With R0 below MX the RAM rows face each other across the channel, and the
clock, reset and scan pins are on the outer edges. With MX below R0 both
copies bring ``pix_clk`` into the channel, which makes the two clock routes
easy to match.

Power
=====

Every M9 strap must be continued across the block's north and south edges,
and no bump may be placed over the block. Each strap is then fed at its two
ends only. This is the weakest feed the block can see, and its drop was
judged with it. The abstract leaves each strap's column open on M9 from edge
to edge, so your continuation can reach the strap end.

.. list-table::
   :header-rows: 1

   * - Figure, per copy
     - Value
     - Source
   * - power, workload and RAMs, at 0.7 V
     - 81.8 mW
     - R7 sign-off
   * - feed points per rail
     - 108 strap ends
     - R7's feed-point check

The block's limit is 3% of the supply per rail (21 mV at 0.7 V), measured
from the strap ends at the typical corner with this feed. In a hierarchy the
limit is shared between the levels, because their drops add. Your own drop
from the bumps to the strap ends comes on top of the block's, and it must be
kept within what is left of the chip budget after the block's share. The
block's own drop in R7 was 2.01% on VDD and 1.64% on VSS.

Feed the strap ends that face the channel between the copies from the
channel itself. A strap that ran on from one copy into the other with no feed
between them would be fed at its outer ends only, over twice the length and
with twice the current, and its drop along M9 would grow about fourfold.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin (R0, R3)
     - Function
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``pix_clk``
     - south edge, M5, x = 164.41 um
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps, 75 ps in shift
     - 8 ps
   * - ``af_clk``
     - east edge, M4, y = 51.71 um
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous to each other. The block was closed with the
uncertainties above, so the jitter of your clocks must fit within them. Both
clock trees are inside the block.

Insertion delay
---------------

``make check-clocks`` measured each clock's insertion delay and skew on R7's
final database, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
   * - ``pix_clk``
     - SS
     - 321.7
     - 68.8
   * - ``pix_clk``
     - TT
     - 249.7
     - 45.1
   * - ``pix_clk``
     - FF
     - 208.2
     - 36.0
   * - ``af_clk``
     - SS
     - 153.7
     - 19.8
   * - ``af_clk``
     - TT
     - 115.1
     - 17.2
   * - ``af_clk``
     - FF
     - 94.0
     - 16.0

Every insertion delay is within 350 ps and every skew within 80 ps. The RAM
clock pins load the tree through typical-only views, so these figures are
estimates.

The Liberty views give each clock's insertion delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its pin. Their
maximum is the late arrival without the OCV derate, whereas the clock check
takes the middle of the derated early and late arrivals, so the two do not
agree exactly. The views are written with an ideal drive at every input,
clock pins included, so their arcs start at an ideal edge at the pin. Your
driver and its wire to the pin, loaded by the pin capacitance that the views
give, come on top. On R2's database at SS the SDC's driving cell
(``BUFx2_ASAP7_75t_L``) at the pin gave the same clock latency as the ideal
drive.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. Clock your neighbours' registers at the block's
insertion delay, or take the difference out of your side of the budget.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with
10 fF in the block's constraints, and the minimum delay outside is 0 on every
port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block
     - Left inside
   * - sensor stream, west
     - ``sen_*``
     - ``pix_clk``
     - 360 ps
     - about 494 ps to the input register
   * - image stream, east
     - ``img_*``
     - ``pix_clk``
     - 410 ps
     - about 387 ps from the output register
   * - autofocus records, east
     - ``af_rec_valid``, ``af_rec_data``, ``af_rec_ready``
     - ``af_clk``
     - 1,250 ps
     - about 1,065 ps
   * - resets
     - ``pix_rst_n``, ``af_rst_n``
     - none
     - 909 ps at most to the synchronizers, no hold check
     -
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - none
     - 909 ps at most, no hold check
     -
   * - every port above, shift mode
     - all but the resets
     - as above, a scan port on its chain's clock
     - 5,000 ps
     -

Resets
------

Each reset input is synchronized inside the block for both edges, in every
domain that uses it. You can drive ``pix_rst_n`` and ``af_rst_n`` from any
source, with no timing relation to the clocks, but you must hold each low for
at least 100 ns. ``img_valid`` and ``af_rec_valid`` fall on a clock edge of
their own domain two or three cycles after the reset input falls, so a
neighbour that keeps running sees a clean end of traffic.

Scan
====

In functional operation tie ``scan_mode`` and ``scan_en`` low. For shift,
hold both high and run both clocks at 10 ns (100 MHz) from their own pins.
``scan_en`` opens every clock gate, and ``scan_mode`` keeps both domains out
of reset. Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` and never
mixes the two domains, so shift each chain with its own clock. A load takes
as many shift cycles as the longest chain has flops.

The clock, length and flop order of each chain can change from one build to
the next, so take them from the chain file of the build whose netlist you
test. The layout stages of ``make views`` write release 1.2's chain file
as ``build/flow/scan_chains_tree.txt``, and ``make eco`` writes release
1.3's as ``build/eco/flow/scan_chains_tree.txt``. Each describes the final
netlist of its release. A chain has a line ``chain N scan_in[N] scan_out[N]
CLOCK LENGTH INVERTS``, followed by a line ``flop N POSITION INSTANCE`` for
each of its flops in order from ``scan_in``. ``build/flow/scan_chains.txt``
holds the chains of release 1.2's placed database only, before they are
stitched again after the clock tree.

The scan flops (``SDFHx1_ASAP7_75t_L`` and ``SDFHx2_ASAP7_75t_L``) have only
an inverted output, so a bit is inverted once per flop. A bit shifted in is
held inverted in every odd position of its chain, counted from 0 at
``scan_in``. A chain of odd length therefore inverts from end to end, and one
of even length does not, which is what ``INVERTS`` (1 or 0) gives.

RAM models and open items
=========================

The eight RAMs are ``fakeram`` macros with a typical-only Liberty view, so
the timing of every path through a RAM, the block's power and its drop are
estimates at every corner. The RAM power is the specification's, 4.0 mW for
each 256x256, 2.5 mW for each 256x128 and 1.5 mW for the 256x64.

The following was not checked or is still open:

* The kit has no antenna rules, so no antenna check ran.
* Signoff's DRC checks the windows that it draws. In R7 its default draw and
  seven seed draws together covered 322 of the die's 561 windows, so the
  rest of the layout was not checked by it.
* Flat timing across the two copies and the ISP top was not run. The views
  were not compared with a flat timing of the block at the top.
* The router's pin access at a top was not tried on the abstract.
* The abstract states ``SYMMETRY X``, which allows R0 and MX. Neither was
  tried at a top.
