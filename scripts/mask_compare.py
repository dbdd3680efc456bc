#!/usr/bin/env python3
"""Compare two GDS files of one block on every mask below the metal stack.

A metal-only ECO may change Metal1 to TopMetal2 and the vias between them,
and nothing else. Every other layer in either file (wells, diffusion,
implants, poly, contacts, marker and text layers, the boundary) is read
flat from the top cell and compared shape by shape; texts are compared by
string and place. Any difference fails, and so does a file that cannot be
read or holds no top cell of the given name.
"""

import argparse
import sys
from collections import Counter

import klayout.db as db

# GDS layer numbers of the kit's metal stack and its vias above Contact
METAL_LAYERS = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
}

# names of the compared layers that the partition's files hold, for the report
LAYER_NAMES = {
    (1, 0): "Activ",
    (5, 0): "GatPoly",
    (6, 0): "Cont",
    (14, 0): "pSD",
    (16, 0): "DigiBnd",
    (25, 0): "SRAM",
    (31, 0): "NWell",
    (63, 0): "TEXT",
    (99, 31): "Recog.diode",
    (189, 4): "prBoundary",
}


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def layer_set(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def flat_region(layout, top, key, store):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def flat_texts(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    found = []
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            text = shape.text.transformed(shapes.trans())
            found.append((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS before the ECO")
    parser.add_argument("--final", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        start, start_top = read(args.start, args.top)
        final, final_top = read(args.final, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"masks: FAIL, {error}")
        return 2
    if start.dbu != final.dbu:
        print(f"masks: FAIL, database units differ ({start.dbu} and {final.dbu})")
        return 2

    keys = sorted(key for key in layer_set(start) | layer_set(final) if key[0] not in METAL_LAYERS)
    store = db.DeepShapeStore()
    lines = []
    failed = []
    for key in keys:
        name = LAYER_NAMES.get(key, "")
        before = flat_region(start, start_top, key, store)
        after = flat_region(final, final_top, key, store)
        difference = before ^ after
        texts_before = flat_texts(start, start_top, key)
        texts_after = flat_texts(final, final_top, key)
        text_changes = sum(((Counter(texts_before) - Counter(texts_after)) +
                            (Counter(texts_after) - Counter(texts_before))).values())
        polygons = difference.count()
        line = (f"{key[0]:>4}/{key[1]:<3} {name:12s} shapes {before.count():>9} {after.count():>9}  "
                f"texts {len(texts_before):>7} {len(texts_after):>7}  differences {polygons + text_changes}")
        if polygons or text_changes:
            box = difference.bbox() if polygons else None
            where = f" within {box.to_dtype(start.dbu)}" if box else ""
            failed.append(f"{key[0]}/{key[1]}{' ' + name if name else ''}")
            line += f"  CHANGED{where}"
        lines.append(line)

    with open(args.report, "w") as handle:
        handle.write(f"Masks below Metal1, {args.final} against {args.start}\n")
        handle.write("Left out, as metal-only changes: " +
                     ", ".join(f"{name} ({number})" for number, name in METAL_LAYERS.items()) + "\n\n")
        handle.write("\n".join(lines) + "\n")
    print(f"masks: {len(keys)} layers compared below the metal stack (see {args.report})")
    if failed:
        print(f"masks: FAIL, {len(failed)} layers differ: {', '.join(failed)}")
        return 1
    print("masks: PASS, no difference on any layer below the metal stack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
