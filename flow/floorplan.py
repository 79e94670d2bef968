import math
import sys
from pathlib import Path

import odb

synth_odb, plan_dir = sys.argv[1], Path(sys.argv[2])

TARGET_UTILIZATION = 0.53
MARGIN = 1.08                  # die edge to core edge, 4 rows and 20 sites
MACRO_GRID = 2.16              # common multiple of the row (0.27) and M4 track (0.048) pitches
SITE = 0.054
ROW = 0.27
PIN_LENGTH = 0.24
CORNER_KEEPOUT = 1.5           # pins from the ends of an edge

# keep-outs and channels of the first floorplan, in um
PATCH_CHANNEL = 32.4           # lane group between a patch buffer pair, 30 at least
NOTCH_CLEARANCE = 12.96        # patch buffers off the notch edges, 12 at least
STORE_CHANNEL = 16.2           # store logic between a source or neighbor pair
SOURCE_TO_PATCH = 10.8
NEIGHBOR_LIFT = 10.8           # south pin registers under the neighbor banks
WEST_PIN_SPAN = 66.0           # src and mvf pins on the south part of the west edge

TRACKS = {                     # layer: (offset, pitch, width), as the platform's make_tracks
    "M4": (0.012, 0.048, 0.024),
    "M5": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
    "M7": (0.016, 0.064, 0.032),
}

SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


def snap_down(value, grid, base=0.0):
    return base + math.floor((value - base) / grid + 1e-9) * grid


def snap_up(value, grid, base=0.0):
    return base + math.ceil((value - base) / grid - 1e-9) * grid


