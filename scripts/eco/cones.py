#!/usr/bin/env python3
# Functional change cones from the patched synthesis

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402


# Setup slack in ps that a start cell needs in the start database for a cone to take its output.
# In a preview without this rule the reset gate _099535_, at +66.8 ps, lost 90 ps to the new
# loads and failed setup into two clock gates; every start cell that the cones of release 1.3
# take has 187 ps or more.
SLACK_MARGIN_PS = 150


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "ICG"))


def is_macro(master):
    return master.startswith("fakeram")


def is_buffer(master):
    return master.startswith(("BUFx", "HB"))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.2's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--select", required=True, help="kept net that selects the exchange")
    parser.add_argument("--stage", required=True, help="register prefix of the stage that the exchange feeds")
    parser.add_argument("--changed", action="append", default=[], metavar="REGISTER",
                        help="register whose data cone the patch changed without a new register in it")
    parser.add_argument("--slack", required=True,
                        help="setup slack at each logic cell output of the start database (scripts/eco/start_slack.tcl)")
    parser.add_argument("--slack-margin", type=float, default=SLACK_MARGIN_PS, metavar="PS",
                        help="setup slack that a start cell needs for its output to be taken by a cone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    outputs = nl.lef_outputs(args.lef)

    def outs(master):
        if master not in outputs:
            raise SystemExit(f"cones: no LEF view of {master}")
        return outputs[master]

    # Read both netlists
    start = nl.read(args.start)
    patched = nl.read(args.patched)
    start.index(outs)
    patched.index(outs)
    print(f"cones: start {len(start.cells)} cells, patched {len(patched.cells)} cells")
    if args.select not in patched.drivers:
        raise SystemExit(f"cones: the patched netlist has no driven net {args.select}")

    # Structural identity of each net: a combinational cell's master, output pin and the
    # identities of its inputs, down to registers, RAMs and ports, with buffers passed through.
    # Two nets with the same identity carry the same function of the same register outputs and
    # ports, since register names are common to both netlists.
    identities = {}

    def identity_of(netlist):
        memo = {}

        def identity(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    key = ("undriven", id(netlist), current)
                elif driver[0] == "<port>":
                    key = ("port", current)
                else:
                    inst, pin = driver
                    master, pins = netlist.cells[inst]
                    if is_register(master) or is_macro(master):
                        key = ("register", inst, pin)
                    else:
                        inputs = sorted((p, n) for p, n in pins.items() if n is not None and p not in outs(master))
                        if is_buffer(master):
                            inputs = [("A", pins["A"])]
                        waiting = [n for _, n in inputs if n not in memo]
                        if waiting:
                            stack.extend(waiting)
                            continue
                        if is_buffer(master):
                            memo[current] = memo[pins["A"]]
                            stack.pop()
                            continue
                        key = ("cell", master, pin, tuple((p, memo[n]) for p, n in inputs))
                stack.pop()
                memo[current] = identities.setdefault(key, len(identities))
            return memo[net]
        return identity

    # Setup slack of the start cells in the start database
    slack = {}
    with open(args.slack) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"cones: {args.slack} line {number} is not 'cell pin slack': {line.strip()}")
            name, pin, value = fields
            slack[(name, pin)] = float("inf") if value == "INF" else float(value)
    if not slack:
        raise SystemExit(f"cones: {args.slack} gives no slack")

    start_identity = identity_of(start)
    patched_identity = identity_of(patched)
    # A start cell gives its output to the cones only with the margin of setup slack in the start
    # database, since the new loads and their wires slow it
    start_cells_by_identity = {}
    tight = set()
    for inst, (master, pins) in sorted(start.cells.items()):
        if is_register(master) or is_macro(master) or is_buffer(master):
            continue
        for pin in sorted(outs(master)):
            if not pins.get(pin):
                continue
            key = start_identity(pins[pin])
            if slack.get((inst, pin), float("-inf")) < args.slack_margin:
                tight.add(key)
                continue
            start_cells_by_identity.setdefault(key, (inst, pin, master))

    # Find the new and removed registers
    start_registers = {name for name, (master, _) in start.cells.items() if is_register(master)}
    patched_registers = {name for name, (master, _) in patched.cells.items() if is_register(master)}
    new_registers = sorted(patched_registers - start_registers)
    removed = sorted(start_registers - patched_registers)
    if removed:
        raise SystemExit(f"cones: registers gone from the patched netlist: {removed[:5]}")
    print(f"cones: new registers {new_registers}")

    # Follow a net through buffers to the net that carries the same value nearest its source
    def source_net(net):
        while True:
            driver = patched.drivers.get(net)
            if driver is None or driver[0] == "<port>":
                return net
            master, pins = patched.cells[driver[0]]
            if not is_buffer(master):
                return net
            net = pins["A"]

    # Mark every net that depends on a new register, without crossing registers or the select
    new_outputs = set()
    for name in new_registers:
        master, pins = patched.cells[name]
        for pin in outs(master):
            if pins.get(pin):
                new_outputs.add(pins[pin])

    tainted = set()
    frontier = list(new_outputs)
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        if net == args.select:
            continue
        for inst, pin in patched.loads.get(net, []):
            if inst == "<port>":
                raise SystemExit(f"cones: a new register reaches the port {pin} without a register between")
            master, pins = patched.cells[inst]
            if is_register(master) or is_macro(master):
                continue
            for out_pin in outs(master):
                if pins.get(out_pin):
                    frontier.append(pins[out_pin])

    # Registers whose data now depends on a new register, and those fed by the select
    # The stage registers take the exchange through the multiplexers, which the change stage
    # builds, so their cones are not copied even where synthesis merged the select into them
    changed = []
    for name in sorted(patched_registers):
        master, pins = patched.cells[name]
        if pins.get("D") in tainted and name not in new_registers and not name.startswith(args.stage):
            changed.append(name)
    print(f"cones: registers whose next state takes a new register: {changed}")

    # Registers named on the command line, whose cones changed without a new register
    for wanted in args.changed:
        matches = [name for name in sorted(patched_registers) if name == wanted or name.startswith(wanted + "$")]
        if len(matches) != 1:
            raise SystemExit(f"cones: --changed {wanted} matches {len(matches)} registers of the patched netlist")
        if matches[0] not in start.cells:
            raise SystemExit(f"cones: --changed {wanted} is not in the start netlist")
        if matches[0] not in changed:
            changed.append(matches[0])
    print(f"cones: registers named as changed: {args.changed}")

    select_loads = set()
    frontier = [args.select]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in patched.loads.get(net, []):
            if inst == "<port>":
                raise SystemExit(f"cones: the select reaches the port {pin}")
            master, pins = patched.cells[inst]
            if is_register(master) or is_macro(master):
                select_loads.add(inst)
                continue
            for out_pin in outs(master):
                if pins.get(out_pin):
                    frontier.append(pins[out_pin])
    strangers = sorted(name for name in select_loads if not name.startswith(args.stage))
    stage_tainted = sorted(name for name in patched_registers
                           if name.startswith(args.stage) and patched.cells[name][1].get("D") in tainted)
    # Synthesis may copy the select logic for some stage registers, so the select net need not
    # reach every one of them, but it must reach no register that does not take the exchange
    if not select_loads <= set(stage_tainted):
        raise SystemExit(f"cones: the select reaches {len(select_loads - set(stage_tainted))} stage registers that take no new register")
    print(f"cones: {len(stage_tainted)} registers of {args.stage}* take the exchange, the select net reaches {len(select_loads)} of them")
    if strangers:
        raise SystemExit(f"cones: the select reaches registers outside {args.stage}*: {strangers[:5]}")

    # Copy the fan-in cones of the new and changed registers and of the select
    cells = {}
    nets = {}
    reused = {}
    declined = set()

    def net_token(net):
        net = source_net(net)
        if net in nets:
            return nets[net]
        driver = patched.drivers.get(net)
        if net.startswith("<const"):
            raise SystemExit(f"cones: a literal constant on a cone pin ({net})")
        if driver is None:
            raise SystemExit(f"cones: net {net} has no driver")
        if driver[0] == "<port>":
            token = f"port {net}"
        else:
            inst, pin = driver
            master, _ = patched.cells[inst]
            if is_register(master) and inst in new_registers:
                token = f"new {net}"
            elif is_register(master) or is_macro(master):
                if inst not in start.cells:
                    raise SystemExit(f"cones: leaf {inst} is not in the start netlist")
                token = f"pin {inst} {pin}"
            else:
                # A cell whose function the start netlist already has is not copied: the cone
                # takes the start cell's output instead
                identity = patched_identity(net)
                same = start_cells_by_identity.get(identity)
                if same is None and identity in tight:
                    declined.add(identity)
                if same is not None:
                    token = f"pin {same[0]} {same[1]}"
                    reused[same[0]] = same
                    nets[net] = token
                    return token
                token = f"new {net}"
                nets[net] = token
                copy_cell(inst)
                return token
        nets[net] = token
        return token

    def copy_cell(inst):
        if inst in cells:
            return
        master, pins = patched.cells[inst]
        cells[inst] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin in outs(master):
                connections.append((pin, f"new {net}"))
            else:
                connections.append((pin, net_token(net)))
        cells[inst] = (master, connections)

    # Each new flop's clock, which synthesis connects straight to a clock port
    def clock_port(name):
        net = source_net(patched.cells[name][1]["CLK"])
        driver = patched.drivers.get(net)
        if driver is None or driver[0] != "<port>":
            raise SystemExit(f"cones: new register {name} is clocked by {net}, which is not a clock port")
        return net

    flops = []
    for name in new_registers:
        master, pins = patched.cells[name]
        flops.append((name, master, net_token(pins["D"]), f"new {pins['QN']}", clock_port(name)))
    data = [(name, net_token(patched.cells[name][1]["D"])) for name in changed]
    select = net_token(args.select)

    # Registers that a cell reaches through logic alone
    def reached_registers(inst):
        reached = set()
        seen = set()
        frontier = [inst]
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            master, pins = patched.cells[cell]
            for pin in outs(master):
                for load, _ in patched.loads.get(pins.get(pin), []):
                    if load == "<port>":
                        reached.add(load)
                    elif is_register(patched.cells[load][0]) or is_macro(patched.cells[load][0]):
                        reached.add(load)
                    else:
                        frontier.append(load)
        return reached

    # Check that each new register's loads are copied, or reach only stage registers, whose
    # patched cones the exchange multiplexers replace
    for name in new_registers:
        qn = patched.cells[name][1]["QN"]
        for inst, _ in patched.loads.get(qn, []):
            if inst in cells or inst in new_registers or is_buffer(patched.cells[inst][0]):
                continue
            outside = sorted(load for load in reached_registers(inst) if not load.startswith(args.stage))
            if outside:
                raise SystemExit(f"cones: {name} feeds {inst}, which no copied cone holds and which reaches {outside[:3]}")
            print(f"cones: {name} feeds {inst}, which reaches only {args.stage}* registers and is not copied")

    # Write the change as Tcl lists
    path = Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/eco/cones.py from {Path(args.patched).name}; do not edit\n")
        handle.write("set eco_cells {\n")
        for inst, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{pin} {tcl_word(token)}" for pin, token in connections)
            handle.write(f"  {{{tcl_word(inst)} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_flops {\n")
        for name, master, d, q, clock in flops:
            handle.write(f"  {{{tcl_word(name)} {master} {tcl_word(d)} {tcl_word(q)} {tcl_word(clock)}}}\n")
        handle.write("}\n")
        handle.write("set eco_changed {\n")
        for name, d in data:
            handle.write(f"  {{{tcl_word(name)} {tcl_word(d)}}}\n")
        handle.write("}\n")
        handle.write("set eco_reused {\n")
        for inst, (_, pin, master) in sorted(reused.items()):
            handle.write(f"  {{{tcl_word(inst)} {pin} {master}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_select {tcl_word(select)}\n")
        handle.write(f"set eco_stage {tcl_word(args.stage)}\n")
        handle.write(f"set eco_stage_count {len(stage_tainted)}\n")
    masters = {}
    for master, _ in cells.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"cones: {len(declined)} cells copied where the start cell of the same structure has less than "
          f"{args.slack_margin:g} ps of setup slack or is not in the start database")
    print(f"cones: {len(cells)} cells copied without buffers, {len(reused)} start cells reused, {len(flops)} new flops, "
          f"{len(data)} changed registers")
    print("cones: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1])))
    print(f"cones: wrote {path}")


if __name__ == "__main__":
    main()
