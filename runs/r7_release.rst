=====================
R7: release run, 1.2
=====================

R7 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``b7c1cdc``, with an empty build folder under ``/var/cache``, on 8
threads, started at 13:01 UTC on 2026-12-23, 13 minutes after the
machine's first step of work, with nothing else of the flow running beside
it. Its flow is R6's with the two fixes of the R6 record:

- the leaf stitch follows a buffer back from a ``scan_out`` port only while
  the buffer feeds the port's path alone, and stops on any moved
  functional input pin (``e4f60b1``, ``89ce4c5``);
- synthesis maps the RTL's register arrays one word per element, so that
  their flip-flops keep the RTL's names (``6e67691``).

Its pending list is empty: R6's five rows name causes that these fixes
remove, and R7 judges them.

Beside R7's first hour, a trial build of ``6e67691`` on 4 threads
(``make synth floorplan``, then ``signoff run --only rtl`` on its
``2_floorplan.odb`` with a copy of the configuration naming that database,
then CI's placement part ``make flow-ci FLOW_PLACE_MODE=quick`` and the
early sign-off) gave ``PASS rtl 6 of 6 items passed, 932 s`` (15,926 of
15,926 registers proved, no point left to random runs), passed every
floorplan and scan check with the starting utilization at 51.73%
(13,930.1 um2 of cells; 51.93% before the change) and rejected each bad
input, and the early sign-off passed its five checks.

Stop and resumption
===================

R7's global route ended at -24.6 ps at SS. The flow's gate let it go on,
but R6 gained only 22 ps from global route to the extracted final
database, so the run was stopped at 15:03 UTC, in the trunk route, and
the path was read in the stage's timing report:
``u_corr.band_acc[120]`` to ``u_corr.band_acc[134]``, an adder path whose
launch flop's output passes through two delay cells, ``hold7736``
(HB4xp67, 86.5 ps, from the repair after the tree) and ``hold8597``
(HB1xp67, 34.3 ps, from global route) before the adder. The setup repair
at global route had met every path (+0.18 ps); the hold repair that
follows it, which may break setup (``-allow_setup_violations``), then put
``hold8597`` on the net where the short path to a hold endpoint and this
long path part.

The fix (``a33cf77``): after the hold repair at global route, a second
setup repair runs with every HB cell held (dont-touch) and
``-skip_buffer_removal``, so setup is met by sizing the path's other cells and hold stays
as repaired. The clone took that commit (``git pull``; only
``flow/route.tcl`` changed for the flow), and the same ``make signoff``
was started again at 15:09 UTC. Every stage before the route stage kept
its inputs' content, so the build resumed at the route stage.

Stages
======

Slack in ps with 5% OCV and the flow's uncertainty, as the flow logs it;
hold in the functional constraints except for the shift-mode stage.
Times are from the stage databases' write times.

.. list-table::
   :header-rows: 1

   * - Stage
     - R7 time
     - R6 time
     - Slow setup WNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
   * - synthesis to detailed placement
     - 46 min (6 synthesis, 4 scan to grid, 30 placement, 2 repair, 4 detailed placement)
     - 43 min
     - +20.0 (ideal clocks; R6 +68.2)
     - not timed
     - not timed
     - not timed
   * - clock tree
     - 11 min
     - 10 min
     - -63.8
     - -24.4
     - +294.7
     - -45.2
   * - chains stitched again by clock leaf
     - 4 min
     - 1 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - clock-tree repair
     - 12 min
     - 8 min
     - -35.2 (TNS -381.3)
     - +30.3
     - +287.3
     - +9.7
   * - shift-mode hold repair (shift constraints)
     - 5 min
     - 5 min
     - +418.5
     - +24.5
     - +650.2
     - +10.0
   * - global route, first pass
     - 21 min
     - 17 min
     - -24.6 (TNS -31.1)
     - +36.0
     - +293.1
     - +14.6
   * - global route, resumed with ``a33cf77``
     - 19 min
     - 
     - -0.1 (TNS -0.1)
     - +36.0
     - +293.1
     - +14.6
   * - trunk route, then its second pass
     - 73 + 5 min
     - 46 + 2 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - detailed route of the rest, trunk nets held
     - 1 h 18 min
     - 1 h 37 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - change stage, before (shift constraints, extracted)
     - 1 + 11 min (extraction, stage)
     - 1 + 9 min
     - +425.7
     - +9.5
     - +653.4
     - +0.2

