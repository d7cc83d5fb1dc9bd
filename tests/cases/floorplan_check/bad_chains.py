#!/usr/bin/env python3
# Bad chain records for the floorplan check

import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+) ([01])$")
FLOP_LINE = re.compile(r"^flop (\d+) (\d+) (\S+)$")


def read_record(path):
    chains = {}
    flops = {}
    for line in Path(path).read_text(encoding="ascii").splitlines():
        chain = CHAIN_LINE.match(line)
        flop = FLOP_LINE.match(line)
        if chain:
            number, scan_in, scan_out, clock, _, _ = chain.groups()
            chains[int(number)] = [scan_in, scan_out, clock]
        elif flop:
            flops.setdefault(int(flop.group(1)), []).append(flop.group(3))
        else:
            sys.exit(f"bad_chains: cannot read '{line}' in {path}")
    return chains, flops


def write_record(path, chains, flops):
    with open(path, "w", encoding="ascii") as record:
        for number in sorted(chains):
            scan_in, scan_out, clock = chains[number]
            length = len(flops[number])
            record.write(f"chain {number} {scan_in} {scan_out} {clock} {length} {length % 2}\n")
            for position, name in enumerate(flops[number]):
                record.write(f"flop {number} {position} {name}\n")
    print(f"bad_chains: wrote {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_chains.py RECORD OUTPUT_DIR")
    chains, flops = read_record(sys.argv[1])
    output = Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    by_clock = {}
    for number in sorted(chains):
        by_clock.setdefault(chains[number][2], []).append(number)
    if len(by_clock) < 2 or max(len(numbers) for numbers in by_clock.values()) < 2:
        sys.exit("bad_chains: the record needs two clocks and two chains on one of them")

    # Swap the last flops of two chains on different clocks, which keeps every length
    first, second = (numbers[-1] for numbers in list(by_clock.values())[:2])
    mixed = {number: list(names) for number, names in flops.items()}
    mixed[first][-1], mixed[second][-1] = mixed[second][-1], mixed[first][-1]
    write_record(output / "mixed_clocks.txt", chains, mixed)
    print(f"bad_chains: chains {first} and {second} swap their last flops across clocks")

    # Move the last flop of a shortest chain to a longest chain of the same clock
    numbers = max(by_clock.values(), key=len)
    shortest = min(numbers, key=lambda number: len(flops[number]))
    longest = max((number for number in numbers if number != shortest), key=lambda number: len(flops[number]))
    uneven = {number: list(names) for number, names in flops.items()}
    uneven[longest].append(uneven[shortest].pop())
    write_record(output / "unbalanced.txt", chains, uneven)
    print(f"bad_chains: chain {shortest} gives a flop to chain {longest}, "
          f"{len(uneven[shortest])} against {len(uneven[longest])} flops")


if __name__ == "__main__":
    main()
