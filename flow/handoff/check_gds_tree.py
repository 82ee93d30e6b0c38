import argparse
import sys

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
INSTANCE_NAME = 1               # property that the DEF reader gives each instance

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--copies", type=int, required=True)
parser.add_argument("--sram", required=True)
parser.add_argument("--srams", type=int, required=True)
args = parser.parse_args()


def fail(findings):
    print(f"FAIL  {args.gds}: {len(findings)} findings")
    for finding in findings[:20]:
        print(f"  {finding}")
    sys.exit(1)


def placements(parent, child):
    names = []
    count = 0
    for inst in parent.each_inst():
        if inst.cell_index == child.cell_index():
            count += inst.size()
            names.append(str(inst.property(INSTANCE_NAME)))
    return count, names


# STREAM
try:
    with open(args.gds, "rb") as file:
        if file.read(4) != GDS_HEADER:
            fail(["is not a GDSII stream"])
    layout = db.Layout()
    layout.read(args.gds)
except Exception as error:
    fail([f"cannot be read: {error}"])

findings = []

# HIERARCHY
tops = [cell.name for cell in layout.top_cells()]
if args.top not in tops:
    findings.append(f"top cells {' '.join(tops[:3]) or 'none'}, not {args.top}")
others = [name for name in tops if name != args.top]
if others:
    findings.append(f"{len(others)} further top cells, such as {others[0]}")
top = layout.cell(args.top)
partition = layout.cell(args.partition)
sram = layout.cell(args.sram)
if top is None or partition is None:
    fail(findings + [f"no cell {name}" for name in (args.top, args.partition) if layout.cell(name) is None])

count, names = placements(top, partition)
expected = [f"{args.instance}{number}" for number in range(args.copies)]
if count != args.copies:
    findings.append(f"{args.partition} is placed {count} times in {args.top}, not {args.copies}")
if sorted(names) != sorted(expected):
    findings.append(f"{args.partition} instances {' '.join(sorted(names)) or 'none'}, not {' '.join(expected)}")
others = [layout.cell(index).name for index in partition.each_parent_cell() if index != top.cell_index()]
if others:
    findings.append(f"{args.partition} is also placed in {' '.join(others)}")

if sram is None:
    findings.append(f"no cell {args.sram}")
else:
    count, names = placements(partition, sram)
    if count != args.srams or len(set(names)) != args.srams:
        findings.append(f"{args.partition} holds {count} {args.sram} ({len(set(names))} names), not {args.srams}")
    others = [layout.cell(index).name for index in sram.each_parent_cell() if index != partition.cell_index()]
    if others:
        findings.append(f"{args.sram} is also placed in {' '.join(others)}")

# CELLS
# The kit has no layout for the SRAM, and the merge leaves every reference to
# it without a structure in the stream. That cell alone may be undefined or
# empty. Any other such cell is a view that the merge did not find.
undefined = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name != args.sram]
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.is_ghost_cell() and cell.name != args.sram]
findings += [f"{name} is referenced but not defined" for name in undefined]
findings += [f"{name} is empty" for name in empty]

if findings:
    fail(findings)
sram_state = "undefined" if sram.is_ghost_cell() else "empty" if sram.is_empty() else "defined"
print(f"PASS  {args.gds}: top {args.top}, {args.copies} {args.partition} ({expected[0]} to {expected[-1]}), "
      f"{args.srams} {args.sram} in each ({sram_state}), {layout.cells()} cells, no other undefined or empty")
