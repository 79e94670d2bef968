import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import fail, finish, load

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
STRAP_LAYERS = ["M5", "M6", "M7", "M8", "M9"]

config, odb_path = sys.argv[1], sys.argv[2]

# FLOW SETTINGS
settings = {}
for line in Path(config).read_text().splitlines():
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S*)", line)
    if match:
        settings[match.group(1)] = match.group(2)
for name, allowed in (("MIN_ROUTING_LAYER", ["M2"]), ("MAX_ROUTING_LAYER", ["M7"]),
                      ("MIN_CLK_ROUTING_LAYER", SIGNAL_LAYERS)):
    value = settings.get(name)
    print(f"{name} = {value}")
    if value not in allowed:
        fail(f"{name} is {value}, not one of {', '.join(allowed)}")

# PINS
db, block = load(odb_path)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            layer = shape.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != SUPPLY_PIN_LAYER:
                    fail(f"supply pin {bterm.getName()} on {layer}, not {SUPPLY_PIN_LAYER}")
            elif layer not in SIGNAL_LAYERS:
                fail(f"signal pin {bterm.getName()} on {layer}")

# SUPPLY GRID
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    pins = [shape.getTechLayer().getName() for bterm in net.getBTerms()
            for pin in bterm.getBPins() for shape in pin.getBoxes()]
    if SUPPLY_PIN_LAYER not in pins:
        fail(f"{net.getName()} has no block pin on {SUPPLY_PIN_LAYER}")
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            straps[(net.getName(), layer)] = straps.get((net.getName(), layer), 0) + 1
for net in ("VDD", "VSS"):
    for layer in STRAP_LAYERS:
        if not straps.get((net, layer)):
            fail(f"{net} has no straps on {layer}")
print("supply shapes: " + ", ".join(f"{net} {layer} {count}" for (net, layer), count in sorted(straps.items())))
# SIGNAL WIRES
import odb
used = {}
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer().getName()
            if layer not in used:
                used[layer] = net.getName()
for layer, net in sorted(used.items()):
    if layer not in SIGNAL_LAYERS:
        fail(f"signal net {net} is routed on {layer}")
if used:
    print("signal wiring on " + ", ".join(sorted(used)))
else:
    print("no signal wiring yet")
finish("routing layers")
