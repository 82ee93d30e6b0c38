#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))

from check_layout import check_spares, spare_plan, survey_spares
from layout_files import Report, read_config, read_def, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--share", type=float, nargs=2, required=True)
    parser.add_argument("--list", help="write every spare with its master and place, for the hand-off")
    parser.add_argument("--used", help="the spares that an ECO used, one name a line")
    args = parser.parse_args()

    # INPUTS
    try:
        used = None
        if args.used:
            with open(args.used) as names:
                used = [line.strip() for line in names if line.strip()]
        settings = read_config(args.config)
        _, macros = read_lef(args.lefs)
        design = read_def(args.def_path)
    except (OSError, ValueError, IndexError, SystemExit) as error:
        print(f"FAIL  spares of {args.level}: inputs unreadable, {type(error).__name__}: {error}")
        return 1
    if "COMPONENTS" not in design["sections"]:
        print(f"FAIL  spares of {args.level}: {args.def_path} has no COMPONENTS")
        return 1
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    unplaced = sorted(name for name, c in design["components"].items() if c["place"] is None)
    if unknown or unplaced:
        print(f"FAIL  spares of {args.level}: {len(unknown)} masters without LEF, {len(unplaced)} components "
              f"unplaced, such as {(unknown + unplaced)[0]}")
        return 1

    # KINDS
    try:
        plan = spare_plan(settings.get("SPARE_CLUSTER"))
        clusters = survey_spares(design, macros, plan, used or ())["clusters"]
    except ValueError:
        plan, clusters = {}, {}
    if plan:
        print(f"{'kind':<10}{'master':<24}{'planned':>8}{'placed':>8}{'full count':>12}")
        for kind, (master, count) in plan.items():
            placed = sum(cluster["kinds"].get(kind, 0) for cluster in clusters.values())
            full = sum(1 for cluster in clusters.values() if cluster["kinds"].get(kind, 0) == count)
            print(f"{kind:<10}{master:<24}{count:8d}{placed:8d}{full:12d}")
        ties = sum(cluster["tie"] for cluster in clusters.values())
        single = sum(1 for cluster in clusters.values() if cluster["tie"] == 1)
        print(f"{'tie':<10}{'':<24}{1:8d}{ties:8d}{single:12d}")

    # RULE
    report = Report()
    check_spares(report, design, macros, settings.get("SPARE_CLUSTER"), args.distance, args.share, used)

    if report.failed:
        print(f"FAIL  spares of {args.level}: {' '.join(report.failed)}")
        return 1

    # SPARE LIST
    # Origin and orientation as the DEF places them, in um.
    if args.list:
        with open(args.list, "w") as out:
            out.write("instance\tmaster\tx_um\ty_um\torient" + ("\tstate\n" if used is not None else "\n"))
            for name in sorted(n for n in design["components"] if n.startswith("spare_")):
                component = design["components"][name]
                x, y, orient = component["place"]
                state = ("\tused" if name in used else "\tfree") if used is not None else ""
                out.write(f"{name}\t{component['master']}\t{x:.3f}\t{y:.3f}\t{orient}{state}\n")
    print(f"PASS  spares of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
