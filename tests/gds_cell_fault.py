#!/usr/bin/env python3
"""Copy of a GDS with one named cell instance moved, for seeing the mask comparison fail."""

import argparse
import sys

import klayout.db as db

# the property under which the DEF reader keeps an instance's name
NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True, help="instance name")
    parser.add_argument("--dx", type=float, default=0.48, help="microns east, one site")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"cell fault: {args.gds} has no cell {args.top}")
    found = [inst for inst in top.each_inst()
             if inst.has_prop_id() and dict(layout.properties(inst.prop_id)).get(NAME_PROPERTY) == args.cell]
    if len(found) != 1:
        sys.exit(f"cell fault: {len(found)} instances named {args.cell} in {args.gds}")
    inst = found[0]
    before = inst.dcplx_trans
    inst.dcplx_trans = db.DCplxTrans(args.dx, 0) * before
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.output, save_options)
    print(f"cell fault: {args.cell} ({inst.cell.name}) moved from {before.disp} by {args.dx} um east in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
