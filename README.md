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

The picture is the final layout of run R7 (see `runs/`): RAMs in amber along
the north edge, logic in grey, M5 to M7 wires in red, green and violet, the
M8 and M9 supply mesh in blue and grey.

## Status

**Release 1.3: one `make signoff` (run E12, its clone fast-forwarded from `ab047f0` to `d6a21be` while it ran) gave SIGNOFF PASS on `dpfe` and `dpfe_swap`, and all 37 of the project's own checks passed (`signoff: 0 of 39 parts failed`).** Release 1.3 adds `CONTROL[26]`
(`SWAP`, left and right exchanged, in the interface specification under
*Registers*) and mends three faults of release 1.2's record output:
readback records that took the room of a ready gap's window records, a
readback request dropped right after `af_rec_ready` rose where the gap's
requests had filled the queue, and a false `ZONE_OVERRUN` when a drain's
last zone record is taken in the cycle of the next accepted `sen_sof`
(interface specification, *Autofocus records*). The pixel side now takes
`af_rec_ready` through a synchronizer: a readback record enters the FIFO
while it is seen high, when its request saw it high, or while the FIFO
holds at most 2 words. A waiting request that saw it low through its
first 7 cycles is dropped with `RB_DROP`, and so is one that saw it high
but still waits, with the FIFO too full for its record, when the pixel
side sees it low after those cycles. A request that finds two waiting is
held until a place frees. Requests 8 cycles apart made after
`af_rec_ready` rises, with `af_rec_ready` high from then on, are thus never
dropped, also after gaps and short highs that filled the FIFO (bench cases
`readback_double_gap` and `readback_short_highs`), and a request made while `af_rec_ready` is high is
dropped only where it falls after the request. The promise after a rise
rests on the autofocus side freeing room within 16 cycles of the rise,
which it did within 13 in every case measured; no bound is proven. All of this is one functional change on release
1.2's routed database (`doc/eco.rst`). The RTL, model, vector and testbench
changes are the patches in `eco/` (`rtl.patch` for `SWAP`, `record.patch`
for the mends), which `make eco-src` applies to a copy under
`build/eco/src`; the committed RTL, constraints, testbench and RAM models
are release 1.2's. `make eco` makes the change from release 1.2's final
database to its own GDS and views in `build/eco/flow`. Take release 1.3's
views for every copy of the block; release 1.2's database is the start of
the change.

The run of this layout is E12 (`runs/e12_release.rst`): one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone with an empty build under
`/var/cache`, on 8 threads, started at `ab047f0` and fast-forwarded during
release 1.2's stages to `3184192` (the mend of review finding E17, its
documents and bench cases; no file that release 1.2's stages read changed),
then, once the change's final database existed and before its sign-off
run, to `d6a21be`, whose `signoff/dpfe_swap.frozen.toml` was written from
that database by `scripts/eco/frozen.tcl`. Later commits change only
documents, run records, `runs/signoff.csv` and the layout picture. Release
1.2's stages repeated R7's figures; `signoff run signoff/dpfe.toml
--record` gave SIGNOFF PASS (28 passed) and `signoff run
signoff/dpfe_swap.toml --record` SIGNOFF PASS (29 passed). The earlier
layouts of the change, E10 and E11, are in `runs/e9_release.rst`.

Each row below comes from E12:

![Layout of the change](runs/layout_swap.png)

The new cells are outlined in cyan (E12).