The worst paths before the clock tree moved with the new netlist: R7's
five worst at detailed placement are in the gain unit's square root and
distance logic (+20.0 to +35.7 ps), R6's in the same units at +68.2 to
+77.2 ps; the register arrays whose mapping changed are not among them.
Synthesis gave 25,860.2 um2 against R6's 25,964.2 um2.

The leaf stitch, on R7's tree: 6,502 links within one leaf before and
14,906 after, 667 between leaves of one region (7,777 before), 63 between
regions of one branch (1,299), 5 between branches (63); scan input wire
34,033 um against 38,116 um of links before. Hold cells: 847 after the
tree, 18 in shift mode and 755 at global route, 1,620 in all (T4 at
global route: 1,683). The resumed global route's second setup repair
found 2 endpoints and met them by inserting one buffer, one threshold
swap and, despite ``-skip_buffer_removal``, removing 2 buffers; it held
1,612 delay cells, and the saved database has the same 1,612, so none of
them was removed. Cells at global route: 96,485 (R6: 97,177).

``scripts/hold_buffers.tcl`` on the resumed ``11_groute.odb`` (fast
corner, functional constraints, chain record ``scan_chains_tree.txt``)
found 1,619 cells inserted by hold repairs in it, one fewer than the
stages' logs inserted: 847 from the clock-tree repair, 18 from shift mode and 755
from global route. 401 sit on scan links: 385 between a scan flop's
output and the next scan input (38 from the tree's repair, 347 from global
route) and 16 from the scan input ports. Of the 15,641 links between flops,
14,906 lie within one leaf (147 with a delay cell), 735 between leaves of
one branch (237) and 5 between branches (4). The other 1,218 are on
functional paths: 712 before RAM inputs and 506 before flop D pins.

Of the 865 delay cells in ``10_shift_hold.odb``, 857 are still delay cells
in ``11_groute.odb``: the first setup repair at global route, which runs
before that stage's hold repair and holds no delay cell, resized seven
(``hold7359`` and six more) to BUFx2 and removed one (``hold7875``), which
accounts for the one missing from the count above (read from both
databases after the run was stopped). The hold repair that follows times
those paths again, so hold is not left open by it, but the rule that the
delay cells stay out of every other repair holds only through
``set_dont_use``, which keeps them from being chosen, not from being
resized or removed. Holding them through every repair after the tree is
not done: it changes ``flow/route.tcl``, and so would restart R7 at global
route.

The trunk route (263 trunk nets on R7's tree, against R6's 224) left 3
markers with the pin-window blockages in place, which its second check
of the marked areas without the blockages cleared, and 8 clock-layer
pieces on 3 nets (``clknet_1_0__leaf_af_clk``, ``clock_gain_driver_3_net``,
``clock_free1_driver_1_net``). The second pass routed those 3 again with
only their own 17 windows open and the other 260 held: 0 markers and 0
pieces on all 263 trunk nets.

The detailed route of the rest went 12,189, 1,342, 686, 30, 3, 3 and 0
violations over its seven passes, at a peak of 37.0 GB, and left 0 markers
and 0 clock-layer pieces on the 263 trunk nets. The change stage, on the
extracted wires in shift mode, found hold at +0.2 ps at FF before its
repair, added 53 buffers, resized no cell, sent 106 nets to its route
(R6: 21 buffers, 40 nets) and saved ``12_eco_placed.odb`` at 18:16 UTC.

Stop
====

