#!/usr/bin/env python3
"""Counts the macros of a synthesized netlist against the LEVELS of its design description."""
import argparse
import json
import re
import sys

STORE_MACROS = 4
STATE_MACROS = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    try:
        levels = int(json.load(open(args.design)).get("defines", {}).get("TOB_LEVELS", 12))
        text = open(args.netlist).read()
    except (OSError, ValueError) as error:
        print(f"macro_count: can't read the inputs: {error}")
        return 2

    instances = re.findall(r"^\s*(fakeram_\w+)\s+\\?(\S+)\s*\(", text, re.M)
    ladder = [name for master, name in instances if master == "fakeram_256x128" and name.startswith("u_ladder.")]
    store = [name for master, name in instances if master == "fakeram_256x128" and name.startswith("u_store.")]
    state = [name for master, name in instances if master == "fakeram_256x64"]
    expected = levels // 2 + STORE_MACROS + STATE_MACROS
    print(f"macro_count: {len(instances)} macros ({len(ladder)} ladder, {len(store)} store, {len(state)} state) "
          f"in {args.netlist}, LEVELS {levels}")

    faults = []
    if len(instances) != expected:
        faults.append(f"{len(instances)} macros, not {expected}")
    if len(ladder) != levels // 2:
        faults.append(f"{len(ladder)} ladder macros, not {levels // 2} for LEVELS {levels}")
    if len(store) != STORE_MACROS or len(state) != STATE_MACROS:
        faults.append(f"{len(store)} store and {len(state)} state macros, not {STORE_MACROS} and {STATE_MACROS}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("macro_count: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
