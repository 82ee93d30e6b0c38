#!/usr/bin/env python3
import argparse
import re
import sys

COLOURS = {"start": "#b8b8b8", "filler": "#ececec", "gate": "#d62728", "flop": "#1f4fd6"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's cell list")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = set()
    for line in open(args.cells):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3 and fields[0] == "added":
            added.add(fields[1])
    if not added:
        sys.exit(f"eco_picture.py: {args.cells} lists no added cell")

    sizes = read_sizes(args.lefs)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    x0, y0, x1, y1 = args.area
    width, height = (x1 - x0) * args.scale, (y1 - y0) * args.scale

    shapes = {kind: [] for kind in COLOURS}
    found = 0
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if name in added:
            kind = "flop" if master.startswith("SDF") else "gate"
            found += 1
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind = "filler"
        else:
            kind = "start"
        left, top = (x - x0) * args.scale, (y1 - y - h) * args.scale
        shapes[kind].append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{w * args.scale:.2f}" '
                            f'height="{h * args.scale:.2f}"/>')

    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
        for kind in ("filler", "start", "gate", "flop"):
            out.write(f'<g fill="{COLOURS[kind]}" stroke="#606060" stroke-width="0.2">\n')
            out.write("\n".join(shapes[kind]) + "\n</g>\n")
        out.write("</svg>\n")
    print(f"ECO picture: {found} of {len(added)} added cells in x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um")


if __name__ == "__main__":
    main()
