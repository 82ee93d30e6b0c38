import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--die", nargs=4, type=float, required=True)
args = parser.parse_args()

with open(args.lef) as file:
    text = file.read()
macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}$", text, re.S | re.M)
if not macro:
    sys.exit(f"FAIL  {args.lef} has no macro {args.macro}")
body = macro.group(1)


def shapes(section):
    found = []
    layer = None
    for line in section.splitlines():
        if match := re.match(r"\s+LAYER (\S+) ;", line):
            layer = match.group(1)
        elif match := re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            found.append((layer, *map(float, match.groups())))
    return found


failures = []

# OUTLINE
width = args.die[2] - args.die[0]
height = args.die[3] - args.die[1]
size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    failures.append(f"outline {size.group(0).strip() if size else 'missing'}, not {width:g} by {height:g}")

# PINS
# Every signal pin touches the south edge and no obstruction of its layer.
obstructions = shapes(body[body.index("  OBS"):]) if "  OBS" in body else []
if not obstructions:
    failures.append("no obstructions")
signal_pins = 0
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
    if re.search(r"USE (POWER|GROUND) ;", pin.group(2)):
        continue
    signal_pins += 1
    boxes = shapes(pin.group(2))
    if not any(abs(y0 - args.die[1]) < 1e-6 for _, _, y0, _, _ in boxes):
        failures.append(f"pin {pin.group(1)} is not on the south edge")
    for layer, x0, y0, x1, y1 in boxes:
        if any(other == layer and a < x1 and c > x0 and b < y1 and d > y0 for other, a, b, c, d in obstructions):
            failures.append(f"pin {pin.group(1)} is covered on {layer}")
if signal_pins == 0:
    failures.append("no signal pins")

if failures:
    print(f"FAIL  {args.lef}: {len(failures)} findings")
    for failure in failures[:20]:
        print(f"  {failure}")
    sys.exit(1)
print(f"PASS  {args.lef}: {size.group(1)} by {size.group(2)} um, {signal_pins} signal pins on the south edge, "
      f"{len(obstructions)} obstructions, none over a pin")
