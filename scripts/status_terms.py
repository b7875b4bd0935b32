#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import sys
from itertools import combinations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import OUTPUT_PINS, parse  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram", "TIE")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Register port addresses (interface, Registers).
REGISTER_ADDRESSES = [0x0000, 0x0004, 0x0008, 0x000C, 0x0010, 0x0014, 0x0018]
STATUS = 0x0004


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """The database keeps a Verilog escaped name with its brackets escaped."""
    return unescape(name).replace("[", "\\[").replace("]", "\\]")


def liberty_functions(paths):
    """Cell to {output pin: Python expression over its input pins}."""
    functions = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    function_line = re.compile(r'^\s*function\s*:\s*"([^"]+)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_line.match(line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the routed netlist that the metal change starts from")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--register", default="u_regport.core_rdata[[]1[]]*", help="the register that takes the term")
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--pending", default="u_gate.seq_pending*", help="the register that the term reads")
    parser.add_argument("--cone", default="u_regport.core_rdata[[]*",
                        help="registers whose D cones are searched for the strobe and decode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--factors", type=int, default=60, help="partial decodes tried in combinations")
    parser.add_argument("--recipes", type=int, default=20, help="recipes written, fewest gates first")
    args = parser.parse_args()

    netlist = parse(args.netlist)
    functions = liberty_functions(args.lib)

    def find_register(pattern):
        found = [name for name in netlist.instances if fnmatch.fnmatchcase(unescape(name), pattern)]
        if len(found) != 1:
            sys.exit(f"status_terms: {len(found)} instances match {pattern}")
        return found[0]

    def output_net(name):
        master, pins = netlist.instances[name]
        for pin in ("QN", "Q"):
            if pin in pins:
                return pins[pin][0], pin == "QN"
        sys.exit(f"status_terms: {name} ({master}) has no Q or QN")

    # CONE OF THE READ MULTIPLEXER
    # Every combinational cell behind the D pins of core_rdata, up to registers, ports and ties.
    register = find_register(args.register)
    register_master, register_pins = netlist.instances[register]
    d_net = register_pins["D"][0]
    read_registers = [name for name in netlist.instances if fnmatch.fnmatchcase(unescape(name), args.cone)]
    if not read_registers:
        sys.exit(f"status_terms: no register matches {args.cone}")
    order = []
    state = {}
    leaves = set()

    def inputs(net):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "<port>" or \
                netlist.instances[drivers[0][0]][0].startswith(SEQUENTIAL):
            leaves.add(net)
            return None
        pins = netlist.instances[drivers[0][0]][1]
        return [other for pin, nets in pins.items() if pin not in OUTPUT_PINS for other in nets if other is not None]

    # Depth first, each net after the nets that its driver reads.
    for name in read_registers:
        root = netlist.instances[name][1]["D"][0]
        if root in state:
            continue
        state[root] = 1
        stack = [(root, iter(inputs(root) or []))]
        while stack:
            net, pending_inputs = stack[-1]
            for other in pending_inputs:
                if state.get(other) == 1:
                    sys.exit(f"status_terms: the cone has a combinational loop through {unescape(other)}")
                if other not in state:
                    state[other] = 1
                    stack.append((other, iter(inputs(other) or [])))
                    break
            else:
                stack.pop()
                state[net] = 2
                if net not in leaves:
                    order.append(net)

    # PATTERNS
    # Leaves are random, except the address, which is drawn from the register addresses, state words and
    # random values, so that every decode is seen true often enough.
    generator = random.Random(args.seed)
    values = {leaf: generator.getrandbits(PATTERNS) for leaf in leaves}

    def state_of(pattern):
        net, inverted = output_net(find_register(pattern))
        if net not in values:
            values[net] = generator.getrandbits(PATTERNS)
        return values[net] ^ MASK if inverted else values[net]

    addresses = []
    for _ in range(PATTERNS):
        draw = generator.random()
        if draw < 0.3:
            addresses.append(STATUS)
        elif draw < 0.6:
            addresses.append(generator.choice(REGISTER_ADDRESSES))
        elif draw < 0.8:
            addresses.append(0x1000 | (generator.getrandbits(9) << 2))
        else:
            addresses.append(generator.getrandbits(16))
    address_bits = []
    for bit in range(16):
        word = 0
        for index, address in enumerate(addresses):
            if address >> bit & 1:
                word |= 1 << index
        name = find_register(f"u_regport.core_addr[[]{bit}[]]*")
        net, inverted = output_net(name)
        values[net] = word ^ MASK if inverted else word
        address_bits.append(word)

    def address_is(value):
        word = MASK
        for bit in range(16):
            word &= address_bits[bit] if value >> bit & 1 else address_bits[bit] ^ MASK
        return word

    # The settle count after a core reset is 0 in most patterns, so that the answer is seen often enough.
    settled = MASK
    for bit in range(5):
        word = 0
        for index in range(PATTERNS):
            if generator.random() < 0.03:
                word |= 1 << index
        net, inverted = output_net(find_register(f"u_regport.settle_count[[]{bit}[]]*"))
        values[net] = word ^ MASK if inverted else word
        settled &= word ^ MASK

    decode = state_of("u_regport.core_decode*")
    waiting = state_of("u_regport.core_wait*")
    request = state_of("u_regport.u_request_sync.stage2*")
    write = state_of("u_regport.core_we*")
    pending = state_of(args.pending)
    sel_state = MASK
    for bit, want in ((15, 0), (14, 0), (13, 0), (12, 1), (11, 0), (1, 0), (0, 0)):
        sel_state &= address_bits[bit] if want else address_bits[bit] ^ MASK
    strobe = (decode | waiting) & settled & request & ~(sel_state & ~write) & MASK
    status = address_is(STATUS)

    # SIMULATION
    for net in order:
        driver, pin = netlist.drivers[net][0]
        master, pins = netlist.instances[driver]
        expression = functions.get(master, {}).get(pin)
        if expression is None:
            sys.exit(f"status_terms: no function for {master}/{pin}")
        scope = {}
        for input_pin, nets in pins.items():
            if input_pin not in OUTPUT_PINS:
                scope[input_pin] = values[nets[0]] if nets[0] is not None else 0
        values[net] = eval(expression, {}, scope) & MASK

    # The old D must be 0 in a STATUS read, or the OR would not give the new value.
    if values[d_net] & strobe & status:
        sys.exit("status_terms: the register's D is not 0 in a STATUS read")
    if not strobe & status or not strobe & ~status & MASK or not ~strobe & status & MASK:
        sys.exit("status_terms: the patterns miss a case of the strobe or decode")

    # MATCHES
    # Nets of the cone equal to the strobe and to seq_pending, in either polarity.
    def matches(target):
        found = []
        for net in sorted((net for net in values if net is not None), key=str):
            if values[net] == target:
                found.append((net, 0))
            elif values[net] == target ^ MASK:
                found.append((net, 1))
        return found

    strobe_nets = matches(strobe)
    pending_nets = matches(pending)
    if not strobe_nets or not pending_nets:
        sys.exit(f"status_terms: {len(strobe_nets)} strobe and {len(pending_nets)} seq_pending nets in the cone")

    # DECODE
    # The fewest nets of the multiplexer whose AND is the STATUS decode in every cycle with the strobe. A net
    # that is the decode alone serves; otherwise partial decodes are combined.
    wanted = status & strobe
    factors = []
    for net in sorted((net for net in values if net is not None), key=str):
        for parity in (0, 1):
            value = values[net] ^ (MASK if parity else 0)
            if value & wanted == wanted and value & strobe != strobe:
                factors.append((bin(value & strobe).count("1"), net, parity, value))
    factors.sort(key=lambda item: (item[0], str(item[1])))
    factors = factors[:args.factors]
    decodes = []
    for size in (1, 2, 3):
        for chosen in combinations(factors, size):
            value = strobe
            for item in chosen:
                value &= item[3]
            if value == wanted:
                decodes.append([(item[1], item[2]) for item in chosen])
        if decodes:
            break
    if not decodes:
        sys.exit("status_terms: no three nets of the multiplexer make the STATUS decode")

    # RECIPES
    # Each decode with each seq_pending net, made into one true-polarity net from the spare gates of one
    # cluster, with as few gates as possible. The AO22 then takes that net and the strobe.
    recipes = []
    for decode_nets in decodes:
        for pending_net in pending_nets:
            recipe = build([pending_net] + decode_nets, strobe_nets)
            if recipe is not None:
                recipes.append(recipe)
    if not recipes:
        sys.exit("status_terms: the spare gates of a cluster cannot make the term")
    recipes.sort(key=len)

    with open(args.out, "w") as out:
        out.write(f"set term_register {{{layout_name(register)}}}\n")
        out.write(f"set term_d_net {{{layout_name(d_net)}}}\n")
        out.write("set term_recipes {\n")
        for recipe in recipes[:args.recipes]:
            out.write("  {" + " ".join(tcl_op(op) for op in recipe) + "}\n")
        out.write("}\n")
    print(f"status_terms: {unescape(register)} ({register_master}), D {unescape(d_net)}, {len(order)} nets in "
          f"the read multiplexer's cone, {len(leaves)} leaves")
    for label, nets in (("strobe", strobe_nets), ("seq_pending", pending_nets)):
        shown = ", ".join(f"{unescape(net)}{' (inverted)' if parity else ''}" for net, parity in nets)
        print(f"status_terms: {label}: {shown}")
    for decode_nets in decodes[:5]:
        shown = " & ".join(f"{'~' if parity else ''}{unescape(net)}" for net, parity in decode_nets)
        print(f"status_terms: STATUS decode under the strobe: {shown}")
    print(f"status_terms: {len(recipes)} recipes, the first: " + " ".join(tcl_op(op) for op in recipes[0]))
    return 0


# Gates of a cluster that can make an AND of literals, with their count, and how each combines polarities:
# (polarity of both inputs, polarity of the output).
GATES = {"and": ((0, 0), 2, 0), "nand": ((0, 0), 2, 1), "nor": ((1, 1), 2, 0), "or": ((1, 1), 2, 1),
         "inv": ((None,), 1, None)}
BUDGET = {"and": 1, "nand": 2, "nor": 2, "or": 1, "inv": 2}


def build(literals, strobe_nets):
    """Fewest gates that AND the literals (net, polarity) into a true net, then the AO22 with the strobe."""
    start = [(frozenset([index]), parity, ("net", net)) for index, (net, parity) in enumerate(literals)]
    goal = frozenset(range(len(literals)))
    true_strobe = [net for net, parity in strobe_nets if parity == 0]
    best = None
    frontier = [(start, [], dict(BUDGET))]
    for _ in range(5):
        following = []
        for items, ops, budget in frontier:
            if len(items) == 1 and items[0][0] == goal and items[0][1] == 0:
                strobe_ops = []
                if true_strobe:
                    strobe_ref = ("net", true_strobe[0])
                elif budget["inv"] > 0:
                    strobe_ops = [("inv", [("net", strobe_nets[0][0])])]
                    strobe_ref = ("op", len(ops))
                else:
                    continue
                ao22 = ("ao22", [items[0][2], strobe_ref, ("d", None), ("d", None)])
                candidate = ops + strobe_ops + [ao22]
                if best is None or len(candidate) < len(best):
                    best = candidate
                continue
            for first in range(len(items)):
                if budget["inv"] > 0:
                    product, parity, ref = items[first]
                    rest = items[:first] + items[first + 1:]
                    step = dict(budget, inv=budget["inv"] - 1)
                    following.append((rest + [(product, 1 - parity, ("op", len(ops)))],
                                      ops + [("inv", [ref])], step))
                for second in range(first + 1, len(items)):
                    a, b = items[first], items[second]
                    for kind, (inputs, _, output) in GATES.items():
                        if kind == "inv" or budget[kind] == 0 or (a[1], b[1]) != inputs:
                            continue
                        rest = [item for index, item in enumerate(items) if index not in (first, second)]
                        step = dict(budget)
                        step[kind] -= 1
                        following.append((rest + [(a[0] | b[0], output, ("op", len(ops)))],
                                          ops + [(kind, [a[2], b[2]])], step))
        if best is not None:
            return best
        frontier = following
    return best


def tcl_op(op):
    kind, inputs = op
    words = []
    for source, value in inputs:
        words.append("d" if source == "d" else f"{{{source} {layout_name(value) if source == 'net' else value}}}")
    return "{" + kind + " " + " ".join(words) + "}"


if __name__ == "__main__":
    sys.exit(main())
