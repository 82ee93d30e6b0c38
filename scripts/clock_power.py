#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# The clock tree's own cells: the trunk, the tree builder's buffers, the SRAM
# clock buffers and the clock gates
CLOCK_CELL = re.compile(r"^(clock_trunk|clkbuf|clkload|clock_balance|cts)|_clock_buffer$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sums = {"buffers": [0, 0.0], "gates": [0, 0.0], "all": [0, 0.0]}
    with open(args.power) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"{args.power}: no instance, cell and total_w columns")
        for row in rows:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{args.power}: unread power {row!r}")
            name = row["instance"].split("/")[-1]
            kind = None
            if row["cell"].startswith("ICG"):
                kind = "gates"
            elif CLOCK_CELL.search(name):
                kind = "buffers"
            sums["all"][0] += 1
            sums["all"][1] += power
            if kind:
                sums[kind][0] += 1
                sums[kind][1] += power
    if sums["all"][0] == 0:
        sys.exit(f"{args.power}: no instances")
    buffers, gates, total = sums["buffers"], sums["gates"], sums["all"]
    print(f"{args.level}: clock buffers {buffers[0]} at {buffers[1] * 1e3:.2f} mW, clock gates {gates[0]} at "
          f"{gates[1] * 1e3:.2f} mW, together {(buffers[1] + gates[1]) * 1e3:.2f} mW of {total[1] * 1e3:.2f} mW "
          f"in {total[0]} instances")


if __name__ == "__main__":
    main()
