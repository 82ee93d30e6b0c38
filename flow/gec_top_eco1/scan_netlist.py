#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MODULE = re.compile(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", re.S)
INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = ("input", "output", "inout", "wire", "assign", "reg")


class NetlistError(Exception):
    pass


# NETLIST
# Instances of a flat netlist with one connection per pin, as the router and
# synthesis write them.
def read_netlist(path):
    text = open(path).read()
    body = MODULE.search(re.sub(r"//.*", "", text))
    if not body:
        raise NetlistError(f"{path}: no module")
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(DECLARATION):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: cannot read '{statement[:60]}'")
        cell, name, pins = match.groups()
        connections = {pin: net for pin, net in CONNECTION.findall(pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    return text, instances


def drivers(instances):
    table = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                table[net] = (name, pin)
    return table


# SOURCE OF A NET
# Follows a net back through buffers and inverters to a cell output or a port,
# and counts the inversions on the way.
def source(net, instances, table):
    inverted = 0
    while net in table:
        name, pin = table[net]
        cell, connections = instances[name]
        if re.match(r"(BUF|HB)", cell):
            net = connections["A"]
        elif re.match(r"(INV|CKINVDC)", cell):
            net = connections["A"]
            inverted ^= 1
        else:
            return (name, pin), inverted
    return net, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--first-chain", type=int, default=32)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, routed = read_netlist(args.routed)
    routed_drivers = drivers(routed)
    text, patched = read_netlist(args.patched)

    # SCAN FLOPS
    # Each register of the routed design keeps its scan flop, its enable and
    # the chain hop into its SI, so the new netlist differs from the routed
    # one only where the RTL changed.
    scan = {}
    for name, (cell, connections) in routed.items():
        if not cell.startswith("SDF"):
            continue
        if name not in patched:
            raise NetlistError(f"scan flop {name} is not in the patched netlist")
        enable, inverted = source(connections["SE"], routed, routed_drivers)
        if enable != args.enable or inverted:
            raise NetlistError(f"{name}: SE is not driven by {args.enable}")
        hop, inverted = source(connections["SI"], routed, routed_drivers)
        if inverted:
            raise NetlistError(f"{name}: SI is inverted on the way from its source")
        if isinstance(hop, tuple):
            flop, pin = hop
            if flop not in patched or pin not in patched[flop][1]:
                raise NetlistError(f"{name}: SI source {flop}/{pin} is not in the patched netlist")
            hop = patched[flop][1][pin]
        scan[name] = (cell, hop)

    # SCAN OUTPUTS
    # The top's own chains end at scan_out[first-chain] and up, which the RTL
    # ties low.
    outputs = {}
    for name, (cell, connections) in routed.items():
        for pin, net in connections.items():
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if pin in OUTPUT_PINS and match and int(match.group(1)) >= args.first_chain:
                hop, inverted = source(net, routed, routed_drivers)
                if inverted or not isinstance(hop, tuple):
                    raise NetlistError(f"{net} is not driven by a flop")
                outputs[net] = patched[hop[0]][1][hop[1]]

    pieces = []
    position = 0
    swapped = 0
    for match in INSTANCE.finditer(text):
        indent, cell, written_name, body = match.groups()
        name = written_name.lstrip("\\")
        replacement = None
        if name in scan and cell.startswith("DFF"):
            scan_cell, hop = scan[name]
            replacement = (f"{indent}{scan_cell} {written_name} ({body.rstrip()},\n"
                           f"    .SE({args.enable}),\n    .SI({hop})\n  );")
            swapped += 1
        elif cell.startswith("TIELO"):
            port = re.search(r"\.L\((scan_out\[\d+\])\)", body)
            if port and port.group(1) in outputs:
                replacement = (f"{indent}BUFx2_ASAP7_75t_R {written_name} (\n"
                               f"    .A({outputs.pop(port.group(1))}),\n    .Y({port.group(1)})\n  );")
        if replacement is not None:
            pieces.append(text[position:match.start()])
            pieces.append(replacement)
            position = match.end()
    pieces.append(text[position:])

    if swapped != len(scan):
        raise NetlistError(f"{swapped} of {len(scan)} scan flops found as plain flops in the patched netlist")
    if outputs:
        raise NetlistError(f"no tie cell found for {' '.join(sorted(outputs))}")

    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"Scan netlist: {swapped} scan flops, chains of scan_out[{args.first_chain}] and up kept")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, KeyError) as error:
        sys.exit(f"scan_netlist.py: {error}")
