#!/usr/bin/env python3
# Hand-off abstract check

import argparse
import fnmatch
import math
import re
import sys

RESERVED_LAYERS = ("M6", "M7")
RESERVE_PERIOD = 4
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
REPORT_LIMIT = 10

# Pin edges and layers
PIN_EDGES = (
    ("west", "M4", ("sen_*",)),
    ("east", "M4", ("img_*", "af_rec_*", "af_clk", "af_rst_n")),
    ("south", "M5", ("pix_clk", "pix_rst_n", "scan_*")),
)


class CannotRun(Exception):
    pass


def say(text):
    print(f"check_lef: {text}", flush=True)


# Split LEF text into tokens, keeping quoted strings whole
def tokens(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    items = re.findall(r'#[^\n]*|"[^"]*"|;|[^\s;"]+', text)
    return [item for item in items if not item.startswith("#")]


class Stream:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def more(self):
        return self.index < len(self.items)

    def next(self):
        if not self.more():
            raise CannotRun(f"{self.path} ends early")
        self.index += 1
        return self.items[self.index - 1]

    def peek(self):
        return self.items[self.index] if self.more() else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        found = self.next()
        if found != word:
            raise CannotRun(f"{self.path}: expected {word}, found {found} near token {self.index}")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}: {text} is not a number")


# Routing layer rules of the technology LEF
def read_tech(path):
    stream = Stream(tokens(path), path)
    layers = {}
    while stream.more():
        word = stream.next()
        if word in ("VIA", "VIARULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS", "SPACING",
                    "NONDEFAULTRULE"):
            name = word if word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else stream.next()
            while not (stream.next() == "END" and stream.peek() == name):
                pass
            stream.next()
            continue
        if word != "LAYER":
            continue
        name = stream.next()
        layer = {"name": name, "spacing": 0.0, "table": None}
        while True:
            if stream.peek() == "END":
                stream.next()
                stream.expect(name)
                break
            words = stream.statement()
            if not words:
                continue
            key = words[0]
            if key in ("TYPE", "DIRECTION"):
                layer[key.lower()] = words[1]
            elif key in ("WIDTH", "PITCH"):
                layer[key.lower()] = number(words[1], path)
            elif key == "SPACING" and len(words) == 2:
                layer["spacing"] = max(layer["spacing"], number(words[1], path))
            elif key == "SPACINGTABLE":
                if len(words) < 2 or words[1] != "PARALLELRUNLENGTH":
                    layer["table"] = "unsupported"
                    continue
                position = words.index("WIDTH") if "WIDTH" in words else len(words)
                lengths = [number(word, path) for word in words[2:position]]
                rows = []
                rest = words[position:]
                while rest:
                    if rest[0] != "WIDTH" or len(rest) < len(lengths) + 2:
                        raise CannotRun(f"{path}: spacing table of {name} is not understood")
                    rows.append((number(rest[1], path), [number(word, path) for word in rest[2:len(lengths) + 2]]))
                    rest = rest[len(lengths) + 2:]
                layer["table"] = (lengths, rows)
        layers[name] = layer
    return layers


def layer_rule(layers, name):
    layer = layers.get(name)
    if layer is None:
        raise CannotRun(f"the technology LEF has no layer {name}")
    for key in ("type", "direction", "width"):
        if key not in layer:
            raise CannotRun(f"the technology LEF gives no {key.upper()} for {name}")
    if layer["table"] == "unsupported":
        raise CannotRun(f"{name} has a spacing table other than PARALLELRUNLENGTH")
    return layer


# Spacing in microns between a shape of this width and another over this run length
def spacing(layer, width, length):
    value = layer["spacing"]
    if layer["table"]:
        lengths, rows = layer["table"]
        row_value = value
        for row_width, values in rows:
            if width >= row_width:
                column = 0
                for index, run in enumerate(lengths):
                    if length >= run:
                        column = index
                row_value = values[column]
        value = max(value, row_value)
    return value


# Die and track patterns of the DEF header
def read_def(path):
    items = []
    try:
        with open(path) as file:
            for line in file:
                if line.startswith(("COMPONENTS", "VIAS", "NETS", "SPECIALNETS", "PINS")):
                    break
                items.append(line)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    text = "".join(items)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or rectangular DIEAREA in its header")
    tracks = {}
    for axis, origin, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), set()).add((int(origin), int(count), int(step)))
    return int(units.group(1)), [int(value) for value in die.groups()], tracks


