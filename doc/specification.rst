==================================================
Dual-pixel phase-detect front end (DPFE): the plan
==================================================

``dpfe`` sits between the sensor receiver and the demosaic stage of the ISP.
Each ``pix_clk`` cycle it takes two photosites, each split into a left and a
right half-photodiode value of 10 bits. It corrects both halves for black
level, module calibration and lens falloff, sums them into 12-bit image
pixels for the demosaic stage, and bins the corrected halves into a phase
plane. A correlation unit searches the phase plane for the left/right
disparity in 64 by 8 windows and sends one autofocus record per window to the
autofocus processor. Per-zone sums go the same way at the end of each frame,
so that firmware can refit the lens falloff for the next frame. The ISP
carries two instances, one per main sensor port.

The block is implemented flat on ASAP7 as one level, ``dpfe``, at 1.1 GHz,
with about 48,000 instances and eight SRAM macros. What you can see at the
ports, including every format and the arithmetic, is specified in the
interface specification. The unit boundaries and their signals are in the
unit description. This document gives the plan behind them: clocks, units,
memories, timing budgets, floorplan, power grid, clock tree and sign-off.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``pix_clk``
     - 0.909 ns (1.1 GHz)
     - sensor input, all processing, image output, record producer side
   * - ``af_clk``
     - 2.5 ns (400 MHz), asynchronous to ``pix_clk``
     - record FIFO read side and the autofocus port

Each domain has its own active-low reset input. Both edges of a reset are
synchronized by a two-flop synchronizer in every domain that uses it, and
every other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. Synchronizing the assertion too means that
``img_valid`` and ``af_rec_valid`` fall on a clock edge of their own domain,
never in the setup window of a neighbour that is still running. The logic
behind a port enters reset on the same edge as its valid output, so no
transfer is accepted while that logic is in reset. A reset must be held for
at least 100 ns so that the slower domain sees it.

The record FIFO is flushed by either reset. Each side of it is reset by its
own domain's reset and by the other domain's reset synchronized into it, so
that both pointers and both pointer synchronizers restart together. After a
pixel reset the packet unit decodes nothing until it sees the first
``sen_eol``, because it cannot tell a line from blanking. The frame in
progress is dropped.

There are two timing modes. In ``func`` both clocks run at their functional
periods with ``scan_mode`` and ``scan_en`` low. In ``shift`` both clocks run
at 10 ns from the same ports, ``scan_mode`` and ``scan_en`` are high, and
every clock gate is open. Shift uses 75 ps of setup uncertainty on both
clocks.

Throughput and latency
======================

Within a line the block takes two photosites every cycle with no stall
anywhere, which is 2.2 Gphotosite/s at 1.1 GHz. A 50 MP sensor at 30 fps
needs 1.5 Gphotosite/s, so 32% of the time is left for blanking. Horizontal
blanking is at least 64 cycles, and vertical blanking at least 4,096 cycles.

The image latency is exactly 7 ``pix_clk`` cycles from a beat on ``sen_*``
to its beat on ``img_*``, port registers included. The demosaic stage aligns
the stream to the sensor's line timing without a buffer, so the latency must
not depend on register values or valid gaps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Place
   * - 0
     - input port register
     - west edge
   * - 1
     - black level subtract, gain taken from the gain FIFO
     - west
   * - 2, 3
     - multiply by ``g``
     - west of center
   * - 4
     - left plus right, pedestal, clip
     - center
   * - 5
     - transport register
     - east of center
   * - 6
     - output port register
     - east edge

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 C) a ``pix_clk`` period of 909 ps leaves
about 730 ps of logic per stage:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 909
   * - setup uncertainty
     - -27
   * - scan flop clock to output
     - -73 to -94
   * - scan flop setup
     - -22 to -31
   * - 5% OCV on launch and capture clock paths and on the data path
     - about -35
   * - logic left
     - about 730

A RAM read leaves about 600 ps after the macro's clock to output of 218 ps
with its 10% derate, so every RAM output is captured by a flop in the same
stage and used in the next. A 16 by 16 multiply takes two stages.

