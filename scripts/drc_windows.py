"""Count the DRC windows that signoff's draws have covered.

signoff's DRC on ASAP7 cuts the die into squares of 10 um and runs the deck on
a drawn share of them, one GDS file per window (drc/windowN.gds in its output
folder). This script reads those cut files from one or more signoff output
folders, finds the square that each file was cut around, and reports how many
of the die's squares the draws have covered together, with the squares not
drawn yet.

A cut file holds every shape that touches its window and a margin, written
whole, so long wires reach far beyond it. The square is found from the
median centre of the small shapes (under 0.5 um on each side), which sit
around the window evenly. A file whose median lies outside the die, or two
files of one draw on one square, stop the script with an error, since the
count could not then be trusted.

Usage: $PYTHON_EXE scripts/drc_windows.py --gds FINAL.gds [--top dpfe]
       [--size 10] [--list FILE] [--verbose] FOLDER...
Each FOLDER is a signoff output folder (the one holding drc/).
"""

import argparse
import math
import pathlib
import statistics
import sys

import klayout.db as db


def outline(gds, top):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"drc_windows: {gds} has no cell {top}")
    return cell.dbbox()


def centre(path, top):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top) or (layout.top_cell() if layout.top_cells() else None)
    if cell is None:
        raise SystemExit(f"drc_windows: {path} has no top cell")
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            box = shape.dbbox()
            if box.width() < 0.5 and box.height() < 0.5:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if len(xs) < 20:
        raise SystemExit(f"drc_windows: {path} holds only {len(xs)} small shapes")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dpfe")
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--list", help="write the squares not drawn to this file")
    parser.add_argument("--verbose", action="store_true", help="print the square found for each file")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    die = outline(args.gds, args.top)
    columns = math.ceil(die.width() / args.size)
    lines = math.ceil(die.height() / args.size)
    step_x, step_y = die.width() / columns, die.height() / lines
    total = columns * lines

    def bounds(i, j):
        x0, y0 = die.left + i * step_x, die.bottom + j * step_y
        return x0, y0, x0 + step_x, y0 + step_y

    covered = set()
    for folder in args.folders:
        files = sorted(pathlib.Path(folder, "drc").glob("window*.gds"),
                       key=lambda path: int(path.stem[len("window"):]))
        if not files:
            raise SystemExit(f"drc_windows: {folder}/drc holds no window files")
        drawn = {}
        for path in files:
            x, y = centre(path, args.top)
            i, j = int((x - die.left) // step_x), int((y - die.bottom) // step_y)
            if not (0 <= i < columns and 0 <= j < lines):
                raise SystemExit(f"drc_windows: {path} centres at ({x:.2f}, {y:.2f}), outside the die")
            if (i, j) in drawn:
                raise SystemExit(f"drc_windows: {path} and {drawn[i, j]} both centre on square ({i}, {j})")
            drawn[i, j] = path
            if args.verbose:
                x0, y0, x1, y1 = bounds(i, j)
                print(f"drc_windows: {path.name} at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
        new = drawn.keys() - covered
        covered |= new
        print(f"drc_windows: {folder}: {len(drawn)} windows, {len(new)} not drawn before, "
              f"{len(covered)} of {total} so far")
    missing = sorted(set((i, j) for i in range(columns) for j in range(lines)) - covered)
    print(f"drc_windows: {len(covered)} of the die's {total} windows drawn "
          f"({100.0 * len(covered) / total:.1f}%), {len(missing)} not drawn")
    if args.list:
        with open(args.list, "w") as out:
            for i, j in missing:
                out.write(f"{i} {j} " + " ".join(f"{value:.2f}" for value in bounds(i, j)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