| Target of 1.3 | Goal | Measured |
|---|---|---|
| Start cells moved | none | 0 moved, 0 resized, 27 removed (listed in `signoff/dpfe_swap.frozen.toml`; signoff `frozen` 7 of 7) |
| Cells added (`cells_added` goal of `signoff/dpfe_swap.toml`) | at most 300 | 265: 231 from the netlist stage (175 copied cone cells, 14 new flops, 40 exchange multiplexers, 2 select drivers), 17 from the repair stage (11 setup and 6 hold buffers), and 17 from the shift stage, 14 of them the scan-input delay cells (the other 3 were not traced); 37 start cells give their outputs to the cones |
| Change stages, start database to views (`make eco-time-check`) | within 90 min on 8 threads | 61.3 min (route 44.1 min) |
| Setup and hold, both modes, every corner | positive | signoff `slack` passed 36 of 36 items: +13.6 ps setup at SS, +2.2 ps hold at FF, both on release 1.2's own end points |
| Skew and insertion per clock | within 80 and 350 ps | signoff: clock skew 61 ps, `pix_clk` insertion 285 ps and `af_clk` 141 ps at SS; `make eco-check-clocks` passed: `pix_clk` 68.5 / 321.8 ps, `af_clk` 21.4 / 155.3 ps at SS |
| SLVT share | within 28% | 3.0% (`make eco-check-vt`) |
| Drop | within 3% | 2.01% VDD, 1.64% VSS (signoff `ir`; an estimate with the RAMs' typical-only views) |
| DRC and LVS | pass | both passed (DRC on the default draw only) |
| Rule check on the routed database | 0, 0, 0 | 0 clock-layer pieces, 0 padding, 0 reserved-track violations (`make eco-rules-check`) |
| SIGNOFF PASS for `dpfe_swap` | pass | SIGNOFF PASS, 29 passed (`--record`) |
| One `make signoff` from a clean checkout of the final commit, SIGNOFF PASS at every level and the own checks passing | pass | E12: SIGNOFF PASS on both levels, release 1.2's 17 and the change's 20 own checks passed, each bad input rejected (`signoff: 0 of 39 parts failed`, 6 h 7 min wall clock, 38 GB peak); the clone was fast-forwarded while it ran (below) |
| Release 1.2 stays as signed off | `signoff/dpfe.toml` passes on the same build | SIGNOFF PASS, 28 passed (E12; `--release` not run) |

`runs/signoff.csv` holds E12's rows of `dpfe` and `dpfe_swap`. `signoff/pending` is empty. The bench of the patched sources passes with the readback cases (`make eco-bench`, 16 of 16), release 1.2's cases come out of the patched generator byte for byte (`make eco-same`), and `.ci/run` in a clean clone of `d6a21be` with an empty HOME passed 6 of 6 steps in 1,001 s, beside E12's sign-off of `dpfe`. Scripts and patches of earlier layouts of the change that this layout no longer needs: none; the listed trunk fault of `eco/route_faults.txt` was routed again in E12.

**Signed off (release 1.2).** Run E7 built release 1.2 again from an empty
build and repeated R7: `signoff run signoff/dpfe.toml --record` gave
SIGNOFF PASS (28 passed) with the same figures, and all 17 of its own checks
passed. Release 1.2 is the block as run R7 built it:
one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
`b7c1cdc`, on 8 threads with its build under `/var/cache`, stopped once
after global route and resumed at the route stage with `a33cf77` (setup
repaired again after the hold repair at global route), then stopped at the
change stage's route and resumed in the same build with unchanged inputs
(`runs/r7_release.rst`). Its flow, constraints and RTL are those of
`a33cf77`; later commits change only documents, run records and
`runs/signoff.csv`. The `signoff` command gave SIGNOFF PASS (28 passed;
`record` not applicable in a run that writes the record), `signoff run
signoff/dpfe.toml --release` on the same build gave SIGNOFF PASS (29
passed, the record's 18 figures compared), all 18 of the project's own
checks passed, and the routed-database rule check found 0 clock-layer
pieces, 0 padding and 0 reserved-track violations. `signoff/pending` is
empty. The release notes in `doc/` list what 1.2 changed and what stays
open. Release 1.1 (run R4, `runs/r4_release.rst`) is the previous release.

The targets of the 1.2 power and area recovery, all met on R7's final
database (`scripts/hold_buffers.tcl`, `scripts/placed_cells.tcl`,
`scripts/power_table.tcl` and the `signoff` command):

| Target of 1.2 | R4 (1.1) | R7 (1.2) |
|---|---|---|
| Hold buffers, at most half of R4's | 6,852 | 1,668 (847 after the tree, 18 in shift mode, 755 at global route, 49 in the change stage; one removed) |
| Hold buffers on scan links, fewer than 1,000 | 4,133 | 402 |
| Workload power below R4's | 82.226 mW (R5, same build) | 81.781 mW |
| Placed cells below R4's | 102,333 | 96,538 |
| Standard-cell area below R4's | 14,748.2 um2 | 14,294.0 um2 |

**RTL freeze.** The RTL is frozen at the content of commit `a8341f6`. The
outline follows from its synthesized netlist and is fixed in the floorplan
settings: core 324.54 by 162.27 um, die 328.86 by 164.43 um, 54,074 um2,
which the locked limits now hold as a goal.

Each figure below names its run. R7 ran at commit `b7c1cdc`, resumed at
the route stage with the flow of `a33cf77` (`runs/r7_release.rst`); CI1
ran `.ci/run` at commit `795416f`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 2.0 photosites per cycle | 2.000 | R7, signoff bench `workload` |
| Image latency | constant, at most 7 cycles | 7 in all runs | R7, signoff bench and goals |
| Setup, `pix_clk` 1.1 GHz, SS, extracted | no violation | +13.6 ps, TNS 0 | R7, signoff |
| Hold, functional, SS/TT/FF | no violation | +33.7 / +20.1 / +2.1 ps | R7, signoff |
| Hold, shift, SS/TT/FF | no violation | +27.1 / +19.6 / +2.1 ps | R7, signoff |
| Clock skew / insertion, `pix_clk` | 80 / 350 ps at every corner | 68.8 / 321.7 ps at SS (45.1 / 249.7 TT, 36.0 / 208.2 FF) | R7, `make check-clocks` |
| Clock skew / insertion, `af_clk` | 80 / 350 ps at every corner | 19.8 / 153.7 ps at SS (17.2 / 115.1 TT, 16.0 / 94.0 FF) | R7, `make check-clocks` |
| Static IR drop | 3% per rail | 2.01% VDD, 1.64% VSS, fed at the M9 strap ends | R7, signoff |
| Manufacturability rules | zero violations on the routed database | clock layers 0, padding 0, reserved tracks 0 | R7, `make rules-check-final` |
| DRC, LVS, routing, antenna | signoff's checks | DRC (113 of 561 windows in signoff's draw, 0 markers; seed draws in `runs/r7_release.rst`), LVS and routing pass; the kit has no antenna rules | R7, signoff |
| Starting utilization | 52% | 51.73% | R7, `make check-floorplan` |
| Outline | 2:1, die 54,070 to 54,080 um2 | 54,074 um2 | R7, signoff goals |
| Macro area | holds all eight RAMs (13,310 um2) | 13,310.6 um2 | R7 |
| SLVT share | at most 28% of instances | 3.0% | R7, `make check-vt` |
| Instances | about 96,000 planned after trial synthesis (first estimate 48,000) | 95,786 synthesized, 96,538 placed | R7, signoff |
| Power, workload | not limited | 81.8 mW, an estimate (typical-only RAM views) | R7, signoff |
| Coverage | 90% of lines and branches | 99.87% and 99.84% | R7, signoff coverage (also in CI) |
| Mutants | 85% and 70% caught | 93.3% and 95.0% | R7, signoff mutants |
| CI time | about 20 minutes | 10 min 40 s at `a5550e1`, with the change's bench step (19 min 15 s in CI1); the hand-in CI of commit `fe242da` passed in 21 min 25 s | `.ci/run` in a clean clone on an otherwise idle machine |

The planned size was corrected from about 48,000 to 96,000 cells after
trial synthesis at `SHIFTS` 24, and no function was cut.

## Closed and open

Closed:
- Specification, reference model, RTL and a self-checking testbench, passing
  on the RTL and on the final netlist (signoff gatesim).
- Every `signoff` check in R7, with and without `--release`: setup and hold
  in both modes at three corners, static drop, crossings, equivalence,
  the RTL-to-netlist register check, electrical, parasitics, clocks, port
  budgets, power grid, routing, DRC on signoff's windows, LVS.
- The manufacturability rules on R7's final database: clock layers 0,
  padding 0, reserved tracks 0. The trunk nets are routed first and alone
  with M2 to M4 blocked outside their pin windows, a net with pieces is
  routed once more, the trunk wires are held as special wiring while the
  other nets route, and the change stage routes with them as ordinary nets
  so that the router's check sees corner spacing against them (trials in
  `runs/c2_clock_first.rst`, runs in `runs/r4_release.rst` and
  `runs/r7_release.rst`).