The input ports have 360 ps of external delay, which leaves about 494 ps
inside the block to the stage 0 register. The image outputs have 410 ps,
which leaves about 387 ps from the stage 6 register to the pins. The
autofocus port has 1.25 ns of external delay on a 2.5 ns period, because the
autofocus processor sits across the ISP. Port budgets are measured from the
mean clock arrival at the port registers.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Work per cycle
     - Memory
   * - Packet
     - ``u_packet``
     - input port register, frame state, counters, packet decode, registers
     -
   * - Gain
     - ``u_gain``
     - gains for four samples, black level, one multiply per sample
     - grid RAM
   * - Combine
     - ``u_combine``
     - left plus right, output port register, 2 by 4 binning
     - four phase RAMs
   * - Statistics
     - ``u_stats``
     - zone sums, zone drain, frame-end record
     - zone RAM
   * - Correlation
     - ``u_corr``
     - ``SHIFTS`` lanes of absolute differences, band sums, window minimum,
       subpixel fit, confidence
     - two band RAMs
   * - Record output
     - ``u_afout``
     - record arbiter, record FIFO across the clocks, autofocus port
     -

The sizing parameter is ``SHIFTS`` in ``dpfe_pkg``. It sets the number of
correlation lanes and the disparity range, ``-SHIFTS/2`` to ``SHIFTS/2 - 1``
phase columns. The plan allows 24 to 32. Trial synthesis sets it, as the
value that comes nearest to 48,000 instances.

Gain
----

The combined gain of a sample depends only on its position, so it is
computed ahead of the pixels by a position pipeline of about 16 cycles and
kept in a gain FIFO. The FIFO is refilled during horizontal blanking for the
first beats of the next row, which keeps the position pipeline out of the
7-cycle image latency. In vertical blanking the unit primes row 0 of the next
frame from the pending register set and the grid RAM, and starts priming
again after every register write or grid load. A frame whose ``sen_sof``
comes less than 64 cycles after the previous beat is dropped, because row 0
could then mix two register sets.

The grid gain is bilinear in a 17 by 13 grid. The unit reads two grid words
at each grid-column crossing, interpolates vertically once per crossing and
horizontally for each sample. The radial gain is the weight of
*Implementation of Adaptive Shading Correction System Supporting
Multi-Resolution for Camera*, Section II.2, evaluated about each side's own
optical center. Firmware refits its coefficients every frame and programs
``1/dmax^2`` directly, so the hardware needs a square root but no divider.

Correlation
-----------

Lane ``s`` compares each right phase sample with the left sample displaced
by ``s - SHIFTS/2``. The right sample is delayed by ``SHIFTS/2`` columns and
the left sample passes a ``SHIFTS``-deep delay line, so each right sample
fans out to every lane. It reaches the lanes through a tree of registers,
never through one net. Each lane sums 32 columns, and at every block end the
lane sums are added into a band sum of four phase rows held in the two band
RAMs. On the last row of a band each block's column sum is the current band
plus the previous one, and a window is two adjacent column sums. The minimum
over the lanes is found by a pipelined tree, and the parabola through the
minimum and its neighbours is divided out by a serial divider within the 32
cycles that each window allows.

Record output
-------------

Window records have priority because nothing can hold them back. Zone
records yield, since their drain is paced by the free space in the FIFO.
Readback and frame-end records wait until they fit. In release 1.3 a
readback record also waits while the pixel side sees ``af_rec_ready`` low,
through a two-flop synchronizer, and the FIFO holds more than 2 words, so
that a ready gap does not fill the FIFO with readback records. A waiting
request that saw ``af_rec_ready`` low in each of its first 7 cycles is
dropped, so that the two-deep queue always has room for the next request
when ``af_rec_ready`` rises again. The FIFO is a flop array
of 64 words. The pixel side publishes the number of whole records as a Gray
count that steps by one per record, so that the autofocus side never sees
part of a record and never sees several pointer bits change at once. The
autofocus side holds up to two whole records beyond the FIFO, the one on the
port and the next one in a stage behind it, and it moves each record whole
into the stage before it raises ``af_rec_valid`` for it. A pixel reset lets
both go out whole and starts no later record.

