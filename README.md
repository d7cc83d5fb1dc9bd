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

The picture is the final layout of run R4 (see `runs/`): RAMs in amber along
the north edge, logic in grey, M5 to M7 wires in red, green and violet, the
M8 and M9 supply mesh in blue and grey.

## Status

**Signed off (release 1.1).** Release 1.1 is the block as run R4 built it:
one `make signoff` in a clean clone of commit `fead073`, resumed at the
change stage after `146343d` (the change stage's slew repair and its route
with the trunk nets as ordinary nets) and `025a057` (the emptied pending
list) were pulled in; the stages before the change stage have the same
files in all three. The `signoff` command gave SIGNOFF PASS (29 passed),
`signoff run signoff/dpfe.toml --release` on the same build gave SIGNOFF
PASS, and all of the project's own checks passed, the routed-database rule
check with 0 clock-layer pieces, 0 padding and 0 reserved-track
violations. `signoff/pending` was empty for 1.1; it now lists the five checks that R6 failed (below). The release notes in `doc/` list
what 1.1 changed and what stays open; the run is recorded in
`runs/r4_release.rst`.

**Release 1.2 in preparation, not signed off.** The flow after commit
`025a057` stitches the scan chains again after the clock tree, by clock
leaf, and repairs hold with the kit's delay cells (trials T1 to T4 in
`runs/a1_recovery.rst`). Its release run R6, one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit `904adfd`, reached the
final database, GDS and views in 4 h 58 min with 0 router markers and 0
clock-layer pieces, setup +25.3 ps at SS and hold +25.9 / +10.8 ps at SS /
FF after the flow's own extraction (`runs/r6_release.rst`). Its `signoff`
command then failed the equivalence check on one register, moved by the
leaf stitch onto a wrong source (fixed in `e4f60b1`, with a check in the
stage that stops on any moved functional pin), the final-netlist bench
(`gatesim`, and so `power` and `ir`) on a wrong bit of a zone record, by
reasoning from the same fault in the stats unit (not yet rerun), and the
`rtl` check on 310 registers, flip-flops of register arrays that synthesis
had named by bit of a merged wide word (fixed in `6e67691`: a trial of
that synthesis passed `signoff run --only rtl`, 15,926 of 15,926
registers); timing, DRC, LVS and routing passed. Release run R7, one
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
`b7c1cdc` (both fixes, empty pending list), was started at 13:01 UTC on
2026-12-23, stopped after its global route at -24.6 ps (a hold cell on a
setup-critical path) and resumed at the route stage with `a33cf77`, which
repairs setup again after the hold repair (-0.1 ps at global route,
`runs/r7_release.rst`). R7 went on through detailed routing (0 markers,
0 clock-layer pieces on 263 trunk nets) and the change stage's placement,
and was stopped at 18:23 UTC at the start of the change stage's route, to
be resumed in the same build; it has not finished; release 1.1 and its
figures below remain the signed-off block. T4 stitched with the faulty
walk, so its figures below carry that fault (one wrong gate input; its
effect on the counts was not measured); R7's do not. The targets of 1.2 and
the best figures so far:

| Target of 1.2 | R4 (1.1) | Best so far | Run |
|---|---|---|---|
| Hold buffers, at most half of R4's | 6,852 | 1,619 at global route (`scripts/hold_buffers.tcl`; 1,620 inserted by the stage logs) | R7 (resumed global route) |
| Hold buffers on scan links, fewer than 1,000 | 4,133 | 401 at global route (`scripts/hold_buffers.tcl`: 385 between flops, 16 from the scan input ports) | R7 (resumed global route) |
| Workload power below R4's | 82.226 mW (R5, same build) | not measured; hold buffers take 0.32 mW of R4's | R5 |
| Placed cells below R4's | 102,333 | 96,485 at global route | R7 (resumed global route) |
| Standard-cell area below R4's | 14,748.2 um2 | 14,396.0 um2 at global route (T4; R7's not yet counted) | T4 |

**RTL freeze.** The RTL is frozen at the content of commit `a8341f6`. The
outline follows from its synthesized netlist and is fixed in the floorplan
settings: core 324.54 by 162.27 um, die 328.86 by 164.43 um, 54,074 um2,
which the locked limits now hold as a goal.

Each figure below names its run. R4 ran at commit `fead073`, resumed at
the change stage with the flow of `025a057`; CI1 ran `.ci/run` at commit
`795416f`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 2.0 photosites per cycle | 2.000 | R4, signoff bench `workload` |
| Image latency | constant, at most 7 cycles | 7 in all runs | R4, signoff bench and goals |
| Setup, `pix_clk` 1.1 GHz, SS, extracted | no violation | +34.9 ps, TNS 0 | R4, signoff |
| Hold, functional, SS/TT/FF | no violation | +21.2 / +15.3 / +6.7 ps | R4, signoff |
| Hold, shift, SS/TT/FF | no violation | +21.2 / +12.9 / +6.7 ps | R4, signoff |
| Clock skew / insertion, `pix_clk` | 80 / 350 ps at every corner | 61.0 / 303.8 ps at SS (36.8 / 230.5 TT, 27.8 / 188.9 FF) | R4, `make check-clocks` |
| Clock skew / insertion, `af_clk` | 80 / 350 ps at every corner | 10.2 / 137.0 ps at SS (8.7 / 100.9 TT, 8.0 / 81.3 FF) | R4, `make check-clocks` |
| Static IR drop | 3% per rail | 1.77% VDD, 1.58% VSS, fed at the M9 strap ends | R4, signoff |
| Manufacturability rules | zero violations on the routed database | clock layers 0, padding 0, reserved tracks 0 | R4, `make rules-check-final` |
| DRC, LVS, routing, antenna | signoff's checks | DRC (113 of 561 windows in signoff's draw; 317 of 561 windows over seven draws, 0 markers), LVS and routing pass; the kit has no antenna rules | R4, signoff |
| Starting utilization | 52% | 51.93% | R4, `make check-floorplan` |
| Outline | 2:1, die 54,070 to 54,080 um2 | 54,074 um2 | R4, signoff goals |
| Macro area | holds all eight RAMs (13,310 um2) | 13,310.6 um2 | R4 |
| SLVT share | at most 28% of instances | 3.3% | R4, `make check-vt` |
| Instances | about 96,000 planned after trial synthesis (first estimate 48,000) | 96,669 synthesized, 102,333 placed | R4, signoff |
| Power, workload | not limited | 82.2 mW, an estimate (typical-only RAM views) | R4, signoff |
| Coverage | 90% of lines and branches | 99.87% and 99.84% | R4, signoff coverage (also in CI) |
| Mutants | 85% and 70% caught | 93.3% and 95.0% | R4, signoff mutants |
| CI time | about 20 minutes | 19 min 15 s | CI1, `.ci/run` in a clean clone |

