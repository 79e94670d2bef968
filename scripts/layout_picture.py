import struct
import sys
import zlib

import numpy as np
import odb

database_path, picture_path = sys.argv[1], sys.argv[2]
PIXEL_UM = 0.5

UNIT_COLOURS = [                     # instance prefix: colour of its cells
    ("u_back/u_interp", (214, 96, 77)),
    ("u_back/u_satd", (244, 165, 130)),
    ("u_back/u_cost", (178, 24, 43)),
    ("u_back", (253, 219, 199)),
    ("u_front/u_temporal", (67, 147, 195)),
    ("u_front/u_nbr_store", (146, 197, 222)),
    ("u_front", (33, 102, 172)),
    ("u_src_store", (90, 174, 97)),
    ("u_col_store", (166, 219, 160)),
    ("u_ring_node", (153, 112, 171)),
    ("u_settings", (153, 112, 171)),
]
OTHER = (150, 150, 150)
MACRO = (64, 64, 64)
OUTSIDE = (255, 255, 255)
CORE = (245, 245, 240)
PIN = (0, 0, 0)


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


db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron() * PIXEL_UM
die = block.getDieArea()
width = int(die.xMax() / scale) + 1
height = int(die.yMax() / scale) + 1


def pixels(box):
    return (int(box.xMin() / scale), int(box.yMin() / scale),
            max(int(box.xMax() / scale), int(box.xMin() / scale) + 1),
            max(int(box.yMax() / scale), int(box.yMin() / scale) + 1))


# OUTLINE
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:, :] = OUTSIDE
for row in block.getRows():
    x0, y0, x1, y1 = pixels(row.getBBox())
    image[y0:y1, x0:x1] = CORE

# CELLS AND MACROS
# Each pixel takes the colour of the unit with most cell area in it.
colours = [colour for _, colour in UNIT_COLOURS] + [OTHER]
coverage = np.zeros((len(colours), height, width), dtype=np.float32)
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or not inst.isPlaced():
        continue
    name = inst.getName()
    unit = next((index for index, (prefix, _) in enumerate(UNIT_COLOURS) if name.startswith(prefix)),
                len(colours) - 1)
    box = inst.getBBox()
    x, y = int(box.xMin() / scale), int(box.yMin() / scale)
    if 0 <= x < width and 0 <= y < height:
        coverage[unit, y, x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

occupied = coverage.sum(axis=0) > 0
winner = coverage.argmax(axis=0)
palette = np.array(colours, dtype=np.uint8)
image[occupied] = palette[winner[occupied]]

for inst in macros:
    x0, y0, x1, y1 = pixels(inst.getBBox())
    image[y0:y1, x0:x1] = MACRO

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x0, y0, x1, y1 = pixels(box)
            image[max(y0 - 1, 0):y1 + 1, max(x0 - 1, 0):x1 + 1] = PIN

write_png(picture_path, image[::-1].copy())
print(f"{picture_path}: {width} x {height} pixels, {len(macros)} macros")