- The power and area recovery of 1.2 (targets above): scan chains stitched
  again after the clock tree by clock leaf, hold repaired with the kit's
  delay cells at margins derived from measurement, setup repaired again
  after the hold repair at global route (trials in `runs/a1_recovery.rst`,
  `runs/c3_leaf_stitch.rst`, the run in `runs/r7_release.rst`).
- The supply grid sized from its current in the specification, the
  constraints read after the wires are estimated, the clock gates' arcs
  timed in shift mode, a change stage on the routed database that repairs
  slew and hold on the extracted wires, the hand-off abstract with the
  reserved tracks open and its check.
- The project's own checks on R7: feed points, floorplan and scan (placed
  and final), scan shift through all 16 chains in the leaf-stitch order on
  the final netlist, clock skew and insertion at three corners, SLVT share,
  four-state reset simulation and the abstract check, each with its bad
  input rejected, and the rule check's planted violations found.

Open for release 1.3 (details in `runs/e12_release.rst` and the verification plan):
- E12 is one `make signoff`, but its clone was fast-forwarded while it ran:
  to `3184192` during release 1.2's stages, and to `d6a21be` for the frozen
  table, which can only be written from the change's final database. A run
  of `d6a21be` from its start was not made. `signoff --release` on either
  level and DRC seed draws on the change's GDS were not run on E12's build.
