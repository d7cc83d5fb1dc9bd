#!/usr/bin/env python3
# Time of the change stages against the target

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("times", help="stage_times.txt: stage name, seconds and threads on each line")
    parser.add_argument("--stages", nargs="+", required=True, help="every stage that must appear once")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--minutes", type=float, required=True, help="most minutes for all stages together")
    args = parser.parse_args()

    # Read the stage lines
    try:
        with open(args.times) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print(f"stage-time: cannot read {args.times}: {error}")
        return 1
    seen = {}
    for number, fields in enumerate(lines, 1):
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            print(f"stage-time: line {number} of {args.times} is not 'stage seconds threads': {' '.join(fields)}")
            return 1
        name, seconds, threads = fields[0], int(fields[1]), int(fields[2])
        if name in seen:
            print(f"stage-time: stage {name} appears twice, so the file does not hold one run of the stages")
            return 1
        if threads != args.threads:
            print(f"stage-time: stage {name} ran on {threads} threads, the target counts {args.threads}")
            return 1
        seen[name] = seconds
        print(f"stage-time: {name:8} {seconds / 60:6.1f} min")

    # Require every stage, then compare the sum
    missing = [name for name in args.stages if name not in seen]
    extra = [name for name in seen if name not in args.stages]
    if missing or extra:
        print(f"stage-time: missing stages {missing}, unknown stages {extra}")
        return 1
    total = sum(seen.values()) / 60
    if total > args.minutes:
        print(f"stage-time: FAIL, the stages took {total:.1f} min on {args.threads} threads, more than {args.minutes:g}")
        return 1
    print(f"stage-time: PASS, the stages took {total:.1f} min on {args.threads} threads, within {args.minutes:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