R7 was stopped at 18:23 UTC, at the start of the change stage's route,
for the end of the working time on the machine. Every database through
``12_eco_placed.odb`` is saved in its build. The run resumes in the same
clone (at ``a33cf77``) and build with the same ``make signoff
SIGNOFF_FLAGS=--record``, which starts again at the change stage, since
no input of an earlier stage has changed.

Second resumption
=================

The same ``make signoff SIGNOFF_FLAGS=--record`` was started again in the
same clone (still at ``a33cf77``, no file changed) and build at 18:54 UTC
on 2026-12-23, one minute after the machine's first step of work that day,
with nothing else of the flow beside it. The flow stamps the change stage
as one stage, so it ran again from its extraction, not from its route: the
extraction wrote ``12_eco.spef`` again, and the stage logged the figures
of its first pass (hold +9.5 / +0.2 ps at SS / FF in shift mode before
repair, 53 buffers added, 0 cells resized, 106 nets to route again) and
saved ``12_eco_placed.odb`` again at 19:02 UTC (the same size as the first), after which its route
started.

The change stage's route ran from 19:02 to 19:50 UTC (43 min of detailed
routing, peak 36.7 GB): 39, then 9, then 0 violations, 0 markers, 0
clock-layer pieces on the 263 trunk nets, every supply pin on the grid.
The final stage, GDS (19:53) and the three timing views, each corner in a
session of its own (19:54 to 19:57), followed; the ``signoff`` command
started at 19:57 and ended at 20:42 with SIGNOFF PASS, and the project's
18 checks ended at 21:10 with none failed. The run's wall time, from its
first start to the end of its checks, is 8 h 9 min over three sessions of
work (13:01 to 18:23, with the stop of 15:03 to 15:09, and 18:54 to
21:10); the change stage's extraction and placement ran twice.

Final figures
=============

The flow's own extraction of the final database, functional constraints::

   flow: 13_final slow corner setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 33.7 ps
   flow: 13_final fast corner setup WNS 312.0 ps, TNS 0.0 ps, hold WNS 2.1 ps

