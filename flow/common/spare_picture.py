#!/usr/bin/env python3
import argparse
import re
import sys

COLOURS = {"block": "#dce6f2", "cell": "#c8c8c8", "gate": "#d62728", "flop": "#1f4fd6", "tie": "#2ca02c"}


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
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per micron")
    parser.add_argument("--mark", type=float, default=1.5, help="least size of a spare's mark, in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    width, height = (die[2] - die[0]) * args.scale, (die[3] - die[1]) * args.scale

    # CELLS
    # Spares are drawn last and at least a mark wide, so that one cell shows
    # at the scale of the whole level. Fill, decap and taps are left out.
    shapes = {kind: [] for kind in COLOURS}
    spares = 0
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            kind = "tie" if master.startswith("TIE") else "flop" if master.startswith("SDF") else "gate"
            spares += 1
            grow_w, grow_h = max(0.0, args.mark - w) / 2, max(0.0, args.mark - h) / 2
            x, y, w, h = x - grow_w, y - grow_h, w + 2 * grow_w, h + 2 * grow_h
        elif w > 5 and h > 5:
            kind = "block"
        else:
            kind = "cell"
        left, top = (x - die[0]) * args.scale, (die[3] - y - h) * args.scale
        shapes[kind].append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{w * args.scale:.2f}" '
                            f'height="{h * args.scale:.2f}"/>')
    if spares == 0:
        sys.exit(f"spare_picture.py: {args.def_file} holds no spare cell")

    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
        for kind in ("block", "cell", "gate", "tie", "flop"):
            stroke = "#7f8fa6" if kind == "block" else "none"
            out.write(f'<g fill="{COLOURS[kind]}" stroke="{stroke}" stroke-width="1">\n')
            out.write("\n".join(shapes[kind]) + "\n</g>\n")
        out.write("</svg>\n")
    print(f"Spare picture: {spares} spare cells marked on {args.def_file}")


if __name__ == "__main__":
    main()