The FIFO depth follows from two cases. With ``af_rec_ready`` high the
autofocus side drains a word each ``af_clk`` cycle, faster than window and
readback records come, and only a zone drain keeps the FIFO full, up to 8
words short of its depth. With ``af_rec_ready`` low window records keep
coming, at most one 3-word record every 32 ``pix_clk`` cycles (29.1 ns).
Sixty-four words hold 21 of them. Readback records that entered before the
pixel side saw ``af_rec_ready`` fall take some of that room, but they come in blanking,
more than 120 cycles before the next phase row's first window record, so a
ready gap of up to 580 ns loses nothing (interface specification, *Sources
and priority*).

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Size (um)
     - Use
   * - ``u_gain/u_grid_ram``
     - ``fakeram_256x128``
     - 16.72 by 84.0
     - calibration grid, 221 words
   * - ``u_combine/u_phase_ram_0`` to ``_3``
     - ``fakeram_256x128``
     - 16.72 by 84.0
     - partial bins, 4,096 bins per side
   * - ``u_stats/u_zone_ram``
     - ``fakeram_256x64``
     - 16.72 by 42.0
     - zone sums, 192 words
   * - ``u_corr/u_band_ram_0``, ``_1``
     - ``fakeram7_256x256``
     - 33.25 by 84.0
     - band sums, 2 bands by 128 blocks

Each RAM sits behind a wrapper (``dpfe_sram_256x128``, ``dpfe_sram_256x64``,
``dpfe_sram_256x256``) that holds the macro as ``u_macro`` and a flop on each
read data bit. The RAMs have a typical-only Liberty view, a clock to output
of 218 ps before the 10% derate, 50 ps setup and hold, and no write mask.
Read data is valid for one cycle only, so every read is registered directly
after the RAM, with no logic between. Figures that rest on these views are
estimates. The macro area is 13,310.6 um\ :sup:`2`.

Floorplan
=========

Core size
---------

The core area is the standard-cell area after scan replacement plus the
13,311 um\ :sup:`2` of RAMs, divided by the starting utilization of 0.52. The
outline is twice as wide as tall. At the planned 8,000 um\ :sup:`2` of cells
this gives about 41,000 um\ :sup:`2`, or 286 by 143 um. The floorplan script
computed the outline from the synthesized netlist until RTL freeze.

The outline is now frozen. At freeze the synthesized netlist held
14,034.7 um\ :sup:`2` of standard cells after scan replacement, which with
13,310.6 um\ :sup:`2` of RAMs gives 52,587 um\ :sup:`2` at 0.52. In whole rows
(0.270 um) and sites (0.054 um) at 2:1 the core is 324.540 by 162.270 um
(52,663.1 um\ :sup:`2`, starting utilization 51.93%). With a margin of
2.16 um at the west and east edges and 1.08 um at the south and north edges
the die is 328.860 by 164.430 um, or 54,074 um\ :sup:`2`. The floorplan
settings give this core size (``DPFE_CORE_SIZE``), so a later netlist no
longer moves the outline.

Placement of the RAMs
---------------------

Data flows from west to east, and the floorplan follows it. The eight RAMs
stand in one row along the north edge, in the order grid, zone, phase 0 to 3,
band 0 and 1, which puts each RAM above the logic that uses it. All their
pins are on one edge, on M4, so each RAM is turned to face a channel of
logic. Phase RAMs 0 and 1 face each other across one channel, phase RAMs 2
and 3 across another, and the band RAMs across a channel that holds the 32
band adders and the start of the minimum tree. The RAM row takes about 165
of the 286 um of width and 84 of the 143 um of height. The strip below it
holds the image path, from the input registers at the west edge to the output
registers at the east edge, with the packet unit at the west end and the
record output at the east end.

