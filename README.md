# DPFE: dual-pixel phase-detect front end

`dpfe` is the dual-pixel phase-detect front end of a phone camera ISP. It takes
left and right half-photodiode values from the sensor receiver at two
photosites per cycle, corrects them for black level, a calibration grid and the
lens falloff, sums them into 12-bit image pixels for the demosaic stage, and
bins them into a phase plane. A correlation unit finds the left/right disparity
in 64 by 8 windows and sends one record per window, with zone statistics at
each frame end, to the autofocus processor. It is implemented flat on ASAP7 at
1.1 GHz with eight SRAM macros.

![Routed layout](runs/layout.png)

The picture is the final layout of run R2 (see `runs/`): RAMs in amber along
the north edge, logic in grey, M5 to M7 wires in red, green and violet, the
M8 and M9 supply mesh in blue and grey.

## Status

**Not signed off.** One `make signoff` from a clean clone of commit `4b31af0`
(run R2) built the block to GDS and the hand-off views and ran every check.
The `signoff` command passed 26 checks and failed two, `slack` (shift-mode
hold at eight scan inputs) and `ir` (static drop), and the project's rule
check fails on clock layers. Each miss stands in `signoff/pending` with its
figure. A second `make signoff` at commit `115c334` on the same checkout
rebuilt nothing of the layout and gave SIGNOFF OPEN (27 passed; open: `ir`,
`slack`). Every figure below names the run that made it. The RTL has not
changed since commit `a8341f6`.

**RTL freeze.** The RTL is frozen at the content of commit `a8341f6`. The
outline follows from its synthesized netlist (14,034.7 um2 of standard cells
after scan replacement and 13,310.6 um2 of RAMs, at 0.52 and 2:1) and is
fixed in the floorplan settings: core 324.54 by 162.27 um, die 328.86 by
164.43 um, 54,074 um2. After freeze an RTL change needs a reason from a
report, a review finding or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 2.0 photosites per cycle | 2.000 | R2, signoff bench `workload` |
| Image latency | constant, at most 7 cycles | 7 in all 12 runs | R2, signoff bench and goals |
| Setup, `pix_clk` 1.1 GHz, SS, extracted | no violation | +39.0 ps, TNS 0 | R2, signoff |
| Hold, both modes, SS/TT/FF | no violation | functional met; shift -62.8 ps at 8 scan inputs | R2, signoff (open) |
| Clock skew / insertion, `pix_clk` | 80 / 350 ps at every corner | 54.0 / 308.7 ps at SS (45.2 / 238.5 TT, 42.4 / 201.8 FF) | R2, `make check-clocks` |
| Clock skew / insertion, `af_clk` | 80 / 350 ps at every corner | 10.2 / 138.7 ps at SS | R2, `make check-clocks` |
| Static IR drop | 3% per rail | 5.07% VDD, 4.00% VSS, fed at the M9 strap ends | R2, signoff (open) |
| Manufacturability rules | zero violations on the routed database | clock layers 172, padding 0, reserved tracks 0 | R2, `make rules-check-final` (open) |
| DRC, LVS, routing, antenna | signoff's checks | DRC, LVS and routing pass; the kit has no antenna rules | R2, signoff |
| Starting utilization | 52% | 51.93% | R2, `make check-floorplan` |
| Outline | 2:1 | core 324.54 by 162.27 um, die 54,074 um2 | R2 |
| Macro area | holds all eight RAMs (13,310 um2) | 13,310.6 um2 | R2 |
| SLVT share | at most 28% of instances | 3.3% | R2, `make check-vt` |
| Instances | about 48,000 | 102,034 standard cells | R2 (open) |
| Power, workload | not limited | 82.3 mW, an estimate (typical-only RAM views) | R2, signoff |
| Coverage | 90% of lines and branches | 99.87% and 99.84% | R2, signoff coverage (also in CI) |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | R2, signoff mutants |

## Closed and open

Closed:
- Specification (`doc/`), reference model (`model/`), RTL (`rtl/`) and a
  self-checking testbench (`tb/`) with twelve runs, all passing on the RTL
  and on the final netlist (signoff gatesim).
- Mutants and coverage above their bars, both in CI.
- Constraints for modes `func` and `shift`, the flow from synthesis to GDS
  and views on the designed floorplan, with scan replacement and stitching,
  the planned `pix_clk` tree, the manufacturability rule script and the
  shift-mode hold stage.
- In R2: equivalence with synthesis and with the RTL, crossings, structure,
  electrical, parasitics, functional setup and hold at three corners, clocks,
  port budgets, power grid, routing, DRC (on signoff's windows) and LVS; the
  scan shift simulation through all 16 chains of the final netlist; the clock,
  Vt and floorplan checks; the four-state reset simulation.

Open (each stands in `signoff/pending`):
- Shift-mode hold at eight scan inputs (-62.8 ps). The shift-mode repair read
  its constraints before estimating parasitics and so timed these ports
  against another reference register. An ECO on the routed database, or a
  repair that reads the constraints after the estimate, will close it.
- Static drop 5.07% against 3%, with the supplies fed only at the ends of the
  M9 straps. The grid needs more stacks over the RAMs and wider M8 and M9
  straps.
- Clock-layer rule: 172 short wires of nets above the last buffer level on M2
  to M4 or M7, where the detailed router joins adjacent clock cells or reaches
  a pin. A trial that routed those nets on M5 and M6 alone ran out of memory.
- The instance count is about twice the plan at `SHIFTS` 24, with no
  function cut.
- CI takes about 29 minutes against an aim of 20.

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
| `make views` | everything to the final database, GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | a whole rebuild from a clean checkout, the `signoff` command and the project's own checks (3 h 9 min on 8 threads in R2, 35 GB at its peak) |
| `make picture` | the layout picture from the final GDS |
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
