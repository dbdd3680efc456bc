#!/usr/bin/env python3
"""Lists the sources that a design description names: design_files.py DESIGN.json [rtl|bench]"""

import json
import sys


def main():
    path = sys.argv[1]
    part = sys.argv[2] if len(sys.argv) > 2 else "rtl"
    with open(path) as handle:
        design = json.load(handle)
    if part == "rtl":
        files = design["files"]
    elif part == "bench":
        files = design["bench"]["files"]
    else:
        sys.exit(f"design_files.py: unknown part {part}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