Pins
----

``sen_*`` are on the west edge, and ``img_*``, ``af_rec_*``, ``af_clk`` and
``af_rst_n`` on the east edge, all on M4. ``pix_clk``, ``pix_rst_n`` and the
scan ports are on the south edge on M5, with ``pix_clk`` near the middle. No
pin uses M6 or above, so that the reserved tracks stay free.

Power grid
==========

M1 and M2 carry the standard-cell rails. M5 straps run north to south, over
the RAMs too, and pick up their M4 supply pins. M6 and M7 carry power only as
minimum-width wires (0.032 um) on tracks that are not reserved, with single
cuts, in the via stacks between M5 and M8. The kit allows no width between
0.032 and 0.16 um on these layers, and a wider wire needs 0.072 um of
spacing, which does not fit between reserved tracks 0.256 um apart. M8 and M9
carry a power-only mesh, and the M9 straps are the block's supply pins. With
the reserved tracks and the power wires about 62% of the M6 and M7 tracks
are left for signals.

Static drop must stay within 3% of the supply per rail at the typical corner
(21 mV at 0.7 V), with the RAMs at 4.0 mW (256x256), 2.5 mW (256x128) and
1.5 mW (256x64), 22 mW in all, and the workload's power for the logic.

The ISP continues each M9 strap across the block's north and south edges and
places no bump over the block, so each strap is fed at its two ends only.
This is the weakest feed the block can see at the top, and the drop is
judged with it. The feed points are written from the final layout by
``make power-sources`` into ``signoff/dpfe.power.toml``, and each sign-off
compares them with the layout again.

Grid sizing
-----------

The grid is sized from the current it must carry. The workload's 60.3 mW of
logic and the 22 mW of the RAMs draw 117.5 mA from each rail. Current enters
only at the strap ends, so M9 carries it north and south, and M8, the via
stacks, M5 and the rails carry it down to the cells. Of the 21 mV allowed,
12 mV is given to M9 and 9 mV to everything below it.

A strap of length L and width W, fed at both ends and loaded evenly with a
current I, drops I x R / 8 at its middle, where R = 0.40 ohm a square x L / W.
With VDD and VSS straps alternating at a pitch P, each strap carries
117.5 mA x P / 328.9 um, so over the 162.3 um of core height the M9 drop is
about 2.9 mV x P / W. The first grid (W = 1.6 um, P = 14.4 um) gives 26 mV
from M9 alone, more than the whole budget. The kit limits M8 and M9 to
2.0 um of width and wants 1.0 um between long wires on them, so the densest
single-strap pattern is W = 2.0 um at P = 6.0 um, which gives 8.8 mV for an
even load. The west half of the block draws about 1.3 times the mean, which
takes M9 to about 11.5 mV, inside its 12 mV.

M8 is 1.6 um wide at the same 6.0 um pitch. An M8 wire of 1.805 um or more
needs two cuts from the layer below, and the stacks from M7 have one, so M8
stays narrower than M9. The finer pitch gives 2.5 times as many crossings
with the M5 straps as the first grid, 1,480 on each rail. Each crossing has
four stacks of 28.2 ohm (V5, V6 and V7), 7.1 ohm in parallel, and carries
about 80 uA, so the stacks add about 0.6 mV. The M5 straps (0.216 um at a
pair pitch of 5.376 um) and the rails between them add well under 1 mV. Over a 256x256 RAM about 80 crossings share its 5.7 mA.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pair pitch (um)
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
   * - M5
     - straps north to south, over the RAMs too
     - 0.216
     - 5.376
   * - M6, M7
     - single-cut stacks, four per M5 and M8 crossing
     - 0.032
     - at each crossing
   * - M8
     - straps west to east
     - 1.6
     - 6.0
   * - M9
     - straps north to south, the supply pins
     - 2.0
     - 6.0

