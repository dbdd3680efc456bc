#!/usr/bin/env python3
"""Port budgets of str_partition by port group and mode, from the constraints that the timer held."""

import argparse
import fnmatch
import re
import sys

# port groups of the plan, in its order
GROUPS = [
    ("bank reads", ["bk0_rd_*", "bk1_rd_*"]),
    ("sample notify", ["sn_*"]),
    ("coarse-timing load", ["ct_*"]),
    ("register relay", ["rr_*"]),
    ("symbols", ["sym_*"]),
    ("skirts", ["skirt_lo_in_*", "skirt_lo_out_*", "skirt_hi_in_*", "skirt_hi_out_*"]),
    ("clock, reset, test", ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]),
]
MODES = ["func", "shift"]
PASSED_OVER = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
               "set_load", "set_driving_cell"}
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")


def fail(message):
    sys.exit(f"partition_budgets: {message}")


def number(text):
    """A delay or period as the held file gives it, six decimals, without trailing zeros."""
    value = float(text)
    return f"{value:.6f}".rstrip("0").rstrip(".")


def base(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def commands(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def read_mode(path):
    """Each port's constraints in one mode, and the mode's clock."""
    ports, clock = {}, None
    for line in commands(path):
        command = line.split()[0]
        named = PORTS.findall(line)
        if command in PASSED_OVER:
            continue
        if command == "create_clock":
            words = line.split()
            clock = (option(words, "-name"), number(option(words, "-period")))
            for port in named:
                ports.setdefault(port, {})["clock"] = clock
        elif command in ("set_input_delay", "set_output_delay"):
            words = line.split()
            side = "max" if "-max" in words else "min" if "-min" in words else None
            on = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            if side is None or on is None or len(named) != 1:
                fail(f"{path}: cannot read the delay of: {line}")
            entry = ports.setdefault(named[0], {})
            entry[side] = number(words[1])
            entry["on"] = on.group(1)
            entry["from"] = "mean" if "-reference_pin" in line else "edge"
        elif command == "set_case_analysis":
            for port in named:
                ports.setdefault(port, {})["case"] = line.split()[1]
        elif command == "set_max_delay" and "-to" not in line and "-through" not in line:
            for port in named:
                ports.setdefault(port, {})["at_most"] = number(line.split()[-1])
                ports[port]["ignore_latency"] = "-ignore_clock_latency" in line
        elif command == "set_false_path" and "-hold" in line.split() and "-to" not in line and "-through" not in line:
            for port in named:
                ports.setdefault(port, {})["no_hold"] = True
        else:
            fail(f"{path}: no budget can be made of: {line}")
        if command not in ("create_clock", "set_input_delay", "set_output_delay") and not named:
            fail(f"{path}: names no port: {line}")
    if clock is None:
        fail(f"{path} creates no clock")
    return ports, clock


def describe(entry, clock):
    parts = []
    if "clock" in entry:
        parts.append(f"clock, {entry['clock'][1]} ns")
    if "case" in entry:
        parts.append(f"held at {entry['case']}")
    if "max" in entry or "min" in entry:
        parts.append(f"{entry.get('max', '-')} / {entry.get('min', '-')}")
        if entry["from"] == "edge":
            parts.append("from the clock edge")
        if entry["on"] != clock[0]:
            parts.append(f"on {entry['on']}")
    if "at_most" in entry:
        parts.append(f"{entry['at_most']} at most")
    if entry.get("no_hold"):
        parts.append("no hold check")
    return ", ".join(parts) or "none"


def read_directions(path):
    directions = {}
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if row[0] == "port" and len(row) == 3:
                if row[2] in ("input", "output"):
                    directions[row[1]] = row[2]
                elif row[2] not in ("power", "ground"):
                    fail(f"{path}: port {row[1]} is {row[2]}")
    if not directions:
        fail(f"{path} lists no port")
    return directions


def group_of(port):
    name = base(port)[0]
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    fail(f"port {port} is in no port group of the plan")


def port_names(ports, directions, pattern):
    """The row's ports by name, a whole bus as NAME[*] or NAME[HIGH:LOW]."""
    bits, all_bits = {}, {}
    for port in directions:
        name, bit = base(port)
        all_bits.setdefault(name, set()).add(bit)
    for port in ports:
        name, bit = base(port)
        bits.setdefault(name, set()).add(bit)
    names = []
    for name in sorted(bits):
        if bits[name] == {None}:
            names.append(name)
        elif bits[name] == all_bits[name]:
            names.append(f"{name}[*]" if pattern else f"{name}[{max(bits[name])}:{min(bits[name])}]")
        else:
            names.extend(f"{name}[{bit}]" for bit in sorted(bits[name]))
    return names


def sdc_lines(ports, entry, names):
    target = "[get_ports {" + " ".join(names) + "}]"
    lines = []
    if "case" in entry:
        lines.append(f"set_case_analysis {entry['case']} {target}")
    for side in ("max", "min"):
        if side in entry:
            command = "set_input_delay" if entry["direction"] == "input" else "set_output_delay"
            lines.append(f"{command} {entry[side]} -clock {entry['on']} -{side} {target}")
    if "at_most" in entry:
        ignore = " -ignore_clock_latency" if entry["ignore_latency"] else ""
        lines.append(f"set_max_delay{ignore} -from {target} {entry['at_most']}")
    if entry.get("no_hold"):
        lines.append(f"set_false_path -hold -from {target}")
    return lines


def table(rows, directions):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - group", "     - ports", "     - direction",
             "     - functional, max / min (ns)", "     - shift, max / min (ns)"]
    for (group, direction, func, shift), ports in rows:
        names = ", ".join(f"``{name}``" for name in port_names(ports, directions, False))
        lines += [f"   * - {group}", f"     - {names}", f"     - {direction}", f"     - {func}", f"     - {shift}"]
    return lines


def heading(lines, at):
    """Whether lines[at] is a section title, underlined with one punctuation character."""
    if at + 1 >= len(lines) or not lines[at].strip() or lines[at].startswith(" "):
        return False
    underline = lines[at + 1]
    return len(set(underline)) == 1 and not underline[0].isalnum() and not underline[0].isspace() \
        and len(underline) >= len(lines[at])


def doc_table(path, title):
    """The first table of the section, or of its subsections, up to the next section of its level or above."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = [at for at in range(len(lines)) if lines[at] == title and heading(lines, at)]
    if not found:
        fail(f"{path} has no section {title}")
    if len(found) > 1:
        fail(f"{path} has {len(found)} sections {title}")
    at = found[0]
    levels = []
    for index in range(at):
        if heading(lines, index) and lines[index + 1][0] not in levels:
            levels.append(lines[index + 1][0])
    level = lines[at + 1][0]
    above = set(levels[:levels.index(level) + 1]) if level in levels else {level}
    stop = next((index for index in range(at + 2, len(lines))
                 if heading(lines, index) and lines[index + 1][0] in above), len(lines))
    start = next((index for index in range(at, stop) if lines[index].startswith(".. list-table::")), None)
    if start is None:
        fail(f"{path}: the section {title} holds no table")
    end = start + 1
    while end < len(lines) and (not lines[end] or lines[end].startswith(" ")):
        end += 1
    while lines[end - 1] == "":
        end -= 1
    return [line.rstrip() for line in lines[start:end]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--held", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="write_sdc of the partition's constraints in each mode")
    parser.add_argument("--arrivals", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="clock arrivals and ports of the same sessions")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", help="write the budget table here, in reStructuredText")
    parser.add_argument("--doc", help="a document whose section SECTION must hold the same table")
    parser.add_argument("--section", default="Partition budgets", help="the section's title in --doc")
    arguments = parser.parse_args()

    directions = read_directions(arguments.arrivals[0])
    modes = {mode: read_mode(path) for mode, path in zip(MODES, arguments.held)}
    means = {}
    for mode, path in zip(MODES, arguments.arrivals):
        with open(path) as handle:
            for line in handle:
                row = line.rstrip("\n").split("\t")
                if row[0] == "mean":
                    means.setdefault(row[1], row[2])

    # ports with the same group, direction and budgets share a row
    rows = {}
    entries = {}
    for port in sorted(directions):
        group = group_of(port)
        texts = []
        for mode in MODES:
            ports, clock = modes[mode]
            if port in ports:
                ports[port]["direction"] = directions[port]
            texts.append(describe(ports.get(port, {}), clock))
        key = (group, directions[port], *texts)
        rows.setdefault(key, []).append(port)
    for mode in MODES:
        unknown = set(modes[mode][0]) - set(directions)
        if unknown:
            fail(f"the {mode} constraints name ports that the design lacks: {sorted(unknown)[:5]}")
    order = {group: index for index, (group, _) in enumerate(GROUPS)}
    ordered = sorted(rows.items(), key=lambda item: (order[item[0][0]], item[0][1], min(item[1])))

    # the budget file, one section a mode
    out = [
        "# str_partition port budgets by port group, in the functional and scan shift modes",
        f"# From the partition's constraints as the timer held them on run {arguments.run}.",
        "# Every delay counts from the mean clock arrival at the partition's registers,",
        "# so it applies as written with an ideal clock. On the routed partition at the",
        "# slow corner that mean is " + ", ".join(f"{clock} {float(value):.3f} ns" for clock, value in sorted(means.items()))
        + ".",
        "# The stand-alone files fold the arrival of their own corner into their",
        "# delays, for example str_partition_slow.func.sdc that of the slow corner.",
        "# Set budget_mode to shift before reading for the shift budgets.",
        "",
        "if {![info exists budget_mode]} {",
        "  set budget_mode func",
        "}",
        "if {$budget_mode ni {func shift}} {",
        '  error "budget_mode is $budget_mode, not func or shift"',
        "}",
    ]
    sections = {}
    for (group, direction, *_), members in ordered:
        sections.setdefault((group, direction), []).append(members)
    for mode in MODES:
        ports, clock = modes[mode]
        clock_port = next(port for port, entry in ports.items() if entry.get("clock") == clock)
        out += ["", f'if {{$budget_mode eq "{mode}"}} {{',
                f"  create_clock -name {clock[0]} -period {clock[1]} [get_ports {{{clock_port}}}]"]
        for (group, direction, *_), members in ordered:
            entry = ports.get(members[0], {})
            lines = sdc_lines(members, entry, port_names(members, directions, True))
            label = f"{group}, {direction}s"
            if len(sections[(group, direction)]) > 1:
                label = f"{group}: " + ", ".join(port_names(members, directions, False))
            if lines:
                out += ["", f"  # {label}"] + [f"  {line}" for line in lines]
        out.append("}")
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(out) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")

    rendered = table([(key, members) for key, members in ordered], directions)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(rendered) + "\n")
    for (group, direction, func, shift), members in ordered:
        print(f"partition_budgets: {group}, {direction}, {len(members)} ports: func {func}; shift {shift}")
    if arguments.doc:
        written = doc_table(arguments.doc, arguments.section)
        if written != rendered:
            for line in (line for line in rendered if line not in written):
                print(f"partition_budgets: not in {arguments.doc}: {line}")
            for line in (line for line in written if line not in rendered):
                print(f"partition_budgets: only in {arguments.doc}: {line}")
            fail(f"the table in {arguments.doc}, {arguments.section}, differs from the constraints")
        print(f"partition_budgets: the table in {arguments.doc}, {arguments.section}, matches the constraints")


if __name__ == "__main__":
    main()
