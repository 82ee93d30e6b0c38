#!/usr/bin/env python3
import argparse
import os
import re
import time
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out", "out_data", "out_valid", "scan_out"}
MACROS = {"fakeregfile_128x64": "SRAMs", "gec_slice": "Partitions"}

# UNITS
# Rules are tried in order on the instance path. Register names keep the RTL
# hierarchy in every run, and gate names keep the path of the module that the
# hierarchical run put them in.
GATE = r"(^|\.)u_(\w+_)?gate\."
SYNC = r"(^|\.)u_(\w+_)?sync\."
UNITS = {
    "gec_slice": {
        "rules": [
            ("Clock gates", GATE),
            ("Forwarding", r"^u_bank\d\.(take_|stage4_word)"),
            ("MAC array", r"^u_mac_array\."),
            ("Accumulator banks", r"^u_bank\d\."),
            ("Fold", r"^u_fold\."),
            ("Output FIFO", r"^u_out_fifo\."),
        ],
        "cones": ("Forwarding", r"^u_bank\d\.take_"),
        "ports": [("Scan", r"^scan_out")],
        "rest": "Input registers and control",
    },
    "gec_top": {
        "rules": [
            ("Clock gates", GATE),
            ("Synchronizers", SYNC),
            ("Input skid", r"^u_in_skid\."),
            ("Output skid", r"^u_out_skid\."),
            ("Broadcast copies", r"^u_broadcast\d\."),
            ("Tables (coefficient registers)", r"^u_regs\."),
            ("Front end", r"^u_front_end\."),
            ("Tag FIFO", r"^u_tag_fifo\."),
            ("AHB bridge and register core", r"^u_(ahb_slave|reg_core)\."),
            ("Output model", r"^u_out_model\."),
        ],
        "cones": None,
        "ports": [],
        "rest": "Top glue",
    },
}
QN_INVERTERS = "QN inverters"


# NETLIST
def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for word in expression.split(","):
        word = word.strip()
        if word and not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ]+", word):
            nets.append(plain(word))
    return nets