# READ THE DESIGN
db = odb.dbDatabase.create()
odb.read_db(db, synth_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def scan_master(master):
    name = master.getName()
    for plain, scan in SCAN_TWINS.items():
        if name.startswith(plain):
            drive = name[len(plain):].split("_")[0]
            twin = db.findMaster(f"{scan}{drive}_{name.split('_', 1)[1]}")
            if twin is None:
                fail(f"no scan twin for {name}")
            return twin
    return master


# Hierarchical synthesis keeps logic whose results nothing reads, and the
# floorplan stage removes it, so only cells that reach a port or a macro count.
live = set()
todo = [bterm.getNet() for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT" and bterm.getNet()]
todo += [iterm.getNet() for inst in block.getInsts() if inst.getMaster().isBlock()
         for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
seen_nets = set()
while todo:
    net = todo.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() or iterm.getInst().getName() in live:
            continue
        driver = iterm.getInst()
        live.add(driver.getName())
        todo += [pin.getNet() for pin in driver.getITerms() if pin.isInputSignal() and pin.getNet()]
dead = {inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getName() not in live}

cell_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif inst.getName() not in dead:
        cell_area += area_um2(scan_master(master))

MACRO_ROLES = [
    "u_src_buf0", "u_src_buf1", "u_col_win0", "u_col_win1", "u_nbr_bank0",
    "u_nbr_bank1", "u_patch_buf00", "u_patch_buf01", "u_patch_buf10", "u_patch_buf11",
]
by_role = {}
for role in MACRO_ROLES:
    found = [inst for inst in macros if role in inst.getName() and inst.getName().endswith("u_macro")]
    if len(found) != 1:
        fail(f"{role}: expected one macro u_macro inside it, found {len(found)}")
    by_role[role] = found[0]
if len(macros) != len(MACRO_ROLES):
    fail(f"expected {len(MACRO_ROLES)} macros, found {len(macros)}")

macro_size = {role: (inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu)
              for role, inst in by_role.items()}
macro_area = sum(w * h for w, h in macro_size.values())

tap = db.findMaster("TAPCELL_ASAP7_75t_L")
tap_area = area_um2(tap)

# SIZE THE OUTLINE
# The die is a 2:1 rectangle W x H without its north-east corner (W/3 by H/2).
# H steps by 1.62 um, so that H/2 is whole rows and W/3 whole sites.


def core_area(height):
    width = 2 * height
    return (width - 2 * MARGIN) * (height - 2 * MARGIN) - width * height / 6


def tap_estimate(height):
    # an end cap at both ends of every row piece, and about one tap per 80 um of row
    rows = (height - 2 * MARGIN) / ROW
    pieces = rows + sum(h for _, h in macro_size.values()) / ROW
    return (2 * pieces + core_area(height) / ROW / 80) * tap_area


def utilization(height):
    return (cell_area + macro_area + tap_estimate(height)) / core_area(height)


step = 1.62
best = None
for j in range(30, 400):
    height = step * j
    if core_area(height) <= 0:
        continue
    error = abs(utilization(height) - TARGET_UTILIZATION)
    if best is None or error < best[0]:
        best = (error, height)
height = best[1]
width = 2 * height
notch_x = 2 * width / 3
notch_y = height / 2

die_polygon = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
core_x0, core_y0 = MARGIN, MARGIN
core_x1, core_y1 = width - MARGIN, height - MARGIN
core_notch_x, core_notch_y = notch_x - MARGIN, notch_y - MARGIN
core_polygon = [(core_x0, core_y0), (core_x1, core_y0), (core_x1, core_notch_y),
                (core_notch_x, core_notch_y), (core_notch_x, core_y1), (core_x0, core_y1)]

print(f"floorplan: cells {cell_area:.0f} um2 with scan flops, {len(dead)} dead cells left out, macros {macro_area:.0f} um2, "
      f"taps about {tap_estimate(height):.0f} um2")
print(f"floorplan: die {width:.2f} x {height:.2f} um, notch {width / 3:.2f} x {notch_y:.2f} um, "
      f"core {core_area(height):.0f} um2, utilization {100 * utilization(height):.1f}%")

# PLACE THE MACROS
# Origins sit on whole rows and on M4 tracks, so that every macro pin meets a track.
# R0 has the pins on the west edge and MY on the east edge.
place = {}


def put(role, x, y, orientation):
    w, h = macro_size[role]
    x = snap_down(x, SITE, core_x0)
    y = snap_down(y, MACRO_GRID)
    place[role] = (x, y, orientation)


def top_flush(role):
    return core_y1 - macro_size[role][1]


col_w, col_h = macro_size["u_col_win0"]
put("u_col_win0", core_x0, top_flush("u_col_win0"), "MY")
put("u_col_win1", core_x0, place["u_col_win0"][1] - MACRO_GRID - col_h, "MY")

patch_w, patch_h = macro_size["u_patch_buf00"]
p01_x = core_notch_x - NOTCH_CLEARANCE - patch_w
put("u_patch_buf01", p01_x, top_flush("u_patch_buf01"), "R0")
put("u_patch_buf00", place["u_patch_buf01"][0] - PATCH_CHANNEL - patch_w, top_flush("u_patch_buf00"), "MY")

p11_x = snap_down(core_x1 - patch_w, SITE, core_x0)
p1_y = core_notch_y - NOTCH_CLEARANCE - patch_h
put("u_patch_buf11", p11_x, p1_y, "R0")
put("u_patch_buf10", p11_x - PATCH_CHANNEL - patch_w, p1_y, "MY")

src_w, src_h = macro_size["u_src_buf0"]
src1_x = place["u_patch_buf00"][0] - SOURCE_TO_PATCH - src_w
put("u_src_buf1", src1_x, top_flush("u_src_buf1"), "R0")
put("u_src_buf0", place["u_src_buf1"][0] - STORE_CHANNEL - src_w, top_flush("u_src_buf0"), "MY")

nbr_w, nbr_h = macro_size["u_nbr_bank0"]
nbr0_x = width / 2 - SOURCE_TO_PATCH - 2 * nbr_w - STORE_CHANNEL
nbr_y = snap_up(core_y0 + NEIGHBOR_LIFT, MACRO_GRID)
put("u_nbr_bank0", nbr0_x, nbr_y, "MY")
put("u_nbr_bank1", place["u_nbr_bank0"][0] + nbr_w + STORE_CHANNEL, nbr_y, "R0")


def box(role):
    x, y, _ = place[role]
    w, h = macro_size[role]
    return x, y, x + w, y + h


def inside_core(x0, y0, x1, y1):
    if x0 < core_x0 - 1e-6 or y0 < core_y0 - 1e-6 or x1 > core_x1 + 1e-6 or y1 > core_y1 + 1e-6:
        return False
    return not (x1 > core_notch_x + 1e-6 and y1 > core_notch_y + 1e-6)


for role in MACRO_ROLES:
    if not inside_core(*box(role)):
        fail(f"{role} at {box(role)} leaves the L-shaped core")
for index, first in enumerate(MACRO_ROLES):
    for second in MACRO_ROLES[index + 1:]:
        a, b = box(first), box(second)
        if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
            fail(f"{first} overlaps {second}")
if box("u_src_buf0")[0] < box("u_col_win0")[2] + STORE_CHANNEL:
    fail("no room for the collocated store between the windows and the source buffers")

with open(plan_dir / "macros.tcl", "w") as out:
    for role in MACRO_ROLES:
        x, y, orientation = place[role]
        out.write(f"place_macro -macro_name {{{by_role[role].getName()}}} "
                  f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n")
        print(f"floorplan: {role:14} {orientation:2} at ({x:7.3f}, {y:7.3f})")

# PLACE THE PINS
# Each edge gets its ports in bus order, evenly spread and snapped to the
# tracks of the layer that each pin takes in turn.


def bus_key(name):
    base, _, rest = name.partition("[")
    return base, int(rest.rstrip("]")) if rest else -1


ports = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")), key=bus_key)


def take(prefixes):
    chosen = [name for prefix in prefixes for name in ports if bus_key(name)[0].startswith(prefix)]
    for name in chosen:
        ports.remove(name)
    return chosen


notch_vertical = take(["ref_rsp0_valid", "ref_rsp0_ready", "ref_rsp0_data"])
notch_horizontal = take(["ref_req_valid", "ref_req_ready", "ref_req_data",
                         "ref_rsp1_valid", "ref_rsp1_ready", "ref_rsp1_data"])
west = take(["src_valid", "src_ready", "src_data", "mvf_valid", "mvf_ready", "mvf_data"])
south = take(["ring_clk", "ring_rst_n", "ring_in", "ring_out", "desc_", "nwb_",
              "rst_n", "clk", "scan_en", "scan_in", "scan_out", "dec_"])
south += ports
if not notch_vertical or not notch_horizontal or not west:
    fail("reference, source or motion ports are missing")

west_top = min(WEST_PIN_SPAN, box("u_col_win1")[1] - CORNER_KEEPOUT)
commands = []


def spread(names, layers, low, high, fixed, vertical_edge, inward):
    if not names:
        return
    gap = (high - low) / len(names)
    last = {}
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch, wire = TRACKS[layer]
        target = low + (index + 0.5) * gap
        along = snap_down(target, pitch, offset)
        if layer in last and along - last[layer] < 2 * pitch - 1e-9:
            fail(f"pins too dense on {layer} near {name}")
        last[layer] = along
        across = fixed + inward * PIN_LENGTH / 2
        if vertical_edge:
            location, size = (across, along), (PIN_LENGTH, wire)
        else:
            location, size = (along, across), (wire, PIN_LENGTH)
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                        f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                        f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")


spread(notch_vertical, ["M4", "M6"], notch_y + CORNER_KEEPOUT, height - CORNER_KEEPOUT, notch_x, True, -1)
spread(notch_horizontal, ["M5", "M7"], notch_x + CORNER_KEEPOUT, width - CORNER_KEEPOUT, notch_y, False, -1)
spread(west, ["M4"], CORNER_KEEPOUT, west_top, 0.0, True, 1)
spread(south, ["M5"], CORNER_KEEPOUT, width - CORNER_KEEPOUT, 0.0, False, 1)

with open(plan_dir / "pins.tcl", "w") as out:
    out.write("\n".join(commands) + "\n")
print(f"floorplan: pins {len(notch_vertical)} notch vertical (M4, M6), {len(notch_horizontal)} "
      f"notch horizontal (M5, M7), {len(west)} west (M4), {len(south)} south (M5)")

# FLOW SETTINGS
with open(plan_dir / "floorplan.mk", "w") as out:
    out.write("export DIE_AREA = " + " ".join(f"{x:.3f} {y:.3f}" for x, y in die_polygon) + "\n")
    out.write("export CORE_AREA = " + " ".join(f"{x:.3f} {y:.3f}" for x, y in core_polygon) + "\n")
    out.write(f"export FOOTPRINT_TCL = {(plan_dir / 'pins.tcl').resolve()}\n")
    out.write(f"export MACRO_PLACEMENT_TCL = {(plan_dir / 'macros.tcl').resolve()}\n")
