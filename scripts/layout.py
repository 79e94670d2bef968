import sys

import odb

MACRO_ROLES = {                # instance tag: (pair, orientation that faces its logic)
    "u_col_win0": ("west windows", "MY"),
    "u_col_win1": ("west windows", "MY"),
    "u_src_buf0": ("source pair", "MY"),
    "u_src_buf1": ("source pair", "R0"),
    "u_nbr_bank0": ("neighbor pair", "MY"),
    "u_nbr_bank1": ("neighbor pair", "R0"),
    "u_patch_buf00": ("hypothesis 0 pair", "MY"),
    "u_patch_buf01": ("hypothesis 0 pair", "R0"),
    "u_patch_buf10": ("hypothesis 1 pair", "MY"),
    "u_patch_buf11": ("hypothesis 1 pair", "R0"),
}

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish(name):
    if failures:
        print(f"{name}: {len(failures)} failure(s)")
        sys.exit(1)
    print(f"{name}: pass")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def polygon_points(block, polygon):
    """Corners of a polygon, without repeated or collinear points."""
    points = []
    for point in polygon.getPoints():
        xy = (microns(block, point.getX()), microns(block, point.getY()))
        if not points or xy != points[-1]:
            points.append(xy)
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    corners = []
    for index, (x, y) in enumerate(points):
        (px, py), (nx, ny) = points[index - 1], points[(index + 1) % len(points)]
        if (x - px) * (ny - y) - (y - py) * (nx - x) != 0:
            corners.append((x, y))
    return corners


def polygon_area(points):
    twice = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        twice += x0 * y1 - x1 * y0
    return abs(twice) / 2


def outline(points):
    """The L's width, height and the notch's inner corner, from a six-point polygon."""
    xs = sorted({round(x, 4) for x, _ in points})
    ys = sorted({round(y, 4) for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    corners = {(round(x, 4), round(y, 4)) for x, y in points}
    if (x1, y1) in corners or (notch_x, notch_y) not in corners:
        return None
    return {"x0": x0, "y0": y0, "x1": x1, "y1": y1, "notch_x": notch_x, "notch_y": notch_y}


def macros_by_role(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        roles = [role for role in MACRO_ROLES if role in inst.getName()]
        if len(roles) == 1:
            found.setdefault(roles[0], []).append(inst)
        else:
            fail(f"macro {inst.getName()} belongs to no planned SRAM")
    for role in MACRO_ROLES:
        if len(found.get(role, [])) != 1:
            fail(f"{role}: expected one macro, found {len(found.get(role, []))}")
    return {role: insts[0] for role, insts in found.items() if len(insts) == 1}


def box(block, inst):
    rect = inst.getBBox()
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW",
                                                          "CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
