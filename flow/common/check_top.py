#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from check_layout import SPARE_CELL, check_spares
from layout_files import Netlist, Report, bbox, read_config, read_def, read_lef, slvt_count

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
STREAMS = ("s_axis_tdata", "m_axis_tdata")
TOLERANCE = 1e-3                # um, one database unit


# INPUTS
# The floorplan is read for its partitions and pins only, so its standard
# cells may be unplaced.
def check_inputs(report, paths, floorplan, placed, macros):
    problems = []
    for path, design, sections in ((paths[0], floorplan, SECTIONS[:2]), (paths[1], placed, SECTIONS)):
        missing = [name for name in sections if name not in design["sections"]]
        if missing:
            problems.append(f"{path} has no {' or '.join(missing)}")
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if unknown:
            problems.append(f"{path} uses masters without LEF, such as {unknown[0]}")
    unplaced = [name for name, c in placed["components"].items() if c["place"] is None]
    if unplaced:
        problems.append(f"{paths[1]} has {len(unplaced)} unplaced components, such as {unplaced[0]}")
    detail = "; ".join(problems) or (f"{len(placed['components'])} components, {len(placed['pins'])} pins "
                                     f"and {len(placed['nets'])} nets placed")
    report.item("inputs", not problems, detail)
    return not problems


# OUTLINE
def check_outline(report, design, aspect, tolerance):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    good = abs(ratio / aspect - 1) <= tolerance and width > height
    edge = "south" if width > height else "west"
    report.item("outline", good, f"{width:.3f} x {height:.3f} um, width {ratio:.4f} times the height "
                f"({aspect:g}:1 within {tolerance:.0%}), long edge {edge}")


# PARTITIONS
def check_partitions(report, design, macros, master, instance, columns):
    components = design["components"]
    die = design["die"]
    names = [f"{instance}{number}" for number in range(2 * columns)]
    problems = [f"{name} missing" for name in names if name not in components]
    problems += [f"{name} is a {components[name]['master']}" for name in names
                 if name in components and components[name]["master"] != master]
    if problems:
        report.item("partitions", False, "; ".join(problems))
        return None

    # LEGALITY
    others = [name for name, c in components.items()
              if "BLOCK" in macros[c["master"]]["class"] and name not in names]
    problems += [f"{name} is a further block" for name in others]
    problems += [f"{name} not fixed" for name in names if not components[name]["fixed"]]
    orientations = sorted({components[name]["place"][2] for name in names})
    if len(orientations) != 1:
        problems.append(f"orientations {' '.join(orientations)}")
    boxes = {name: bbox(components[name], macros) for name in names}
    problems += [f"{name} outside the die" for name, box in boxes.items() if not inside(box, die)]
    problems += [f"{a} overlaps {b}" for i, a in enumerate(names) for b in names[i + 1:]
                 if min(boxes[a][2], boxes[b][2]) - max(boxes[a][0], boxes[b][0]) > TOLERANCE
                 and min(boxes[a][3], boxes[b][3]) - max(boxes[a][1], boxes[b][1]) > TOLERANCE]
    detail = "; ".join(problems) or (f"{len(names)} {master} ({names[0]} to {names[-1]}) fixed in "
                                     f"{orientations[0]}, inside the die, none overlapping")
    report.item("partitions", not problems, detail)
    return boxes


def check_columns(report, boxes, instance, columns):
    near = [boxes[f"{instance}{2 * column}"] for column in range(columns)]
    far = [boxes[f"{instance}{2 * column + 1}"] for column in range(columns)]
    problems = []
    if max(box[1] for box in near) - min(box[1] for box in near) > TOLERANCE:
        problems.append("near row not level")
    if max(box[1] for box in far) - min(box[1] for box in far) > TOLERANCE:
        problems.append("far row not level")
    for column in range(columns):
        if far[column][1] <= near[column][1]:
            problems.append(f"{instance}{2 * column + 1} not north of {instance}{2 * column}")
        if abs(far[column][0] - near[column][0]) > TOLERANCE:
            problems.append(f"{instance}{2 * column} and {instance}{2 * column + 1} not in one column")
        if column and near[column][0] <= near[column - 1][0]:
            problems.append(f"column {column} not east of column {column - 1}")
    starts = " ".join(f"{box[0]:.3f}" for box in near)
    detail = "; ".join(problems) or (f"near row at y = {near[0][1]:.3f} um, far row at y = {far[0][1]:.3f} um, "
                                     f"columns at x = {starts} um")
    report.item("columns", not problems, detail)


