#!/usr/bin/env python3
"""Cell counts and area of a synthesized level: cell_summary.py CELLS.txt [SLACK.txt]"""

import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie")
REGISTER = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
STANDARD = re.compile(r"^sg13g2_")


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"cell_summary.py: no cells in {path}")
    return cells


def main():
    cells = read_cells(sys.argv[1])
    groups = {"logic": [0, 0.0], "buffers and ties": [0, 0.0], "macros": [0, 0.0]}
    registers = gates = 0
    for name, (count, area) in cells.items():
        if not STANDARD.match(name):
            group = "macros"
        elif BUFFER.match(name) or TIE.match(name):
            group = "buffers and ties"
        else:
            group = "logic"
        groups[group][0] += count
        groups[group][1] += area
        registers += count if REGISTER.match(name) else 0
        gates += count if GATE.match(name) else 0

    standard_area = groups["logic"][1] + groups["buffers and ties"][1]
    print(f"logic cells       {groups['logic'][0]:8d}")
    print(f"  registers       {registers:8d}")
    print(f"  clock gates     {gates:8d}")
    print(f"buffers and ties  {groups['buffers and ties'][0]:8d}")
    print(f"macros            {groups['macros'][0]:8d}")
    print(f"cell area um2     {standard_area:11.0f}")
    print(f"macro area um2    {groups['macros'][1]:11.0f}")
    if len(sys.argv) > 2:
        with open(sys.argv[2]) as handle:
            for line in handle:
                if line.startswith("worst slack"):
                    print(f"worst slack ns    {line.split()[-1]:>11}")


if __name__ == "__main__":
    main()
