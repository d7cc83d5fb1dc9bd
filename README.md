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

The picture is the placed database of run P2 (see `runs/`).

## Status

**Not signed off.** The RTL, the testbench and the flow through detailed
placement are complete. Clock tree synthesis, routing, GDS and the whole
sign-off run have not been done yet. Every figure below names the run that made
it, and runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2.0 photosites per cycle | 2.000 | bench `workload`, commit below |
| Image latency | constant, at most 7 cycles | 7 in every run | bench, all runs |
| `pix_clk` setup slack, slow corner, placed | WNS above -45 ps before CTS | see table below | P2 |
| Instances | about 48,000 | see table below | P2 |
| Starting utilization | 52% | 51.95% | P2 |
| Outline | 2:1 | 322.92 by 161.46 um | P2 |
| Clock skew / insertion | 80 / 350 ps | not measured (no clock tree yet) | |
| SLVT share | at most 28% | not measured yet | |
| Static IR drop | 3% | not measured yet | |
| Manufacturability rules | zero violations on the routed database | not routed yet | |

Figures come from commit recorded in `runs/README.rst` for each run.

## Closed and open

Closed:
- Specification (`doc/`), reference model (`model/`), RTL (`rtl/`), testbench
  (`tb/`) with eleven runs, all passing on the RTL.
- Mutants: 26 of 30 and 16 of 20 caught, above both bars.
- Constraints for modes `func` and `shift`, flow through detailed placement on
  the designed floorplan, scan replacement and stitching, the manufacturability
  rule script.

Open:
- Clock trees, routing, GDS and the whole sign-off run.
- Coverage (needed from RTL freeze on).
- Eight surviving mutants need better tests (listed in `signoff/pending`).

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
| `make place` | synthesis, floorplan, power grid, scan, placement |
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
