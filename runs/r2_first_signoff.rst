=============================
R2: first whole sign-off run
=============================

R2 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``4b31af0``, with an empty build folder, on 8 threads. It rebuilt the block
from the RTL to GDS and the hand-off views, ran the ``signoff`` command on
the final database in modes ``func`` and ``shift`` at the slow, typical and
fast corners, then the project's own checks. It reached the end. The command
gave SIGNOFF FAIL with 26 checks passed and two failed (``slack`` and
``ir``), and the project's rule check failed on clock layers. Every other
check passed.

.. image:: layout.png
   :width: 900

Stages
======

The whole run took 3 h 9 min: 30 min to detailed placement, 18 min for the
clock tree and its repairs, 27 min for global routing, 58 min for detailed
routing and fill (49 min of routing, peak 35,154 MB), about 11 min for the
final database, GDS and views, 33 min for the ``signoff`` command and 12 min
for the project's checks. The make run ended with ``signoff: 2 of 14 parts
failed``: the command and the rule check.
Slack is in ps, with 5% OCV and the specification's uncertainties, from the
flow's own reports. The stages before the final one use estimated wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow hold
     - Fast setup WNS
     - Fast hold
   * - detailed placement (ideal clocks)
     - +69.5
     - not timed
     - not timed
     - not timed
   * - clock tree
     - -37.5
     - -50.1
     - +283.1
     - -48.6
   * - clock-tree repair
     - +11.3
     - +9.6
     - +288.0
     - +7.9
   * - shift-mode hold repair (shift constraints)
     - +433.6
     - +18.7
     - +660.3
     - +10.0
   * - global route (no overflow)
     - +1.3
     - +13.9
     - +269.7
     - +14.0
   * - final, extracted
     - +39.0
     - +6.7
     - +311.2
     - +3.4

Hold repair added 4,524 buffers after the tree, 41 in shift mode and 2,060
at global route. Detailed routing left 20,592, 1,901, 940, 19, 4, 4 and 0
violations after its passes. The final database holds 102,034 standard cells
(3,412 of them SLVT, 3.3%) and 14,721.6 um\ :sup:`2` of standard-cell area
as signoff counts it, with 524,586 um of signal wire.

Sign-off
========

::

   FAIL  slack        33 of 36 items passed, 1280 s
           fail hold/shift/SS: -0.06278 ns (at least 0), scan_in[3] to u_gain.u_distance.term[11]$_DFF_P_/SI; 8 of 32487 endpoints miss, by 0.399 ns in all
           fail hold/shift/TT: -0.055582 ns (at least 0), scan_in[3] to u_gain.u_distance.term[11]$_DFF_P_/SI; 8 of 32487 endpoints miss, by 0.3904 ns in all
           fail hold/shift/FF: -0.054095 ns (at least 0), scan_in[0] to u_gain.u_distance.accumulator[38]$_DFF_P_/SI; 8 of 32487 endpoints miss, by 0.3785 ns in all
   FAIL  ir           0 of 2 items passed, 1893 s
           fail drop/VDD: 5.0677 % (at most 3), 35.5 mV at u_gain.u_grid_ram.u_macro (10.52, 121.416)
           fail drop/VSS: 4.0033 % (at most 3), 28 mV at clock_ram_u_combine_u_phase_ram_1_u_macro (119.178, 79.92)
   figures: ... setup_slack_ns=0.038994 hold_slack_ns=-0.06278 ... power_mw=82.254 ...
   SIGNOFF FAIL dpfe (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against R1, the port buffers, the slew margin, the names of the clock nets,
the hold margin and the grid change cleared the electrical, parasitics,
functional hold and DRC failures. Functional setup and hold pass at all three
corners. The DRC deck ran on 113 of the die's 561 windows, as signoff draws
them, so the rest of the die was not checked by it. The record check wrote
the run's 16 figures to ``runs/signoff.csv`` and compared nothing, because
the file had no row before this run.

**Shift-mode hold at the scan inputs.** Eight scan inputs reach the first
flop of their chain through the port buffer alone. The shift constraints time
each scan input against the register nearest the mean clock arrival, found
by ``at_mean_arrival`` when the constraints are read. Sign-off chose
``u_gain.u_fifo.entry[13][1]``, which is clocked at 252 ps, while the first
flops of these chains are clocked at 323 ps behind a balancing delay buffer,
so the data arrives 63 ps too early. The shift-mode repair stage read the same
constraints before it estimated any parasitics, chose another reference
register and saw no miss on these paths, so it added no buffer to them. The
fix is to read the constraints after the parasitics are estimated, or to
repair these paths by ECO on the routed database, with the reference that
sign-off chooses.

**Static drop.** Each M9 strap is fed only at its two ends, as the
specification states for the ISP. The worst drops are at the grid RAM on the
west edge and beside phase RAM 1. The RAM current enters the M5 straps over
each RAM and climbs to M8 through single-cut stacks on minimum-width M6 and
M7 wires, four to each strap crossing, and then runs up to 82 um along thin
M9. R1 measured 2.41% on the same grid when every M9 strap was fed along its
whole length, so about half of the drop is in the M9 straps and half below
them. The grid needs more stacks over the RAMs and wider M8 and M9 straps.

A second ``make signoff`` at commit ``115c334``, in the same checkout after
``git pull``, rebuilt nothing of the layout, since no input of a stage had
changed, and ran the command and the project's checks again. With the
misses listed in ``signoff/pending`` and the figures in
``runs/signoff.csv`` the command gave:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dpfe (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks gave the same results as in the first make run, so
the second make run also ended with ``signoff: 2 of 14 parts failed``.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - feed points against the layout, and its bad-input test
     - pass, pass
     - 44 VDD and 46 VSS points
   * - floorplan and scan targets, and its bad-input test
     - pass, pass
     - core 324.54 by 162.27 um, starting utilization 51.93%
   * - routed-database rule check
     - fail
     - clock layers 172, padding 0, reserved tracks 0
   * - rule check on planted violations
     - pass
     - each planted violation found
   * - scan shift simulation of the final netlist
     - pass
     - 16 chains, 15,680 flops
   * - clock skew and insertion, and its bad-input test
     - pass, pass
     - ``pix_clk`` 54.0 / 308.7 ps slow, 45.2 / 238.5 typical, 42.4 / 201.8
       fast; ``af_clk`` 10.2 / 138.7 ps slow
   * - SLVT share, and its bad-input test
     - pass, pass
     - 3.3%
   * - four-state reset simulation, and its run without reset
     - pass, pass
     - no control output unknown after reset

::

   check_rules: clock layers: metal of the nets above the last buffer level, um: M1 26.3, M2 195.5, M3 274.8, M4 271.6, M5 3845.8, M6 3488.1, M7 5.0
   check_rules: clock layers: 984 clock nets, 223 above the last buffer level, 172 violations
   check_clocks: PASS pix_clk slow corner, 15440 sinks: skew 54.0 ps (limit 80), insertion 308.7 ps (limit 350)

The clock-layer violations are short wires on M2 to M4 (and a few on M7) of
the nets between clock buffers, where the detailed router joins two adjacent
clock cells or reaches a pin outside the global routing cell of its via
stack (R1 counted 140 of the same kind). The global route keeps those nets on
M5 and M6.

Not run or not established
==========================

* DRC outside the 113 windows that signoff drew.
* The RAM timing and power rest on typical-only views and the
  specification's RAM powers, so the paths through RAMs, the power and the
  drop are estimates.
* No ECO was run, and the routed database has the misses above.
