============================
R1: first complete route
============================

R1 is the first complete layout of ``dpfe`` at full size. It was built from
the RTL of commit ``a8341f6``, the netlist of P3, through the planned clock
tree, global and detailed routing, fill and the final stage, and streamed to
GDS. Detailed routing ended with 0 markers. After extraction setup is met at
both corners and fast-corner hold misses by 12.3 ps, but these figures leave
out the wires of the clock tree, whose nets share their names with their
buffers. The same clash keeps the final netlist out of the simulators, and
the clock-layer rule fails on 140 wires.

.. image:: r1_first_route.png
   :width: 900

In the picture the RAMs are amber, with their outlines drawn again above the
M6 wires that cross them. Placed logic is grey on the darker rows of fill.
M5 wires are red, M6 green and M7 violet, the M8 and M9 supply straps are
thin blue and light grey lines, and signal pins are pink. The picture was
made with ``scripts/layout_picture.py`` from the final GDS, with the LEF
files of the three RAM masters because the GDS holds no layout for them::

   python3 scripts/layout_picture.py build/flow/13_final.gds runs/r1_first_route.png 900 \
     build/platform/asap7/lef/fakeram_256x128.lef build/platform/asap7/lef/fakeram_256x64.lef \
     build/platform/asap7/lef/fakeram7_256x256.lef

Scripts in use
==============

The stage scripts were those of commit ``cd691f3`` with edits that were
committed later as ``c295363``. Not every edit was in place at every stage,
and the build folder shows which.

* The clock tree and the global route of the final database ran the scripts
  of ``cd691f3``. The final netlist has 964 clock nets with the names of
  their buffers, and hold repair at global route stopped at 10.1 ps (slow)
  and 9.7 ps (fast), which matches the 10 ps margin of that script.
* Detailed routing already ran the script as committed in ``c295363``. Its
  stamp holds that file's checksum, ``12_route_unfilled.odb`` was written at
  23:01 before the fill, and the filler step placed 162,173
  ``FILLER_ASAP7_75t_SL``, which only the edited filler list contains.
* ``9_cts.odb`` and ``10_cts_repair.odb`` in the folder are newer than the
  final database (23:20 and 23:29 against 23:07). They were rebuilt with the
  scripts of ``c295363``, and their clock nets end in ``_net``. Their summary
  lines equal those of the first build, which are kept in the stage log of
  the make run that built the final database.

Timing by stage
===============

Slack is in ps, with 5% OCV and the specification's uncertainties. The stages
before the final one use estimated wires. The final stage reads the SPEF
extracted from the routed wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow TNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
   * - clock tree
     - -37.5
     - -37.5
     - -68.7
     - +298.1
     - -54.4
   * - clock-tree repair
     - +11.3
     - 0
     - +9.6
     - +302.9
     - +7.9
   * - global route, before repair
     - -44.5
     - -51.6
     - -10.6
     - +281.6
     - -6.1
   * - global route
     - +0.6
     - 0
     - +10.1
     - +281.6
     - +9.7
   * - final, extracted
     - +39.8
     - 0
     - +4.9
     - +329.9
     - -12.3

::

   flow: 9_cts slow corner setup WNS -37.5 ps, TNS -37.5 ps, hold WNS -68.7 ps
   flow: 10_cts_repair slow corner setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 9.6 ps
   flow: global route has no overflow and setup WNS 0.6 ps, ready for detailed routing
   flow: 13_final slow corner setup WNS 39.8 ps, TNS 0.0 ps, hold WNS 4.9 ps
   flow: 13_final fast corner setup WNS 329.9 ps, TNS 0.0 ps, hold WNS -12.3 ps

The single setup miss after the tree was the enable of the statistics clock
gate. In the log of the rebuilt stage, which is the one kept, repair mended
it by removing one buffer and then added 4,566 hold buffers (1.2% of the
area). Global routing had no overflow. The worst setup path of the final
database is in the gain unit's distance pipeline (``d_beat`` to ``p_beat``)
at +39.8 ps.

