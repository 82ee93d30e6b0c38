#!/usr/bin/env python3
import argparse
import math
import os
import sys

SKIPPED_USES = {"CLOCK", "POWER", "GROUND"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_PROPERTIES = {"NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL",
                  "SHIELDNET", "FIXEDBUMP", "FREQUENCY", "XTALK", "PROPERTY"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FEMTOFARADS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class InputError(Exception):
    pass


# NAMES
def plain(name, translation=None):
    """The name without escapes, with the bus and divider characters mapped to the DEF's."""
    characters = []
    index = 0
    while index < len(name):
        character = name[index]
        if character == "\\" and index + 1 < len(name):
            characters.append(name[index + 1])
            index += 2
            continue
        if translation:
            character = translation.get(character, character)
        characters.append(character)
        index += 1
    return "".join(characters)


# DEF
class Def:
    def __init__(self):
        self.design = None
        self.microns = None
        self.bus = "[]"
        self.divider = "/"
        self.uses = {}
        self.lengths = {}
        self.special = set()


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{where}: {token!r} is not a coordinate")


def read_point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise InputError(f"{where}: expected a point at {tokens[index]!r}")
    close = index + 1
    while close < len(tokens) and tokens[close] != ")":
        close += 1
    values = tokens[index + 1:close]
    if close == len(tokens) or len(values) not in (2, 3):
        raise InputError(f"{where}: bad point {' '.join(tokens[index:close + 1])}")
    point = []
    for axis, token in enumerate(values[:2]):
        if token == "*":
            if previous is None:
                raise InputError(f"{where}: a path starts with *")
            point.append(previous[axis])
        else:
            point.append(number(token, where))
    return tuple(point), close + 1


def read_wiring(tokens, index, where):
    """Adds up the paths of one wiring statement and returns (length, next index)."""
    length = 0.0
    previous = None
    starting = True
    while True:
        token = tokens[index]
        if starting:
            index += 1
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            previous, index = read_point(tokens, index, None, where)
            starting = False
        elif token == "(":
            point, index = read_point(tokens, index, previous, where)
            length += math.hypot(point[0] - previous[0], point[1] - previous[1])
            previous = point
        elif token == "VIRTUAL":
            previous, index = read_point(tokens, index + 1, previous, where)
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise InputError(f"{where}: bad RECT")
            index += 7
        elif token == "MASK":
            index += 2
        elif token == "NEW":
            index += 1
            starting = True
        elif token in ("+", ";"):
            return length, index
        elif "(" in token or ")" in token:
            raise InputError(f"{where}: {token!r} is not read")
        else:
            index += 1
            if tokens[index] in ORIENTATIONS:
                index += 1


def read_net(tokens, design):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"NETS: statement {' '.join(tokens[:4])} is not read")
    name = tokens[1]
    where = f"net {name}"
    use = "SIGNAL"
    length = None
    index = 2
    try:
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise InputError(f"{where}: {tokens[index]!r} is not read")
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword in WIRING:
                wire, index = read_wiring(tokens, index + 2, where)
                length = (length or 0.0) + wire
            elif keyword in NET_PROPERTIES:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise InputError(f"{where}: + {keyword} is not read")
    except (IndexError, ValueError):
        raise InputError(f"{where}: the statement ends early")
    design.uses[name] = use
    if length is not None:
        design.lengths[name] = length / design.microns


def read_def(path):
    design = Def()
    section = None
    declared = {}
    counted = {"NETS": 0, "SPECIALNETS": 0}
    statement = []
    try:
        with open(path) as lines:
            for number_, line in enumerate(lines, 1):
                where = f"{path}:{number_}"
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                # HEADER
                if section is None:
                    if words[0] in ("NETS", "SPECIALNETS"):
                        if design.microns is None:
                            raise InputError(f"{path}: no UNITS DISTANCE MICRONS ahead of {words[0]}")
                        section = words[0]
                        declared[section] = number(words[1], where)
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design.microns = value(words[3], where)
                    elif words[0] == "DESIGN":
                        design.design = words[1]
                    elif words[0] == "BUSBITCHARS":
                        design.bus = words[1].strip('"')
                    elif words[0] == "DIVIDERCHAR":
                        design.divider = words[1].strip('"')
                    continue

                # NET STATEMENTS
                if not statement and words[:2] == ["END", section]:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                counted[section] += 1
                if section == "NETS":
                    read_net(statement, design)
                else:
                    design.special.add(statement[1])
                statement = []
    except IndexError:
        raise InputError(f"{where}: line is not read")
    if section is not None or statement:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    for section in ("NETS", "SPECIALNETS"):
        if counted[section] != declared.get(section, 0):
            raise InputError(f"{path}: {section} declares {declared.get(section, 0)} nets, "
                             f"{counted[section]} are written")
    if not design.lengths:
        raise InputError(f"{path}: no routed nets")
    return design


# SPEF
class Spef:
    def __init__(self):
        self.design = None
        self.femtofarads = None
        self.bus = "[]"
        self.divider = "/"
        self.names = {}
        self.power = set()
        self.nets = {}


def value(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: {token!r} is not a single value")


def read_spef(path):
    parasitics = Spef()
    section = None
    net = None
    try:
        with open(path) as lines:
            for number_, line in enumerate(lines, 1):
                where = f"{path}:{number_}"
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0] if words[0].startswith("*") and not words[0][1:2].isdigit() else None

                # HEADER
                if keyword == "*DESIGN":
                    parasitics.design = words[1].strip('"')
                elif keyword == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in FEMTOFARADS:
                        raise InputError(f"{where}: capacitance unit {' '.join(words[1:])} is not read")
                    parasitics.femtofarads = value(words[1], where) * FEMTOFARADS[words[2].upper()]
                elif keyword == "*DIVIDER":
                    parasitics.divider = words[1]
                elif keyword == "*BUS_DELIMITER":
                    parasitics.bus = "".join(words[1:])
                elif keyword in ("*NAME_MAP", "*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = keyword
                    parasitics.power.update(words[1:] if keyword.endswith("_NETS") else [])
                elif keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE"):
                    raise InputError(f"{where}: {keyword} is not read")

                # NETS
                elif keyword == "*D_NET":
                    if net is not None:
                        raise InputError(f"{where}: net {net[0]} has no *END")
                    if parasitics.femtofarads is None:
                        raise InputError(f"{where}: no *C_UNIT ahead of the nets")
                    if len(words) != 3:
                        raise InputError(f"{where}: bad *D_NET line")
                    name = words[1]
                    if name.startswith("*"):
                        if name not in parasitics.names:
                            raise InputError(f"{where}: {name} is not in the name map")
                        name = parasitics.names[name]
                    net = [name, value(words[2], where), 0.0]
                    section = "*D_NET"
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    if net is None:
                        raise InputError(f"{where}: {keyword} outside a net")
                    section = keyword
                elif keyword == "*END":
                    if net is None:
                        raise InputError(f"{where}: *END outside a net")
                    parasitics.nets[net[0]] = (net[1] * parasitics.femtofarads, net[2] * parasitics.femtofarads)
                    net = None
                    section = None
                elif keyword is not None and section in (None, "*NAME_MAP"):
                    if section is None:
                        continue
                    raise InputError(f"{where}: {keyword} is not read")

                # SECTION LINES
                elif section == "*NAME_MAP":
                    if len(words) != 2 or not words[0].startswith("*"):
                        raise InputError(f"{where}: bad name map line")
                    parasitics.names[words[0]] = words[1]
                elif section in ("*POWER_NETS", "*GROUND_NETS"):
                    parasitics.power.update(words)
                elif section == "*CAP":
                    if len(words) == 4:
                        net[2] += value(words[3], where)
                    elif len(words) == 3:
                        value(words[2], where)
                    else:
                        raise InputError(f"{where}: bad *CAP line")
                elif section in ("*PORTS", "*PHYSICAL_PORTS", "*CONN", "*RES", "*INDUC"):
                    continue
                elif keyword is None:
                    raise InputError(f"{where}: line is not read")
    except IndexError:
        raise InputError(f"{where}: line is not read")
    if net is not None:
        raise InputError(f"{path}: ends inside net {net[0]}")
    if not parasitics.nets:
        raise InputError(f"{path}: no nets")
    return parasitics


# MATCHING
def match_nets(design, parasitics):
    """Maps each DEF net to its SPEF net, by exact name and then by the unescaped name."""
    translation = {}
    if len(parasitics.bus) == 2 and len(design.bus) == 2:
        translation.update(zip(parasitics.bus, design.bus))
    translation[parasitics.divider] = design.divider
    known = set(design.uses) | design.special
    by_plain = {}
    for name in known:
        by_plain.setdefault(plain(name), []).append(name)
    matched = {}
    unknown = []
    for name in parasitics.nets:
        if name in known:
            found = name
        else:
            candidates = by_plain.get(plain(name, translation), [])
            if len(candidates) > 1:
                raise InputError(f"SPEF net {name} matches DEF nets {' '.join(sorted(candidates))}")
            found = candidates[0] if candidates else None
        if found is None:
            unknown.append(name)
        elif found in matched:
            raise InputError(f"SPEF nets {matched[found]} and {name} both match DEF net {found}")
        else:
            matched[found] = name
    if unknown:
        raise InputError(f"{len(unknown)} SPEF nets are not in the DEF, for example {unknown[0]}")
    return matched


# TABLE
def share(coupling, total):
    return 100.0 * coupling / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--count", type=int, default=20, help="longest signal nets in the table")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        parasitics = read_spef(args.spef)
        if design.design != parasitics.design:
            raise InputError(f"the DEF is of {design.design}, the SPEF of {parasitics.design}")
        matched = match_nets(design, parasitics)
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"FAIL  {error}")

    signal = [name for name, use in design.uses.items() if use not in SKIPPED_USES and name not in parasitics.power]
    routed = [name for name in signal if name in design.lengths]
    longest = sorted(routed, key=lambda name: (-design.lengths[name], name))[:args.count]
    missing = [name for name in longest if name not in matched]
    if missing:
        sys.exit(f"FAIL  {len(missing)} of the {len(longest)} longest nets are not in the SPEF: {' '.join(missing)}")

    rows = []
    for name in longest:
        total, coupling = parasitics.nets[matched[name]]
        rows.append((name, design.lengths[name], total, coupling, share(coupling, total)))

    # Every signal net that the SPEF holds, routed or not, counts in the totals.
    extracted = [name for name in signal if name in matched]
    total = sum(parasitics.nets[matched[name]][0] for name in extracted)
    coupling = sum(parasitics.nets[matched[name]][1] for name in extracted)
    length = sum(design.lengths.get(name, 0.0) for name in extracted)
    summary = (f"All {len(extracted)} signal nets", length, total, coupling, share(coupling, total))

    # OUTPUT
    headings = ("Net", "Length (um)", "Total cap (fF)", "Coupling cap (fF)", "Coupling share (%)")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "coupling.tsv"), "w") as tsv:
        tsv.write("\t".join(headings) + "\n")
        for row in rows + [summary]:
            tsv.write(f"{row[0]}\t{row[1]:.3f}\t{row[2]:.4f}\t{row[3]:.4f}\t{row[4]:.2f}\n")

    width = max(len(row[0]) for row in rows + [summary])
    lines = [f"{design.design}: the {len(rows)} longest of {len(routed)} routed signal nets",
             f"DEF  {args.def_path}", f"SPEF {args.spef}", ""]
    lines.append(f"{headings[0]:<{width}}  " + "  ".join(headings[1:]))
    for row in rows + [None, summary]:
        if row is None:
            lines.append("")
            continue
        lines.append(f"{row[0]:<{width}}  {row[1]:>{len(headings[1])}.1f}  {row[2]:>{len(headings[2])}.2f}  "
                     f"{row[3]:>{len(headings[3])}.2f}  {row[4]:>{len(headings[4])}.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "coupling.txt"), "w") as output:
        output.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
