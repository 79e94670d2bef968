import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import fail, finish, load, microns, outline, polygon_points

WEST_PIN_SPAN = 66.0           # src and mvf stay on the south part of the west edge

# port prefix: edge and layers, from the plan, section Pins
EDGES = [
    ("ref_rsp0_", "notch vertical", {"M4", "M6"}),
    ("ref_rsp1_", "notch horizontal", {"M5", "M7"}),
    ("ref_req_", "notch horizontal", {"M5", "M7"}),
    ("src_", "west", {"M4"}),
    ("mvf_", "west", {"M4"}),
    ("", "south", {"M5", "M7"}),
]

db, block = load(sys.argv[1])
die = outline(polygon_points(block, block.getDieAreaPolygon()))
if die is None:
    fail("the die is not an L-shaped polygon")
    finish("pin edges")


def edge_of(x0, y0, x1, y1):
    near = 0.001
    if abs(x0 - die["x0"]) < near:
        return "west"
    if abs(y0 - die["y0"]) < near:
        return "south"
    if abs(x1 - die["x1"]) < near:
        return "east"
    if abs(y1 - die["y1"]) < near:
        return "north"
    if abs(x1 - die["notch_x"]) < near and y0 >= die["notch_y"] - near:
        return "notch vertical"
    if abs(y1 - die["notch_y"]) < near and x0 >= die["notch_x"] - near:
        return "notch horizontal"
    return "inside"


counts = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    prefix, edge, layers = next(rule for rule in EDGES if name.startswith(rule[0]))
    pins = bterm.getBPins()
    if not pins:
        fail(f"{name} has no pin")
        continue
    for pin in pins:
        if pin.getPlacementStatus() not in ("PLACED", "FIXED", "LOCKED", "FIRM", "COVER"):
            fail(f"{name} is not placed")
        for shape in pin.getBoxes():
            x0, y0, x1, y1 = (microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            found = edge_of(x0, y0, x1, y1)
            layer = shape.getTechLayer().getName()
            if found != edge:
                fail(f"{name} is on the {found} edge, not the {edge} edge")
            elif layer not in layers:
                fail(f"{name} is on {layer}, not on {' or '.join(sorted(layers))}")
            elif edge == "west" and y1 > die["y0"] + WEST_PIN_SPAN:
                fail(f"{name} is {y1:.1f} um up the west edge, above {WEST_PIN_SPAN} um")
            counts[edge] = counts.get(edge, 0) + 1

print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
finish("pin edges")