Detailed routing and fill
=========================

Detailed routing took 45 min 35 s and peaked at 35,199 MB. The violations
after each pass were 20,796, 1,839, 915, 11, 2, 2 and 0. The result has
525,587 um of wire, 29,384 um of it on M6 and 272 um on M7, and 975,555
vias.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:31:44, elapsed time = 00:45:35, memory = 32290.45 (MB), peak = 35198.86 (MB)
   flow: detailed routing left 0 markers
   [INFO ANT-0002] Found 0 net violations.
   rules: 46662 padding sites filled with FILLERxp5_ASAP7_75t_SL
   [INFO DPL-0001] Placed 741143 filler instances.

The final report gives 28,059 um\ :sup:`2` of cells at 53% utilization,
which is 14,748 um\ :sup:`2` of standard cells and taps besides the
13,310.6 um\ :sup:`2` of RAMs. The GDS was streamed with the RAMs as empty
cells, because the kit has only their abstracts.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3, detailed placement
     - R1, final
   * - instances with taps and RAMs, before fill
     - 99,808
     - 105,723
   * - standard cells
     - 94,280
     - 100,196
   * - SLVT cells
     - 3,411 (3.4%)
     - 3,412 (3.4%)
   * - standard-cell area with taps (um\ :sup:`2`)
     - 14,135
     - 14,748
   * - utilization
     - 52.1%
     - 53%
   * - slow setup WNS (ps)
     - +69.5, ideal clocks
     - +39.8, extracted
   * - fast hold WNS (ps)
     - not timed
     - -12.3

Project checks
==============

The clock check and the Vt check pass. The rule check fails on clock layers
alone.

::

   check_clocks: PASS pix_clk slow corner, 15440 sinks: skew 61.2 ps (limit 80), insertion 269.0 ps (limit 350)
   check_clocks: PASS pix_clk fast corner, 15440 sinks: skew 33.5 ps (limit 80), insertion 170.4 ps (limit 350)
   check_clocks: PASS af_clk slow corner, 240 sinks: skew 8.1 ps (limit 80), insertion 136.7 ps (limit 350)
   check_clocks: PASS af_clk fast corner, 240 sinks: skew 7.2 ps (limit 80), insertion 81.0 ps (limit 350)
   check_vt: SLVT   3412 cells,   3.4%
   check_vt: PASS every flop, clock gate and clock driver is LVT

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
     - Violations
   * - clock layers
     - 223 nets above the last buffer level, of 984 clock nets
     - 140, on 86 nets
   * - padding
     - 23,331 cells with five or more signal pins
     - 0
   * - reserved tracks
     - 643 tracks on M6 and 1,285 on M7, 31,636 shapes
     - 0

::

   check_rules: clock layers: metal of the nets above the last buffer level, um: M1 26.3, M2 192.3, M3 205.3, M4 245.5, M5 3914.9, M6 3523.2, M7 5.0
   check_rules: clock layers: 984 clock nets, 223 above the last buffer level, 140 violations

A partial sign-off run on the final database passed the placement, grid,
routing and macro checks (4, 7, 6 and 15 items). It reported a wire length
of 525,590 um and 14,587 um\ :sup:`2` of cells, which is the final figure
less the 161 um\ :sup:`2` of taps.

What failed
===========

**Netlist names.** The tree script named each new clock net after the buffer
that drives it (``clock_corr_driver_0`` for both). OpenROAD keeps nets and
instances apart, but a Verilog netlist has one name space, so the scan shift
simulation stopped with 964 errors of this kind:

::

   /var/cache/dpfe-build/flow/13_final.v:358208: error: 'clock_corr_driver_0' has already been declared in this scope.
   /var/cache/dpfe-build/flow/13_final.v:28850:      : It was declared here as a net.
   scan_shift: compile failed

The same clash spoiled the parasitics. In the SPEF the inner nodes of a net
are named after the net (``clock_corr_driver_0:18``), and OpenSTA took them
for pins of the buffer of that name. The final report warned up to its
message limit:

