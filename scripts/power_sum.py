#!/usr/bin/env python3
"""Fails when the top's total power is below the sum of its levels."""
import argparse
import json
import sys

OWN_PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")


def figures(path):
    with open(path) as report_file:
        report = json.load(report_file)
    values = report.get("figures")
    if not isinstance(values, dict):
        raise ValueError(f"{path} has no figures")
    return report.get("verdict", "no verdict"), values


def figure(values, name, path):
    if name not in values or not isinstance(values[name], (int, float)):
        raise ValueError(f"{path} has no figure {name}")
    return float(values[name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--copies", type=int, required=True, help="partition instances at the top")
    args = parser.parse_args()

    try:
        top_verdict, top = figures(args.top)
        partition_verdict, partition = figures(args.partition)
        top_total = figure(top, "power_mw", args.top)
        top_own = sum(figure(top, name, args.top) for name in OWN_PARTS)
        partition_total = figure(partition, "power_mw", args.partition)
        top_workload = figure(top, "workload_ns", args.top)
        partition_workload = figure(partition, "workload_ns", args.partition)
    except (OSError, ValueError) as error:
        print(f"FAIL  power sum: {error}")
        return 1

    # SUM OF LEVELS
    levels = top_own + args.copies * partition_total
    print(f"top report       {args.top} ({top_verdict}), workload {top_workload:.0f} ns")
    print(f"partition report {args.partition} ({partition_verdict}), workload {partition_workload:.0f} ns")
    print(f"top total       {top_total:10.3f} mW")
    print(f"top own logic   {top_own:10.3f} mW")
    print(f"partition       {partition_total:10.3f} mW x {args.copies}")
    print(f"sum of levels   {levels:10.3f} mW")

    # Rounding in the reports is far below a microwatt.
    if top_total < levels - 1e-3:
        print(f"FAIL  the top's total is {levels - top_total:.3f} mW below the sum of its levels")
        return 1
    print(f"PASS  the top's total is {top_total - levels:.3f} mW above the sum of its levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
