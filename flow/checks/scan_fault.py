#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import ReportError, read_report


# Swaps the nets on the SI pins of two flops of one chain. With the later
# flop's SI on the earlier one, the chain skips the flops between them, which
# then form a loop of their own.
def swap_scan_inputs(lines, first, second):
    found = {}
    current = None
    for index, line in enumerate(lines):
        start = re.match(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", line)
        if start:
            current = start.group(1) if start.group(1) in (first, second) else None
        if current:
            pin = re.search(r"\.SI\(([^)]*)\)", line)
            if pin:
                found[current] = (index, pin.group(1))
                current = None
    for name in (first, second):
        if name not in found:
            raise ReportError(f"no SI pin found on {name}")
    (first_line, first_net), (second_line, second_net) = found[first], found[second]
    lines[first_line] = lines[first_line].replace(f".SI({first_net})", f".SI({second_net})")
    lines[second_line] = lines[second_line].replace(f".SI({second_net})", f".SI({first_net})")
    return first_net, second_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 300])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains, _ = read_report(args.report)
        flops = chains[args.chain]["flops"]
        first, second = (flops[position - 1] for position in args.positions)
        lines = open(args.netlist).read().splitlines(keepends=True)
        first_net, second_net = swap_scan_inputs(lines, first, second)
    except (ReportError, KeyError, IndexError, OSError) as error:
        print(f"FAIL  fault insertion: {error}")
        return 1

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"chain {args.chain}: SI of flop {args.positions[0]} ({first}) and flop {args.positions[1]} "
          f"({second}) swapped, nets {first_net} and {second_net}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
