#!/usr/bin/env python3
"""MANIFEST of the hand-off folder, and its check: every view listed, present and not empty, and nothing else."""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = {"func": "functional mode", "shift": "scan shift mode"}


def view_table():
    """Each view: what it is, its level, and the layout file it is copied from or what writes it."""
    views = {
        "str_partition.lef": ("partition abstract (LEF)", "partition", "str_partition.lef", None),
        "str_partition.gds": ("partition layout (GDS)", "partition", "final.gds", None),
        "str_top.gds": ("assembled top layout with the partitions' layout (GDS)", "top", "final.gds", None),
        "str_partition.v": ("partition final netlist", "partition", "final.v", None),
        "str_top.v": ("top final netlist, the partitions as cells", "top", "final.v", None),
        "str_top.lef": (
            "top abstract (LEF), supply pins on TopMetal2", "top", None,
            "flow/handoff/top_abstract.tcl on final.def"),
        "str_partition.budgets.sdc": (
            "partition port budgets by port group, both modes", "partition", None,
            "scripts/partition_budgets.py on constraints/str_partition.func.sdc and .shift.sdc"),
    }
    for corner in CORNERS:
        views[f"str_partition_{corner}.lib"] = (
            f"partition timing view, {corner} corner", "partition", f"str_partition_{corner}.lib", None)
        views[f"str_partition_{corner}.spef"] = (
            f"partition parasitics, {corner} corner", "partition", f"final_{corner}.spef", None)
        views[f"str_top_{corner}.lib"] = (
            f"top timing view, {corner} corner, partitions by their {corner} views, an estimate", "top", None,
            f"flow/handoff/top_views.tcl on final.def and str_top_{corner}.spef")
        views[f"str_top_{corner}.spef"] = (
            f"top parasitics, {corner} corner, top nets only", "top", None,
            "flow/handoff/top_spef.tcl on final.def")
    for level, label in (("str_partition", "partition"), ("str_top", "top")):
        for corner in CORNERS:
            for mode, name in MODES.items():
                views[f"{level}_{corner}.{mode}.sdc"] = (
                    f"{label} constraints, {name}, stand-alone, clock arrival and port delays of the {corner} "
                    f"corner, for setup and hold at the {corner} corner only", label, None,
                    f"flow/handoff/resolve_sdc.tcl and scripts/standalone_sdc.py on constraints/{level}.{mode}.sdc "
                    f"at the {corner} corner")
    return views


def sdc_corners(path):
    """The corners that a stand-alone SDC's head names for its clock arrivals."""
    with open(path, errors="replace") as handle:
        head = [line for _, line in zip(range(20), handle) if line.startswith("#")]
    return set(re.findall(r"at the (\w+) corner \(", "".join(head)))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def capacitance(path):
    """The C_UNIT of a SPEF file's head."""
    with open(path, errors="replace") as handle:
        for _, line in zip(range(40), handle):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
            if match:
                return match.group(1)
    return None


def write(arguments):
    views = view_table()
    levels = {
        "partition": dict(zip(("layout", "run", "commit"), arguments.partition)),
        "top": dict(zip(("layout", "run", "commit"), arguments.top)),
    }
    lines = [
        f"# Whitethroat-STR hand-off views, collected by make handoff at commit {arguments.commit}",
        *(f"# {level}: run {info['run']}, layout {info['layout']}, layout commit {info['commit']}"
          for level, info in levels.items()),
        "# Written views were made at the hand-off commit from the run's layout.",
        "file\tbytes\tsha256\twhat\tfrom\trun\tcommit",
    ]
    missing = []
    for name in arguments.views:
        if name not in views:
            sys.exit(f"handoff_manifest: no description of the view {name}")
        what, level, source, writer = views[name]
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            missing.append(name)
            continue
        if name.endswith(".spef"):
            what += f", capacitance x{capacitance(path)}"
        info = levels[level]
        origin = os.path.join(info["layout"], source) if source else f"written by {writer}"
        commit = info["commit"] if source else arguments.commit
        lines.append("\t".join([name, str(os.path.getsize(path)), digest(path), what, origin, info["run"], commit]))
    if missing:
        sys.exit(f"handoff_manifest: views missing from {arguments.folder}: {' '.join(missing)}")
    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(arguments.views)} views listed in {arguments.folder}/MANIFEST")


def check(arguments):
    manifest = os.path.join(arguments.folder, "MANIFEST")
    try:
        with open(manifest) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"handoff_check: FAIL, cannot read {manifest}: {error}")
    if not rows or rows[0][:3] != ["file", "bytes", "sha256"]:
        sys.exit(f"handoff_check: FAIL, {manifest} has no column line")
    listed = {}
    faults = []
    for row in rows[1:]:
        if len(row) != 7:
            faults.append(f"unreadable line in MANIFEST: {chr(9).join(row)}")
            continue
        listed[row[0]] = row
    for name in arguments.views:
        if name not in listed:
            faults.append(f"{name} is not listed")
    for name, row in listed.items():
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
        elif str(os.path.getsize(path)) != row[1] or digest(path) != row[2]:
            faults.append(f"{name} is not the file that MANIFEST lists")
    for name in sorted(listed):
        match = re.fullmatch(r"str_(?:partition|top)_(\w+)\.\w+\.sdc", name)
        path = os.path.join(arguments.folder, name)
        if match and os.path.isfile(path):
            corners = sdc_corners(path)
            if corners != {match.group(1)}:
                named = {0: "no corner", 1: "the {} corner"}.get(len(corners), "the {} corners").format(
                    " and ".join(sorted(corners)))
                faults.append(f"{name} holds the clock arrivals of {named}, not of the {match.group(1)} corner")
    for name in sorted(set(os.listdir(arguments.folder)) - set(listed) - {"MANIFEST"}):
        faults.append(f"{name} is in the folder but not in MANIFEST")
    for corner in CORNERS:
        files = [os.path.join(arguments.folder, f"{level}_{corner}.spef") for level in ("str_partition", "str_top")]
        if all(os.path.isfile(path) and os.path.getsize(path) for path in files):
            units = [capacitance(path) for path in files]
            if None in units or units[0] != units[1]:
                faults.append(f"{corner} parasitics of the levels differ in capacitance scale: {units}")
    for fault in faults:
        print(f"handoff_check: {fault}")
    if faults:
        sys.exit(f"handoff_check: FAIL, {len(faults)} faults in {arguments.folder}")
    size = sum(os.path.getsize(os.path.join(arguments.folder, name)) for name in listed)
    print(f"handoff_check: PASS, {len(listed)} views in {arguments.folder}, {size / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--folder", required=True)
    writer.add_argument("--commit", required=True, help="commit of the hand-off scripts")
    writer.add_argument("--partition", nargs=3, required=True, metavar=("LAYOUT", "RUN", "COMMIT"))
    writer.add_argument("--top", nargs=3, required=True, metavar=("LAYOUT", "RUN", "COMMIT"))
    writer.add_argument("views", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("--folder", required=True)
    checker.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