::

   [WARNING STA-1652] /work/main/build/flow/13_final.spef line 995291, pin clock_free0_region_4:225 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

The wires of these clock nets were therefore not annotated. For example, the
SPEF gives the net of ``clock_corr_driver_0`` 7.17 fF, and the final timing
report shows 1.4 fF at that driver, about its three pin loads. Every clock
figure of the final stage, the -12.3 ps hold among them, rests on clock nets
without their wires. The clock check extracted the same database in the
same way, into a SPEF of the same size with the same clash, so its skew and
insertion figures carry the same fault. Note
that the tree stage's own estimate gave insertion delays of 313.4 to 365.0 ps
at the slow corner, above the 350 ps limit in three of its six branches,
against 269.0 ps in the clock check.

**Fast-corner hold.** The three worst hold paths at the fast corner end on
scan inputs, at -12.3, -8.0 and -7.9 ps. The worst is launched through the
correlation clock gate (``u_corr.op_wy[8]``) and captured on the free-running
branch (``u_afout.u_write.write_words[20]/SI``). The report lists only the
three worst paths, so the number of failing endpoints is not known.

**Clock layers.** The router was given M5 and M6 for clock nets above the
last buffer level, yet 140 wires of 86 such nets lie on other layers, 128
of them on M2 to M4 and 87 of them 0.5 to 2 um long. Of the 140, 60 lie
within 0.3 um of two cells of their net, so they are hops between adjacent
clock cells, and 31 lie at the pin of one cell. The other 49 are on the way
between cells, 35 of them pieces under 0.1 um where the wire changes layer.
The full list is in the rule check's output on the final database.

.. list-table::
   :header-rows: 1

   * - Layer
     - Violations
     - Nets
     - Under 0.1 um
     - 0.1 to 0.5 um
     - 0.5 to 2 um
     - Over 2 um
   * - M2
     - 56
     - 49
     - 2
     - 0
     - 53
     - 1
   * - M3
     - 19
     - 17
     - 2
     - 0
     - 17
     - 0
   * - M4
     - 53
     - 24
     - 28
     - 6
     - 17
     - 2
   * - M7
     - 12
     - 4
     - 8
     - 3
     - 0
     - 1

Eleven of them are on ``af_clk``, whose tree the stock builder made. The
longest wire is 4.0 um. The fix for this rule is not chosen yet.

**Slew.** Ten pins exceed the 320 ps slew limit, the worst at 345.6 ps
(``_106872_/A``), the others by less than 3 ps. Slew on the clock nets was
judged without their wires, so it is not known from this report.

What followed
=============

Commit ``c295363`` names every new clock net apart from its buffer (the
suffix ``_net``), raises the hold margin of global-route repair from 10 to
30 ps, keeps the unfilled route, and fills with both threshold flavours. The
last two were already in effect for this run's detailed routing.

.. list-table::
   :header-rows: 1

   * - Setting
     - R1
     - ``c295363``
   * - clock nets that share a name with a cell
     - 964
     - 0 (checked on the rebuilt ``9_cts.odb``)
   * - hold margin of global-route repair
     - 10 ps
     - 30 ps
   * - clock tree and clock-tree repair summary lines
     - as in the table above
     - unchanged
   * - final netlist in simulation and equivalence
     - does not compile
     - passes, on a renamed copy of the R1 database

The last row comes from a sign-off run on a copy of the final database in
which a script gave the 964 clashing nets the suffix ``_net``, as
``c295363`` does. It ran only the rtl, structure, crossings, equiv, gatesim,
power and ir checks. Six of them passed, with 82.2 mW of power and a static
drop of 2.41% (16.9 mV) fed from the M9 supply pins. Both are estimates,
because the RAM power is only what the RAMs' Liberty views and the
specification's RAM powers give. Its verdict is FAIL, on crossings
alone, because its configuration named only the reset crossing and left out
the record FIFO's, which the project's sign-off configuration names. The
record does not judge the crossings from that run.