# Pins, obstructions and size of the abstract
def read_lef(path):
    stream = Stream(tokens(path), path)
    lef = {"units": None, "macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": None}
    while stream.more():
        word = stream.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            stream.statement()
        elif word == "UNITS":
            while stream.peek() != "END":
                words = stream.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = int(number(words[2], path))
            stream.next()
            stream.expect("UNITS")
        elif word == "MACRO":
            if lef["macro"]:
                raise CannotRun(f"{path} holds more than one macro")
            lef["macro"] = stream.next()
            read_macro(stream, lef)
        elif word == "END" and stream.peek() == "LIBRARY":
            stream.next()
            if stream.more():
                raise CannotRun(f"{path} has text after END LIBRARY")
            return lef
        else:
            raise CannotRun(f"{path}: statement {word} is not understood")
    raise CannotRun(f"{path} has no END LIBRARY")


def read_shapes(stream, end_words):
    shapes = []
    layer = None
    while True:
        words = stream.statement() if stream.peek() != "END" else None
        if words is None:
            stream.next()
            for word in end_words:
                stream.expect(word)
            return shapes
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise CannotRun(f"{stream.path}: RECT {' '.join(words[1:])} is not understood")
            x0, y0, x1, y1 = (number(value, stream.path) for value in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise CannotRun(f"{stream.path}: {words[0]} in a port or obstruction is not supported")


def read_macro(stream, lef):
    name = lef["macro"]
    while True:
        word = stream.next()
        if word == "END":
            stream.expect(name)
            return
        if word == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1] != "BY":
                raise CannotRun(f"{stream.path}: SIZE {' '.join(words)} is not understood")
            lef["size"] = (number(words[0], stream.path), number(words[2], stream.path))
        elif word == "ORIGIN":
            words = stream.statement()
            lef["origin"] = (number(words[0], stream.path), number(words[1], stream.path))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            stream.statement()
        elif word == "PIN":
            pin_name = stream.next()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                key = stream.next()
                if key == "END":
                    stream.expect(pin_name)
                    break
                if key == "PORT":
                    pin["shapes"] += read_shapes(stream, [])
                elif key in ("DIRECTION", "USE"):
                    pin[key.lower()] = stream.statement()[0]
                elif key.startswith("ANTENNA") or key in ("SHAPE", "MUSTJOIN", "TAPERRULE", "PROPERTY",
                                                          "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR"):
                    stream.statement()
                else:
                    raise CannotRun(f"{stream.path}: {key} in pin {pin_name} is not understood")
            lef["pins"][pin_name] = pin
        elif word == "OBS":
            lef["obs"] = (lef["obs"] or []) + read_shapes(stream, [])
        else:
            raise CannotRun(f"{stream.path}: {word} in macro {name} is not understood")


# Ports and bus widths of the port table
def read_ports(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^Ports\n=+\n(.*?)^\S[^\n]*\n[=-]+\n", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no Ports section")
    ports = {}
    for row in re.findall(r"^\s+\* - (.*?)\n\s+- (\S+)\n\s+- ([^\n]+)\n", section.group(1), re.M):
        names, direction, width = row
        found = re.findall(r"``([a-z_0-9]+)``", names)
        if names.strip() == "Port":
            continue
        count = re.match(r"(\d+)( each)?$", width.strip())
        if not found or not count or direction not in ("in", "out"):
            raise CannotRun(f"{path}: port row {names.strip()} is not understood")
        for port in found:
            ports[port] = (direction, int(count.group(1)))
    if not ports:
        raise CannotRun(f"{path}: the Ports table has no rows")
    return ports