- The promise that requests 8 cycles apart made after `af_rec_ready` rises
  are never dropped rests on the autofocus side freeing room within 16
  cycles of a rise that meets a full FIFO; it did within 13 in all 8,360
  such rises of the scratch sweeps, and no bound is proven. The sweeps (120
  runs of three kinds) are not committed; the bench keeps a seeded draw of
  two kinds (`readback_short_highs`).
- One mutant survives in the mend (`drop_mode | ready_seen` stuck at 0 in
  `readback_room`), which delays a readback grant by a cycle; no test catches
  it, since the interface specification defines neither the cycle of a
  grant nor the order between record types. `held_high` has no case that
  fails without it.
- The bench's `gap-readback` allowance lets a request made with
  `af_rec_ready` high lose its record wherever `af_rec_ready` falls before
  a later record arrives, without checking that the FIFO was too full;
  `RB_DROP` is judged by a 10-cycle window that fits gap requests only.
- The repairs before the route estimate the change's nets from placement,
  and read them unlike the routed database: in E10 a copied cone path met
  by the estimates had -6.1 ps after the route, and the shift-mode hold
  repair left a new scan link at -1.2 ps. The change's cells are now timed
  with a derate of 1.15 during the setup repair, and each new flop has a
  delay cell at its scan input; neither is derived from a comparison of
  estimate and route beyond these two paths. In E11 the shift-mode repair
  still reads -19.1 ps at FF on a new link before the route and inserts
  nothing; in E12 it read -16.0 ps on the link from `rb_high[1]`, and
  signoff's `slack` passed both modes after the route both times.
- The cones take a start cell's output where the start netlist has a cell
  of the same structure and 150 ps of setup slack; in E12 37 start cells
  serve, and 175 cells are still copied, some of them logic that release
  1.2 already has but that synthesis built another way. 3 of the 17 cells
  that the shift stage adds were not traced.
- The route holds the trunk nets as special wires, so the router does not
  judge corner spacing against them. The one fault that this leaves, in
  every run of the change so far, is listed in `eco/route_faults.txt`, and
  the route stage routes its other net again. A new fault of this kind
  would show only at sign-off; `drt::check_drc` took 8 minutes and 43 GB
  over the die and reports false two-net markers at its tile edges, so the
  stage does not run it.
