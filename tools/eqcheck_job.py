#!/usr/bin/env python3
"""Lays out an eqcheck job of a netlist against the RTL's reference in a work folder."""

import argparse
import os
import re
import shutil
import sys


def strip_ports(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"eqcheck_job.py: module {top} not found in the netlist")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    module = text[start.start():end]
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if not any(re.fullmatch(port, name) for port in ports)]
    if len(kept) == len(names):
        sys.exit(f"eqcheck_job.py: no port of {top} matches {' '.join(ports)}")
    body = module[header_end - start.start():]
    for port in ports:
        body = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", body, flags=re.M)
    module = text[start.start():start.end()] + ", ".join(kept) + body
    return text[:start.start()] + module + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", help="word-level reference of the RTL")
    parser.add_argument("--golden", help="a netlist already proved equal to the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", default="2")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    if bool(args.reference) == bool(args.golden):
        sys.exit("eqcheck_job.py: give either --reference or --golden")
    removed = [port + r"(\[\d+\])?" for port in args.remove_port]
    copies = [(args.netlist, "netlist.v")]
    if args.golden:
        copies.append((args.golden, "golden.v"))
    else:
        shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
        shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    for source, name in copies:
        with open(source) as handle:
            netlist = handle.read()
        if removed:
            netlist = strip_ports(netlist, args.top, removed)
        with open(os.path.join(inputs, name), "w") as handle:
            handle.write(netlist)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    # An x that the reference holds (reads past an array's end, unlisted
    # case values) may take any value in the netlist.
    golden_x = "free"
    findings = os.path.splitext(args.reference or "")[0] + ".found"
    if args.reference and os.path.isfile(findings):
        with open(findings) as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            golden_x = "dont_care"

    libs = [os.path.realpath(path) for path in args.lib]
    if args.golden:
        # Layout keeps every register's name, so the two netlists pair
        # register by register.
        lines = [
            "input_paths: ['in/golden.v', 'in/netlist.v']",
            "registers: paired",
            "mode: strict",
        ]
    else:
        lines = [
            "input_paths:",
            "  - ['in/reference.v', 'in/reference.v.boxes']",
            "  - ['in/netlist.v', 'in/reference.v.boxes']",
            "mode: replace",
            f"golden_x: {golden_x}",
            "coarse_cells: true",
        ]
    lines += [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks, or scan paths that read functional registers: glitches
    # and crossings are left to the sign-off checks.
    if len(args.clock) > 1 or (args.golden and args.constant):
        lines.append("control_rule: off")
    if args.reset and not args.golden:
        pairs = ", ".join(item.replace("=", ": ") for item in args.reset)
        lines += [f"reset: {{{pairs}}}", f"reset_cycles: {args.reset_cycles}"]
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
