#!/usr/bin/env python3
# Bad chain record for the scan shift, with two flops of one chain swapped

import re
import sys
from pathlib import Path

FLOP_LINE = re.compile(r"^flop (\d+) (\d+) (\S+)$")
ESCAPE = re.compile(r"\\(.)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_flops.py RECORD OUTPUT EXPECTED_MISMATCHES")
    lines = Path(sys.argv[1]).read_text(encoding="ascii").splitlines()

    # Find the flop lines of chain 0
    rows = [number for number, line in enumerate(lines) if line.startswith("flop 0 ")]
    if len(rows) < 3:
        sys.exit(f"swap_flops: chain 0 of {sys.argv[1]} has {len(rows)} flops, too few to swap two")

    # Swap two flops a third of the chain apart, which keeps the chain's length and parity
    first, second = rows[len(rows) // 3], rows[2 * len(rows) // 3]
    chain_first, position_first, name_first = FLOP_LINE.match(lines[first]).groups()
    chain_second, position_second, name_second = FLOP_LINE.match(lines[second]).groups()
    lines[first] = f"flop {chain_first} {position_first} {name_second}"
    lines[second] = f"flop {chain_second} {position_second} {name_first}"
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n", encoding="ascii")

    # List the two reads that the simulation must report, by their netlist names
    netlist_first = ESCAPE.sub(r"\1", name_first)
    netlist_second = ESCAPE.sub(r"\1", name_second)
    expected = [f"scan_shift: chain 0 position {position_first} {netlist_second}",
                f"scan_shift: chain 0 position {position_second} {netlist_first}"]
    Path(sys.argv[3]).write_text("\n".join(sorted(expected)) + "\n", encoding="ascii")
    print(f"swap_flops: wrote {sys.argv[2]} with chain 0 positions {position_first} and {position_second} swapped")


if __name__ == "__main__":
    main()