A drop estimate (``scripts/ir_estimate.tcl``) solves one rail with the
instance powers of a sign-off power report, the RAM powers above and the same
strap-end feed. On the placement of run R2 it gave 5.06% on VDD and 3.99% on
VSS for the first grid, against sign-off's 5.07% and 4.00%, and 1.74% and
1.58% for this grid.

Clock tree
==========

Each clock has one tree, with skew within 80 ps and insertion delay within
350 ps. Across 250 um at the slow corner the insertion delay cannot be much
below 290 ps, so ``pix_clk`` enters near the middle of the south edge and its
trunk is planned. Clock nets above the last buffer level route on M5 and M6
only, and leaf nets may use M2 to M4. The RAM clock pins are balanced with
the register tree, not put on a separate macro tree.

The trunk nets are routed before the signal nets, in a detailed route of
their own on their M5 and M6 guides with M6 as the top layer. During that
route M2 to M4 are blocked except in a window around each trunk pin: the
pin box grown by one global routing cell (0.57 um), cut back to the
midline towards any other trunk pin 0.144 um away or more. The router must
therefore reach M5 within the reach that the clock-layer rule allows, and
cannot join two pins on a lower layer. The blockages are removed after the
route, and any router marker is checked again without them. A net that
still has pieces off M5 and M6 is then routed once more in a stage of its
own, with only its own windows open and the other trunk nets held.

The trunk wiring is then held as special wiring while the other nets route
around it, in the main route and in the change stage on the routed
database, and the nets get their own wires back before the database is
saved. Those routes take the pin access found before the nets are held,
because the router crashed while it wrote access points back beside held
nets. Routed together with the signal nets, the trunk nets were ripped up
and routed again with them, and took short M7 jogs where M6 was busy.

Clock gates (``ICGx1_ASAP7_75t_L``, with ``SE`` from ``scan_en``) stop the
correlation lanes, the gain position pipeline and the statistics pipeline
while they are idle. Each gate is enabled by its pipeline's busy state and by
the reset, never by blanking. The lanes finish the delayed right samples and
the last band update after a phase row ends, the gain pipeline primes the
next row in blanking, and the statistics unit writes its last zone and drains
in blanking. The reset term gives the gated flops clock edges while the
reset is held, so that their synchronous reset takes effect.

Flops and clock buffers are LVT. SLVT may be used for timing repair up to 28%
of the instances.

Hold repair
===========

Hold is repaired four times, each time at the slow and fast corners, and
always over the 8 ps hold uncertainty of the constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Constraints
     - Margin
     - Delay cells
   * - clock-tree repair
     - placement estimate, clock on M5
     - functional, ``scan_en`` free
     - 10 ps
     - HB1xp67 to HB4xp67
   * - shift-mode hold
     - placement estimate, clock on M5
     - shift
     - 10 ps
     - HB1xp67 to HB4xp67
   * - global route
     - global-route estimate
     - functional
     - 15 ps
     - HB1xp67
   * - change stage on the routed database
     - extracted
     - shift, then functional
     - 10 ps
     - HB1xp67

The repair inserts the kit's delay cells (LVT), which are kept out of every
other repair, and takes the free cell with the most hold delay per area.
After the clock tree that is HB4xp67, which gives about 31 ps at the fast
corner against 14 ps for BUFx2 at 1.4 times its area, so a large fix needs
about half as many cells. The fixes after global route are mostly under
one BUFx2 delay, for end points that the tree's repair left between its
margin and the next one. There HB1xp67 serves, which gives about 12 ps at
0.8 times the area of BUFx2.

The margin at global route must cover what that estimate overstates, since
it is the last repair before the wires are routed. On R4's database, rebuilt
to the same figures, the global-route estimate of the fast-corner hold slack
exceeded the extracted slack by at most 14.9 ps at the functional end points
that it put under 40 ps (1 in 1,000 by more than 9.1 ps). In shift mode one
scan input exceeded this by 26.0 ps and still had +2.7 ps extracted, and
every other one stayed under 15 ps. The margin is therefore 15 ps.

