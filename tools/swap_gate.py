"""Copy a netlist with the gate before one register's data pin changed into its complement."""
import re
import sys

# Cells of the same pins and the complement function
SWAPS = {
    "AND2": "NAND2x1", "AND3": "NAND3x1", "OR2": "NOR2x1", "OR3": "NOR3x1",
    "NAND2": "AND2x2", "NOR2": "OR2x2", "XOR2": "XNOR2x1", "XNOR2": "XOR2x1",
    "AO21": "AOI21x1", "AO22": "AOI22x1", "AO211": "AOI211x1", "AO221": "AOI221x1",
    "AO32": "AOI32xp33", "AO33": "AOI33xp33", "AO331": "AOI331xp33", "AO332": "AOI332xp33",
    "OA21": "OAI21x1", "OA22": "OAI22x1", "OA211": "OAI211xp5", "OA221": "OAI221xp5",
    "OA33": "OAI33xp33", "OA331": "OAI331xp33", "OA332": "OAI332xp33",
    "AOI21": "AO21x1", "AOI22": "AO22x1", "OAI21": "OA21x2", "OAI22": "OA22x2",
}
CELL = re.compile(r"^([A-Z]+[0-9]*)(x[0-9p]+)(_ASAP7_75t_[A-Z]+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

source, target, register = sys.argv[1:4]
text = open(source).read()

instances = {}
driver = {}
for match in INSTANCE.finditer(text):
    name = match.group(2).strip()
    pins = dict(PIN.findall(match.group(3)))
    instances[name] = (match, pins)
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            driver[pins[pin]] = name

flops = [name for name in instances if name.lstrip("\\").startswith(register + "$")]
if len(flops) != 1:
    sys.exit(f"swap_gate: {len(flops)} registers named {register} in {source}")

# Walk back over buffers, inverters and cells without a swap
net = instances[flops[0]][1]["D"]
for _ in range(8):
    gate = driver.get(net)
    if gate is None:
        sys.exit(f"swap_gate: no gate drives {net}")
    match, pins = instances[gate]
    cell = CELL.match(match.group(1))
    if cell and cell.group(1) in SWAPS:
        break
    net = pins.get("A", pins.get("A1"))
else:
    sys.exit(f"swap_gate: no gate with a swap before {register}")

old_cell = match.group(1)
new_cell = SWAPS[cell.group(1)] + cell.group(3)
text = text[:match.start(1)] + new_cell + text[match.end(1):]
open(target, "w").write(text)
print(f"swap_gate: {gate} before {register} was {old_cell}, is now {new_cell}")
