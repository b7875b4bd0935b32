#!/usr/bin/env python3

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_masters(text):
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(", text, re.M | re.S):
        yield match.group(1)


def def_masters(text):
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if components is None:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
        masters = list(def_masters(text) if args.design.endswith(".def") else netlist_masters(text))
    except (OSError, ValueError) as error:
        print(f"slvt_share: cannot read {args.design}: {error}", file=sys.stderr)
        return 2

    counts = {"L": 0, "SL": 0, "R": 0}
    for master in masters:
        flavour = CELL.search(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {args.design}", file=sys.stderr)
        return 2

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}, LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
    print(f"SLVT share {share:.2f}% (limit {args.limit:.2f}%)")
    if share > args.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
