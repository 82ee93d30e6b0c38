#!/usr/bin/env python3
import argparse
import re
import sys

COLOURS = {"filler": "#f4f4f4", "cell": "#dcdcdc", "spare": "#8fd18f", "gate": "#d62728", "flop": "#1f4fd6"}
LAYER_COLOURS = {"M1": "#8c564b", "M2": "#ff7f0e", "M3": "#c2187a", "M4": "#0f9bb0", "M5": "#7b4fb0"}
KEPT_COLOUR = "#7a7a7a"


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_names(path):
    names = {line.strip() for line in open(path) if line.strip()}
    if not names:
        sys.exit(f"eco_picture.py: {path} lists nothing")
    return names


# Wire segments of the named nets, as (layer, x0, y0, x1, y1) in microns
def net_segments(text, names, units):
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments = {}
    for block in re.finditer(r"\n\s*- (\S+) (.*?);", section, re.S):
        name = block.group(1).replace("\\", "")
        if name not in names:
            continue
        found = segments.setdefault(name, [])
        for path in re.finditer(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", block.group(2)):
            layer = path.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", path.group(2))
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    found.append((layer, last[0], last[1], x, y))
                last = (x, y)
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True, help="the spares that the ECO used")
    parser.add_argument("--nets", required=True, help="the nets that the ECO changed")
    parser.add_argument("--start", required=True, help="the start DEF, whose wires are drawn grey")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = read_names(args.used)
    nets = read_names(args.nets)
    sizes = read_sizes(args.lefs)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    x0, y0, x1, y1 = args.area
    width, height = (x1 - x0) * args.scale, (y1 - y0) * args.scale

    def px(x, y):
        return (x - x0) * args.scale, (y1 - y) * args.scale

    shapes = {kind: [] for kind in COLOURS}
    drawn = set()
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if name in used:
            kind = "flop" if master.startswith("SDF") else "gate"
            drawn.add(name)
        elif name.startswith("spare_"):
            kind = "spare"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind = "filler"
        else:
            kind = "cell"
        left, top = px(x, y + h)
        shapes[kind].append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{w * args.scale:.2f}" '
                            f'height="{h * args.scale:.2f}"/>')

    segments = net_segments(text, nets, units)
    missing = sorted(nets - set(segments))
    if missing:
        sys.exit(f"eco_picture.py: no routing in the DEF for {' '.join(missing)}")
    start_text = open(args.start).read()
    kept = {(name, segment) for name, found in net_segments(start_text, nets, units).items() for segment in found}
    wires = {layer: [] for layer in list(LAYER_COLOURS) + ["kept"]}
    new_count = 0
    for name, found in segments.items():
        for segment in found:
            layer, ax, ay, bx, by = segment
            (sx, sy), (ex, ey) = px(ax, ay), px(bx, by)
            old = (name, segment) in kept
            if not old and layer not in LAYER_COLOURS:
                continue
            colour, stroke = (KEPT_COLOUR, 0.12) if old else (LAYER_COLOURS[layer], 0.3)
            # Segments are drawn as filled boxes, which every SVG reader fills.
            half = stroke * args.scale / 2
            left, top = min(sx, ex) - half, min(sy, ey) - half
            line = (f'<rect x="{left:.2f}" y="{top:.2f}" width="{abs(ex - sx) + 2 * half:.2f}" '
                    f'height="{abs(ey - sy) + 2 * half:.2f}" fill="{colour}"/>')
            wires["kept" if old else layer].append(line)
            new_count += not old

    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
        for kind in ("filler", "cell", "spare", "gate", "flop"):
            out.write(f'<g fill="{COLOURS[kind]}" stroke="#707070" stroke-width="0.2">\n')
            out.write("\n".join(shapes[kind]) + "\n</g>\n")
        for layer in ["kept"] + list(LAYER_COLOURS):
            out.write("\n".join(wires[layer]) + "\n")
        out.write("</svg>\n")
    print(f"ECO picture: {len(drawn)} of {len(used)} used spares, {new_count} new and {len(wires['kept'])} kept wire "
          f"segments of {len(segments)} changed nets in x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um")


if __name__ == "__main__":
    main()
