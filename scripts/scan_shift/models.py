#!/usr/bin/env python3
# Simulation models for the scan shift

import pathlib
import re
import sys

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
WARNING = re.compile(r"^\s*\$display\(\"warning:.*\n", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


def clock_gate(name):
    # The gate latches its enable while the clock is low, as the kit's cell does.
    return (f"module {name} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
            "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable <= ENA | SE;\n"
            "  assign GCLK = CLK & enable;\nendmodule\n\n")


def main():
    if len(sys.argv) != 5:
        fail("usage: models.py NETLIST CELL_MODELS RAM_FOLDER OUTPUT")
    netlist, cells, rams, output = map(pathlib.Path, sys.argv[1:])
    defined = set(MODULE.findall(cells.read_text()))
    used = set(INSTANCE.findall(netlist.read_text()))
    text = []
    for name in sorted(used - defined):
        if CLOCK_GATE.match(name):
            text.append(clock_gate(name))
        elif PHYSICAL.match(name):
            text.append(f"module {name};\nendmodule\n\n")
        elif name.startswith("fakeram"):
            sources = [rams / f"{name}.v", rams / f"{name}.sv"]
            source = next((path for path in sources if path.is_file()), None)
            if source is None:
                fail(f"no model for {name}")

            # Timing checks are of no use at zero delay, and the RAM warns
            # on every cycle while its inputs are unknown during shift.
            text.append(WARNING.sub("", SPECIFY.sub("", source.read_text())) + "\n")
        else:
            fail(f"no model for {name}")
    output.write_text("".join(text))
    print(f"scan_shift: {len(used)} cell types used, {len(used - defined)} modelled here")


if __name__ == "__main__":
    main()
