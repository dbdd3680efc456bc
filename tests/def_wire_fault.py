#!/usr/bin/env python3
"""Copy of a routed DEF with one net's first wire moved, for seeing the wire check fail."""

import argparse
import re
import sys

POINT = re.compile(r"\( (-?\d+) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--shift", type=int, default=480, help="database units in x, one Metal2 pitch")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    except StopIteration:
        sys.exit(f"wire fault: {args.path} has no NETS section")
    header = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line == "END NETS":
            break
        if line.startswith("    - "):
            header = line.split()[1] == args.net
            continue
        if header and "+ ROUTED" in line:
            # the first point of the net's first path, moved along x
            match = POINT.search(line)
            if match is None:
                sys.exit(f"wire fault: no point in '{line.strip()}'")
            moved = int(match.group(1)) + args.shift
            lines[number] = line[:match.start(1)] + str(moved) + line[match.end(1):]
            with open(args.output, "w") as handle:
                handle.write("\n".join(lines))
            print(f"wire fault: {args.net} starts at x {match.group(1)} -> {moved} in {args.output}")
            return 0
    sys.exit(f"wire fault: no routed net {args.net} in {args.path}")


if __name__ == "__main__":
    sys.exit(main())