def check_channels(report, boxes, limit):
    widths = {"columns": [], "rows": []}
    problems = []
    for name, box in boxes.items():
        east, north = None, None
        for other, other_box in boxes.items():
            if other == name:
                continue
            if min(box[3], other_box[3]) - max(box[1], other_box[1]) > TOLERANCE and other_box[0] >= box[2] - TOLERANCE:
                gap = other_box[0] - box[2]
                east = gap if east is None else min(east, gap)
            if min(box[2], other_box[2]) - max(box[0], other_box[0]) > TOLERANCE and other_box[1] >= box[3] - TOLERANCE:
                gap = other_box[1] - box[3]
                north = gap if north is None else min(north, gap)
        for kind, gap, side in (("columns", east, "east"), ("rows", north, "north")):
            if gap is None:
                continue
            widths[kind].append(gap)
            if gap > limit + TOLERANCE:
                problems.append(f"channel {side} of {name} {gap:.3f} um")
    if not widths["columns"] or not widths["rows"]:
        problems.append("no channel between columns or between rows")
    figures = []
    for kind, values in widths.items():
        if not values:
            continue
        spread = f"{min(values):.3f}"
        if max(values) - min(values) > TOLERANCE:
            spread += f" to {max(values):.3f}"
        figures.append(f"{len(values)} between {kind} {spread} um")
    report.item("channels", not problems, "; ".join(problems) or f"{', '.join(figures)}, limit {limit:g} um")


# FLOORPLAN TO PLACEMENT
def check_floorplan(report, floorplan, placed, partitions):
    problems = []
    for name in partitions:
        before, after = floorplan["components"].get(name), placed["components"].get(name)
        if before is None or after is None or before["place"] != after["place"] or before["fixed"] != after["fixed"]:
            problems.append(f"{name} moved")
    if set(floorplan["pins"]) != set(placed["pins"]):
        problems.append(f"{plural(len(set(floorplan['pins']) ^ set(placed['pins'])), 'pin')} in only one of the two")
    moved = [name for name, pin in placed["pins"].items()
             if name in floorplan["pins"] and floorplan["pins"][name]["shapes"] != pin["shapes"]]
    if moved:
        problems.append(f"{plural(len(moved), 'pin')} moved, such as {moved[0]}")
    detail = "; ".join(problems) or (f"{len(partitions)} partitions and {len(placed['pins'])} pins "
                                     f"where the floorplan put them")
    report.item("floorplan", not problems, detail)


# STRIP
def check_strip(report, design, macros, boxes):
    die = design["die"]
    strip_top = min(box[1] for box in boxes.values())
    strip = [die[0], die[1], die[2], strip_top]
    outside, highest, count = [], die[1], 0
    for name, component in design["components"].items():
        if name in boxes:
            continue
        box = bbox(component, macros)
        count += 1
        highest = max(highest, box[3])
        if not inside(box, strip):
            outside.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f})")
    detail = (f"{len(outside)} of {count} cells outside the strip, such as {', '.join(outside[:3])}" if outside else
              f"{count} cells and taps under the near row at y = {strip_top:.3f} um, highest edge at {highest:.3f} um")
    report.item("strip", count > 0 and not outside, detail)


