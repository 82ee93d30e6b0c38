import argparse
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--clock", default="core_clk")
args = parser.parse_args()

with open(args.config, "rb") as file:
    entries = [entry for entry in tomllib.load(file)["timing"]["port"] if args.mode in entry["modes"]]

# PORT DELAYS
# The written file has one line a port and side, in ps.
delay_line = re.compile(r"^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{([^}]+)\}\]$")
written = {}
with open(args.sdc) as file:
    for line in file:
        match = delay_line.match(line.strip())
        if match:
            direction, value, side, port = match.groups()
            written.setdefault((port, direction), {})[side] = float(value) / 1000

if not written:
    sys.exit(f"FAIL  {args.sdc} holds no port delay")

# BUDGETS
# The first entry that names the port and its direction holds its budget.
failures = []
for (port, direction), sides in sorted(written.items()):
    budget = next((entry[f"{direction}_ns"] for entry in entries
                   if f"{direction}_ns" in entry and fnmatch.fnmatchcase(port, entry["name"])), None)
    if budget is None:
        failures.append(f"{port} ({direction}) has no budget in mode {args.mode}")
        continue
    expected = {"min": budget[0], "max": budget[1]}
    for side in ("min", "max"):
        if side not in sides:
            failures.append(f"{port} ({direction}) has no {side} delay")
        elif abs(sides[side] - expected[side]) > 1e-6:
            failures.append(f"{port} ({direction}) {side} {sides[side]:g} ns, budget {expected[side]:g} ns")

if failures:
    print(f"FAIL  {args.sdc} differs in {len(failures)} port delays from the budgets of mode {args.mode}:")
    for failure in failures[:20]:
        print(f"  {failure}")
    sys.exit(1)
print(f"PASS  {len(written)} port delays of {args.sdc} equal the budgets of mode {args.mode}")