def read_pins(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        opening = body.find("(", start)
        pin = body[start + 1:opening].strip()
        depth = 0
        index = opening
        while index < len(body):
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = split_nets(body[opening + 1:index])
        position = index + 1


def read_netlist(path):
    cells = {}
    text = open(path).read()
    header = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*$", re.M)
    for match in header.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        end = text.find(");", match.end())
        cells[plain(match.group(2))] = (match.group(1), read_pins(text[match.end():end]))
    return cells


def connect(cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    return drivers, loads


def outputs(pins):
    return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]


def inputs(pins):
    return [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def qn_inverters(cells, drivers):
    found = {}
    for name, (master, pins) in cells.items():
        if master.startswith("INV") and "A" in pins:
            source = drivers.get(pins["A"][0])
            if source and is_register(cells[source][0]) and "QN" in cells[source][1] \
               and pins["A"][0] in cells[source][1]["QN"]:
                found[name] = source
    return found


# CHARGING CELLS TO UNITS
def charge(level, cells):
    settings = UNITS[level]
    drivers, loads = connect(cells)
    inverters = qn_inverters(cells, drivers)
    unit = {}
    home = {}
    for name, (master, pins) in cells.items():
        if master in MACROS:
            unit[name] = MACROS[master]
            continue
        if master.startswith(("TIEHI", "TIELO")):
            unit[name] = "Tie cells"
        for label, pattern in settings["rules"]:
            if name not in unit and re.search(pattern, name):
                unit[name] = label
                break
        for label, pattern in settings["ports"]:
            if any(re.search(pattern, net) for net in outputs(pins)):
                unit[name] = label

    # Cells that the run left in the level's own module go with the unit of
    # the registers that they read, else of those that they load.
    own = sorted(name for name in cells if name not in unit and "." not in name
                 and not is_register(cells[name][0]) and name not in inverters)
    for name in cells:
        if name not in unit and name not in own and name not in inverters:
            unit[name] = settings["rest"]
    if settings["cones"]:
        label, pattern = settings["cones"]
        seeds = [name for name in cells if re.search(pattern, name) and is_register(cells[name][0])]
        stack = [drivers.get(net) for seed in seeds for net in cells[seed][1].get("D", [])]
        while stack:
            name = stack.pop()
            if name in own and name not in unit:
                unit[name] = label
                stack.extend(drivers.get(net) for net in inputs(cells[name][1]))
        taken = set(seeds) | {name for name, source in inverters.items() if source in seeds}
        for name, (master, pins) in cells.items():
            if name not in inverters and not is_register(master) and master not in MACROS \
               and any(drivers.get(net) in taken for net in inputs(pins)):
                unit[name] = label

    for name, source in inverters.items():
        home[name] = unit.get(source)
    pending = [name for name in own if name not in unit]

    def neighbours(name, towards_loads):
        pins = cells[name][1]
        if towards_loads:
            found = [load for net in outputs(pins) for load in loads[net]]
        else:
            found = [drivers.get(net) for net in inputs(pins)]
        labels = [home.get(other) or unit.get(other) for other in found if other]
        return [label for label in labels if label and label not in MACROS.values()]

    for test in ("drivers", "loads", "most"):
        changed = True
        while changed and pending:
            changed = False
            for name in pending:
                if test == "most":
                    labels = neighbours(name, False) or neighbours(name, True)
                    choice = Counter(labels).most_common(1)[0][0] if labels else None
                else:
                    labels = set(neighbours(name, test == "loads"))
                    choice = labels.pop() if len(labels) == 1 else None
                if choice:
                    unit[name] = choice
                    changed = True
            pending = [name for name in pending if name not in unit]
    for name in pending:
        unit[name] = settings["rest"]
    for name in inverters:
        unit[name] = QN_INVERTERS
    return unit


def master_areas(path):
    areas = {}
    text = open(path).read()
    section = text[text.find("=== design hierarchy ==="):]
    for count, area, master in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", section, re.M):
        if master not in areas and int(count):
            areas[master] = float(area) / int(count)
    return areas


def units_table(arguments):
    cells = read_netlist(arguments.netlist)
    unit = charge(arguments.level, cells)
    areas = master_areas(arguments.cells) if arguments.cells else {}
    counts = Counter()
    registers = Counter()
    area = Counter()
    for name, label in unit.items():
        master = cells[name][0]
        counts[label] += 1
        registers[label] += is_register(master)
        area[label] += areas.get(master, 0.0)
    macros = {label: counts.pop(label) for label in MACROS.values() if label in counts}
    for label in MACROS.values():
        area.pop(label, None)
    total = sum(counts.values())
    lines = [f"# generated by scripts/size_units.py from {arguments.netlist}",
             f"# level {arguments.level}; standard cells by unit, largest first", "",
             f"{'unit':<34}{'cells':>8}{'share':>8}{'registers':>11}{'area_um2':>11}"]
    for label, count in counts.most_common():
        lines.append(f"{label:<34}{count:>8}{100.0 * count / total:>7.1f}%{registers[label]:>11}{area[label]:>11.1f}")
    lines.append(f"{'total':<34}{total:>8}{100.0:>7.1f}%{sum(registers.values()):>11}{sum(area.values()):>11.1f}")
    for label, count in macros.items():
        lines.append(f"{label + ' (macros, not in the total)':<34}{count:>8}")
    if arguments.flat:
        flat = read_netlist(arguments.flat)
        logic = [name for name, (master, _) in flat.items() if master not in MACROS]
        inverters = qn_inverters(flat, connect(flat)[0])
        lines += ["", f"flat netlist {arguments.flat}: {len(logic)} standard cells, {len(inverters)} of them QN inverters;",
                  f"this run has {total - len(logic):+d} cells ({100.0 * (total - len(logic)) / len(logic):+.1f}%), "
                  f"{counts[QN_INVERTERS] - len(inverters):+d} of them QN inverters"]
    write(arguments.out, lines)


# CLASSES AS PLACED
CLASSES = [
    ("Logic from synthesis", "netlist cell with its synthesized master"),
    ("Scan-swapped flops", "netlist flop that the scan swap made a scan flop"),
    ("Resized by timing repair", "netlist cell with another master"),
    ("Timing-repair buffers", "rebuffer*, split*, input*, output*, load_slew*, wire*, max_length*, place*"),
    ("Remapped by timing repair", "remap*, logic that repair rebuilt in place of synthesized cells"),
    ("Hold buffers", "hold*"),
    ("Clock-tree buffers", "clock_trunk*, clkbuf*, clkload*, clock_balance*, cts*, *_clock_buffer (SRAM clocks)"),
    ("Tie cells", "TIEHI and TIELO, synthesized or split per load"),
    ("Taps and end caps", "TAPCELL (TAP_*, PHY_EDGE_ROW_*)"),
    ("Fillers and decaps", "FILLER* and DECAP* masters"),
    ("Other new cells", "any other name that synthesis did not write"),
]
NEW_CELLS = [
    ("Hold buffers", r"^hold\d"),
    ("Remapped by timing repair", r"^remap\d"),
    ("Clock-tree buffers", r"^(clock_trunk|clkbuf|clkload|clock_balance|cts)|_clock_buffer$"),
    ("Timing-repair buffers", r"^(rebuffer|split|input|output|load_slew|wire|max_length|place|repair)\d*"),
]


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components.append((plain(words[1]), words[2]))
    return components


def classify(name, master, synthesized):
    if master in MACROS:
        return MACROS[master]
    if master.startswith(("FILLER", "DECAP")):
        return "Fillers and decaps"
    if master.startswith("TAPCELL"):
        return "Taps and end caps"
    if master.startswith(("TIEHI", "TIELO")):
        return "Tie cells"
    if name in synthesized:
        before = synthesized[name]
        if before == master:
            return "Logic from synthesis"
        if master.startswith("SDF") and before.startswith("DFF"):
            return "Scan-swapped flops"
        return "Resized by timing repair"
    for label, pattern in NEW_CELLS:
        if re.search(pattern, name):
            return label
    return "Other new cells"


def classes_table(arguments):
    synthesized = {name: master for name, (master, _) in read_netlist(arguments.netlist).items()}
    counts = Counter()
    others = Counter()
    components = read_components(arguments.def_file)
    for name, master in components:
        label = classify(name, master, synthesized)
        counts[label] += 1
        if label == "Other new cells":
            others[re.sub(r"[\d_]+$", "", name)] += 1
    placed_names = {name for name, _ in components}
    missing = sum(1 for name in synthesized if name not in placed_names)
    placed = sum(count for label, count in counts.items()
                 if label not in ("Fillers and decaps", "Taps and end caps") and label not in MACROS.values())
    lines = [f"# generated by scripts/size_units.py from {arguments.def_file} and {arguments.netlist}",
             f"# level {arguments.level}; every component of the DEF by class",
             "# DEF written " + time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(arguments.def_file))), "",
             f"{'class':<28}{'cells':>8}  includes"]
    for label, meaning in CLASSES + [(label, "macros") for label in MACROS.values()]:
        if counts[label] or label not in MACROS.values():
            lines.append(f"{label:<28}{counts[label]:>8}  {meaning}")
    lines += ["",
              f"{'placed cells':<28}{placed:>8}  standard cells without fillers, decaps, taps and macros",
              f"{'all components':<28}{len(components):>8}",
              f"{'synthesized cells not found':<28}{missing:>8}  removed by the flow"]
    for prefix, count in others.most_common():
        lines.append(f"  other new cells named {prefix}*: {count}")
    write(arguments.out, lines)