# PINS
def check_pins(report, design, layer):
    if layer is None:
        report.item("pins", False, "no TOP_PIN_LAYER in the configuration")
        return
    die = design["die"]
    problems, count = [], 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if not pin["shapes"]:
            problems.append(f"{name} has no placed shape")
            continue
        layers = sorted({shape_layer for shape_layer, _ in pin["shapes"]})
        if layers != [layer]:
            problems.append(f"{name} on {' '.join(layers)}")
        bottom = min(box[1] for _, box in pin["shapes"])
        if abs(bottom - die[1]) > TOLERANCE:
            problems.append(f"{name} at y = {bottom:.3f}")
        if min(box[0] for _, box in pin["shapes"]) < die[0] or max(box[2] for _, box in pin["shapes"]) > die[2]:
            problems.append(f"{name} outside the die")
    if not count:
        problems.append("no signal pin")
    detail = "; ".join(problems[:6]) or f"{count} signal pins on the south edge on {layer}"
    report.item("pins", not problems, detail)


def check_streams(report, design, boxes, instance, columns):
    # A column spans its partitions. The outer columns reach the die edge,
    # because their pin stretches start in the margin outside the partitions.
    die = design["die"]
    spans = []
    for column in range(columns):
        box = boxes[f"{instance}{2 * column}"]
        spans.append((die[0] if column == 0 else box[0], die[2] if column == columns - 1 else box[2]))
    problems, figures, margin = [], [], 0
    sizes = {}
    for stream in STREAMS:
        bits = {int(re.search(r"\[(\d+)\]", name).group(1)) for name in design["pins"] if name.startswith(stream + "[")}
        sizes[stream] = len(bits)
        if not bits or bits != set(range(len(bits))) or len(bits) % columns:
            problems.append(f"{stream} has {len(bits)} bits, not the same whole number for each column")
    if len(set(sizes.values())) != 1:
        problems.append(f"streams of {' and '.join(map(str, sizes.values()))} bits")
    if problems:
        report.item("stream pins", False, "; ".join(problems))
        return
    width = sizes[STREAMS[0]] // columns
    for column, (left, right) in enumerate(spans):
        xs = []
        for stream in STREAMS:
            for bit in range(width * column, width * (column + 1)):
                name = f"{stream}[{bit}]"
                shapes = design["pins"][name]["shapes"]
                if not shapes:
                    problems.append(f"{name} has no placed shape")
                    continue
                low, high = min(box[0] for _, box in shapes), max(box[2] for _, box in shapes)
                xs += [low, high]
                if low < left - TOLERANCE or high > right + TOLERANCE:
                    problems.append(f"{name} at x = {low:.3f} outside column {column}")
                box = boxes[f"{instance}{2 * column}"]
                if low < box[0] - TOLERANCE or high > box[2] + TOLERANCE:
                    margin += 1
        if xs:
            figures.append(f"column {column} at {min(xs):.3f} to {max(xs):.3f} within {left:.3f} to {right:.3f}")
    detail = "; ".join(problems[:6]) or (f"bits {width}c to {width}c+{width - 1} of both streams under column c: "
                                         f"{', '.join(figures)} um ({margin} pins in the outer margins)")
    report.item("stream pins", not problems, detail)


# LAYERS
def check_layers(report, design, settings, layers, top_layer):
    setting = settings.get("MAX_ROUTING_LAYER")
    if top_layer not in layers:
        report.item("layers", False, f"{top_layer} is no routing layer of the LEF")
        return
    limit = layers.index(top_layer)
    above = sorted({layer for _, layer, _, _ in design["wires"] if layer not in layers or layers.index(layer) > limit})
    wired = len({name for name, _, _, _ in design["wires"]})
    wiring = "no signal wiring yet"
    if wired:
        wiring = f"{plural(wired, 'net')} wired, above {top_layer}: {' '.join(above) or 'none'}"
    report.item("layers", setting == top_layer and not above, f"MAX_ROUTING_LAYER {setting}, {wiring}")


# POWER
def check_power(report, design, supplies, supply_layers):
    problems, figures = [], []
    for net in supplies:
        wires = design["special_nets"].get(net)
        if wires is None:
            problems.append(f"no special net {net}")
            continue
        counts = []
        for layer in supply_layers:
            straps = [points for wire_layer, _, points in wires if wire_layer == layer and len(points) > 1]
            counts.append(f"{layer} {len(straps)}")
            if not straps:
                problems.append(f"{net} has no {layer} strap")
        figures.append(f"{net} {' '.join(counts)}")
    report.item("power", not problems, "; ".join(problems) or f"straps {', '.join(figures)}")


