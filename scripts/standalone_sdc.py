#!/usr/bin/env python3
"""Stand-alone SDC of one corner from the constraints that the timer held there, with reference-pin delays made plain."""

import argparse
import re
import sys

REFERENCED = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<value>\S+) (?P<before>.*?)"
    r"-reference_pin \[get_pins \{(?P<pin>[^}]*)\}\] (?P<after>.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def fail(message):
    sys.exit(f"standalone_sdc: {message}")


def commands(path):
    """The held file's commands, continuation lines joined, comments left out."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def read_arrivals(path):
    corner, means, references = None, {}, {}
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        if row[0] == "corner" and len(row) == 4:
            corner = row[1:]
        elif row[0] == "mean" and len(row) == 3:
            means[row[1]] = float(row[2])
        elif row[0] == "reference" and len(row) == 5:
            references[row[1]] = (row[2], float(row[3]), float(row[4]))
        elif row[0] != "port":
            fail(f"{path}: unknown line {chr(9).join(row)}")
    if corner is None or not means:
        fail(f"{path} holds no corner or no mean clock arrival")
    return corner, means, references


def referenced_delay(line, references):
    """The line's parts and its reference pin's clock, early and late arrival."""
    match = REFERENCED.match(line)
    pin = match["pin"]
    if pin not in references:
        fail(f"no clock arrival for the reference pin {pin}")
    clock, early, late = references[pin]
    named = CLOCK.search(match["before"])
    if not named or named.group(1) != clock:
        fail(f"the delay's clock is not {clock}, the clock of its reference pin: {line}")
    return match, early, late


def plain_delays(line, references):
    """The line's delay, or its min and max delays, against the clock edge."""
    if not REFERENCED.match(line):
        if "-reference_pin" in line:
            fail(f"cannot read the reference pin of: {line}")
        return [line]
    match, early, late = referenced_delay(line, references)

    # The timer takes the reference pin's late arrival with a -max delay and
    # its early arrival with a -min delay, for outputs as for inputs. An input
    # delay counts from that arrival, and an output delay back from it.
    words = match["before"].split()
    sides = [side for side in ("-max", "-min") if side in words] or ["-max", "-min"]
    words = [word for word in words if word not in ("-max", "-min")]
    sign = 1 if match["command"] == "set_input_delay" else -1
    lines = []
    for side in sides:
        arrival = late if side == "-max" else early
        value = float(match["value"]) + sign * arrival
        lines.append(" ".join([match["command"], f"{value:.6f}", *words, side, match["after"]]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--held", required=True, help="write_sdc of the project's constraints at the corner")
    parser.add_argument("--arrivals", required=True, help="the clock arrivals of the same session")
    parser.add_argument("--corner", required=True, help="the corner of the output, which the arrivals must name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True, help="the routed design's folder")
    arguments = parser.parse_args()

    (corner, library_corner, spef), means, references = read_arrivals(arguments.arrivals)
    if corner != arguments.corner:
        fail(f"{arguments.arrivals} holds the {corner} corner's arrivals, not the {arguments.corner} corner's")
    held = commands(arguments.held)
    body = []
    for line in held:
        if re.match(r"^\s*source\b", line):
            fail(f"the held constraints source a file: {line}")
        body.extend(plain_delays(line, references))
    for line in body:
        if "-reference_pin" in line or "/opt/signoff" in line:
            fail(f"left in the output: {line}")

    mode_names = {"func": "functional mode", "shift": "scan shift mode"}
    head = [
        f"# {arguments.level}, {mode_names.get(arguments.mode, arguments.mode)}, {corner} corner:"
        " stand-alone constraints of the routed design",
        "# This file stands alone. It sources no other file and needs no helper procedure.",
        f"# Clock arrivals resolved from the routed design, run {arguments.run} ({arguments.layout}),",
        f"# at the {corner} corner ({library_corner}, parasitics {spef}):",
    ]
    used = {}
    for pin, (clock, early, late) in sorted(references.items()):
        used.setdefault(clock, []).append((pin, early, late))
    for clock, mean in sorted(means.items()):
        head.append(f"#   {clock}: mean {mean:.3f} ns at its registers")
        for pin, early, late in used.get(clock, []):
            head.append(f"#   {clock}: reference register {pin}, {early:.3f} ns early, {late:.3f} ns late")
    head += [
        "#",
        "# Port delays",
        "# The project's constraints count port delays from the clock arrival at the",
        "# register nearest the mean (-reference_pin). That pin lies inside the block",
        "# and is lost where the block is timed as a cell, so every such delay here is",
        "# a plain -clock delay with the register's arrival folded in, the late arrival",
        "# into -max delays and the early one into -min delays, added on inputs and",
        "# subtracted on outputs. Port setup and hold then time as in the project's",
        f"# constraints at the {corner} corner. The arrival differs from corner to",
        "# corner, so this file serves its own corner only.",
        "# The commands below are the project's constraints as the timer held them.",
        "",
    ]
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(head + body) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")
    changed = sum(1 for line in held if "-reference_pin" in line)
    print(f"standalone_sdc: {arguments.output}, {len(body)} commands, {changed} reference-pin delays made plain "
          f"with the {corner} corner's arrivals")


if __name__ == "__main__":
    main()