::

   PASS  equiv        6 of 6 items passed, 183 s
   PASS  gatesim      24 of 24 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1377 s
   FAIL  crossings    2 of 3 items passed, 146 s
   figures: power_mw=82.181

Global routing was started again on the rebuilt ``10_cts_repair.odb`` with
the 30 ps margin. It found 17,462 hold endpoints under that margin, and its
log ends at the start of hold repair, with no database written, so this
record has no figures after the change. The margin was chosen from the
-12.3 ps of the final stage, which the partly annotated clock nets make
uncertain, so the next extracted figures must confirm it.

A whole sign-off run on the original database (not a renamed copy) then
ended with FAIL. Besides the checks that the netlist names stopped (rtl,
structure, crossings, equiv, gatesim, power, ir) and the parasitics of the
964 clock nets, it found these faults of the layout:

::

   fail slew/func/SS: 1 pins over; worst _106872_/A 0.3456 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: af_rec_ready, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 12 more
   fail hold/shift/SS: -0.066925 ns (at least 0), scan_in[7] to u_gain.product_carry[1]$_DFF_P_/SI; 16 of 32487 endpoints miss, by 0.7356 ns in all
   fail rule/M8.A.1: 24 of 'Min. area of M8 : 7520nm2' at (10.32, 25.68) in dpfe, (10.32, 26.06) in dpfe, (10.32, 26.45) in dpfe and 21 more; stock blocks have none

The M8 markers lie on via stacks from M5 to M8 that the grid script drew west
of the first and east of the last M9 strap, where pdngen ends the M8 straps,
so those stacks joined nothing. The scan inputs are bounded as static ports
in the functional constraints, so no hold repair had seen them. Two runs of
the ir check on the renamed copy, with other feed points, measured the drop
that the grid gives when the top feeds it from outside:

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD drop
     - VSS drop
     - Worst place
   * - every M9 strap along its length (no sources given)
     - 2.41%
     - within 3%
     - grid RAM
   * - both ends of every M9 strap (the specification's feed)
     - 5.09%
     - 4.00%
     - grid RAM (VDD), phase RAM 1 clock buffer (VSS)
   * - a trial array of points 50 um apart
     - 3.46%
     - 5.27%
     - grid RAM (VDD), zone RAM (VSS)

The drop is worst at the RAMs, whose current enters the M5 straps over them
and climbs to M8 through single-cut stacks on minimum-width M6 and M7 wires.
A grid that meets 3% with the strap-end feed needs more stacks over the RAMs
and wider M8 and M9 straps, which is a change of the grid and was not made in
this pass.

Commits ``ec99d42`` and ``4b31af0`` followed: every data port gets a BUFx2, a
new stage repairs hold with the shift constraints after the clock-tree repair
(on the rebuilt ``10_cts_repair.odb`` of this run it added 52 buffers and
left hold at +15.2 ps slow and +10.0 ps fast in shift mode), slew and
capacitance are repaired with a 10% margin, the hold margin at global route
is 15 ps rather than 30, and the grid draws no stack beyond the end of an M8
strap (176 fewer on VDD and 60 on VSS). A trial on this run's unfilled route
took the wires off the 86 clock nets with violations and routed them again
with M5 and M6 as the only routing layers (via access down to M1, the guides
of all other nets cleared). Its first pass reported 64 cases of DRT-0255
(no path found), and the kernel killed it when it reached the machine's
48 GB of memory, so the clock-layer rule still has no fix.

Not run or not established
==========================

* The whole sign-off run reads the original database, so its timing rests on
  the unannotated clock nets too.
* DRC ran on 113 of the die's 561 windows, as signoff draws them.
* The scan chains were not simulated on the final netlist, because it does
  not compile, nor on the renamed copy.
* The final stage was not run again with the scripts of ``c295363``.
* Timing in ``shift`` mode and at the typical corner was not reported by the
  flow.
* The RAM timing rests on typical-only views, so every path through a RAM is
  an estimate.
* The thread count of the detailed routing is not in its log.