The ``signoff`` command (``make signoff SIGNOFF_FLAGS=--record``, report
in the build's ``signoff/dpfe``)::

   SIGNOFF PASS dpfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 0 of 18 parts failed

``record`` is not applicable in a run with ``--record``: it wrote 16
figures to ``runs/signoff.csv`` (committed) and compared none.

``signoff run signoff/dpfe.toml --release -j 8 --out
build/signoff/release`` on the same build, started at 20:49 UTC beside
the end of the project's checks, ended at 21:35 UTC::

   PASS  drc          3 of 3 items passed, 2174 s
   PASS  rtl          6 of 6 items passed, 2734 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true in its report, nothing open, and the same figures
(power 81.781 mW, setup +13.6 ps, hold +2.1 ps). The
command's setup and hold slack, with the constraints' uncertainty (27 ps
setup, 8 ps hold):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, R7
     - Hold, R7
     - Setup, R4
     - Hold, R4
   * - functional, SS
     - +13.6
     - +33.7
     - +34.9
     - +21.2
   * - functional, TT
     - +263.4
     - +20.1
     - 
     - +15.3
   * - functional, FF
     - +312.1
     - +2.1
     - 
     - +6.7
   * - shift, SS
     - +425.7
     - +27.1
     - 
     - +21.2
   * - shift, TT
     - +572.4
     - +19.6
     - 
     - +12.9
   * - shift, FF
     - +653.4
     - +2.1
     - 
     - +6.7

The flow's extraction and the command's agree to 0.1 ps on both worst
figures (setup at SS, hold at FF). One end point lies below 8 ps at FF:
``u_combine.u_phase_ram_0.u_macro/addr_in[1]`` from
``u_combine.read_addr[1]`` through a NAND2 and an OA21, +2.1 ps with the 8
ps uncertainty and the RAM view's 50 ps hold time, in both modes; the next
are +10.1 ps. The change stage repairs hold in shift mode only and left
its own worst at +0.2 ps before repair; this end point was not among the
shift-mode misses. Setup at SS lost 21.3 ps against R4 (+13.6 against
+34.9); R7's pre-tree slack was already 48 ps below R6's (+20.0 against
+68.2) with the new synthesis netlist, and global route ended at -0.1 ps,
so extraction gained 13.7 ps (R6: 22 ps).

Counts on the final database (``scripts/placed_cells.tcl``,
``scripts/hold_buffers.tcl`` with ``13_final.spef``, every stage's
database and ``scan_chains_tree.txt``)::

   placed_cells: 11_groute.odb: 96485 cells, 14290.5 um2, 1619 hold buffers
   placed_cells: 13_final.odb: 96538 cells, 14294.0 um2, 1668 hold buffers
   hold_buffers: 10_cts_repair adds 847 hold buffers
   hold_buffers: 10_shift_hold adds 18 hold buffers
   hold_buffers: 11_groute adds 755 hold buffers
   hold_buffers: 12_eco_placed adds 49 hold buffers

Of the 1,669 names the stages added, 1,668 remain (``hold7875`` was
removed at global route, above). By kind of link: 378 scan links within
one unit and 24 between units (402 in all: 385 from a scan output to the
next scan input, 13 from scan input ports, 4 from logic behind them), 892
functional paths within one unit and 374 between units (706 from flop
outputs to RAM inputs, 87 from logic to RAM inputs, 379 from flop outputs
to flop D, the rest from input ports).

The project's checks on the final database: the rule check (below), the
floorplan and scan check, the scan shift through all 16 chains with the
leaf-stitch record (0 errors, 0 flops mismatched in every chain, and the
bad case's swap seen), clock skew and insertion, SLVT share (3.0%, every
flop, clock gate and clock driver LVT), the four-state reset simulation,
the abstract check and the feed-point check, each with its bad input
rejected. Clock skew and insertion (``make check-clocks``, limits 80 and
350 ps):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Skew R7
     - Insertion R7
     - Skew R4
     - Insertion R4
   * - ``pix_clk`` SS / TT / FF
     - 68.8 / 45.1 / 36.0
     - 321.7 / 249.7 / 208.2
     - 61.0 / 36.8 / 27.8
     - 303.8 / 230.5 / 188.9
   * - ``af_clk`` SS / TT / FF
     - 19.8 / 17.2 / 16.0
     - 153.7 / 115.1 / 94.0
     - 10.2 / 8.7 / 8.0
     - 137.0 / 100.9 / 81.3

The latest ``pix_clk`` sink is the stats unit's zone RAM at every corner.
Static drop: 2.01% on VDD (at the gain unit's grid RAM's clock buffer) and
1.64% on VSS, against R4's 1.77% and 1.58% (limit 3%).

Rule check on ``13_final.odb`` (``make rules-check-final``), excerpt::

   check_rules: clock layers: 1008 clock nets, 263 above the last buffer level, 0 violations
   check_rules: padding: 22835 cells with 5 or more signal pins, 0 violations
   check_rules: reserved tracks: 71489 shapes on M6 and M7 from 97824 nets, pins, fill and cells, 0 violations
   check_rules: PASS

Power and area against R4
=========================

``scripts/power_table.tcl`` on ``13_final.odb`` with the command's
``power/instances.tsv`` (TT, the workload's activity) and the hold
buffers' kinds of link, in mW; R4's figures from the measurement in
``a1_recovery.rst`` (R5's build of R4's commit):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells R4
     - Cells R7
     - Total R4
     - Total R7
     - Internal / switching / leakage R7
   * - RAMs, Liberty
     - 8
     - 8
     - 20.024
     - 20.023
     - 18.968 / 0.024 / 1.031
   * - RAMs, added by the limits
     -
     -
     - 22.000
     - 22.000
     -
   * - registers
     - 15,672
     - 15,665
     - 19.217
     - 19.111
     - 18.182 / 0.888 / 0.041
   * - clock tree, clock gates included
     - 983
     - 1,006
     - 11.455
     - 11.310
     - 5.137 / 6.169 / 0.004
   * - other logic
     - 78,826
     - 78,199
     - 9.207
     - 9.273
     - 4.563 / 4.608 / 0.103
   * - hold buffers, scan links
     - 4,133
     - 402
     - 0.153
     - 0.014
     - 0.008 / 0.007 / 0.000
   * - hold buffers, functional paths
     - 2,719
     - 1,266
     - 0.171
     - 0.050
     - 0.021 / 0.028 / 0.000
   * - total
     -
     -
     - 82.226
     - 81.781
     - 46.879 / 11.722 / 1.180

Leakage by threshold voltage: LVT 0.121 mW (R4 0.128), SLVT 0.028 mW (R4
0.033), RAMs 1.031 mW. The workload's power fell by 0.445 mW (0.54%):
0.260 mW in the hold buffers, 0.145 mW in the clock tree, 0.106 mW in the
registers, against 0.066 mW more in the other logic. The clock tree and
register figures follow the scan wire, which toggles with the data (scan
input wire 34,033 um against 38,116 um before the leaf stitch). Power
remains an estimate on typical-only RAM views, with glitch power left out
(the command's notes).

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (1.1)
     - R7
   * - hold buffers (target at most 3,426)
     - 6,852
     - 1,668
   * - hold buffers on scan links (target under 1,000)
     - 4,133
     - 402
   * - workload power, mW (target under R4)
     - 82.226
     - 81.781
   * - placed cells (target under R4)
     - 102,333
     - 96,538
   * - standard-cell area, um2 (target under R4)
     - 14,748.2
     - 14,294.0
   * - synthesized cells (the command's count)
     - 96,669
     - 95,786
   * - signal wire, um
     - 535,000
     - 524,277
   * - SLVT share of cells
     - 3.3%
     - 3.0%

Layout picture
==============

``runs/layout.png`` is R7's ``13_final.gds``, drawn by ``make picture``
(``scripts/layout_picture.py``): the eight RAMs along the north edge, the
logic below them, the sensor pins on the west edge.

DRC draws
=========

signoff's DRC on ASAP7 runs its deck on a fifth of the die's 561 windows
of 10 um (113), as its help states; its note on each run says only "the
deck ran on 113 of the die's 561 windows; --seed draws others", and its
logs name each drawn window's cut file and nothing about how the windows
are chosen. The default draw (the same 113 windows in the ``make
signoff`` run and the ``--release`` run) and seven more draws
(``signoff run signoff/dpfe.toml --only drc --seed N -j 4 --out
/var/cache/drc7/sN``, N = 1 to 7, three side by side) all passed with 0
markers on R7's final GDS. ``scripts/drc_windows.py`` over the default
draw and seeds 1 to 3::

   drc_windows: /var/cache/dpfe-rel13/signoff/dpfe: 113 windows, 113 not drawn before, 113 of 561 so far
   drc_windows: /var/cache/drc7/s3: 113 windows, 31 not drawn before, 265 of 561 so far
   drc_windows: 265 of the die's 561 windows drawn (47.2%), 296 not drawn

(seed 1 added 79 new windows). Over all eight draws, the same script
ended::

   drc_windows: /var/cache/drc7/s7: 113 windows, 11 not drawn before, 322 of 561 so far
   drc_windows: 322 of the die's 561 windows drawn (57.4%), 239 not drawn

(seeds 4 to 7 added 24, 16, 6 and 11 windows). Why the other windows are never drawn: the
command's notes and logs give only the share per draw and the seed; each
draw repeats many windows of the earlier ones, so the later seeds add
few new windows (79 for seed 1, 6 to 24 for each of seeds 4 to 7). Windows that no draw reached were not checked.

Not run
=======

* A whole ``make signoff`` of the release flow without a stop.
* ``.ci/run`` in full on the release commit (the flow, tests and CI are
  unchanged since the commit whose hand-in CI passed in 21 min 25 s).
* DRC on the windows that no draw reached.
* Flat timing with two copies at the ISP top.
