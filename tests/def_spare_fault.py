#!/usr/bin/env python3
"""Copy of a DEF with one spare gate wired (its output on a net of its own) or covered (a Metal2 wire
of another net across it), for seeing the spare check fail."""

import argparse
import re
import sys


def output_pin(lef_path, master):
    macro = pin = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif macro == master and words[:2] == ["DIRECTION", "OUTPUT"]:
                return pin
    sys.exit(f"spare fault: no output pin of {master} in {lef_path}")


def cell_size(lef_path, master):
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == master and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"spare fault: no size of {master} in {lef_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--lef", required=True, help="the kit's cell LEF")
    parser.add_argument("--spare", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cover", action="store_true",
                        help="lay a Metal2 wire of a new net across the spare instead of wiring its output")
    args = parser.parse_args()

    with open(args.path) as handle:
        lines = handle.read().split("\n")
    component = re.compile(rf"^\s*- {re.escape(args.spare)} (\S+) .*\( (\d+) (\d+) \)")
    found = next((match for match in map(component.match, lines) if match), None)
    if found is None:
        sys.exit(f"spare fault: no placed component {args.spare} in {args.path}")
    master = found.group(1)
    pin = output_pin(args.lef, master)

    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i] == "END NETS")
    except StopIteration:
        sys.exit(f"spare fault: {args.path} has no NETS section")
    nets = "\n".join(lines[start:end])
    if re.search(rf"\(\s+{re.escape(args.spare)}\s+{pin}\s+\)", nets):
        sys.exit(f"spare fault: {args.spare} {pin} is already on a net")
    net = f"{args.spare}_{'cover' if args.cover else 'fault'}"
    if re.search(rf"^\s*- {re.escape(net)}\s", nets, re.MULTILINE):
        sys.exit(f"spare fault: {args.path} already has a net {net}")

    count = int(lines[start].split()[1])
    lines[start] = f"NETS {count + 1} ;"
    if args.cover:
        # A wire along the cell's middle, inside its own width, crosses its
        # pins and no other cell's.
        units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            sys.exit(f"spare fault: {args.path} gives no DEF units")
        width, height = cell_size(args.lef, master)
        x, y = int(found.group(2)), int(found.group(3))
        middle = y + round(height * units / 2)
        x0, x1 = x + round(0.2 * units), x + round((width - 0.2) * units)
        lines.insert(end, f"    - {net} + ROUTED Metal2 ( {x0} {middle} ) ( {x1} * ) + USE SIGNAL ;")
        what = f"a Metal2 wire of new net {net} across {args.spare} ({master})"
    else:
        # A net with the output alone is enough, and a net of one terminal is legal DEF.
        lines.insert(end, f"    - {net} ( {args.spare} {pin} ) + USE SIGNAL ;")
        what = f"{args.spare} {pin} ({master}) on new net {net}"
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare fault: {what}, {count + 1} nets, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