The two earlier repairs estimate from placement, which overstates by up to
23.2 ps (1 in 1,000 by more than 19.7 ps). Their margin does not protect
the routed hold, because global route times every end point again on its
own estimate and repairs it to 15 ps. They exist to do most of the work
while cells can still move freely. A margin of 15 ps there made the
clock-tree repair add 4,919 delay cells instead of 2,082 on R4's tree, and
left global route 426 end points instead of 3,038, so the total rose.

The change stage works on extracted wires, and its margin covers the
difference between the flow's extraction and the one at sign-off, which
has not been measured.

The hold repair at global route may slow a path that meets setup, because a
delay cell goes on the net where the short path to the hold end point and
any long path through the same net part. Setup is therefore repaired once
more after it, with every delay cell held as dont-touch, so that the long
path is met by sizing its other cells and hold stays as repaired (the R7
record: -24.6 ps before this repair, -0.1 ps after). The setup repair
before the hold repair holds no delay cell, and in R7 it resized seven
delay cells of the tree's repair to BUFx2 and removed one; ``set_dont_use``
keeps the delay cells from being chosen by other repairs, not from being
resized or removed.

Manufacturability rules
=======================

A rule script applies three rules from the product's yield review at build
time to a run-time copy of the platform, outside the repository. They only
tighten the kit.

* Clock nets above the last buffer level route on M5 and M6 only.
* Cells with five or more signal pins, scan flops included, keep one empty
  site on each side.
* Every fourth M6 and M7 track stays free across the block, with no signal,
  clock or supply metal on it, for the ISP top's own buses.

A check on the routed database reports each rule's violations, and the work
is done when it reports none.

Synthesis
=========

Synthesis runs OpenROAD-flow-scripts' Yosys script with the RTL read by
``read_slang``.
The reader turns unpacked register arrays (the gain sequencer's column
queue and blend words, among others) into memories. Before the flow's
synthesis starts, ``flow/synth_names.tcl`` maps them to flip-flops one word
per element (``memory -nowiden``), so that each flip-flop carries its RTL
element's name, ``queue[1][36]`` and not the bit of a merged wide word.
The register-by-register comparison of the final netlist with the RTL
relies on these names (the R6 record).

Scan
====

Every flop except those of the reset synchronizers is replaced by a scan
flop after synthesis, by the project's own OpenROAD script, because
``scan_replace`` fails on ASAP7. There are 16 chains, stitched by location
after global placement and again after the clock tree. The second stitch
walks each clock tree depth first, so that consecutive flops of a chain hang
on one leaf buffer wherever they can, because a link between two leaf
buffers loses the common clock path to the hold derate. No chain mixes the
two clock domains, the chains of one domain differ in length by at most one
flop, and no chain ends on a synchronizer's first stage. ASAP7's scan flop
has only an inverted output, so the chains invert, and the shift simulation
allows for it.

The shift simulation (``make scan-shift``) follows the chain record of the
netlist under test. With ``scan_en`` high it shifts a pattern into every
chain, then reads each recorded flop by its instance name on 32 consecutive
cycles and compares it with the bit that its position predicts. It then
checks the bits that leave at ``scan_out``. Any difference fails the run and
names the chain, position and instance. ``make scan-shift-bad`` swaps two
flops of chain 0 in the record and must see the simulation report exactly
those two.

Sign-off
========

The configuration is ``signoff/dpfe.toml``, which includes the specification's
limits in ``signoff/dpfe.limits.toml``. The project's own scripts measure
what the ``signoff`` command does not: the starting utilization and aspect
ratio, clock skew and insertion delay, the SLVT share, the latency, the
manufacturability rules, the scan chains and a four-state reset simulation.

``make signoff`` rebuilds everything from a clean checkout: synthesis, the
layout stages to the final database, GDS and the hand-off views, then runs
the ``signoff`` command in both modes at the slow, typical and fast corners,
then the project's own checks, each with its test on a bad input. It takes
a little over three hours on 8 threads, with 35 GB at its peak in detailed
routing. Each miss stands in ``signoff/pending`` with its figure.
