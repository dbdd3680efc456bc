#!/usr/bin/env python3
"""Content key of a flow stage: stamp.py STAMP [--setting TEXT]... FILE..."""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} of {args.stamp} is missing")
        lines.append(f"{file_digest(path)}  {path}")
    for setting in args.setting:
        lines.append(f"setting  {' '.join(setting.split())}")
    key = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    text = "\n".join(lines + [f"key  {key}"]) + "\n"

    # an unchanged key leaves the file and its date alone
    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    print(f"stamp.py: {args.stamp} changed")


if __name__ == "__main__":
    main()
