#!/usr/bin/env python3
"""Before-and-after table of sign-off figures, from runs' report.json files.

Each --run gives a column, LABEL=PATH. Every figure must be in every
report; a missing one fails the table rather than leaving a gap.
"""

import argparse
import json
import sys

# figure, row label, format
FIGURES = [
    ("setup_slack_ns", "setup slack, slow corner (ns)", "{:+.3f}"),
    ("hold_slack_ns", "hold slack, fast corner (ns)", "{:+.3f}"),
    ("period_ns", "sample clock period (ns)", "{:g}"),
    ("power_mw", "power (mW)", "{:.1f}"),
    ("placed_cells", "placed cells", "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:,.0f}"),
    ("utilisation_pct", "utilization (%)", "{:.1f}"),
    ("wire_length_um", "wire length (mm)", "{:,.0f}", ),
    ("clock_latency_ns", "clock insertion delay, slow corner (ns)", "{:.3f}"),
    ("clock_skew_ns", "clock skew (ns)", "{:.3f}"),
]
SCALE = {"wire_length_um": 1e-3}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=REPORT")
    parser.add_argument("--output", help="write the table here as well as to the standard output")
    args = parser.parse_args()

    columns = []
    for entry in args.run:
        label, _, path = entry.partition("=")
        if not path:
            print(f"run_table: FAIL, --run {entry} is not LABEL=REPORT")
            return 1
        try:
            with open(path) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"run_table: FAIL, cannot read the figures of {path}: {error}")
            return 1
        columns.append((label, figures))

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - figure"]
    lines += [f"     - {label}" for label, _ in columns]
    for key, row, form in FIGURES:
        lines.append(f"   * - {row}")
        for label, figures in columns:
            if key not in figures:
                print(f"run_table: FAIL, {label} has no figure {key}")
                return 1
            lines.append("     - " + form.format(figures[key] * SCALE.get(key, 1.0)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