def class_limit(arguments):
    # A class line is the label, its count and what it includes
    found = None
    if not os.path.isfile(arguments.classes):
        sys.exit(f"FAIL  no class report {arguments.classes}")
    for line in open(arguments.classes):
        if line.startswith(arguments.label) and line[len(arguments.label):len(arguments.label) + 1] == " ":
            fields = line[len(arguments.label):].split()
            if not fields or not fields[0].isdigit():
                sys.exit(f"FAIL  unparsed class line in {arguments.classes}: {line.rstrip()}")
            found = int(fields[0])
    if found is None:
        sys.exit(f"FAIL  no class '{arguments.label}' in {arguments.classes}")
    verdict = "PASS" if found <= arguments.max else "FAIL"
    print(f"{verdict}  {arguments.level}: {found} {arguments.label.lower()} placed, at most {arguments.max}")
    if verdict == "FAIL":
        sys.exit(1)


def write(path, lines):
    text = "\n".join(lines) + "\n"
    if path:
        open(path, "w").write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units")
    units.add_argument("--level", required=True, choices=sorted(UNITS))
    units.add_argument("--netlist", required=True)
    units.add_argument("--cells")
    units.add_argument("--flat")
    units.add_argument("--out")
    classes = commands.add_parser("classes")
    classes.add_argument("--level", required=True)
    classes.add_argument("--netlist", required=True)
    classes.add_argument("--def", dest="def_file", required=True)
    classes.add_argument("--out")
    limit = commands.add_parser("limit")
    limit.add_argument("--level", required=True)
    limit.add_argument("--classes", required=True)
    limit.add_argument("--label", required=True)
    limit.add_argument("--max", type=int, required=True)
    arguments = parser.parse_args()
    {"units": units_table, "classes": classes_table, "limit": class_limit}[arguments.command](arguments)


if __name__ == "__main__":
    main()
