#!/usr/bin/env python3
"""Whole sign-off runs side by side, at most --jobs at once.

Each NAME runs as `signoff run -j THREADS signoff/NAME.toml`, its output in
LOG_DIR/NAME.log; the next name starts when a run ends. A run passes when
its last line is SIGNOFF PASS, or SIGNOFF OPEN for a name under
--open-allowed. Any other last line fails it: another verdict, a crash, or
a run that was killed and printed none. The verdict lines are printed in
the order of the names, and the exit status is 1 if any run failed.
"""

import argparse
import os
import subprocess
import sys
import time


def verdict_of(log_path):
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        return f"(no log: {error})"
    return lines[-1] if lines else "(empty log)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, required=True, help="runs at once")
    parser.add_argument("--threads", type=int, required=True, help="cores of each run")
    parser.add_argument("--log-dir", default="build/signoff")
    parser.add_argument("--open-allowed", default="", help="names that may end SIGNOFF OPEN")
    parser.add_argument("--command", default=os.environ.get("SIGNOFF", "signoff"))
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    if args.jobs < 1 or args.threads < 1:
        print("signoff_group: FAIL, --jobs and --threads must be at least 1")
        return 1

    os.makedirs(args.log_dir, exist_ok=True)
    open_allowed = set(args.open_allowed.split())
    waiting = list(args.names)
    running = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name = waiting.pop(0)
            log = open(os.path.join(args.log_dir, f"{name}.log"), "w")
            command = [args.command, "run", "-j", str(args.threads), f"signoff/{name}.toml"]
            running[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
        time.sleep(0.2)
        for name, (process, log) in list(running.items()):
            if process.poll() is not None:
                log.close()
                del running[name]

    failed = []
    for name in args.names:
        verdict = verdict_of(os.path.join(args.log_dir, f"{name}.log"))
        print(verdict if verdict.startswith("SIGNOFF ") else f"{name}: no verdict, last line {verdict}")
        if verdict.startswith("SIGNOFF PASS "):
            continue
        if verdict.startswith("SIGNOFF OPEN ") and name in open_allowed:
            continue
        failed.append(name)
    if failed:
        print("signoff_group: FAIL, " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
