=====================
R6: release run, 1.2
=====================

R6 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``904adfd``, with an empty build folder under ``/var/cache``, on 8
threads, started at 06:39 UTC on the machine's first minute of work, with
nothing else running beside it. Its flow is 1.1's with the changes of the
A1 record: the scan chains stitched again by clock leaf after the tree
(``flow/restitch.tcl``), hold repair with the kit's delay cells
(``dpfe_repair_hold``: HB4xp67 after the tree and in shift mode, HB1xp67
at global route and in the change stage), and the hold margins derived in
the specification (section "Hold repair").

R6 does not sign off 1.2. Its ``signoff`` command failed the
equivalence check (``equiv``) on one register, ``u_stats.update_part_left[15]``,
whose next state differs from the synthesised netlist, and the ``rtl``
check on 310 registers (with 134 registers of the RTL and 64 of the final
netlist matched to no partner). The equivalence miss was traced to the
leaf stitch (below) and fixed in ``e4f60b1``; the ``rtl`` miss was not
examined. The same fault, in the stats unit that writes the zone records,
is the likely cause (by reasoning; the bench was not rerun on a fixed
netlist) of the final netlist failing the bench
(``gatesim``: a wrong bit in a zone record), and so the workload's
activity, and with it ``power`` and ``ir``, could not be made. The command
ended ``SIGNOFF FAIL dpfe (not signed off): 23 passed; failed: gatesim,
equiv, rtl, power, ir``. The project's checks, the ``--release`` run and
the DRC seeds were not run: the run was stopped after the command at
12:20 UTC for the end of the working time on the machine. A new whole
release run of the fixed flow is needed.

Stages
======

Slack in ps with 5% OCV and the flow's uncertainty, as the flow logs it;
hold in the functional constraints except for the shift-mode stage and the
change stage's first line. Times are R6's, from the stage databases' write
times; R4's are from the faster machine of the R4 record, R5's from the
slower one of the R5 record.

.. list-table::
   :header-rows: 1

   * - Stage
     - R6 time
     - R4 / R5 time
     - Slow setup WNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
   * - synthesis to detailed placement
     - 43 min (6 synthesis, 4 scan to grid, 29 placement, 2 repair, 3 detailed placement)
     - 19 / 52 min
     - +68.2 (ideal clocks)
     - not timed
     - not timed
     - not timed
   * - clock tree
     - 10 min
     - 3 / 13 min
     - -35.5
     - -48.7
     - +266.1
     - -48.9
   * - chains stitched again by clock leaf
     - 1 min
     - not in 1.1
     - not timed
     - not timed
     - not timed
     - not timed
   * - clock-tree repair
     - 8 min
     - 4 / 12 min
     - -2.2 (TNS -3.2)
     - +27.6
     - +279.7
     - +10.0
   * - shift-mode hold repair (shift constraints)
     - 5 min
     - 2 / 6 min
     - +434.0
     - +27.6
     - +660.6
     - +10.0
   * - global route, no overflow
     - 17 min
     - 24 / 54 min
     - +2.9
     - +24.0
     - +269.4
     - +8.3
   * - trunk route, then its second pass
     - 46 + 2 min
     - 19 + 1 / 53 + 3 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - detailed route of the rest, trunk nets held
     - 1 h 37 min (1 h 35 min in the router)
     - 43 min / 1 h 34 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - change stage, before (shift constraints, extracted)
     - 1 + 9 min (extraction, stage)
     - 1 min / 38 + 11 min
     - +437.6
     - +2.2
     - +662.3
     - +4.1
   * - change stage's route
     - 50 min (44 min in the router)
     - 33 min / 70 min
     - not timed
     - not timed
     - not timed
     - not timed
   * - final and GDS (functional constraints, extracted)
     - 4 min
     - 5 min
     - +25.3
     - +25.9
     - +313.4
     - +10.8

Every stage through global route gave the figures of trial T4 in the A1
record, and the clock-tree repair's database is the same file as T4's
(same checksum), as is the leaf-stitch record ``scan_chains_tree.txt``.
The global-route and routed databases are not byte for byte T4's (their
checksums differ, which was not traced further), but every figure the
flow logs for them is T4's. The
trunk route routed ``clock_trunk`` and ``clock_corr_driver_0_net`` a
second time and left 0 markers and 0 clock-layer pieces on the 224 trunk
nets. The detailed route of the rest went 12,299, 1,306, 669, 27, 9, 9
and 0 violations over its seven passes, at a peak of 37.0 GB (T4: the
same seven counts, 37.4 GB), and left 0
markers and 0 clock-layer pieces. The change stage added 21 buffers,
resized no cell and sent 40 nets to the router (R4: 34 buffers, 67 nets).
Its route went 5 violations after the first pass and 0 after the second,
at a peak of 37.0 GB, with 0 markers and 0 clock-layer pieces on the 224
trunk nets after it. The final database has setup +25.3 ps at SS after
the flow's own extraction (R4: +34.9), hold +25.9 ps at SS and +10.8 ps at
FF (R4: +21.3 and +6.7), and 0 router markers; its summary gives 27,870
um2 of cells with the RAMs (R4: 28,220).

