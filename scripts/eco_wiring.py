#!/usr/bin/env python3
"""Splice and compare the signal wiring of routed DEF files."""

import argparse
import re
import sys
from collections import Counter

ROUTING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


class DefError(Exception):
    pass


def read_def(path):
    """Text before NETS, the nets in their order, and the text after."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        raise DefError(f"{path}: no NETS section") from None
    nets = {}
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in nets:
                raise DefError(f"{path}: net {current} twice")
            nets[current] = [line]
        elif current is None:
            raise DefError(f"{path}: cannot read '{line}' in NETS")
        else:
            nets[current].append(line)
    count = int(lines[start].split()[1])
    if count != len(nets):
        raise DefError(f"{path}: NETS says {count}, holds {len(nets)}")
    return "\n".join(lines[:start]), nets, "\n".join(lines[end + 1:])


def split_net(lines):
    """Connections and properties of a net, and its routing as one string."""
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        raise DefError(f"net statement does not end in ';': {text[:80]}")
    text = text[:-1].strip()
    match = ROUTING_START.search(text)
    if match is None:
        return text, ""
    return text[:match.start()].strip(), text[match.start():].strip()


def wire_elements(routing):
    """The routing's paths, each from its layer on, as a multiset."""
    if not routing:
        return Counter()
    parts = re.split(r"\s+NEW\s+", ROUTING_START.sub("", routing, count=1).strip())
    return Counter(" ".join(part.split()) for part in parts)


def splice(args):
    head, placed, tail = read_def(args.placed)
    routed_head, routed, routed_tail = read_def(args.routed)
    if routed_head != head or routed_tail != tail:
        raise DefError(f"{args.routed} differs from {args.placed} outside NETS")
    if list(routed) != list(placed):
        raise DefError(f"{args.routed} holds other nets than {args.placed}")
    taken = 0
    out = []
    for name, lines in placed.items():
        header, routing = split_net(lines)
        routed_header, routed_routing = split_net(routed[name])
        if routed_header != header:
            raise DefError(f"net {name} is connected differently in {args.routed}")
        if routing and routed_routing and wire_elements(routed_routing) != wire_elements(routing):
            raise DefError(f"net {name} has other wires in {args.routed}")
        if routed_routing and not routing:
            out.extend(routed[name])
            taken += 1
        else:
            out.extend(lines)
    with open(args.output, "w") as handle:
        handle.write(head + "\n" + f"NETS {len(placed)} ;\n" + "\n".join(out) + "\nEND NETS\n" + tail)
    print(f"eco: wiring of {taken} nets spliced from {args.routed}")


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def compare(args):
    _, frozen, _ = read_def(args.frozen)
    _, eco, _ = read_def(args.eco)
    touched = read_names(args.touched)
    missing = sorted(name for name in touched if name not in frozen)
    if missing:
        raise DefError(f"touched nets that {args.frozen} does not hold: {' '.join(missing[:10])}")

    changed = {}
    for name, lines in frozen.items():
        before = wire_elements(split_net(lines)[1])
        if name not in eco:
            changed[name] = "removed"
            continue
        after = wire_elements(split_net(eco[name])[1])
        if before != after:
            lost = sum((before - after).values())
            gained = sum((after - before).values())
            changed[name] = f"{lost} paths gone, {gained} new"
    untouched = [name for name in changed if name not in touched]
    kept = [name for name in touched if name not in changed]

    with open(args.report, "w") as handle:
        handle.write(f"Frozen nets whose wires changed, {args.eco} against {args.frozen}\n\n")
        handle.write(f"frozen nets           {len(frozen)}\n")
        handle.write(f"touched by the ECO    {len(touched)}\n")
        handle.write(f"wires changed         {len(changed)}\n")
        handle.write(f"  of them untouched   {len(untouched)}\n")
        handle.write(f"touched, wires kept   {len(kept)}\n\n")
        for name in untouched:
            handle.write(f"untouched  {name}  {changed[name]}\n")
        for name in changed:
            if name in touched:
                handle.write(f"touched    {name}  {changed[name]}\n")
    print(f"eco: {len(touched)} frozen nets touched, {len(changed)} frozen nets with changed wires, "
          f"{len(untouched)} of them untouched (see {args.report})")
    if untouched:
        print(f"eco: FAIL, untouched frozen nets with changed wires: {' '.join(untouched)}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splicer = commands.add_parser("splice", help="take the wires of nets that only ROUTED has into PLACED")
    splicer.add_argument("--placed", required=True)
    splicer.add_argument("--routed", required=True)
    splicer.add_argument("--output", required=True)
    comparer = commands.add_parser("compare", help="frozen nets whose wires differ")
    comparer.add_argument("--frozen", required=True)
    comparer.add_argument("--eco", required=True)
    comparer.add_argument("--touched", required=True, help="nets the ECO touched, one a line")
    comparer.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        return compare(args)
    except (DefError, OSError, ValueError) as error:
        print(f"eco: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
