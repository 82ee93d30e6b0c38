#!/usr/bin/env python3
"""Sorts failing endpoints into the path classes of the specification."""
import argparse
import csv
import re
import sys

# CLASSES
# The first rule whose start, end and clocks all match names the class.
RULES = {
    "gec_top": [
        ("AHB crossing", None, None, "cross"),
        ("clock-gate enable", None, r"/ENA$", None),
        ("shard input, first stage", r"^s_axis_", r"^u_in_skid\.", None),
        ("input buffer to broadcast", r"^u_in_skid\.", r"^u_broadcast\d+\.", None),
        ("accept and pop into the input buffer", r"^u_front_end\.", r"^u_in_skid\.", None),
        ("command bus into broadcast", r"^u_front_end\.", r"^u_broadcast\d+\.", None),
        ("output ready input", r"^m_axis_tready$", None, None),
        ("output port", None, r"^(m_axis_|s_axis_tready$)", None),
        ("register block into front end", r"^u_regs\.", r"^u_front_end\.", None),
        ("register read", None, r"^u_reg_core\.bridge_rdata", None),
        ("reset fan-out", r"^u_(core|fabric)_reset\.", None, None),
        ("front end and output model", r"^u_front_end\.", r"^u_(front_end|out_model|regs|reg_core)\.", None),
        ("partition port", r"^u_slice\d+/", None, None),
        ("partition port", None, r"^u_slice\d+/", None),
    ],
    "gec_slice": [
        ("clock-gate enable", None, r"/ENA$", None),
        ("partition input port", r"^(cmd_|in_data|out_ready|core_rst_n)", None, None),
        ("partition output port", None, r"^(out_data|out_valid)", None),
        ("SRAM read into the fold", r"^u_bank\d+\.u_(low|high)\b|/QO?\[", None, None),
        ("SRAM write", None, r"^u_bank\d+\.u_(low|high)\b", None),
        ("forwarding loop", None, r"^u_bank\d+\.", None),
        ("MAC array", None, r"^u_mac", None),
        ("close fold and output", None, r"^u_(fold|out_fifo)", None),
    ],
}


def classify(rules, row):
    crossing = row["start_clock"] != row["end_clock"] and "-" not in (row["start_clock"], row["end_clock"])
    for name, start, end, clocks in rules:
        if clocks == "cross" and not crossing:
            continue
        if start and not re.search(start, row["start"]):
            continue
        if end and not re.search(end, row["end"]):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(RULES), required=True)
    parser.add_argument("--paths", required=True, help="endpoint table of path_classes.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints below this slack (ps)")
    parser.add_argument("--list", help="write every endpoint with its class here")
    args = parser.parse_args()

    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and set(rows[0]) != {"slack_ps", "start", "start_clock", "end", "end_clock"}:
        sys.exit(f"{args.paths}: unexpected columns {sorted(rows[0])}")

    classes = {}
    listed = []
    for row in rows:
        slack = float(row["slack_ps"])
        if slack >= args.below:
            continue
        name = classify(RULES[args.level], row)
        classes.setdefault(name, []).append(slack)
        listed.append((name, slack, row["start"], row["end"]))

    print(f"{'class':40s} {'endpoints':>9s} {'worst_ps':>9s} {'total_ps':>10s}")
    for name, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        print(f"{name:40s} {len(slacks):9d} {min(slacks):9.1f} {sum(slacks):10.1f}")
    print(f"{'all':40s} {len(listed):9d} {min((s for _, s, _, _ in listed), default=0.0):9.1f} "
          f"{sum(s for _, s, _, _ in listed):10.1f}")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("class\tslack_ps\tstart\tend\n")
            for name, slack, start, end in sorted(listed, key=lambda item: (item[0], item[1])):
                handle.write(f"{name}\t{slack:.1f}\t{start}\t{end}\n")


if __name__ == "__main__":
    main()