The planned size was corrected from about 48,000 to 96,000 cells after
trial synthesis at `SHIFTS` 24, and no function was cut.

## Closed and open

Closed:
- Specification, reference model, RTL and a self-checking testbench, passing
  on the RTL and on the final netlist (signoff gatesim).
- Every `signoff` check in R4, with and without `--release`: setup and hold
  in both modes at three corners, static drop, crossings, equivalence,
  electrical, parasitics, clocks, port budgets, power grid, routing, DRC on
  signoff's windows, LVS.
- The manufacturability rules on R4's final database: clock layers 0,
  padding 0, reserved tracks 0. The trunk nets are routed first and alone
  with M2 to M4 blocked outside their pin windows, a net with pieces is
  routed once more, the trunk wires are held as special wiring while the
  other nets route, and the change stage routes with them as ordinary nets
  so that the router's check sees corner spacing against them (trials in
  `runs/c2_clock_first.rst`, the run in `runs/r4_release.rst`).
- The supply grid sized from its current in the specification, the
  constraints read after the wires are estimated, the clock gates' arcs
  timed in shift mode, a change stage on the routed database that repairs
  slew and hold on the extracted wires, the hand-off abstract with the
  reserved tracks open and its check, CI under 20 minutes.
- The project's own checks on R4: feed points, floorplan, scan shift through
  all 16 chains, clock skew and insertion at three corners, SLVT share,
  four-state reset simulation and the abstract check, each with its bad
  input rejected, and the rule check's planted violations found.

Open:
- DRC: signoff's default draw and seeds 1 to 6 passed with 0 markers on 317
  of the die's 561 windows (56.5%, counted by `scripts/drc_windows.py`); the
  other 244, mostly over and between the RAMs, were never drawn.
- R4 was resumed at the change stage after a fix to it (the first pass
  failed signoff on one slew and 15 M3 corner-spacing faults at the held
  trunk wires); a whole run of the release commit without a stop was not
  made. R5, a repeat from a clean clone of the release flow on a slower
  machine, gave R4's figures at every stage it reached (through detailed
  routing and the start of the change stage) and was stopped there, since
  the whole run would have taken about 8 h 30 min on that machine
  (`runs/r5_repeat.rst`).
- Release 1.2, run R6 (`runs/r6_release.rst`): signoff's equivalence
  check failed on `u_stats.update_part_left[15]` (leaf stitch moved a
  shared slew buffer; fixed in `e4f60b1`), and its `rtl` check failed on
  310 registers named by bit of merged array words (fixed in `6e67691`,
  checked on a floorplanned trial only). Release run R7 of both fixes is
  stopped at the change stage's route and resumes in the same build;
  until it passes, 1.2 is not signed off.
- Release 1.2: the chains stitched by clock leaf after the tree and the
  delay cells cut the hold cells at global route from 6,824 to 1,683 (T4).
  T4's detailed route left 0 router markers and 0 clock-layer pieces, but
  no flow with these changes has run the change stage or sign-off, so the
  power target, extracted timing and DRC with the new cells are not judged
  (`runs/a1_recovery.rst`). The scan shift simulation now reads every
  recorded flop by name, so it follows the chain order. It passed on a
  netlist written after the leaf stitch (C3's `9_restitch`) with that
  stitch's record, failed with the placement record, and `make
  scan-shift-bad` saw it name exactly the two swapped flops; it has not run
  on a final netlist of the new flow.
- Figures that rest on the RAMs' typical-only views are estimates, and flat
  timing with two copies at the ISP top was not run.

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
- Clock gates: the copy's Liberty times the clock gates' `CLK` to `GCLK` arcs
  without their `when` condition, as sign-off does, so that shift mode times
  the registers behind them.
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
| `make check-lef` | the abstract against the die, the reserved tracks, the supply straps and the pin edges |
| `make signoff` | a whole rebuild from a clean checkout, the `signoff` command and the project's own checks (3 h 26 min on 8 threads for R4's first pass, 38 GB at its peak; R3 took 4 h 19 min) |
| `make picture` | the layout picture from the final GDS |
| `$PYTHON_EXE scripts/drc_windows.py --gds build/flow/13_final.gds DIR...` | counts the DRC windows that signoff output folders (default draw and `--seed` draws) covered together |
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
