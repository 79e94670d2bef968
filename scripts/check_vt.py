import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import PHYSICAL_ONLY, fail, finish, is_standard_cell, load

SLVT_LIMIT = 28.0              # percent of cells, for the SoC's leakage budget

db, block = load(sys.argv[1])
flavours = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not is_standard_cell(inst) or name.startswith(PHYSICAL_ONLY):
        continue
    flavour = name.rsplit("_", 1)[-1]
    if flavour not in flavours:
        fail(f"{inst.getName()} is a {name}, of no known threshold flavour")
        continue
    flavours[flavour] += 1

total = sum(flavours.values())
if total == 0:
    fail("no standard cells")
else:
    share = 100 * flavours["SL"] / total
    print(f"cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%)")
    if share > SLVT_LIMIT:
        fail(f"SLVT share {share:.1f}% is above {SLVT_LIMIT}%")
    if flavours["SRAM"]:
        fail(f"{flavours['SRAM']} cells of the SRAM flavour")

finish("threshold mix")
