#!/usr/bin/env python3
"""Compare the outline, pins, macros and special nets of two DEF files of one block."""
import argparse
import collections
import re
import sys

SHOWN = 50
SHOWN_PER_NET = 5


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def entries(body):
    for entry in body.split(";"):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            yield words[1], words


# Each wire, via and shape of a special net is one segment with its status, counted as a multiset so that the
# order in which a writer lists them does not matter.
def wiring(words):
    header = []
    segments = collections.Counter()
    current = None
    status = None
    for index, word in enumerate(words):
        opens = word in ("ROUTED", "FIXED", "COVER", "SHIELD") and index > 0 and words[index - 1] == "+"
        if opens or (word == "NEW" and current is not None):
            ending = header if current is None else current
            if ending and ending[-1] == "+":
                ending.pop()
            if current and len(current) > 1:
                segments[" ".join(current)] += 1
            status = word if opens else status
            current = [status]
        elif current is None:
            header.append(word)
        else:
            current.append(word)
    if current and len(current) > 1:
        segments[" ".join(current)] += 1
    return " ".join(header), segments


def parts(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA .*?;", text, re.M)
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    macros = {}
    for name, words in entries(section(text, "COMPONENTS")):
        if len(words) > 2 and words[2].startswith("fakeram"):
            macros[name] = " ".join(words[2:])
    if not macros:
        raise ValueError(f"{path} has no macros")
    pins = dict(entries(section(text, "PINS")))
    if not pins:
        raise ValueError(f"{path} has no pins")
    nets = {name: wiring(words) for name, words in entries(section(text, "SPECIALNETS"))}
    if not nets:
        raise ValueError(f"{path} has no special nets")
    return {"outline": die.group(0), "pins": pins, "macros": macros, "nets": nets}


def shorten(text, length=80):
    return text if len(text) <= length else text[:length] + " ..."


def compare(start, design):
    faults = []
    if start["outline"] != design["outline"]:
        faults.append(f"the outline is {design['outline']}, not {start['outline']}")

    for name in sorted(set(start["pins"]) - set(design["pins"])):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(design["pins"]) - set(start["pins"])):
        faults.append(f"pin {name} is new")
    for name in sorted(set(start["pins"]) & set(design["pins"])):
        if start["pins"][name] != design["pins"][name]:
            faults.append(f"pin {name} differs")
    if list(start["pins"]) != list(design["pins"]) and start["pins"].keys() == design["pins"].keys():
        faults.append("the pins are listed in another order")

    for name in sorted(set(start["macros"]) | set(design["macros"])):
        was, now = start["macros"].get(name), design["macros"].get(name)
        if now is None:
            faults.append(f"macro {name} is missing")
        elif was is None:
            faults.append(f"macro {name} is new: {now}")
        elif was != now:
            faults.append(f"macro {name} is {now}, not {was}")

    for net in sorted(set(start["nets"]) | set(design["nets"])):
        if net not in design["nets"]:
            faults.append(f"special net {net} is missing")
            continue
        if net not in start["nets"]:
            faults.append(f"special net {net} is new")
            continue
        (was_header, was), (now_header, now) = start["nets"][net], design["nets"][net]
        if was_header != now_header:
            faults.append(f"special net {net} has other connections or attributes: {shorten(now_header)}, not "
                          f"{shorten(was_header)}")
        for change, segments in (("lost", was - now), ("gained", now - was)):
            listed = sorted(segments.elements())
            faults += [f"special net {net} {change} {segment}" for segment in listed[:SHOWN_PER_NET]]
            if len(listed) > SHOWN_PER_NET:
                faults.append(f"special net {net} {change} {len(listed) - SHOWN_PER_NET} more segments")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout that the change started from")
    parser.add_argument("design", help="DEF after the change")
    args = parser.parse_args()
    try:
        start = parts(args.start)
        design = parts(args.design)
    except (OSError, ValueError) as error:
        print(f"check_unchanged: cannot read the layouts: {error}", file=sys.stderr)
        return 2

    faults = compare(start, design)
    segments = sum(sum(net[1].values()) for net in design["nets"].values())
    print(f"start: {args.start}")
    print(f"design: {args.design}")
    print(f"compared: outline, {len(design['pins'])} pins, {len(design['macros'])} macros, special nets "
          f"{', '.join(sorted(design['nets']))} with {segments} segments")
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more")
    print("check_unchanged: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
