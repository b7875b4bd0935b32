#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_routes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the layout that the change started from")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    parser.add_argument("--routed", action="append", required=True,
                        help="DEF of a routing pass (repeatable); a changed net comes from the last that routes it")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose vias the router may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_text = def_routes.read(args.base)
    routed_text = def_routes.read(args.routed[0])
    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    faults = []

    # CELLS AND PINS
    if def_routes.components(base_text) != def_routes.components(routed_text):
        faults.append("the routing session's components differ from the base layout's")
    base_pins = " ".join(base_text[slice(*def_routes.section_span(base_text, "PINS"))].split())
    routed_pins = " ".join(routed_text[slice(*def_routes.section_span(routed_text, "PINS"))].split())
    if base_pins != routed_pins:
        faults.append("the routing session's pins differ from the base layout's")

    # CONNECTIONS OF THE HELD NETS
    # The routing session writes held nets as special nets; each must connect exactly as in the base, or a
    # changed net is missing from the list.
    base_nets = dict(def_routes.net_entries(base_text))
    routed_nets = dict(def_routes.net_entries(routed_text))
    routed_special = dict(def_routes.net_entries(routed_text, "SPECIALNETS"))
    for name, entry in base_nets.items():
        if name in changed:
            continue
        other = routed_nets.get(name) or routed_special.get(name)
        if other is None:
            faults.append(f"held net {name} is missing from the routing session")
        elif def_routes.connections(entry) != def_routes.connections(other):
            faults.append(f"held net {name} connects differently in the routing session")
    for name in changed:
        if name not in routed_nets and name in base_nets:
            faults.append(f"changed net {name} is missing from the routing session")
    for path in args.routed[1:]:
        for name, entry in def_routes.net_entries(def_routes.read(path)):
            if name in changed and def_routes.split_entry(entry)[1]:
                if def_routes.connections(entry) != def_routes.connections(routed_nets.get(name, "")):
                    faults.append(f"changed net {name} connects differently in {path}")
                routed_nets[name] = entry

    # VIAS
    vias = set(def_routes.via_layers(base_text, []))
    lef_vias = set()
    for path in args.lef:
        lef_vias |= set(re.findall(r"^VIA\s+(\S+)", def_routes.read(path), re.M))
    for name in changed:
        if name not in routed_nets:
            continue
        _, wiring = def_routes.split_entry(routed_nets[name])
        for layer, body in def_routes.segments(wiring):
            word = body.split()[-1] if body.split() else ""
            if re.match(r"^[A-Za-z]", word) and word != "RECT" and word not in vias | lef_vias:
                faults.append(f"net {name} uses via {word}, which neither the base DEF nor the LEF defines")

    if faults:
        for fault in faults[:20]:
            print(f"splice_routes: {fault}")
        print(f"splice_routes: FAIL, {len(faults)} faults")
        return 1

    # SPLICE
    start, end = def_routes.section_span(base_text, "NETS")
    kept = []
    for name, entry in def_routes.entries(base_text[start:end]):
        if name in changed:
            if name in routed_nets:
                kept.append(routed_nets[name])
        else:
            kept.append(entry)
    added = [name for name in changed if name not in base_nets and name in routed_nets]
    kept += [routed_nets[name] for name in added]
    header = re.compile(r"^NETS\s+\d+\s*;\n", re.M)
    head = header.search(base_text, 0, start)
    text = base_text[:head.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + base_text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    taken = sum(1 for name in changed if name in routed_nets)
    print(f"splice_routes: {taken} nets taken from the routing session ({len(added)} new), "
          f"{len(kept) - taken} held as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
