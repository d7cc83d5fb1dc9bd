#!/usr/bin/env python3
# Scan chain record reader

import re
import sys

CHAIN_COUNT = 16
CLOCKS = {"pix_clk": 0, "af_clk": 1}

CHAIN_LINE = re.compile(
    r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+) ([01])$")
FLOP_LINE = re.compile(r"^flop (\d+) (\d+) (\S+)$")
ESCAPE = re.compile(r"\\(.)")


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


def read_record(path):
    chains = {}
    flops = {}
    names = {}
    seen = set()
    with open(path, encoding="ascii") as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            chain = CHAIN_LINE.match(line)
            flop = FLOP_LINE.match(line)
            if chain:
                index, port_in, port_out, clock, length, inverted = chain.groups()
                index = int(index)
                if int(port_in) != index or int(port_out) != index:
                    fail(f"{path}:{number}: chain {index} uses other ports")
                if clock not in CLOCKS:
                    fail(f"{path}:{number}: unknown clock {clock}")
                if index in chains:
                    fail(f"{path}:{number}: chain {index} given twice")
                chains[index] = (CLOCKS[clock], int(length), int(inverted))
            elif flop:
                index, position, name = flop.groups()

                # The record escapes brackets as the database does, the netlist does not
                name = ESCAPE.sub(r"\1", name)
                if name in seen:
                    fail(f"{path}:{number}: flop {name} given twice")
                if '"' in name:
                    fail(f"{path}:{number}: cannot name flop {name} in the testbench")
                seen.add(name)
                flops.setdefault(int(index), []).append(int(position))
                names.setdefault(int(index), []).append(name)
            else:
                fail(f"{path}:{number}: cannot read '{line}'")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    for index, (_, length, inverted) in chains.items():
        if length == 0:
            fail(f"{path}: chain {index} is empty")
        if flops.get(index, []) != list(range(length)):
            fail(f"{path}: chain {index} lists {len(flops.get(index, []))} flops, expected {length} in order")

        # Each flop gives only QN, so the parity follows from the length.
        if inverted != length % 2:
            fail(f"{path}: chain {index} records inversion {inverted} for {length} flops")
    return chains, names


def main():
    if len(sys.argv) != 3:
        fail("usage: chains.py RECORD OUTPUT")
    chains, names = read_record(sys.argv[1])
    ordered = [chains[index] for index in range(CHAIN_COUNT)]
    lengths = [chain[1] for chain in ordered]
    with open(sys.argv[2], "w", encoding="ascii") as output:
        output.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        output.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        for name, column in (("chain_clock", 0), ("chain_length", 1), ("chain_inverted", 2)):
            output.write(f"\nfunction automatic int {name}(int chain);\n  case (chain)\n")
            for index, chain in enumerate(ordered):
                output.write(f"    {index}: return {chain[column]};\n")
            output.write("    default: return -1;\n  endcase\nendfunction\n")

        # Read every recorded flop by its name in the flat netlist
        output.write("\ntask automatic check_flops;\n")
        for index in range(CHAIN_COUNT):
            for position, name in enumerate(names[index]):
                output.write(f'  check_flop({index}, {position}, dut.\\{name} .QN, "{name}");\n')
        output.write("endtask\n")
    print(f"scan_shift: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops read, "
          f"{sum(lengths)} flops in all")


if __name__ == "__main__":
    main()
