#!/usr/bin/env python3
import argparse
import re
import sys

# Taps, fill and macros are no standard cells of the logic.
NOT_COUNTED = re.compile(r"TAPCELL|FILLER|DECAP|fakeregfile|gec_slice")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share of the standard cells")
    args = parser.parse_args()

    cells = slvt = 0
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            words = line.split()
            if len(words) < 3:
                print(f"FAIL  {args.def_file}: unread component line '{line.strip()}'")
                return 1
            if NOT_COUNTED.search(words[2]):
                continue
            cells += 1
            slvt += words[2].endswith("_SL")
    if cells == 0:
        print(f"FAIL  {args.def_file} holds no standard cells")
        return 1
    share = slvt / cells
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict}  SLVT {slvt} of {cells} standard cells ({100 * share:.1f}%) in {args.def_file}, "
          f"bound {100 * args.max:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
