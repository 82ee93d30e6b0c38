import os
import re

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")

# Pin shapes of a placed pin, by its orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


# LEF
def read_lef(paths):
    layers, macros = [], {}
    for path in paths:
        text = open(path).read()
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if kind == "ROUTING" and name not in layers:
                layers.append(name)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            if not size or not kind:
                raise SystemExit(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END[ \t]+\S+", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                xs = [float(x) for rect in re.findall(r"RECT\s+([\d.\s-]+);", pin_body)
                      for x in rect.split()[0::2]]
                pins[pin] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "xs": xs,
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split(),
                "pins": pins,
            }
    return layers, macros


# DEF
def tokens_of(path):
    return open(path).read().replace(";", " ; ").split()


def section(tokens, name):
    try:
        start = tokens.index(name)
    except ValueError:
        return []
    end = start
    while not (tokens[end] == "END" and tokens[end + 1] == name):
        end += 1
    return tokens[start + 2:end]


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def read_def(path):
    tokens = tokens_of(path)
    units = float(tokens[tokens.index("MICRONS") + 1])
    at = tokens.index("DIEAREA")
    die = [float(tokens[at + i]) / units for i in (2, 3, 6, 7)]
    design = {"die": die, "components": {}, "pins": {}, "blockages": [], "special": [], "nets": {},
              "special_nets": {}, "wires": [],
              "sections": {name for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") if name in tokens}}

    for statement in statements(section(tokens, "COMPONENTS")):
        if statement[0] != "-":
            raise SystemExit(f"{path}: unread component statement {' '.join(statement[:4])}")
        name, master = statement[1], statement[2]
        place, fixed = None, False
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                index = statement.index(status)
                place = (float(statement[index + 2]) / units, float(statement[index + 3]) / units,
                         statement[index + 5])
                fixed = status != "PLACED"
        design["components"][name] = {"master": master, "place": place, "fixed": fixed}

    for statement in statements(section(tokens, "PINS")):
        name = statement[1]
        layers = [statement[i + 1] for i, token in enumerate(statement) if token == "LAYER"]
        place, orient = None, None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                index = statement.index(status)
                place = (float(statement[index + 2]) / units, float(statement[index + 3]) / units)
                orient = statement[index + 5]
        use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
        net = statement[statement.index("NET") + 1] if "NET" in statement else name
        design["pins"][name] = {"layers": layers, "place": place, "use": use, "net": net,
                                "shapes": pin_shapes(statement, place, orient, units)}

    for statement in statements(section(tokens, "BLOCKAGES")):
        if statement[1] == "LAYER" and "RECT" in statement:
            index = statement.index("RECT")
            box = [float(statement[index + i]) / units for i in (2, 3, 6, 7)]
            design["blockages"].append((statement[2], box))

    for statement in statements(section(tokens, "SPECIALNETS")):
        wires = wires_of(statement, units)
        design["special"].extend(wires)
        design["special_nets"].setdefault(statement[1], []).extend(wires)

    for statement in statements(section(tokens, "NETS")):
        name = statement[1]
        pins = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            pins.append((statement[index + 1], statement[index + 2]))
            index += 4
        design["nets"][name] = pins
        wires = wires_of(statement, units)
        design["special"].extend(wires)
        design["wires"].extend((name, layer, width, points) for layer, width, points in wires)
    return design


def pin_shapes(statement, place, orient, units):
    # Shapes that the reader cannot place are left out, so a pin without
    # shapes is one that the checks must reject.
    shapes = []
    if place is None or orient not in ORIENTATIONS:
        return shapes
    turn = ORIENTATIONS[orient]
    for index, token in enumerate(statement):
        if token != "LAYER" or index + 9 >= len(statement):
            continue
        corners = statement[index + 2:index + 10]
        if corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
            continue
        points = [turn(float(corners[i]) / units, float(corners[i + 1]) / units) for i in (1, 5)]
        xs = [place[0] + point[0] for point in points]
        ys = [place[1] + point[1] for point in points]
        shapes.append((statement[index + 1], [min(xs), min(ys), max(xs), max(ys)]))
    return shapes


def wires_of(statement, units):
    wires = []
    for index, token in enumerate(statement):
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(statement):
            layer = statement[index + 1]
            if not re.match(r"^M\d+$|^Pad$", layer):
                continue
            width = float(statement[index + 2]) / units if statement[index + 2].isdigit() else 0.0
            points = []
            cursor = index + 3
            while cursor < len(statement) and statement[cursor] not in ("NEW",):
                if statement[cursor] == "(":
                    x, y = statement[cursor + 1], statement[cursor + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x) / units,
                                   last[1] if y == "*" else float(y) / units))
                    cursor += 4
                else:
                    cursor += 1
            wires.append((layer, width, points))
    return wires


# GEOMETRY
def bbox(component, macros):
    x, y, orient = component["place"]
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CONNECTIVITY
class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.loads, self.drivers, self.net_of = {}, {}, {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                direction = macros[self.components[inst]["master"]]["pins"][pin]["direction"]
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
            self.loads[net] = pins
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst_name, pin in self.loads[net] if inst_name == "PIN"]
            if ports:
                return ports[0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.components[driver[0]]["master"]
            if master.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif master.startswith(PASS_THROUGH):
                net = self.net_of.get((driver[0], "A"))
            else:
                return f"{driver[0]}/{driver[1]}"
        return None

    def scan_followers(self, net):
        # Scan inputs and scan output ports reached from a net through buffers
        # and inverters.
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif self.components[inst]["master"].startswith(PASS_THROUGH) and pin == "A":
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found


# THRESHOLD MIX
def slvt_count(design, macros):
    cells = [c["master"] for c in design["components"].values()
             if "BLOCK" not in macros[c["master"]]["class"] and not c["master"].startswith(PHYSICAL_ONLY)]
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


# CONFIG
def read_config(path):
    settings = {}
    root = os.path.abspath(os.path.join(os.path.dirname(path), "..", ".."))
    files = [path]
    while files:
        for line in open(files.pop()):
            include = re.match(r"^include\s+\$\(PROJECT_DIR\)/(\S+)", line)
            if include:
                files.append(os.path.join(root, include.group(1)))
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings.setdefault(match.group(1), match.group(2))
    return settings


# RESULTS
class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<14} {detail}")
        if not good:
            self.failed.append(name)