Sign-off
========

The command's lines (``-j 8``, started at 11:37, ended about 12:19)::

   PASS  lock, size, structure, bench (16 of 16), design, crossings, coverage, grid
   FAIL  equiv        5 of 6 items passed, 476 s
           fail registers: 1 of 15675 registers' next states differ from the synthesised netlist: u_stats.update_part_left[15]
   PASS  constrained, exceptions, clocks, sdc (2049 s), drc (3 of 3, 2077 s), routing (6 of 6, 2470 s), goals
   FAIL  rtl          5 of 6 items passed, 2156 s
           fail registers: 310 of 16349 registers' next states differ from the RTL: u_gain.u_sequencer.blend_words[0][28] ... and 305 more
   FAIL  gatesim      12 of 24 items passed, 866 s
           fail final/test=workload: ... zone record 5: expected 28000005 00067247 00066336, received 28000005 00077247 00066336
   ERROR power, ir    the workload test fails on the final netlist
   PASS  lvs (7 of 7), parasitics, electrical (13 of 13), slack (36 of 36)
   SIGNOFF FAIL dpfe (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir

Cause of the equivalence miss
-----------------------------

A script that follows each gate input of the synthesised netlist and of
the final netlist back through buffers found one input whose source
differs: ``_111216_/A`` reads ``u_stats.queue_left[5][15]`` in synthesis
and ``u_gain.g_lane[3].u_lane.grid_gain[2][9]`` in the final netlist. The
same walk on the stage databases places the change in the leaf stitch:
``9_cts.odb`` has the first source, ``9_restitch.odb`` the second. The
stitch followed ``scan_out[6]`` back through ``load_slew5661``, a slew
buffer that placement's repair put on the old last flop's output and that
also drives functional logic, and moved that buffer's input to the new
last flop of chain 6.

The fix (``e4f60b1``) follows a buffer back from a ``scan_out`` port only
while its output feeds the port's path alone, and adds a check to the
stage: it names the first cell or port behind every functional input pin
(SI and CLK left out) before and after the stitch, and stops on any
change. On R6's ``9_cts.odb`` the fixed stage reported ``scan_out[6]
leaves load_slew5661 on its flop`` and kept the sources of all 214,901
pins; a copy with the old walk stopped with ``_111216_/A now from
u_gain.g_lane[3].u_lane.grid_gain[2][9]``. The leaf-stitch trials C3, T3
and T4 of the A1 record used the old walk, so their netlists carry the
same miss; their hold and area figures are not expected to move by more
than the one buffer's load, but that was not measured.

Cause of the rtl miss
---------------------

The registers that ``rtl`` could not pair are all flip-flops of unpacked
register arrays in the gain sequencer (``queue``, ``blend_words`` and the
``launch_a`` registers fed from ``queue``). The synthesised netlist names
them ``queue[0][0]`` to ``queue[1][255]`` and ``blend_words[0][5]`` to
``blend_words[0][93]``: the RTL reader turns each such array into a
memory, Yosys's ``memory_share`` merges its words into one wide word, and
``memory_map`` names each flip-flop by bit of that word, where the RTL
declares eight words of 64 bits and two of 48. A Yosys run of the
sequencer alone showed the wide words (512 and 94 bits, one word each)
after ``memory -nomap`` and one word per element after ``memory
-nowiden``. The synthesis hook ``flow/synth_names.tcl`` (``6e67691``)
maps the arrays without widening right after the RTL is read. A trial
build of that commit's synthesis, floorplanned (``2_floorplan.odb``, scan
flops inserted), was given to ``signoff run --only rtl`` with a copy of the
configuration that names that database: ``PASS rtl 6 of 6 items passed,
932 s``, 15,926 of 15,926 registers' next states, clocks and resets
proved, no point left for random runs. The synthesised area went from
25,964.2 to 25,860.2 um2. The rest of the flow was not run on that trial;
release run R7 builds it whole.

Layout picture
==============

``runs/r6_layout.png`` was drawn by ``scripts/layout_picture.py`` (as
``make picture`` draws ``runs/layout.png``) from R6's ``13_final.gds``:
the eight RAMs along the north edge, the logic below them, the sensor
pins on the west edge. It shows the layout that carries the stitch fault;
``runs/layout.png`` stays R4's, the signed-off 1.1.