# THRESHOLD MIX
def check_threshold(report, design, macros, limit):
    slvt, total = slvt_count(design, macros)
    share = slvt / total
    report.item("slvt", share <= limit, f"{slvt} of {total} cells of the top, {share:.3f} (limit {limit:.2f})")


# SCAN
def read_chain_report(path):
    chains, current = {}, None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line)
        flop = re.match(r"^  (\S+)$", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise ValueError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif flop and current is not None:
            chains[current]["flops"].append(flop.group(1))
        elif line.strip() and not line.startswith("#"):
            raise ValueError(f"{path}:{number}: unread line '{line[:60]}'")
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def configured_chains(settings):
    chains = {}
    for setting in settings:
        clock, numbers = setting.split(":")
        first, _, last = numbers.partition("-")
        for number in range(int(first), int(last or first) + 1):
            chains[number] = clock
    return chains


def trace_chain(design, netlist, number, scan_flops):
    # Follows scan_in[number] through SI and QN to a scan output port, and
    # returns the flops and the port, or the reason that the trace stopped.
    pin = design["pins"].get(f"scan_in[{number}]")
    if pin is None:
        return [], None, "no scan input"
    flops, net, seen = [], pin["net"], set()
    while True:
        hops = netlist.scan_followers(net)
        if len(hops) != 1:
            return flops, None, f"branches or breaks after {len(flops)} flops"
        inst, pin_name = hops[0]
        if inst == "PIN":
            return flops, pin_name, None
        if inst in seen or inst not in scan_flops:
            return flops, None, f"reaches {inst} twice or off a scan flop"
        seen.add(inst)
        flops.append(inst)
        net = netlist.net_of.get((inst, "QN"))


def check_chains(report, design, macros, report_path, settings, sync_pattern, used=None):
    configured = configured_chains(settings)
    listed = read_chain_report(report_path)
    components = design["components"]
    netlist = Netlist(design, macros)
    # Spare flops are on no chain until an ECO uses them.
    scan_flops = {name for name, c in components.items()
                  if c["master"].startswith("SDF") and (not SPARE_CELL.match(name) or name in (used or ()))}
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]

    problems, figures, stitched, ends = [], [], set(), []
    if sorted(listed) != sorted(configured):
        problems.append(f"chains {' '.join(map(str, sorted(listed)))} listed, "
                        f"{' '.join(map(str, sorted(configured)))} configured")
    for number, clock in sorted(configured.items()):
        flops, end, stop = trace_chain(design, netlist, number, scan_flops)
        if stop:
            problems.append(f"chain {number} {stop}")
        elif end != f"scan_out[{number}]":
            problems.append(f"chain {number} ends at {end}")
        overlap_flops = stitched & set(flops)
        if overlap_flops:
            problems.append(f"chain {number} shares {len(overlap_flops)} flops with another chain")
        stitched |= set(flops)
        roots = {netlist.clock_root(inst) for inst in flops}
        if roots != {clock}:
            problems.append(f"chain {number} has clock roots {' '.join(sorted(map(str, roots)))}, not {clock}")
        entry = listed.get(number)
        names = [inst.replace("\\", "") for inst in flops]
        if entry is not None:
            if entry["clock"] != clock:
                problems.append(f"chain {number} listed on {entry['clock']}")
            if entry["length"] != len(entry["flops"]):
                problems.append(f"chain {number} listed with length {entry['length']} and {len(entry['flops'])} flops")
            if entry["flops"] != names:
                problems.append(f"chain {number} in the DEF differs from the report")
        if flops:
            ends.append(names[-1])
        figures.append(f"{number}:{len(flops)}:{'/'.join(sorted(map(str, roots)))}")
    missing = scan_flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    detail = "; ".join(problems[:6]) or (f"{len(figures)} chains (number:length:clock) {' '.join(figures)}, "
                                         f"as listed in the report")
    report.item("chains", not problems, detail)

    # SYNCHRONIZER FIRST STAGES
    flop_names = {flop.replace("\\", "") for flop in scan_flops}
    stages = sorted(name for name in flop_names if fnmatch.fnmatch(name, sync_pattern))
    bad = [end for end in ends if end in stages]
    if not stages:
        detail = f"no flop matches {sync_pattern}"
    elif bad:
        detail = f"chains end on {' '.join(bad)}"
    else:
        detail = f"{len(stages)} first stages match {sync_pattern}, none ends one of the {len(ends)} chains"
    report.item("sync ends", bool(stages) and not bad and len(ends) == len(configured), detail)


