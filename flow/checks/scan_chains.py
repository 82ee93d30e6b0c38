#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+)$")
FLOP = re.compile(r"^  (\S+)$")
STAGE = re.compile(r"^# Each flop feeds the next one's SI from (QN|Q)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


class ReportError(Exception):
    pass


# CHAIN REPORT
# A chain report states in its first comment whether a flop feeds the next
# one from Q or from QN. Anything else in it must be a chain header or a flop.
def read_report(path):
    chains, current, inverting = {}, None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        flop = FLOP.match(line)
        stage = STAGE.match(line)
        if stage:
            inverting = stage.group(1) == "QN"
        elif header:
            current = int(header.group(1))
            if current in chains:
                raise ReportError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif flop and current is not None:
            chains[current]["flops"].append(flop.group(1))
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line[:80]}'")
    if inverting is None:
        raise ReportError(f"{path}: no line states which flop output feeds the next SI")
    if not chains:
        raise ReportError(f"{path}: no chain")
    for number, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise ReportError(f"{path}: chain {number} has length {chain['length']} "
                              f"and lists {len(chain['flops'])} flops")
    return chains, inverting


# NETLIST
def read_netlist(path, design):
    scan_flops, ports, cells, found = set(), {}, {}, False
    try:
        text = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for line in text:
        if line.startswith("module "):
            found = line.split()[1].rstrip("(") == design
            continue
        if not found:
            continue
        if line.startswith("endmodule"):
            break
        port = PORT.match(line)
        if port:
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            ports[port.group(4)] = width
            continue
        instance = INSTANCE.match(line)
        if instance:
            cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1
            if instance.group(1).startswith("SDF"):
                scan_flops.add(instance.group(2).lstrip("\\"))
    if not found:
        raise ReportError(f"{path}: no module {design}")
    return scan_flops, ports, cells


def check_flops(chains, scan_flops, path):
    listed = {}
    for number, chain in chains.items():
        for flop in chain["flops"]:
            if flop not in scan_flops:
                raise ReportError(f"chain {number} lists {flop}, which is no scan flop of {path}")
            if flop in listed:
                raise ReportError(f"{flop} is listed in chains {listed[flop]} and {number}")
            listed[flop] = number
    # Spare flops are on no chain by design (specification, Release 2.0).
    unchained = {flop for flop in scan_flops - set(listed) if not flop.startswith("spare_")}
    if unchained:
        raise ReportError(f"{len(unchained)} scan flops of {path} are in no chain, "
                          f"such as {sorted(unchained)[0]}")


def check_ports(ports, count, path):
    for name in ("scan_in", "scan_out"):
        if ports.get(name) != count:
            raise ReportError(f"{path}: {name} has {ports.get(name)} bits for {count} chains")


# CHAIN TABLE
# One line per chain at the design's ports: number, clock, length in flops
# and whether the bit leaves inverted, which is so for an odd number of
# inverting stages.
def chain_table(args):
    chains, inverting = read_report(args.report)
    scan_flops, ports, cells = read_netlist(args.netlist, args.design)
    check_flops(chains, scan_flops, args.netlist)
    table = {number: (chain["clock"], chain["length"], inverting) for number, chain in chains.items()}

    if args.partition_report:
        partition_chains, partition_inverting = read_report(args.partition_report)
        partition_flops, partition_ports, _ = read_netlist(args.partition_netlist, args.partition)
        check_flops(partition_chains, partition_flops, args.partition_netlist)
        check_ports(partition_ports, len(partition_chains), args.partition_netlist)
        if cells.get(args.partition, 0) != args.partitions:
            raise ReportError(f"{args.netlist}: {cells.get(args.partition, 0)} copies of {args.partition}, "
                              f"not {args.partitions}")
        if sorted(partition_chains) != list(range(len(partition_chains))):
            raise ReportError(f"{args.partition_report}: chains are not numbered from 0")
        for copy in range(args.partitions):
            for number, chain in partition_chains.items():
                top_number = copy * len(partition_chains) + number
                if top_number in table:
                    raise ReportError(f"{args.report}: chain {top_number} is also a partition chain")
                table[top_number] = (chain["clock"], chain["length"], partition_inverting)

    if sorted(table) != list(range(len(table))):
        raise ReportError(f"chains {sorted(table)} are not numbered from 0 without a gap")
    check_ports(ports, len(table), args.netlist)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.partition_report and not (args.partition and args.partition_netlist and args.partitions):
        parser.error("a partition report needs --partition, --partition-netlist and --partitions")

    try:
        table = chain_table(args)
    except ReportError as error:
        print(f"FAIL  chain report: {error}")
        return 1

    with open(args.out, "w") as out:
        for number, (clock, length, inverting) in sorted(table.items()):
            out.write(f"{number} {clock} {length} {int(inverting and length % 2 == 1)}\n")
    lengths = [length for _, length, _ in table.values()]
    print(f"{len(table)} chains read, {sum(lengths)} flops, longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