- The bench's `RB_DROP` check judges a missing readback record only in
  `STATUS` readbacks requested 10 or more cycles after its request;
  `readback_full_gap` meets each lead before the rise at only 2 of 16
  `af_clk` phases and passed on the unmended RTL too; `readback_band_end`
  failed the earlier form of the mend at 2 of 4 `af_clk` periods, so it
  depends on the phase. The probe of `dpfe_afout` over 5,580 trains that
  preceded the bench cases and the sweeps of 640 band-end gaps are not
  committed.

Open for release 1.2:
- DRC: signoff's draw covers 113 of the die's 561 windows; the share that
  R7's default and seed draws reached together, and why the rest are never
  drawn, are in `runs/r7_release.rst`. Windows no draw reached were not
  checked.
- R7 ran in three parts: stopped after its global route for a flow fix
  (`a33cf77`, resumed at the route stage) and stopped at the change stage's
  route for the end of the working time (resumed in the same build with
  unchanged inputs). A whole run of `a33cf77` without a stop was not made.
- Hold at FF is +2.1 ps on one end point in both modes (a phase RAM's
  address input, with the 8 ps uncertainty and the RAM view's 50 ps hold
  time; the next is +10.1 ps), against R4's +6.7 ps. Setup at SS is
  +13.6 ps against R4's +34.9 ps; with the synthesis that keeps the
  arrays' element names, R7's slack before the tree was 48 ps below R6's.
- The delay cells are kept out of other repairs' choices by
  `set_dont_use`, which does not stop a repair from resizing or removing
  one: the first setup repair at global route turned 7 of the tree
  repair's delay cells into BUFx2 and removed one. The hold repair after
  it times those paths again. Holding the delay cells through every
  non-hold repair after the tree is not done.
- The flow's extraction of the final database equals signoff's to 0.1 ps
  on the worst setup and hold; the change stage's own extraction before
  its route was not compared with signoff's end point by end point.
- Figures that rest on the RAMs' typical-only views (paths through a RAM,
  the power and the drop) are estimates, and flat timing with two copies
  at the ISP top was not run.
- Mutants that survive in signoff's mutation run are listed in
  `doc/verification.rst`; the testbench is locked.
- Weaknesses of the project's own checks: the scan shift simulation finds
  a swap of two flops with fixed LFSR seeds only; the floorplan check looks
  up the clock port on its own, apart from the scan stage's lookup; the
  leaf stitch's functional-source check walks every pin twice (time only).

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
| `make signoff` | a whole rebuild from a clean checkout, release 1.3's change on it, the `signoff` command on both designs and the project's own checks on both (E7: release 1.2's stages 2 h 42 min, the change's 55.9 min, the two sign-off runs about 50 min, on 8 threads, 37 GB at its peak; R4's first pass 3 h 26 min on another machine) |
| `make picture` | the layout picture from the final GDS |
| `$PYTHON_EXE scripts/drc_windows.py --gds build/flow/13_final.gds DIR...` | counts the DRC windows that signoff output folders (default draw and `--seed` draws) covered together |
| `make eco-src`, `make eco-synth` | the patched copy of the sources under `build/eco/src`, and its synthesis with release 1.2's settings |
| `make eco-bench` | vectors from the patched model and the patched testbench on the patched RTL through `signoff` |
| `make eco-same`, `make eco-same-bad` | release 1.2's cases from the patched generator against the committed vectors, and the comparison's bad input |
| `make eco` | release 1.3's change on release 1.2's final database, to its GDS and views in `build/eco/flow`, with each stage's time |
| `make eco-frozen` | writes the frozen exceptions of the change from its final database |
| `make eco-time-check` | the change stages' time from `make eco` against 90 minutes on 8 threads (`eco-time-check-bad` plants a stage over the limit) |
| `make eco-picture` | the change's layout picture with its new cells outlined |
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
| `flow/` | synthesis settings and the project's own OpenROAD stages, with release 1.3's change stages in `flow/eco/` |
| `eco/` | the patches of release 1.3 to the RTL (`rtl.patch` for `SWAP`, `record.patch` for the record mends), model, testbench and design file |
| `scripts/` | the project's own checks, and the change's cone extraction and frozen exceptions in `scripts/eco/` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