def inside(box, outline):
    return (box[0] > outline[0] - TOLERANCE and box[1] > outline[1] - TOLERANCE
            and box[2] < outline[2] + TOLERANCE and box[3] < outline[3] + TOLERANCE)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


# A rule that stops on bad data fails rather than ending the run.
def guarded(report, name, check, *args):
    try:
        return check(report, *args)
    except (KeyError, IndexError, ValueError, ZeroDivisionError, OSError) as error:
        report.item(name, False, f"not checked, {type(error).__name__}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--chains", nargs="+", required=True)
    parser.add_argument("--sync-pattern", required=True)
    parser.add_argument("--slvt", type=float, required=True)
    parser.add_argument("--spare-distance", type=float, required=True)
    parser.add_argument("--spare-share", type=float, nargs=2, required=True)
    parser.add_argument("--spares-used", help="the spares that an ECO used, one name a line")
    args = parser.parse_args()

    report = Report()
    inputs = [(read_lef, args.lefs), (read_config, args.config), (read_def, args.floorplan), (read_def, args.placed)]
    try:
        results = []
        for reader, path in inputs:
            results.append(reader(path))
    except (OSError, ValueError, IndexError, SystemExit) as error:
        # A section without its END runs the reader off the end of the file.
        report.item("inputs", False, f"{path} unreadable, {type(error).__name__}: {error}")
        print(f"FAILED: {' '.join(report.failed)}")
        return 1
    (layers, macros), settings, floorplan, placed = results
    if not check_inputs(report, [args.floorplan, args.placed], floorplan, placed, macros):
        print(f"FAILED: {' '.join(report.failed)}")
        return 1

    guarded(report, "outline", check_outline, placed, args.aspect, args.aspect_tolerance)
    boxes = guarded(report, "partitions", check_partitions, placed, macros, args.partition, args.instance, args.columns)
    if boxes:
        guarded(report, "columns", check_columns, boxes, args.instance, args.columns)
        guarded(report, "channels", check_channels, boxes, args.channel)
        guarded(report, "floorplan", check_floorplan, floorplan, placed, sorted(boxes))
        guarded(report, "strip", check_strip, placed, macros, boxes)
    else:
        report.item("placement", False, "columns, channels, floorplan, strip and stream pins need the partitions")
    guarded(report, "pins", check_pins, placed, settings.get("TOP_PIN_LAYER"))
    if boxes:
        guarded(report, "stream pins", check_streams, placed, boxes, args.instance, args.columns)
    guarded(report, "layers", check_layers, placed, settings, layers, args.top_layer)
    guarded(report, "power", check_power, placed, args.supplies, args.supply_layers)
    guarded(report, "slvt", check_threshold, placed, macros, args.slvt)
    used = None
    if args.spares_used:
        with open(args.spares_used) as names:
            used = [line.strip() for line in names if line.strip()]
    guarded(report, "chains", check_chains, placed, macros, args.chain_report,
            args.chains, args.sync_pattern, used)
    guarded(report, "spares", check_spares, placed, macros, settings.get("SPARE_CLUSTER"),
            args.spare_distance, args.spare_share, used)

    if report.failed:
        print(f"FAILED: {' '.join(report.failed)}")
        return 1
    print("All floorplan and scan rules hold.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
