#!/usr/bin/env python3
import argparse
import sys


class TableError(Exception):
    pass


# TABLES
def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is no number") from None


def rows_of(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path} unreadable: {error.strerror}") from None
    if not lines:
        raise TableError(f"{path} is empty")
    return [(line_number, line.split("\t")) for line_number, line in enumerate(lines, 1)]


def fields_of(path, line_number, fields, count):
    if len(fields) != count:
        raise TableError(f"{path}:{line_number}: {len(fields)} fields, not {count}: '{' '.join(fields)[:60]}'")
    return fields


def read_corners(pairs):
    corners = {}
    for pair in pairs:
        corner, separator, path = pair.partition("=")
        if not separator or not corner or not path:
            raise TableError(f"'{pair}' is not CORNER=PATH")
        corners[corner] = path
    return corners


# SRAM CLOCK SLEW
def slews(args):
    corners = read_corners(args.table)
    if args.judge not in corners:
        raise TableError(f"no table for the judged corner {args.judge}")
    worst = {}
    for corner, path in corners.items():
        rows = rows_of(path)
        if rows[0][1] != ["pin", "rise_ps", "fall_ps"]:
            raise TableError(f"{path}:1: unexpected header '{' '.join(rows[0][1])}'")
        if len(rows) < 2:
            raise TableError(f"{path} lists no pin")
        for line_number, fields in rows[1:]:
            pin, rise, fall = fields_of(path, line_number, fields, 3)
            slew = max(number(rise, path, line_number), number(fall, path, line_number))
            worst.setdefault(pin, {})[corner] = slew
    missing = sorted(pin for pin, values in worst.items() if set(values) != set(corners))
    if missing:
        raise TableError(f"{len(missing)} of {len(worst)} pins not listed at every corner, such as {missing[0]}")

    width = max(len(pin) for pin in worst)
    print(f"SRAM clock pin slew, worst of rise and fall (ps), limit {args.max:g} at {args.judge}")
    print(f"{'pin':<{width}}" + "".join(f"{corner:>8}" for corner in corners))
    over = []
    for pin in sorted(worst):
        values = worst[pin]
        mark = ""
        if values[args.judge] > args.max:
            over.append(pin)
            mark = "  over"
        print(f"{pin:<{width}}" + "".join(f"{values[corner]:8.1f}" for corner in corners) + mark)

    top = max(worst, key=lambda pin: worst[pin][args.judge])
    summary = (f"{len(over)} of {len(worst)} SRAM clock pins over {args.max:g} ps at {args.judge}, "
               f"worst {top} at {worst[top][args.judge]:.1f} ps")
    print(f"{'FAIL' if over else 'PASS'}  {summary}")
    return 1 if over else 0


# PORT REGISTER OFFSETS
def offsets(args):
    corners = read_corners(args.table)
    figures, tables = {}, {}
    for corner, path in corners.items():
        rows = rows_of(path)
        head = fields_of(path, 1, rows[0][1], 4)
        if head[0] != "mean":
            raise TableError(f"{path}:1: no mean line")
        mean = number(head[1], path, 1)
        figures[corner] = (mean, int(number(head[2], path, 1)), number(head[3], path, 1))
        table = {}
        for line_number, fields in rows[1:]:
            register, side, time = fields_of(path, line_number, fields, 3)
            if side not in ("in", "out", "in+out"):
                raise TableError(f"{path}:{line_number}: unknown side '{side}'")
            table[register] = (side, None if time == "" else number(time, path, line_number) - mean)
        if not table:
            raise TableError(f"{path} lists no port register")
        tables[corner] = table

    names = [set(table) for table in tables.values()]
    if any(other != names[0] for other in names[1:]):
        raise TableError("the corners list different port registers")
    registers = sorted(names[0])
    outside = [name for name in registers if any(tables[corner][name][1] is None for corner in corners)]

    sides = {}
    for name in registers:
        side = tables[next(iter(corners))][name][0]
        sides[side] = sides.get(side, 0) + 1
    print(f"Port registers {len(registers)}: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    ranked = {}
    for corner in corners:
        timed = [(offset, name) for name, (_, offset) in tables[corner].items() if offset is not None]
        ranked[corner] = sorted(timed, key=lambda item: (-abs(item[0]), item[1]))
    print(f"{'corner':<8}{'mean ps':>10}{'registers':>11}{'mean_clock_arrival':>20}{'worst ps':>10}  worst register")
    for corner in corners:
        mean, count, sourced = figures[corner]
        offset, name = ranked[corner][0] if ranked[corner] else (0.0, "none")
        print(f"{corner:<8}{mean:10.2f}{count:11d}{sourced:20.2f}{offset:10.2f}  {name}")
    for corner in corners:
        print(f"Worst {min(args.worst, len(ranked[corner]))} at {corner} (offset from the mean, ps):")
        for offset, name in ranked[corner][:args.worst]:
            print(f"  {offset:7.2f}  {name} ({tables[corner][name][0]})")
    for name in outside:
        print(f"  not in the mean's register set: {name}")
    over = {corner: [item for item in ranked[corner] if abs(item[0]) > args.max] for corner in corners}

    failed = outside or any(over.values())
    counts = ", ".join(f"{len(over[corner])} at {corner}" for corner in corners)
    summary = f"port registers more than {args.max:g} ps from the mean: {counts}"
    if outside:
        summary += f"; {len(outside)} of {len(registers)} port registers outside the mean's set"
    print(f"{'FAIL' if failed else 'PASS'}  {summary}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slew = commands.add_parser("slews")
    slew.add_argument("--table", nargs="+", required=True, help="CORNER=PATH, in the order of the columns")
    slew.add_argument("--judge", required=True)
    slew.add_argument("--max", type=float, required=True)
    offset = commands.add_parser("offsets")
    offset.add_argument("--table", nargs="+", required=True, help="CORNER=PATH")
    offset.add_argument("--max", type=float, required=True)
    offset.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    try:
        return slews(args) if args.command == "slews" else offsets(args)
    except TableError as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
