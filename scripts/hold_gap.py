#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


class InputError(Exception):
    pass


def flow_slacks(path):
    slacks = {scene: {} for scene in CORNERS}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in CORNERS:
                raise InputError(f"{path}:{number}: not a line of scene, endpoint and slack")
            try:
                slack = float(fields[2])
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{fields[2]}' is not a number") from None
            if fields[1] in slacks[fields[0]]:
                raise InputError(f"{path}:{number}: {fields[1]} is listed twice at {fields[0]}")
            slacks[fields[0]][fields[1]] = slack
    return slacks


# SIGN-OFF SLACKS
# A slack line holds: slack, max|min, check role, top port (0|1), slack (ns),
# endpoint, startpoint. The file closes with an end line, so a file without
# one was cut short.
def signoff_slacks(path):
    slacks = {}
    worst = None
    last = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            if fields[0] == "worst" and len(fields) >= 3 and fields[1] == "min":
                try:
                    worst = float(fields[2]) * 1000
                except ValueError:
                    raise InputError(f"{path}:{number}: worst slack '{fields[2]}' is not a number") from None
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") or not fields[5]:
                raise InputError(f"{path}:{number}: not a slack line of 7 fields")
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
            if fields[1] == "min":
                slacks[fields[5]] = min(slack, slacks.get(fields[5], math.inf))
    if last != "end":
        raise InputError(f"{path} has no end line, so it was cut short")
    if not slacks:
        raise InputError(f"{path} has no hold slacks")
    if worst is None:
        raise InputError(f"{path} has no worst hold slack")

    # The worst line is written after every hold slack, from the timer's own figure.
    if abs(min(slacks.values()) - worst) > 0.001:
        raise InputError(f"{path}: worst hold slack {worst:.3f} ps, but the endpoints' worst is "
                         f"{min(slacks.values()):.3f} ps")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    lower = math.floor(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def round_up_half(value):
    return math.ceil(value * 2 - 1e-9) / 2


def corner_summary(scene, flow, signoff):
    rows = []
    missing = []
    single_mode = 0
    for endpoint, flow_slack in sorted(flow.items(), key=lambda item: item[1]):
        by_mode = {mode: signoff[mode].get(endpoint) for mode in MODES}
        found = [slack for slack in by_mode.values() if slack is not None]
        if not found:
            missing.append(endpoint)
            rows.append((scene, endpoint, flow_slack, by_mode, None, None))
            continue
        if len(found) == 1:
            single_mode += 1
        rows.append((scene, endpoint, flow_slack, by_mode, min(found), min(found) - flow_slack))
    gaps = [row[5] for row in rows if row[5] is not None]
    summary = {"scene": scene, "rows": rows, "missing": missing, "single_mode": single_mode, "gaps": gaps}
    if gaps:
        worst_signoff = min(row[4] for row in rows if row[4] is not None)
        summary.update(minimum=min(gaps), low=percentile(gaps, 0.05), median=percentile(gaps, 0.5),
                       high=percentile(gaps, 0.95), maximum=max(gaps),
                       negative=sum(1 for gap in gaps if gap < 0), worst_signoff=worst_signoff,
                       asked=round_up_half(max(0.0, -min(gaps))))
    return summary


def histogram(gaps):
    counts = {}
    for gap in gaps:
        counts[math.floor(gap)] = counts.get(math.floor(gap), 0) + 1
    largest = max(counts.values())
    lines = []
    for start in range(min(counts), max(counts) + 1):
        count = counts.get(start, 0)
        bar = "#" * math.ceil(40 * count / largest) if count else ""
        lines.append(f"    {start:4d} to {start + 1:4d}  {count:6d}  {bar}")
    return lines


def report_lines(args, summaries):
    lines = [f"{args.level} hold gap to sign-off, sign-off minus flow (ps)",
             f"flow timing   {args.flow}",
             f"sign-off      {args.signoff}",
             f"flow margin {args.margin:g} ps, endpoints below {args.below:g} ps at the flow, "
             f"sign-off slack the worse of {' and '.join(MODES)}"]
    for summary in summaries:
        scene = summary["scene"]
        lines += ["", f"{scene.upper()} CORNER ({CORNERS[scene]})"]
        compared = len(summary["gaps"])
        lines.append(f"  compared               {compared}")
        lines.append(f"  missing from sign-off  {len(summary['missing'])}")
        lines += [f"    {endpoint}" for endpoint in summary["missing"]]
        if not compared:
            continue
        lines.append(f"  timed in one mode only {summary['single_mode']}")
        lines.append("  gap min / 5% / median / 95% / max  " + " / ".join(
            f"{summary[key]:.2f}" for key in ("minimum", "low", "median", "high", "maximum")))
        lines.append(f"  negative gaps          {summary['negative']}")
        lines.append(f"  worst sign-off slack   {summary['worst_signoff']:.2f}")
        lines.append(f"  margin asked           {summary['asked']:.1f} (flow margin {args.margin:g})")
        lines.append("  histogram (1 ps bins)")
        lines += histogram(summary["gaps"])
    return lines


def table_lines(summaries):
    lines = ["scene\tendpoint\tflow_ps\t" + "\t".join(f"{mode}_ps" for mode in MODES) + "\tsignoff_ps\tgap_ps"]
    for summary in summaries:
        for scene, endpoint, flow_slack, by_mode, signoff_slack, gap in summary["rows"]:
            modes = "\t".join("-" if by_mode[mode] is None else f"{by_mode[mode]:.3f}" for mode in MODES)
            if gap is None:
                lines.append(f"{scene}\t{endpoint}\t{flow_slack:.3f}\t{modes}\t-\t-")
            else:
                lines.append(f"{scene}\t{endpoint}\t{flow_slack:.3f}\t{modes}\t{signoff_slack:.3f}\t{gap:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold slack of the flow against sign-off, per endpoint.")
    parser.add_argument("--level", required=True, help="gec_slice or gec_top")
    parser.add_argument("--flow", required=True, help="scene, endpoint and slack (ps) from hold_gap.tcl")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin (ps)")
    parser.add_argument("--below", type=float, required=True, help="the flow's threshold (ps)")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--table", required=True, help="TSV of every endpoint to write")
    args = parser.parse_args()

    try:
        flow = flow_slacks(args.flow)
        summaries = []
        for scene, corner in CORNERS.items():
            signoff = {mode: signoff_slacks(Path(args.signoff, "timing", mode, corner, "sta.tsv")) for mode in MODES}
            summaries.append(corner_summary(scene, flow[scene], signoff))
    except (OSError, InputError) as error:
        print(f"FAIL  hold gap: {error}")
        return 1

    lines = report_lines(args, summaries)
    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.table).write_text("\n".join(table_lines(summaries)) + "\n")
    print("\n".join(lines))

    if not any(summary["gaps"] for summary in summaries):
        print("FAIL  hold gap: no flow endpoint was found at sign-off")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
