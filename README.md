# DPFE: dual-pixel phase-detect front end

`dpfe` is the dual-pixel phase-detect front end of a phone camera ISP. It takes
left and right half-photodiode values from the sensor receiver at two
photosites per cycle, corrects them for black level, a calibration grid and the
lens falloff, sums them into 12-bit image pixels for the demosaic stage, and
bins them into a phase plane. A correlation unit finds the left/right disparity
in 64 by 8 windows and sends one record per window, with zone statistics at
each frame end, to the autofocus processor. It is implemented flat on ASAP7 at
1.1 GHz with eight SRAM macros.

![Placed layout](runs/layout.png)

The picture is the placed database of run P3 (see `runs/`).

## Status

**Not signed off.** The RTL, the testbench and the flow through detailed
placement are complete, and the placed design meets timing at the slow
corner. Clock tree synthesis, routing, GDS and the whole sign-off run are not
done yet. Every figure below names the run that made it. The function figures
come from commit `a8341f6` and the documents after it; run P3 was made from a
clean clone of `a8341f6`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 2.0 photosites per cycle | 2.000 | bench `workload` |
| Image latency | constant, at most 7 cycles | 7 in all 12 runs | bench |
| Placed setup slack, `pix_clk`, slow corner | WNS above -45 ps before the clock tree | +69.5 ps, TNS 0 | P3 |
| Instances | about 48,000 | 99,808 (94,280 standard cells) | P3, open |
| `SHIFTS` | 24 to 32, nearest 48,000 instances | 24 | trial synthesis, P1 |
| Starting utilization | 52% | 51.93% | P3 |
| Outline | 2:1 | core 324.54 by 162.27 um | P3 |
| Macro area | holds all eight RAMs (13,310 um2) | 13,310.6 um2 | P3 |
| SLVT share | at most 28% of instances | 3.4% at placement | P3 |
| Clock skew / insertion | 80 / 350 ps | not measured, no clock tree yet | |
| Hold, fast corner | no violation | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Manufacturability rules | zero violations on the routed database | not routed yet | |
| Coverage | 90% of lines and branches | 99.87% and 99.84% | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | `signoff --only mutants` |

## Closed and open

Closed:
- Specification (`doc/`), reference model (`model/`), RTL (`rtl/`) and a
  self-checking testbench (`tb/`) with twelve runs, all passing on the RTL.
- Mutants and coverage above their bars, both in CI.
- Constraints for modes `func` and `shift`, and the flow through detailed
  placement on the designed floorplan, with the manufacturability rule
  script, scan replacement and stitching by location.
- Placed timing at the slow corner (run P3), and the early sign-off checks
  (`signoff --early`) on the placed database.

Open (the measured misses are also listed in `signoff/pending`):
- Clock trees, routing, GDS, hand-off views and the whole sign-off run. The
  stages are written (`mk/backend.mk`) and were tried on a development
  database (run T1), where the stock tree missed the skew and insertion
  targets for `pix_clk`; the trunk still has to be planned.
- Gate-level simulation, equivalence, crossings and the scan shift
  simulation on the final netlist. The scan shift simulation passed on an
  earlier stitched placed netlist, and the four-state reset simulation
  (`make xreset`) passes on the RTL.
- The instance count is about twice the plan at `SHIFTS` 24, with no function
  cut.
- The clock-layer rule: in trials on a small block the detailed router placed
  short M2 to M4 links on clock trunk nets that global routing kept on M5 and
  M6, so the routed-database check is not yet expected to reach zero.
- CI takes about 32 minutes against an aim of 20.

## Manufacturability rules

`make platform` copies the ASAP7 platform to `build/platform/asap7` and
tightens it there, and writes `dpfe_rules.tcl`, whose procedures the flow
calls.

- Padding: `rules_padding` pads every standard cell with five or more signal
  pins, scan flops included, by one site on each side. The list is derived
  from the kit's cell views when the copy is made. Padding is not saved in
  the database, so every session that places or legalizes calls it, and
  `rules_fill_padding` puts fillers without devices into the padding sites
  before filler placement.
- Reserved tracks: `rules_reserve_tracks` lays a blockage over every fourth
  M6 and M7 track across the die, at 0.016 + 0.256 k um from the die origin.
  `rules_free_tracks` gives the free tracks on which the power grid draws its
  M6 and M7 wires.
- Clock layers: `rules_clock_layers` restricts clock nets above the last
  buffer level to M5 and M6 in global routing.
- Check: `make rules-check ODB=<routed database>` counts the violations of
  each rule and exits non-zero on any, or when it cannot run.
  `make rules-check-planted ODB=...` plants one violation of each rule in a
  copy and requires the check to find each one.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, platform `asap7`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the model's self-test |
| `make bench` | runs the testbench on the RTL through `signoff` |
| `make platform` | builds the run-time copy of the platform with the rules applied |
| `make detail` | synthesis, floorplan, power grid, scan, placement, repair and detailed placement |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make rules-check ODB=...` | the manufacturability rule check on a routed database |
| `make ci` | what CI runs (see below) |

The test command, which CI runs through `.ci/run`, is `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, units, verification, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and the simulation models of the RAM macros |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | generated vectors and the project's own test inputs |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
