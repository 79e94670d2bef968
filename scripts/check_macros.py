import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import MACRO_ROLES, box, fail, finish, is_standard_cell, load, macros_by_role, outline, polygon_points

HALO = 1.08                    # rows are cut this far around each macro
PATCH_CHANNEL = 30.0           # lane group between the buffers of a hypothesis
NOTCH_CLEARANCE = 12.0         # pin registers between the patch buffers and the notch
FLUSH = 2.2                    # one macro grid step

db, block = load(sys.argv[1])
die = outline(polygon_points(block, block.getDieAreaPolygon()))
core = outline(polygon_points(block, block.getCoreAreaPolygon()))
if die is None or core is None:
    fail("die or core is not an L-shaped polygon")
    finish("macros")
macros = macros_by_role(block)
boxes = {role: box(block, inst) for role, inst in macros.items()}

# ORIENTATION AND STATUS
for role, inst in macros.items():
    orientation = inst.getOrient()
    pair, facing = MACRO_ROLES[role]
    if orientation not in ("R0", "MY"):
        fail(f"{role} is turned to {orientation}; only R0 and MY keep its pins on a side edge")
    elif orientation != facing:
        fail(f"{role} is {orientation}, so its pins face away from its logic ({facing} planned)")
    if inst.getPlacementStatus() not in ("FIXED", "LOCKED", "FIRM"):
        fail(f"{role} is not fixed")

# INSIDE THE L, APART FROM EACH OTHER
for role, (x0, y0, x1, y1) in boxes.items():
    inside = x0 >= core["x0"] - 1e-6 and y0 >= core["y0"] - 1e-6 and x1 <= core["x1"] + 1e-6 and y1 <= core["y1"] + 1e-6
    if not inside or (x1 > core["notch_x"] + 1e-6 and y1 > core["notch_y"] + 1e-6):
        fail(f"{role} at ({x0:.2f}, {y0:.2f}) is not inside the L-shaped core")
roles = sorted(boxes)
for index, first in enumerate(roles):
    for second in roles[index + 1:]:
        a, b = boxes[first], boxes[second]
        gap_x = max(b[0] - a[2], a[0] - b[2])
        gap_y = max(b[1] - a[3], a[1] - b[3])
        if max(gap_x, gap_y) < 2 * HALO - 1e-6:
            fail(f"{first} and {second} are {max(gap_x, gap_y):.2f} um apart, under twice the {HALO} um halo")

# PAIRS FACE EACH OTHER
for west, east in (("u_src_buf0", "u_src_buf1"), ("u_nbr_bank0", "u_nbr_bank1"),
                   ("u_patch_buf00", "u_patch_buf01"), ("u_patch_buf10", "u_patch_buf11")):
    if west in boxes and east in boxes and boxes[west][2] > boxes[east][0]:
        fail(f"{west} is not west of {east}, so their pins do not face each other")
for west, east in (("u_patch_buf00", "u_patch_buf01"), ("u_patch_buf10", "u_patch_buf11")):
    if west in boxes and east in boxes:
        channel = boxes[east][0] - boxes[west][2]
        print(f"lane channel {west[2:]}-{east[-2:]}: {channel:.2f} um")
        if channel < PATCH_CHANNEL:
            fail(f"lane channel between {west} and {east} is {channel:.2f} um, under {PATCH_CHANNEL}")

# NOTCH AND WEST EDGE CLEARANCES
if "u_patch_buf01" in boxes:
    clearance = die["notch_x"] - boxes["u_patch_buf01"][2]
    if clearance < NOTCH_CLEARANCE:
        fail(f"u_patch_buf01 is {clearance:.2f} um off the notch's vertical edge, under {NOTCH_CLEARANCE}")
for role in ("u_patch_buf10", "u_patch_buf11"):
    if role in boxes:
        clearance = die["notch_y"] - boxes[role][3]
        if clearance < NOTCH_CLEARANCE:
            fail(f"{role} is {clearance:.2f} um under the notch's horizontal edge, under {NOTCH_CLEARANCE}")
        if boxes[role][0] < core["notch_x"] - 2 * PATCH_CHANNEL:
            fail(f"{role} is not in the foot under the notch")
for role in ("u_col_win0", "u_col_win1"):
    if role in boxes:
        if boxes[role][0] - core["x0"] > 1e-6:
            fail(f"{role} is not flush with the west edge")
        if boxes[role][3] < core["y1"] - 2 * (boxes[role][3] - boxes[role][1]) - FLUSH:
            fail(f"{role} is not at the north end of the west edge")

# KEEP-OUTS
for inst in block.getInsts():
    if not is_standard_cell(inst) or not inst.isPlaced():
        continue
    x0, y0, x1, y1 = box(block, inst)
    for role, (mx0, my0, mx1, my1) in boxes.items():
        if x0 < mx1 + HALO - 1e-6 and mx0 - HALO + 1e-6 < x1 and y0 < my1 + HALO - 1e-6 and my0 - HALO + 1e-6 < y1:
            fail(f"{inst.getName()} lies in the {HALO} um keep-out of {role}")

for role in sorted(boxes):
    x0, y0, x1, y1 = boxes[role]
    print(f"{role:14} {macros[role].getOrient():2} ({x0:7.2f}, {y0:7.2f}) to ({x1:7.2f}, {y1:7.2f})")
finish("macros")
