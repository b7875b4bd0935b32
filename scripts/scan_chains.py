#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, each from its scan_out back to its scan_in."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE = re.compile(r"^spare_")
NO_PINS = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}                      # name: (master, {pin: [net, ...]})
        self.drivers = defaultdict(list)         # net: [(instance, pin)] or [("<port>", name)]


def net_key(tokens, position):
    """Read one net reference; return its key (None for a constant) and the next position."""
    token = tokens[position]
    if token.startswith("\\"):
        return token, position + 1
    if token[0].isdigit():
        return None, position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


def connection(tokens, position):
    """Read a pin's connection: a net, a constant, a concatenation or nothing."""
    nets = []
    if tokens[position] == ")":
        return nets, position
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            net, position = net_key(tokens, position)
            nets.append(net)
        return nets, position + 1
    net, position = net_key(tokens, position)
    return [net], position


def declare(netlist, tokens, kind):
    """Ports from 'input [7:0] a, b;' (the tokens after the keyword, up to the semicolon)."""
    width = None
    position = 0
    if tokens and tokens[0] == "[":
        width = (int(tokens[1]), int(tokens[3]))
        position = 5
    for name in tokens[position:]:
        if name == ",":
            continue
        if width is None:
            bits = [name]
        else:
            low, high = min(width), max(width)
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        target = netlist.inputs if kind == "input" else netlist.outputs
        target.update(bits)


def parse(path, stripped_path=None):
    netlist = Netlist()
    kept = []
    with open(path) as source:
        for line in source:
            if NO_PINS.match(line):
                continue
            kept.append(line)
    text = "".join(kept)
    if stripped_path:
        with open(stripped_path, "w") as out:
            out.write(text)

    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        if token != ";":
            statement.append(token)
            position += 1
            continue
        position += 1
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output"):
            declare(netlist, statement[1:], head)
        elif head == "assign":
            equals = statement.index("=")
            left, _ = net_key(statement, 1)
            right, _ = net_key(statement, equals + 1)
            netlist.drivers[left].append(("<assign>", right))
        elif head in ("module", "wire", "endmodule", "inout") or head.startswith("`"):
            pass
        elif len(statement) >= 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    nets, index = connection(statement, index + 3)
                    pins[pin] = nets
                index += 1
            netlist.instances[name] = (master, pins)
        statement = []
        if head == "endmodule":
            break

    for port in netlist.inputs:
        netlist.drivers[port].append(("<port>", port))
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        netlist.drivers[net].append((name, pin))
    return netlist


def driver(netlist, net):
    found = netlist.drivers.get(net, [])
    if len(found) != 1:
        raise ValueError(f"net {net} has {len(found)} drivers")
    return found[0]


def single_net(pins, pin, name):
    nets = pins.get(pin)
    if not nets or len(nets) != 1 or nets[0] is None:
        raise ValueError(f"{name} has no net on {pin}")
    return nets[0]


def clock_port(netlist, net, cache):
    """The input port that a clock net traces back to, through buffers, inverters and clock gates."""
    path = []
    while net not in cache:
        path.append(net)
        source, pin = driver(netlist, net)
        if source == "<port>":
            cache[net] = pin
            break
        if source == "<assign>":
            net = pin
            continue
        master, pins = netlist.instances[source]
        if CLOCK_GATE.match(master):
            net = single_net(pins, "CLK", source)
        elif BUFFER.match(master) or INVERTER.match(master):
            net = single_net(pins, "A", source)
        else:
            cache[net] = f"<{master} {source}>"
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def trace(netlist, chain):
    """Flops of one chain from scan_in to scan_out, and the parity of inversions between the two ports."""
    net = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    while True:
        source, pin = driver(netlist, net)
        if source == "<port>":
            if pin != f"scan_in[{chain}]":
                raise ValueError(f"chain {chain} reaches input {pin}")
            break
        if source == "<assign>":
            net = pin
            continue
        master, pins = netlist.instances[source]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(source)
            inverted ^= 1
            net = single_net(pins, "SI", source)
        elif BUFFER.match(master):
            net = single_net(pins, "A", source)
        elif INVERTER.match(master):
            inverted ^= 1
            net = single_net(pins, "A", source)
        else:
            raise ValueError(f"chain {chain} passes through {master} {source} (pin {pin})")
        if len(flops) > len(netlist.instances):
            raise ValueError(f"chain {chain} loops")
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", help="chain description for the testbench: chain, length, inverted")
    parser.add_argument("--strip", help="copy of the netlist without pinless cells")
    parser.add_argument("--list", help="flop order of every chain")
    args = parser.parse_args()

    netlist = parse(args.netlist, args.strip)
    chains = sorted(int(port[len("scan_out["):-1]) for port in netlist.outputs if port.startswith("scan_out["))
    if not chains:
        sys.exit("scan_chains: the netlist has no scan_out port")

    errors = []
    rows = []
    owner = {}
    clocks = {}
    for chain in chains:
        try:
            flops, inverted = trace(netlist, chain)
        except ValueError as error:
            errors.append(str(error))
            continue
        domains = set()
        for flop in flops:
            if SPARE.match(flop):
                errors.append(f"chain {chain} passes through the spare {flop}")
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
            domains.add(clock_port(netlist, single_net(netlist.instances[flop][1], "CLK", flop), clocks))
        if len(domains) != 1:
            errors.append(f"chain {chain} mixes clocks {sorted(domains)}")
        rows.append((chain, len(flops), inverted, ",".join(sorted(domains)), flops))

    # Spare flops stand apart from the chains, with every input on a tie cell's net.
    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if SCAN_FLOP.match(master) and not SPARE.match(name)]
    spare_flops = [name for name, (master, _) in netlist.instances.items()
                   if SCAN_FLOP.match(master) and SPARE.match(name)]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    for name in spare_flops:
        for pin in ("CLK", "D", "SE", "SI"):
            try:
                source, _ = driver(netlist, single_net(netlist.instances[name][1], pin, name))
            except ValueError as error:
                errors.append(f"spare {error}")
                continue
            if source not in netlist.instances or not TIE.match(netlist.instances[source][0]):
                errors.append(f"spare {name} has {pin} on a net that no tie cell drives")

    print(f"{'chain':>5} {'length':>7} {'inverted':>8}  clock")
    for chain, length, inverted, domain, _ in rows:
        print(f"{chain:>5} {length:>7} {inverted:>8}  {domain}")
    print(f"scan flops: {len(scan_flops)}, chained: {len(owner)}, spare flops apart: {len(spare_flops)}")

    if errors:
        for error in errors:
            print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)

    if args.out:
        with open(args.out, "w") as out:
            for chain, length, inverted, _, _ in rows:
                out.write(f"{chain} {length} {inverted}\n")
    if args.list:
        with open(args.list, "w") as out:
            for chain, _, _, _, flops in rows:
                for flop in flops:
                    out.write(f"{chain} {flop}\n")


if __name__ == "__main__":
    main()
