#!/usr/bin/env python3
"""Free spare gates before and after an ECO; fails on any spare that is no longer free."""

import argparse
import sys


def fail(message):
    print(f"spares: FAIL, {message}")
    sys.exit(1)


def read_list(path, label):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {label} list: {error}")
    spares = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields) or fields[0] in spares:
            fail(f"{path}:{number} is not a new 'name<TAB>master' line: '{line}'")
        spares[fields[0]] = fields[1]
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    before = read_list(arguments.before, "before")
    after = read_list(arguments.after, "after")
    if not before:
        fail(f"the before list {arguments.before} is empty")

    lost = sorted(name for name in before if after.get(name) != before[name])
    gained = sorted(name for name in after if before.get(name) != after[name])
    if lost or gained:
        if lost:
            print(f"spares: FAIL, {len(lost)} of {len(before)} free spares no longer free: {' '.join(lost)}")
        if gained:
            print(f"spares: FAIL, {len(gained)} spares newly free: {' '.join(gained)}")
        sys.exit(1)
    print(f"spares: PASS, {len(before)} free spares still free")


if __name__ == "__main__":
    main()