def gap(low_a, high_a, low_b, high_b):
    return max(low_b - high_a, low_a - high_b, 0)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off abstract of dpfe")
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose header gives the die and tracks")
    parser.add_argument("--ports", help="reStructuredText file with the Ports table")
    arguments = parser.parse_args()

    failures = []

    def fail(item, details):
        failures.append(item)
        for detail in details[:REPORT_LIMIT]:
            say(f"  {item}: {detail}")
        if len(details) > REPORT_LIMIT:
            say(f"  {item}: and {len(details) - REPORT_LIMIT} more")

    say(f"reading {arguments.tech}")
    layers = read_tech(arguments.tech)
    say(f"reading {arguments.def_file}")
    def_units, die, tracks = read_def(arguments.def_file)
    say(f"reading {arguments.lef}")
    lef = read_lef(arguments.lef)
    for key, text in (("units", "UNITS"), ("macro", "MACRO"), ("size", "SIZE"), ("obs", "OBS")):
        if not lef[key]:
            raise CannotRun(f"{arguments.lef} has no {text} section")
    if not lef["pins"]:
        raise CannotRun(f"{arguments.lef} has no PIN")
    say(f"macro {lef['macro']}: {len(lef['pins'])} pins, {len(lef['obs'])} obstruction rectangles")

    # Work in DEF units
    dbu = def_units

    def to_dbu(value):
        return round(value * dbu)

    obs = [(layer, *(to_dbu(value) for value in box)) for layer, *box in lef["obs"]]
    pins = {name: dict(pin, shapes=[(layer, *(to_dbu(value) for value in box)) for layer, *box in pin["shapes"]])
            for name, pin in lef["pins"].items()}
    die_x0, die_y0, die_x1, die_y1 = die
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # Size and origin against the die
    size = tuple(to_dbu(value) for value in lef["size"])
    origin = tuple(to_dbu(value) for value in lef["origin"])
    if size != (width, height) or origin != (-die_x0, -die_y0):
        fail("size", [f"SIZE {lef['size'][0]} BY {lef['size'][1]} at ORIGIN {lef['origin']}, "
                      f"die {width / dbu} by {height / dbu} from ({die_x0}, {die_y0})"])
    else:
        say(f"size: {width / dbu} by {height / dbu} um, equal to the die")

    # Reserved tracks free of obstructions and pins
    pin_shapes = [(shape, f"pin {name}") for name, pin in pins.items() for shape in pin["shapes"]]
    for layer_name in RESERVED_LAYERS:
        layer = layer_rule(layers, layer_name)
        horizontal = layer["direction"] == "HORIZONTAL"
        patterns = tracks.get((layer_name, "Y" if horizontal else "X"), set())
        if len(patterns) != 1:
            raise CannotRun(f"{arguments.def_file} has {len(patterns)} track patterns for {layer_name} "
                            f"in its preferred direction, expected 1")
        track_origin, count, step = next(iter(patterns))
        period = step * RESERVE_PERIOD
        centers = [track_origin + index * step for index in range(0, count, RESERVE_PERIOD)]
        others = [track_origin + index * step for index in range(count) if index % RESERVE_PERIOD]
        half = to_dbu(layer["width"]) / 2
        say(f"reserved tracks: {layer_name} every {period} dbu from {track_origin}, {len(centers)} tracks")

        # A minimum-width wire on the track must keep its spacing to every shape
        blocked = set()
        details = []
        shapes = [(shape, "obstruction") for shape in obs] + pin_shapes
        for (shape_layer, x0, y0, x1, y1), owner in shapes:
            if shape_layer != layer_name:
                continue
            low, high, length = (y0, y1, x1 - x0) if horizontal else (x0, x1, y1 - y0)
            shape_width = max(min(high - low, length), to_dbu(layer["width"]))
            margin = half + to_dbu(spacing(layer, shape_width / dbu, length / dbu))
            first = max(0, math.floor((low - margin - track_origin) / period) + 1)
            last = min(len(centers) - 1, math.ceil((high + margin - track_origin) / period) - 1)
            if first <= last:
                blocked.update(range(first, last + 1))
                details.append(f"{owner} at ({x0} {y0}) ({x1} {y1}) dbu blocks {last - first + 1} tracks "
                               f"from {centers[first]}")
        if blocked:
            fail(f"reserved tracks {layer_name}", [f"{len(blocked)} of {len(centers)} tracks blocked"] + details)
        else:
            say(f"reserved tracks: {layer_name}: all {len(centers)} tracks open across the die")

        # No minimum-width wire fits on any other track
        reaches = []
        for shape_layer, x0, y0, x1, y1 in obs:
            if shape_layer == layer_name:
                low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
                shape_width = max(min(high - low, end - start), to_dbu(layer["width"]))
                margin = half + to_dbu(spacing(layer, shape_width / dbu, (end - start) / dbu))
                reaches.append((low - margin, high + margin, start, end))
        edge_start, edge_end = (die_x0, die_x1) if horizontal else (die_y0, die_y1)
        leaks = []
        for center in others:
            reach = edge_start
            for start, end in sorted((start, end) for low, high, start, end in reaches if low < center < high):
                if start > reach:
                    break
                reach = max(reach, end)
            if reach < edge_end:
                leaks.append(f"a wire fits on the track at {center} from {reach} dbu")
        if leaks:
            fail(f"obstruction {layer_name}", leaks)
        else:
            say(f"obstruction: {layer_name}: no wire fits on the {len(others)} other tracks")

    # Obstructions on every layer the block uses
    missing = [name for name in OBSTRUCTED_LAYERS if not any(shape[0] == name for shape in obs)]
    if missing:
        fail("obstruction layers", [f"no obstruction on {name}" for name in missing])
    else:
        say(f"obstruction: {', '.join(OBSTRUCTED_LAYERS)} obstructed")

    # No pin hidden under an obstruction of its layer
    hidden = []
    for name, pin in pins.items():
        for pin_layer, px0, py0, px1, py1 in pin["shapes"]:
            layer = layer_rule(layers, pin_layer)
            for shape_layer, x0, y0, x1, y1 in obs:
                if shape_layer != pin_layer:
                    continue
                across_x, across_y = gap(px0, px1, x0, x1), gap(py0, py1, y0, y1)
                if across_x and across_y:
                    continue
                run = min(px1, x1) - max(px0, x0) if not across_x else min(py1, y1) - max(py0, y0)
                shape_width = max(min(x1 - x0, y1 - y0), min(px1 - px0, py1 - py0))
                needed = to_dbu(spacing(layer, shape_width / dbu, max(run, 0) / dbu))
                if max(across_x, across_y) < needed:
                    hidden.append(f"{name} on {pin_layer} at ({px0} {py0}) ({px1} {py1}) dbu, obstruction "
                                  f"({x0} {y0}) ({x1} {y1}) within {needed} dbu")
                    break
    if hidden:
        fail("pin access", hidden)
    else:
        say("pin access: no pin shape lies under or beside an obstruction of its layer")

    # Supply pins on the straps, open to the north and south edges
    supply_faults = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            supply_faults.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            supply_faults.append(f"{name} has USE {pin['use']}, expected {use}")
        straps = [shape for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER]
        if not straps:
            supply_faults.append(f"{name} has no shape on {SUPPLY_LAYER}")
        layer = layer_rule(layers, SUPPLY_LAYER)
        for _, px0, py0, px1, py1 in straps:
            needed = to_dbu(spacing(layer, max(width, height) / dbu, height / dbu))
            for shape_layer, x0, y0, x1, y1 in obs:
                if shape_layer == SUPPLY_LAYER and gap(px0, px1, x0, x1) < needed:
                    supply_faults.append(f"{name} strap at x {px0} to {px1} dbu is closed by obstruction "
                                         f"({x0} {y0}) ({x1} {y1})")
                    break
        say(f"supply: {name} USE {pin['use']}, {len(straps)} straps on {SUPPLY_LAYER}")
    if supply_faults:
        fail("supply pins", supply_faults)

    # Signal pins on their edges and layers
    misplaced = []
    edge_counts = {}
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(signals):
        bus = name.split("[")[0]
        rule = [(edge, layer) for edge, layer, patterns in PIN_EDGES
                if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns)]
        if not rule:
            misplaced.append(f"{name} has no stated edge")
            continue
        edge, layer = rule[0]
        shapes = pins[name]["shapes"]
        if not shapes:
            misplaced.append(f"{name} has no shape")
        for shape_layer, x0, y0, x1, y1 in shapes:
            touches = {"west": x0 == die_x0, "east": x1 == die_x1, "south": y0 == die_y0, "north": y1 == die_y1}
            found = [side for side, touching in touches.items() if touching] or ["inside"]
            if shape_layer != layer or edge not in found:
                misplaced.append(f"{name} on {shape_layer} at the {'/'.join(found)} edge, expected {layer} "
                                 f"at the {edge} edge")
        edge_counts[edge] = edge_counts.get(edge, 0) + 1
    if misplaced:
        fail("pin edges", misplaced)
    else:
        say("pin edges: " + ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(edge_counts.items())))

    # Every port of the table, and nothing else
    if arguments.ports:
        say(f"reading {arguments.ports}")
        expected = {}
        for port, (direction, count) in read_ports(arguments.ports).items():
            names = [port] if count == 1 else [f"{port}[{bit}]" for bit in range(count)]
            for pin_name in names:
                expected[pin_name] = "INPUT" if direction == "in" else "OUTPUT"
        port_faults = [f"port {name} has no pin" for name in sorted(expected) if name not in pins]
        port_faults += [f"pin {name} is not in the port table" for name in sorted(signals) if name not in expected]
        port_faults += [f"pin {name} is {pins[name]['direction']}, the table says {expected[name]}"
                        for name in sorted(expected) if name in pins and pins[name]["direction"] != expected[name]]
        if port_faults:
            fail("ports", port_faults)
        else:
            say(f"ports: all {len(expected)} port bits of the table are pins with their direction")

    if failures:
        say(f"failed: {', '.join(failures)}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(2)
