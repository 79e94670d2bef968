import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import box, fail, finish, is_standard_cell, load, outline, polygon_area, polygon_points

TARGET = 53.0                  # starting utilization over the L-shaped core, percent
TOLERANCE = 1.0                # the outline steps by 1.62 um in height
FILL_PREFIXES = ("FILLER", "DECAP")  # the final stage's fill and decap cells


def measure(path):
    db, block = load(path)
    core = polygon_points(block, block.getCoreAreaPolygon())
    core_area = polygon_area(core)
    cells = taps = macros = fill = 0.0
    for inst in block.getInsts():
        x0, y0, x1, y1 = box(block, inst)
        area = (x1 - x0) * (y1 - y0)
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            macros += area
        elif name.startswith("TAPCELL"):
            taps += area
        elif name.startswith(FILL_PREFIXES):
            fill += area
        elif is_standard_cell(inst):
            cells += area
    # Fill and decap cells fill what is left of the rows, so they are
    # reported apart and left out of the utilization.
    percent = 100 * (cells + taps + macros) / core_area
    print(f"{Path(path).name}: core {core_area:.0f} um2, cells {cells:.0f}, taps {taps:.0f}, "
          f"macros {macros:.0f} um2, utilization {percent:.2f}% (fill and decap {fill:.0f} um2 apart)")
    return block, core, percent


floorplan_odb = sys.argv[1]
block, core, percent = measure(floorplan_odb)

die = outline(polygon_points(block, block.getDieAreaPolygon()))
if die is None:
    fail("the die is not an L-shaped polygon")
else:
    width, height = die["x1"] - die["x0"], die["y1"] - die["y0"]
    notch_width, notch_height = die["x1"] - die["notch_x"], die["y1"] - die["notch_y"]
    print(f"die {width:.2f} x {height:.2f} um, notch {notch_width:.2f} x {notch_height:.2f} um")
    if abs(width - 2 * height) > 0.01:
        fail(f"die is {width:.2f} x {height:.2f} um, not 2:1")
    if abs(notch_width - width / 3) > 0.01 or abs(notch_height - height / 2) > 0.01:
        fail(f"notch is {notch_width:.2f} x {notch_height:.2f} um, not W/3 x H/2")
if outline(core) is None:
    fail("the core is not an L-shaped polygon")

if abs(percent - TARGET) > TOLERANCE:
    fail(f"floorplan utilization {percent:.2f}% is not within {TOLERANCE} of {TARGET}%")

for later in sys.argv[2:]:
    measure(later)

finish("utilization")
