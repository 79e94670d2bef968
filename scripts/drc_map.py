import re
import struct
import sys
import zlib
from collections import Counter

import numpy as np
import odb

database_path, report_path, picture_path = sys.argv[1:4]
SQUARE_UM = 20.0
PIXEL_UM = 0.5

UNITS = [
    "u_back/u_interp", "u_back/u_satd", "u_back/u_cost", "u_back/u_patch_seq", "u_back",
    "u_front/u_temporal", "u_front/u_nbr_store", "u_front", "u_src_store", "u_col_store",
    "u_ring_node", "u_settings",
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                   + chunk(b"IEND", b""))


# MARKERS
# The router's report gives each violation as a type line, a source line
# and a box line with its layer.
markers = []
kind = None
box_line = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
with open(report_path) as report:
    for line in report:
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("bbox"):
            match = box_line.match(line)
            if not match or kind is None:
                sys.exit(f"drc_map: unparsed line in {report_path}: {line}")
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
        elif line and not line.startswith("srcs:") and not line.startswith("DRC") and not line.startswith("cons"):
            sys.exit(f"drc_map: unparsed line in {report_path}: {line}")
if not markers:
    sys.exit(f"drc_map: no violation read from {report_path}")

# CELLS
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
unit_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / unit_um / SQUARE_UM) + 1
rows = int(die.yMax() / unit_um / SQUARE_UM) + 1
cell_area = np.zeros((rows, columns))
row_area = np.zeros((rows, columns))
unit_cells = np.full((int(die.yMax() / unit_um) + 1, int(die.xMax() / unit_um) + 1), -1, dtype=np.int16)
macro_boxes = []

for row in block.getRows():
    box = row.getBBox()
    y = int(box.yMin() / unit_um / SQUARE_UM)
    x_start, x_end = box.xMin() / unit_um, box.xMax() / unit_um
    height = (box.yMax() - box.yMin()) / unit_um
    for column in range(int(x_start / SQUARE_UM), int(x_end / SQUARE_UM) + 1):
        left = max(x_start, column * SQUARE_UM)
        right = min(x_end, (column + 1) * SQUARE_UM)
        if right > left and column < columns:
            row_area[y, column] += (right - left) * height

for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macro_boxes.append(box)
        continue
    if not inst.isPlaced():
        continue
    x, y = box.xMin() / unit_um, box.yMin() / unit_um
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit_um ** 2
    cell_area[int(y / SQUARE_UM), int(x / SQUARE_UM)] += area
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = inst.getName()
    unit = next((index for index, prefix in enumerate(UNITS) if name.startswith(prefix)), len(UNITS))
    unit_cells[int(y), int(x)] = unit

# COUNTS
print(f"{report_path}: {len(markers)} violations")
print("by type and layer:")
for (kind, layer), count in Counter((kind, layer) for kind, layer, _, _ in markers).most_common(12):
    print(f"  {kind:<24} {layer:<4} {count:>7}")

names = UNITS + ["other"]
by_unit = Counter()
square_count = np.zeros((rows, columns), dtype=int)
for _, _, x, y in markers:
    square_count[min(int(y / SQUARE_UM), rows - 1), min(int(x / SQUARE_UM), columns - 1)] += 1
    xi, yi = int(x), int(y)
    window = unit_cells[max(yi - 1, 0):yi + 2, max(xi - 1, 0):xi + 2]
    found = window[window >= 0]
    by_unit[names[Counter(found.tolist()).most_common(1)[0][0]] if found.size else "no cell within 1 um"] += 1
print("by unit of the nearest cells:")
for name, count in by_unit.most_common():
    print(f"  {name:<24} {count:>7} {100 * count / len(markers):5.1f}%")

density = np.divide(cell_area, row_area, out=np.zeros_like(cell_area), where=row_area > 0)
print(f"{SQUARE_UM:.0f} um squares with most violations (x, y of the lower-left corner):")
order = np.argsort(square_count, axis=None)[::-1]
for index in order[:15]:
    y, x = np.unravel_index(index, square_count.shape)
    if square_count[y, x] == 0:
        break
    print(f"  ({x * SQUARE_UM:5.0f}, {y * SQUARE_UM:5.0f}) {square_count[y, x]:>6} violations, "
          f"cells {100 * density[y, x]:4.1f}% of the row area")
occupied = row_area > 0.25 * SQUARE_UM ** 2
if occupied.sum() > 2:
    correlation = np.corrcoef(density[occupied], square_count[occupied])[0, 1]
    print(f"correlation of violations with cell density over {occupied.sum()} squares: {correlation:.2f}")

# PICTURE
scale = unit_um * PIXEL_UM
width = int(die.xMax() / scale) + 1
height = int(die.yMax() / scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)
for row in block.getRows():
    box = row.getBBox()
    image[int(box.yMin() / scale):int(box.yMax() / scale) + 1, int(box.xMin() / scale):int(box.xMax() / scale) + 1] = 235
for box in macro_boxes:
    image[int(box.yMin() / scale):int(box.yMax() / scale), int(box.xMin() / scale):int(box.xMax() / scale)] = 120
for _, _, x, y in markers:
    px, py = int(x / PIXEL_UM), int(y / PIXEL_UM)
    image[max(py - 1, 0):py + 2, max(px - 1, 0):px + 2] = (200, 0, 0)
write_png(picture_path, image[::-1].copy())
print(f"{picture_path}: {width} x {height} pixels")
