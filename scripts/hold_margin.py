#!/usr/bin/env python3
# Hold margin from estimated and extracted slack

import csv
import sys

QUANTILES = (0.5, 0.9, 0.99, 0.999, 1.0)


def fail(message):
    print(f"hold_margin: {message}", file=sys.stderr)
    sys.exit(2)


def read_slacks(path):
    slacks = {}
    try:
        with open(path, newline="", encoding="ascii") as table:
            rows = csv.DictReader(table)
            if rows.fieldnames != ["mode", "pin", "hold_slack_ps"]:
                fail(f"{path} has columns {rows.fieldnames}, not mode, pin, hold_slack_ps")
            for row in rows:
                try:
                    slacks[(row["mode"], row["pin"])] = float(row["hold_slack_ps"])
                except ValueError:
                    fail(f"{path}: unreadable slack in {row}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path} holds no end point")
    return slacks


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        fail("usage: hold_margin.py ESTIMATED.csv EXTRACTED.csv [ESTIMATED.csv EXTRACTED.csv ...]")
    near_ps = 40.0
    for estimated_path, extracted_path in zip(sys.argv[1::2], sys.argv[2::2]):
        estimated = read_slacks(estimated_path)
        extracted = read_slacks(extracted_path)
        shared = sorted(set(estimated) & set(extracted))
        missing = len(set(estimated) ^ set(extracted))
        if not shared:
            fail(f"{estimated_path} and {extracted_path} share no end point")
        print(f"hold_margin: {estimated_path} against {extracted_path}: "
              f"{len(shared)} end points, {missing} in one file only")

        # Take the estimate's optimism at every end point, and at those near the margin
        groups = {
            "all": [estimated[key] - extracted[key] for key in shared],
            f"estimated under {near_ps:.0f} ps": [
                estimated[key] - extracted[key] for key in shared if estimated[key] < near_ps],
        }
        for name, values in groups.items():
            if not values:
                fail(f"no end point in group {name}")
            figures = "  ".join(f"q{fraction:g} {quantile(values, fraction):+.1f}" for fraction in QUANTILES)
            print(f"hold_margin:   {name:>22}: {len(values):6d} end points, estimate minus extracted (ps) {figures}")
        worst = max(shared, key=lambda key: estimated[key] - extracted[key])
        print(f"hold_margin:   largest at {worst[1]} ({worst[0]}): estimated {estimated[worst]:+.1f} ps, "
              f"extracted {extracted[worst]:+.1f} ps")


if __name__ == "__main__":
    main()
