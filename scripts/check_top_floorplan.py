#!/usr/bin/env python3
"""Hold the top's floorplan to the plan: partitions, channels, banks and the spine's utilization."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Lef, read_settings  # noqa: E402

PARTITION = "str_partition"
# DEF orientations of the four partitions: R0, MY, R180 and MX
PARTITIONS = {
    "u_part0": ("N", "north-west"),
    "u_part1": ("FN", "north-east"),
    "u_part2": ("S", "south-east"),
    "u_part3": ("FS", "south-west"),
}
SPINE_UTILIZATION = 0.53
SPINE_UTILIZATION_FLOOR = 0.52
BANKS = 8
TOLERANCE = 0.005


class Check:
    def __init__(self, lef, plan):
        self.lef = lef
        self.plan = plan
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def partitions(self, design):
        found = {name: component for name, component in design.components.items()
                 if component["cell"] == PARTITION}
        if set(found) != set(PARTITIONS):
            self.fail("partitions: expected %s, found %s" % (" ".join(sorted(PARTITIONS)), " ".join(sorted(found)) or "none"))
            return None
        if PARTITION not in self.lef.size:
            self.fail("partitions: no LEF size for %s" % PARTITION)
            return None
        return found

    # partitions: corners, orientations and the channels between them
    def check_placed(self, design):
        found = self.partitions(design)
        if found is None:
            return
        x0, y0, x1, y1 = design.die
        width, height = self.lef.size[PARTITION]
        for name, (orient, corner) in PARTITIONS.items():
            component = found[name]
            if component["orient"] != orient:
                self.fail("partitions: %s is placed %s, not %s" % (name, component["orient"], orient))
            west = abs(component["x"] - x0) < TOLERANCE
            east = abs(component["x"] + width - x1) < TOLERANCE
            south = abs(component["y"] - y0) < TOLERANCE
            north = abs(component["y"] + height - y1) < TOLERANCE
            at = ("north" if north else "south" if south else "") + "-" + ("west" if west else "east" if east else "")
            if at != corner:
                self.fail("partitions: %s at (%.2f, %.2f) is not in the %s corner" % (name, component["x"], component["y"], corner))
        limit = float(self.plan["partition_channel"])
        for west_name, east_name in (("u_part0", "u_part1"), ("u_part3", "u_part2")):
            channel = found[east_name]["x"] - (found[west_name]["x"] + width)
            self.notes.append("channel between %s and %s %.2f um" % (west_name, east_name, channel))
            if not 0.0 <= channel <= limit + TOLERANCE:
                self.fail("channels: %.2f um between %s and %s, at most %.0f um" % (channel, west_name, east_name, limit))

        banks = [c for c in design.components.values() if c["cell"] == self.plan["bank_cell"]]
        spine = (y0 + height, y1 - height)
        if len(banks) != BANKS:
            self.fail("banks: %d of %s, not %d" % (len(banks), self.plan["bank_cell"], BANKS))
        bank_height = self.lef.size.get(self.plan["bank_cell"], (0.0, 0.0))[1]
        outside = [c for c in banks if c["y"] < spine[0] - TOLERANCE or c["y"] + bank_height > spine[1] + TOLERANCE]
        if outside:
            self.fail("banks: %d outside the spine from %.2f to %.2f um" % (len(outside), *spine))

    # The spine holds the top's cells, flops at scan size, and the banks.
    def check_floorplan(self, design):
        found = self.partitions(design)
        if found is None:
            return
        x0, y0, x1, y1 = design.die
        height = self.lef.size[PARTITION][1]
        spine_area = (x1 - x0) * (y1 - y0 - 2 * height)
        area = 0.0
        unknown = set()
        for component in design.components.values():
            if component["cell"] == PARTITION:
                continue
            if component["cell"] not in self.lef.size:
                unknown.add(component["cell"])
                continue
            cell_width, cell_height = self.lef.size[component["cell"]]
            area += cell_width * cell_height
        if unknown:
            self.fail("utilization: no LEF size for %s" % " ".join(sorted(unknown)))
            return
        utilization = area / spine_area
        self.notes.append("spine utilization %.1f%% at the floorplan" % (100 * utilization))
        if not SPINE_UTILIZATION_FLOOR <= utilization <= SPINE_UTILIZATION + 1e-6:
            self.fail("utilization: %.2f%% over the spine at the floorplan, target %.0f%% (not under %.0f%%)"
                      % (100 * utilization, 100 * SPINE_UTILIZATION, 100 * SPINE_UTILIZATION_FLOOR))


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF after the floorplan, for the spine's utilization")
    parser.add_argument("--placed", help="DEF of a later stage, for partitions, channels and banks")
    parser.add_argument("--partition-lef", default=os.path.join(root, "build", "str_partition", "layout", "str_partition.lef"))
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--die-plan", default=os.path.join(root, "flow", "common", "die_plan.tcl"))
    args = parser.parse_args()
    if not args.floorplan and not args.placed:
        sys.exit("check_top_floorplan: give --floorplan, --placed or both")

    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")]
    check = Check(Lef(lefs + [args.partition_lef]), read_settings(args.die_plan))
    if args.floorplan:
        check.check_floorplan(Def(args.floorplan))
    if args.placed:
        check.check_placed(Def(args.placed))
    for note in check.notes:
        print("top floorplan: %s" % note)
    for failure in check.failures:
        print("top floorplan: FAIL %s" % failure)
    if check.failures:
        sys.exit(1)
    print("top floorplan: PASS")


if __name__ == "__main__":
    main()
