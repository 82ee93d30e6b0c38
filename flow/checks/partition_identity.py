#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# GDS records whose data is a modification and access date
DATED_RECORDS = (0x0102, 0x0502)


# The GDS with its dates zeroed, so that two streams of one layout compare equal
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                break
            length, record = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            data = stream.read(length - 4)
            if record in DATED_RECORDS:
                data = bytes(len(data))
            digest.update(header + data)
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True, metavar="KIND=PATH",
                        help="def, netlist, database or gds, each with its file")
    parser.add_argument("--reference", required=True, help="the committed digests")
    parser.add_argument("--write", action="store_true", help="write the reference from these files")
    args = parser.parse_args()

    digests = {}
    try:
        for item in args.files:
            kind, path = item.split("=", 1)
            digests[kind] = gds_digest(path) if kind == "gds" else file_digest(path)
    except (OSError, ValueError) as error:
        print(f"FAIL  partition identity: {error}")
        return 1

    if args.write:
        with open(args.reference, "w") as out:
            out.write("# Written by flow/checks/partition_identity.py from release 2.0's partition (run r22).\n")
            for kind, digest in digests.items():
                out.write(f"{kind} {digest}\n")
        return 0

    reference = {}
    for line in open(args.reference):
        if line.strip() and not line.startswith("#"):
            kind, digest = line.split()
            reference[kind] = digest
    failed = 0
    for kind in reference:
        same = digests.get(kind) == reference[kind]
        failed += not same
        print(f"{'PASS' if same else 'FAIL'}  {kind}: {digests.get(kind, 'not given')[:16]} against {reference[kind][:16]}")
    if failed or set(digests) != set(reference):
        print(f"FAIL  partition identity: {failed} of {len(reference)} differ from release 2.0's")
        return 1
    print(f"PASS  partition identity: {len(reference)} files equal release 2.0's (GDS dates aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
