#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from layout_files import PHYSICAL_ONLY, Netlist, Report, bbox, overlap, read_config, read_def, read_lef, slvt_count


# GEOMETRY
def pin_side(master, orient):
    xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for x in pin["xs"]]
    west = sum(xs) / len(xs) < master["width"] / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def area(component, macros):
    master = macros[component["master"]]
    return master["width"] * master["height"]


# CHECKS
def check_utilization(report, design, macros, core, target, tolerance, label):
    used = sum(area(c, macros) for c in design["components"].values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = used / core_area
    good = target is None or abs(share - target) <= tolerance
    goal = f", target {target:.2f} +- {tolerance:.2f}" if target is not None else ""
    report.item(label, good, f"{share:.3f} of {core_area:.0f} um2 ({used:.0f} um2 of cells, taps and SRAMs{goal})")


def check_macros(report, design, macros, core, channel_min, keepout):
    srams = {name: c for name, c in design["components"].items() if "BLOCK" in macros[c["master"]]["class"]}
    if not srams:
        report.item("macros", False, "no macro found")
        return
    boxes = {name: bbox(c, macros) for name, c in srams.items()}

    # LEGALITY
    bad = [f"{name} not fixed" for name, c in srams.items() if not c["fixed"]]
    bad += [f"{name} outside the core" for name, box in boxes.items()
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    names = sorted(boxes)
    bad += [f"{a} overlaps {b}" for i, a in enumerate(names) for b in names[i + 1:]
            if min(boxes[a][2], boxes[b][2]) - max(boxes[a][0], boxes[b][0]) > 1e-3
            and min(boxes[a][3], boxes[b][3]) - max(boxes[a][1], boxes[b][1]) > 1e-3]
    report.item("macros", not bad, "; ".join(bad) or f"{len(srams)} SRAMs fixed inside the core, none overlapping")

    # ORIENTATION AND NORTHERN FOUR FIFTHS
    bad = [f"{name} {c['place'][2]}" for name, c in srams.items() if c["place"][2] not in ("N", "FN")]
    report.item("orientation", not bad, "; ".join(bad) or f"{len(srams)} SRAMs in N and FN")
    south = core[1] + (core[3] - core[1]) / 5
    low = [name for name, box in boxes.items() if box[1] < south - 1e-6]
    report.item("sram region", not low, "; ".join(low) or f"all above y = {south:.2f} um")

    # CHANNELS
    # Each SRAM's pin edge faces the pin edge of its bank partner across a
    # channel of at least channel_min.
    problems, widths, channels = [], [], {}
    for name, component in srams.items():
        side = pin_side(macros[component["master"]], component["place"][2])
        box = boxes[name]
        facing = None
        for other, other_box in boxes.items():
            if other == name or min(box[3], other_box[3]) - max(box[1], other_box[1]) < 0.01:
                continue
            gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
            if gap >= 0 and (facing is None or gap < facing[1]):
                facing = (other, gap)
        if facing is None:
            problems.append(f"{name} faces no SRAM")
            continue
        other, gap = facing
        widths.append(gap)
        other_box = boxes[other]
        left, right = (box, other_box) if side == "east" else (other_box, box)
        key = tuple(sorted((name, other)))
        channels[key] = [left[2], max(box[1], other_box[1]), right[0], min(box[3], other_box[3])]
        back = pin_side(macros[srams[other]["master"]], srams[other]["place"][2])
        if back == side:
            problems.append(f"{name} faces the back of {other}")
        if gap < channel_min:
            problems.append(f"{name} channel {gap:.2f} um")
        bank = re.search(r"u_bank(\d+)", name)
        other_bank = re.search(r"u_bank(\d+)", other)
        if bank and other_bank and bank.group(1) != other_bank.group(1):
            problems.append(f"{name} faces {other} of another bank")
    detail = "; ".join(problems) or f"channels {min(widths):.2f} to {max(widths):.2f} um, pins face the partner"
    report.item("channels", not problems, detail)

    # USE BY REGION
    # Cells, taps and buffers whose centers lie in each channel and in the
    # region south of the SRAMs, over the area of that region.
    regions = {f"channel {re.sub(r'[.].*', '', pair[0])}": channel for pair, channel in sorted(channels.items())}
    regions["south"] = [core[0], core[1], core[2], min(box[1] for box in boxes.values())]
    used = dict.fromkeys(regions, 0.0)
    for name, component in design["components"].items():
        if name in srams or component["place"] is None:
            continue
        cell = bbox(component, macros)
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        for region, box in regions.items():
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                used[region] += area(component, macros)
    shares = [f"{region} {used[region] / ((box[2] - box[0]) * (box[3] - box[1])):.2f}" for region, box in regions.items()]
    report.item("region use", True, ", ".join(shares))

    # KEEP-OUTS
    intruders = []
    for name, component in design["components"].items():
        if name in srams or component["place"] is None:
            continue
        cell = bbox(component, macros)
        for sram, box in boxes.items():
            zone = [box[0] - keepout[0], box[1] - keepout[1], box[2] + keepout[0], box[3] + keepout[1]]
            if overlap(cell, zone):
                intruders.append(f"{name} near {sram}")
    detail = "; ".join(intruders[:5]) or f"no cell within {keepout[0]} um beside or {keepout[1]} um above or below an SRAM"
    report.item("keep-outs", not intruders, detail)


def check_pins(report, design, top_layer):
    die = design["die"]
    problems = []
    signal = 0
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            problems.append(f"{name} unplaced")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {top_layer}:
                problems.append(f"{name} on {' '.join(sorted(set(pin['layers'])))}")
            continue
        signal += 1
        if pin["place"][1] - die[1] > 0.5:
            problems.append(f"{name} at y = {pin['place'][1]:.2f}")
        if pin["layers"] != ["M5"]:
            problems.append(f"{name} on {' '.join(pin['layers'])}")
    detail = "; ".join(problems[:6]) or f"{signal} signal pins on the south edge on M5, supply pins on {top_layer}"
    report.item("pins", not problems, detail)


def check_layers(report, design, settings, layers, top_layer):
    limit = layers.index(top_layer)
    above = sorted({layer for layer, _, _ in design["special"] if layer in layers and layers.index(layer) > limit})
    setting = settings.get("MAX_ROUTING_LAYER")
    good = setting == top_layer and not above
    detail = f"MAX_ROUTING_LAYER {setting}, wiring above {top_layer}: {' '.join(above) or 'none'}"
    report.item("layers", good, detail)


def check_reserve(report, design, layer, share):
    die = design["die"]
    bands = sorted(box for blocked, box in design["blockages"] if blocked == layer)
    problems = [f"band at y = {box[1]:.2f} does not span the die" for box in bands
                if box[0] > die[0] + 1e-6 or box[2] < die[2] - 1e-6]
    covered, top = 0.0, die[1]
    for box in bands:
        low, high = max(box[1], top), min(box[3], die[3])
        if high > low:
            covered += high - low
            top = high
    fraction = covered / (die[3] - die[1])
    if fraction < share - 1e-3:
        problems.append(f"{fraction:.3f} of the height is reserved")
    crossing = 0
    for wire_layer, width, points in design["special"]:
        if wire_layer != layer:
            continue
        for start, end in zip(points, points[1:]):
            wire = [min(start[0], end[0]) - width / 2, min(start[1], end[1]) - width / 2,
                    max(start[0], end[0]) + width / 2, max(start[1], end[1]) + width / 2]
            if any(overlap(wire, box) for box in bands):
                crossing += 1
    if crossing:
        problems.append(f"{crossing} {layer} wires inside the bands")
    detail = "; ".join(problems) or f"{len(bands)} bands hold {fraction:.3f} of the {layer} tracks"
    report.item("reserve", not problems, detail)


def check_threshold(report, design, macros, limit):
    slvt, total = slvt_count(design, macros)
    share = slvt / total
    report.item("slvt", share <= limit, f"{slvt} of {total} cells, {share:.3f} (limit {limit:.2f})")


def check_chains(report, design, macros, count, sync_pattern):
    components = design["components"]
    netlist = Netlist(design, macros)

    # Spare flops are on no chain.
    scan_flops = {name for name, c in components.items()
                  if c["master"].startswith("SDF") and not SPARE_CELL.match(name)}
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}

    problems, lengths, stitched = [], [], set()
    inputs = sorted((name for name in design["pins"] if name.startswith("scan_in[")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    if len(inputs) != count:
        problems.append(f"{len(inputs)} scan inputs")
    for port in inputs:
        number = re.search(r"\d+", port).group()
        chain, roots, net, end = [], set(), pin_net[port], None
        while end is None:
            hops = netlist.scan_followers(net)
            if len(hops) != 1:
                problems.append(f"chain {number} branches or breaks after {len(chain)} flops")
                break
            inst, pin = hops[0]
            if inst == "PIN":
                end = pin
                break
            if inst in stitched or inst not in scan_flops:
                problems.append(f"chain {number} reaches {inst} twice or off a scan flop")
                break
            chain.append(inst)
            stitched.add(inst)
            roots.add(netlist.clock_root(inst))
            net = netlist.net_of.get((inst, "QN"))
        if end is not None and end != f"scan_out[{number}]":
            problems.append(f"chain {number} ends at {end}")
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {number} has clock roots {sorted(map(str, roots))}")
        if chain and sync_pattern and fnmatch.fnmatch(chain[-1], sync_pattern):
            problems.append(f"chain {number} ends on the synchronizer stage {chain[-1]}")
        lengths.append(f"{number}:{len(chain)}:{'/'.join(map(str, roots))}")
    missing = scan_flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    detail = "; ".join(problems[:6]) or f"{len(lengths)} chains (number:length:clock) {' '.join(lengths)}"
    report.item("chains", not problems, detail)


# SPARE CELLS
# Cluster n holds spare_<n>_<kind>_<k> for each kind of SPARE_CLUSTER and
# the tie cell spare_<n>_tie. A cluster serves the cells around it only with
# every kind in its planned count and its tie cell.
SPARE_CELL = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")


def spare_plan(setting):
    if setting is None:
        raise ValueError("no SPARE_CLUSTER in the configuration")
    plan = {}
    for word in setting.split():
        parts = word.split(":")
        if len(parts) != 3 or not all(parts) or not parts[2].isdigit() or int(parts[2]) < 1:
            raise ValueError(f"SPARE_CLUSTER word '{word}' is not kind:master:count")
        if parts[0] in plan:
            raise ValueError(f"SPARE_CLUSTER names the kind {parts[0]} twice")
        plan[parts[0]] = (parts[1], int(parts[2]))
    if not plan:
        raise ValueError("SPARE_CLUSTER is empty")
    return plan


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def survey_spares(design, macros, plan, used=()):
    missing = sorted(master for master, _ in plan.values() if master not in macros)
    if missing:
        raise ValueError(f"SPARE_CLUSTER masters without LEF: {' '.join(missing)}")
    clusters, problems = {}, []
    cells, cell_area = [], 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if "BLOCK" in macros[master]["class"] or master.startswith(PHYSICAL_ONLY):
            continue
        box = bbox(component, macros)
        cell_area += area(component, macros)
        tie, spare = SPARE_TIE.match(name), SPARE_CELL.match(name)
        if not tie and not spare:
            cells.append((name, centre(box)))
            continue
        number = int((tie or spare).group(1))
        cluster = clusters.setdefault(number, {"kinds": {}, "tie": 0, "centres": [], "area": 0.0, "used": []})
        cluster["centres"].append(centre(box))
        if name in used:
            cluster["used"].append(name)
        else:
            cluster["area"] += area(component, macros)
        if tie:
            cluster["tie"] += 1
            if not master.startswith("TIE"):
                problems.append(f"{name} is a {master}, no tie cell")
            continue
        kind = spare.group(2)
        cluster["kinds"][kind] = cluster["kinds"].get(kind, 0) + 1
        if kind not in plan:
            problems.append(f"{name} is of no planned kind")
        elif master != plan[kind][0]:
            problems.append(f"{name} is a {master}, not a {plan[kind][0]}")
    for cluster in clusters.values():
        planned = {kind: count for kind, (_, count) in plan.items()}
        cluster["full"] = cluster["tie"] == 1 and cluster["kinds"] == planned and not cluster["used"]
        points = cluster["centres"]
        cluster["centroid"] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return {"clusters": clusters, "problems": problems, "cells": cells, "cell_area": cell_area}


def spare_reach(survey):
    centroids = [cluster["centroid"] for cluster in survey["clusters"].values() if cluster["full"]]
    if not centroids:
        return None
    worst = (0.0, None)
    for name, (x, y) in survey["cells"]:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centroids)
        if distance > worst[0]:
            worst = (distance, name)
    return worst


# With a list of the spares that an ECO used, the clusters that lost cells
# are reported by name, the share counts the spares left, and the standard
# cells beyond the distance from a full cluster are reported, not judged.
def check_spares(report, design, macros, setting, distance, share, used=None):
    try:
        plan = spare_plan(setting)
        survey = survey_spares(design, macros, plan, used or ())
    except ValueError as error:
        report.item("spares", False, str(error))
        return None
    clusters = survey["clusters"]
    partial = sorted(number for number, cluster in clusters.items() if not cluster["full"] and not cluster["used"])
    problems = list(survey["problems"])
    if not clusters:
        problems.append("no spare cell")
    if partial:
        problems.append(f"{len(partial)} of {len(clusters)} clusters without exactly the planned set and one tie "
                        f"cell, such as cluster {partial[0]:03d}")
    planned = " ".join(f"{kind} {count}" for kind, (_, count) in plan.items())
    full = sum(1 for cluster in clusters.values() if cluster["full"])
    detail = "; ".join(problems[:6]) or f"{full} full clusters of {planned} and a tie cell"
    report.item("spares", not problems, detail)

    if used is not None:
        found = {name for cluster in clusters.values() for name in cluster["used"]}
        unknown = sorted(set(used) - found)
        touched = sorted(number for number, cluster in clusters.items() if cluster["used"])
        report.item("spares used", bool(used) and not unknown,
                    f"{len(found)} used: {' '.join(sorted(found))}; clusters no longer full: "
                    f"{' '.join(f'{number:03d}' for number in touched)}"
                    + (f"; not spares of this layout: {' '.join(unknown)}" if unknown else ""))

    spare_area = sum(cluster["area"] for cluster in clusters.values())
    fraction = spare_area / survey["cell_area"] if survey["cell_area"] else 0.0
    report.item("spare share", share[0] <= fraction <= share[1],
                f"{spare_area:.1f} of {survey['cell_area']:.1f} um2, {fraction:.2%} (spares and ties over all "
                f"standard cells but taps, fill and decap; {share[0]:.1%} to {share[1]:.1%})"
                + (", used spares left out" if used is not None else ""))

    reach = spare_reach(survey)
    if not survey["cells"]:
        report.item("spare reach", False, "no standard cell besides the spares")
    elif reach is None:
        report.item("spare reach", False, f"no full cluster for the {len(survey['cells'])} standard cells")
    elif used is not None:
        centroids = [cluster["centroid"] for cluster in clusters.values() if cluster["full"]]
        beyond = [name for name, (x, y) in survey["cells"]
                  if min(abs(x - cx) + abs(y - cy) for cx, cy in centroids) > distance]
        report.item("spare reach", True,
                    f"reported after the ECO: {len(beyond)} of {len(survey['cells'])} standard cells lie more than "
                    f"{distance:g} um from a full cluster's centroid, worst {reach[1]} at {reach[0]:.1f} um")
    else:
        report.item("spare reach", reach[0] <= distance,
                    f"{len(survey['cells'])} standard cells within {reach[0]:.1f} um of a full cluster's centroid, "
                    f"worst {reach[1]} (limit {distance:g} um, Manhattan, centre to centre)")
    return plan, survey, reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--keepout", type=float, nargs=2, default=[1.0, 0.25])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sync-pattern", default="")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--reserve", required=True)
    parser.add_argument("--slvt", type=float, required=True)
    parser.add_argument("--spare-distance", type=float, required=True)
    parser.add_argument("--spare-share", type=float, nargs=2, required=True)
    args = parser.parse_args()

    layers, macros = read_lef(args.lefs)
    settings = read_config(args.config)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    unknown = sorted({c["master"] for c in placed["components"].values() if c["master"] not in macros})
    if unknown:
        raise SystemExit(f"masters without LEF: {' '.join(unknown[:5])}")
    unplaced = [name for name, c in placed["components"].items() if c["place"] is None]
    if unplaced:
        raise SystemExit(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    report = Report()
    check_utilization(report, floorplan, macros, core, args.utilization, args.tolerance, "utilization")
    check_utilization(report, placed, macros, core, None, 0, "placed use")
    check_macros(report, placed, macros, core, args.channel, args.keepout)
    check_pins(report, placed, args.top_layer)
    check_layers(report, placed, settings, layers, args.top_layer)
    reserve_layer, reserve_share = args.reserve.split(":")
    check_reserve(report, placed, reserve_layer, float(reserve_share))
    check_threshold(report, placed, macros, args.slvt)
    check_chains(report, placed, macros, args.chains, args.sync_pattern)
    check_spares(report, placed, macros, settings.get("SPARE_CLUSTER"), args.spare_distance, args.spare_share)

    if report.failed:
        print(f"FAILED: {' '.join(report.failed)}")
        return 1
    print("All floorplan and scan rules hold.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
