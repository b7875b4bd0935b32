#!/usr/bin/env python3
import re
from collections import Counter

ENTRY_START = re.compile(r"^\s*- (\S+)")
SECTION = r"^{name}\s+\d+\s*;\n(.*?)^END {name}\n"


def read(path):
    with open(path) as handle:
        return handle.read()


def section_span(text, name):
    """Start and end of a section's body, the header and END lines excluded."""
    match = re.search(SECTION.format(name=name), text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.start(1), match.end(1)


def entries(body):
    """Name and full text of each '- NAME ... ;' entry of a section body, in order."""
    found = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        if current is None:
            match = ENTRY_START.match(line)
            if match is None:
                continue
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            found.append((current, "".join(lines)))
            current = None
    if current is not None:
        raise ValueError(f"entry {current} has no end")
    return found


def net_entries(text, name="NETS"):
    start, end = section_span(text, name)
    return entries(text[start:end])


def split_entry(entry):
    """Head (name, connections and properties) and wiring of a net entry."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if match is None:
        return entry.rstrip().rstrip(";").rstrip(), ""
    return entry[:match.start()].rstrip(), entry[match.start():].rstrip().rstrip(";").rstrip()


def connections(entry):
    head, _ = split_entry(entry)
    head = head.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def segments(wiring):
    """Each wiring segment as (layer, tokens), '*' resolved, in a form that does not depend on its order."""
    found = []
    text = re.sub(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", " NEW ", wiring)
    for part in text.split(" NEW ")[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        out = []
        last = [None, None]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                out.append("RECT " + " ".join(tokens[index + 2:index + 6]))
                index += 7
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                for axis in range(2):
                    if values[axis] == "*":
                        values[axis] = last[axis]
                last = values[:2]
                out.append("(" + " ".join(str(value) for value in values) + ")")
                index = close + 1
            else:
                out.append(token)
                index += 1
        found.append((layer, " ".join(out)))
    return found


def via_layers(def_text, lef_paths):
    """Via name to the layers it draws on, from the LEF VIA definitions and the DEF's VIAS section."""
    vias = {}
    for path in lef_paths:
        text = read(path)
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)))
    try:
        start, end = section_span(def_text, "VIAS")
    except ValueError:
        return vias
    for name, entry in entries(def_text[start:end]):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            vias[name] = sorted(layers.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry)))
    return vias


def layer_shapes(wiring, vias):
    """Multiset of shapes of a net's wiring on each layer; a via counts on its cut and both metals."""
    shapes = {}
    for layer, body in segments(wiring):
        words = body.split()
        via = words[-1] if words and words[-1] in vias else None
        if via is None:
            shapes.setdefault(layer, Counter())[body] += 1
            continue
        for via_layer in vias[via]:
            shapes.setdefault(via_layer, Counter())[body] += 1
    return shapes


def components(text):
    """Instance name to (master, placement) for every component, fill and taps included."""
    start, end = section_span(text, "COMPONENTS")
    cells = {}
    for name, entry in entries(text[start:end]):
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?", entry)
        cells[name] = (words[2], " ".join(place.group(0).split()) if place else "")
    return cells
