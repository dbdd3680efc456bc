#!/usr/bin/env python3
"""MANIFEST of the hand-off folder, for views timed with the constraints of sign-off, and its check: every view
listed, present and not empty, and nothing else."""

import argparse
import hashlib
import os
import re
import sys
import tomllib

CORNERS = ("slow", "typ", "fast")
MODES = {"func": "functional mode", "shift": "scan shift mode"}
RELEASED_SDC = {level: {mode: f"constraints/{level}.{mode}.sdc" for mode in MODES}
                for level in ("str_partition", "str_top")}


def both_files(func, shift):
    """The two constraint files in few words, their common stem named once."""
    stem = func[:-len("func.sdc")]
    if func.endswith(".func.sdc") and shift == stem + "shift.sdc":
        return f"{func} and .shift.sdc"
    return f"{func} and {shift}"


def view_table(constraints=RELEASED_SDC):
    """Each view: what it is, its level, and the layout file it is copied from or what writes it."""
    budget_files = both_files(constraints["str_partition"]["func"], constraints["str_partition"]["shift"])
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
            f"scripts/partition_budgets.py on {budget_files}"),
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
                    f"flow/handoff/resolve_sdc.tcl and scripts/standalone_sdc.py on {constraints[level][mode]} "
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


def signed_off_modes(path, seen=()):
    """{mode: constraint files} of a sign-off configuration, its included files read too."""
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = {}
    for name in config.get("include", []):
        for mode, files in signed_off_modes(name, (*seen, path)).items():
            if mode in modes:
                raise ValueError(f"mode {mode} is given twice in {path} and its includes")
            modes[mode] = files
    for entry in config.get("mode", []):
        if entry.get("name") in modes:
            raise ValueError(f"mode {entry.get('name')} is given twice in {path} and its includes")
        modes[entry.get("name")] = entry.get("sdc", [])
    return modes


def same_as_signoff(constraints, configs):
    """The faults where the hand-off's constraints are not those of the level's sign-off configuration."""
    faults = []
    for level, config in configs.items():
        try:
            modes = signed_off_modes(config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(f"cannot read the modes of {config}: {error}")
            continue
        for mode, path in constraints[level].items():
            if modes.get(mode) != [path]:
                faults.append(f"{level} {mode} is timed with {path}, but {config} signs off "
                              f"{' '.join(modes.get(mode, [])) or 'no such mode'}")
    return faults


def write(arguments):
    constraints = {"str_partition": dict(zip(MODES, arguments.partition_sdc)),
                   "str_top": dict(zip(MODES, arguments.top_sdc))}
    if arguments.signoff:
        faults = same_as_signoff(constraints, dict(zip(("str_partition", "str_top"), arguments.signoff)))
        for fault in faults:
            print(f"handoff_manifest: {fault}")
        if faults:
            sys.exit(f"handoff_manifest: FAIL, {len(faults)} faults against the levels' sign-off configurations")
    views = view_table(constraints)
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
    for level, option in (("str_partition", "--partition-sdc"), ("str_top", "--top-sdc")):
        writer.add_argument(option, nargs=2, metavar=("FUNC", "SHIFT"),
                            default=[RELEASED_SDC[level][mode] for mode in MODES],
                            help="the constraints that the views are timed with, the released ones by default")
    writer.add_argument("--signoff", nargs=2, metavar=("PARTITION", "TOP"),
                        help="the levels' sign-off configurations, whose modes must name the same constraints")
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
