#!/usr/bin/env python3
"""Map of the spare cell groups of a placed or routed DEF, as SVG."""

import argparse
import re
import sys
from collections import defaultdict


def read_def(path, block_masters):
    """Die, units, block instances and spare instances of a DEF."""
    units = None
    die = None
    blocks = []
    spares = defaultdict(list)
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master in block_masters:
                    blocks.append((name, master, int(x), int(y), orient))
                group = re.match(r"^spare_r(\d+)c(\d+)_", name)
                if group:
                    spares[(int(group.group(1)), int(group.group(2)))].append((name, master, int(x), int(y)))
    if units is None or die is None:
        sys.exit(f"spare map: {path} has no units or die area")
    return units, die, blocks, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=WIDTHxHEIGHT in um, drawn as a grey box")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=float, default=800.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    block_sizes = {}
    for entry in args.block:
        master, size = entry.split("=")
        width, height = size.split("x")
        block_sizes[master] = (float(width), float(height))

    units, die, blocks, spares = read_def(args.def_file, block_sizes)
    if not spares:
        sys.exit(f"spare map: no spare groups in {args.def_file}")
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = args.width / die_width
    height = die_height * scale
    margin = 24

    def box(x, y, width, height_um):
        return (x * scale, height - (y + height_um) * scale, width * scale, height_um * scale)

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width:.0f}" height="{height + margin:.0f}" '
           f'font-family="sans-serif" font-size="9">',
           f'<!-- written by scripts/spare_map.py from {args.def_file} -->',
           f'<rect x="0" y="0" width="{args.width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for name, master, x, y, orient in blocks:
        width, height_um = block_sizes[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270"):
            width, height_um = height_um, width
        bx, by, bw, bh = box(x / units, y / units, width, height_um)
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" fill="#cccccc" stroke="#888888"/>')
    for (row, column), cells in sorted(spares.items()):
        xs = [x / units for _, _, x, _ in cells]
        ys = [y / units for _, _, _, y in cells]
        cx = (min(xs) + max(xs)) / 2 * scale
        cy = height - (min(ys) + max(ys)) / 2 * scale
        out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="4" fill="#d02020"/>')
        out.append(f'<text x="{cx + 5:.1f}" y="{cy - 5:.1f}">r{row}c{column}</text>')
    cells = sum(len(group) for group in spares.values())
    out.append(f'<text x="2" y="{height + 16:.1f}" font-size="12">{args.title}: {len(spares)} spare groups, '
               f'{cells} cells</text>')
    out.append("</svg>")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"spare map: {len(spares)} groups, {cells} cells, {args.output}")


if __name__ == "__main__":
    main()
