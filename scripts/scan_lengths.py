#!/usr/bin/env python3
"""Expected scan chain lengths of a level, as layout stitched them."""

import argparse
import re
import sys

PARTITIONS = 4
CHAIN_LINE = re.compile(r"^scan: chain (\d+) holds (\d+) flops")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s")


def chain_lengths(log):
    lengths = {}
    with open(log) as text:
        for line in text:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        sys.exit(f"scan lengths: {log} reports no stitched chain")
    return lengths


def scan_flops(netlist, module):
    count = 0
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
            elif line.startswith("endmodule"):
                inside = False
            elif inside and SCAN_FLOP.match(line):
                count += 1
    return count


# Every scan flop of a netlist must be in one of its chains.
def check_total(lengths, netlist, module):
    flops = scan_flops(netlist, module)
    if flops != sum(lengths.values()):
        sys.exit(f"scan lengths: {module} has {flops} scan flops in {netlist}, "
                 f"but its chains hold {sum(lengths.values())}")
    print(f"scan lengths: {module}, {len(lengths)} chains of {sorted(set(lengths.values()))} flops, "
          f"{flops} scan flops in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-log", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--top-netlist")
    parser.add_argument("--output", required=True, help="lengths by chain, for $readmemh")
    args = parser.parse_args()

    partition = chain_lengths(args.partition_log)
    if sorted(partition) != list(range(len(partition))):
        sys.exit(f"scan lengths: partition chains {sorted(partition)} are not numbered from 0")
    check_total(partition, args.partition_netlist, "str_partition")

    lengths = dict(partition)
    if args.top_log:
        own = chain_lengths(args.top_log)
        check_total(own, args.top_netlist, "str_top")
        lengths = {}
        for index in range(PARTITIONS):
            for chain, length in partition.items():
                lengths[index * len(partition) + chain] = length
        if set(own) & set(lengths):
            sys.exit(f"scan lengths: the top's chains {sorted(own)} overlap the partitions'")
        lengths.update(own)
        if sorted(lengths) != list(range(len(lengths))):
            sys.exit(f"scan lengths: top chains {sorted(lengths)} leave gaps")

    with open(args.output, "w") as output:
        for chain in sorted(lengths):
            output.write(f"{lengths[chain]:x} // chain {chain}\n")


if __name__ == "__main__":
    main()
