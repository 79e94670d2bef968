import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import PHYSICAL_ONLY, is_standard_cell, macros_by_role

# Faults for the project's own layout checks. Each one damages a copy of a
# built database in place: python damage_layout.py ODB KIND
path, kind = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
cells = [inst for inst in block.getInsts()
         if is_standard_cell(inst) and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]

if kind == "thin-utilization":
    for inst in cells[::6]:
        odb.dbInst.destroy(inst)

elif kind == "slvt-heavy":
    for inst in cells[::2]:
        name = inst.getMaster().getName()
        if name.endswith("_L"):
            twin = db.findMaster(name[:-2] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)

elif kind == "pin-off-edge":
    bterm = block.findBTerm("ref_rsp0_data[0]")
    pin = bterm.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    x = block.getDieArea().xMin() + 20 * block.getDbUnitsPerMicron()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x, 0, x + 24, 240)
    pin.setPlacementStatus("FIRM")

elif kind == "turned-macro":
    inst = macros_by_role(block)["u_patch_buf01"]
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R90")
    inst.setPlacementStatus("FIRM")

elif kind == "cell-in-keepout":
    inst = macros_by_role(block)["u_patch_buf10"]
    box = inst.getBBox()
    victim = next(cell for cell in cells if cell.getMaster().getName().startswith("INV"))
    victim.setLocation(box.xMax() + 100, box.yMin() + 2700)

elif kind == "broken-chain":
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet())
    flop.findITerm("SI").disconnect()

else:
    sys.exit(f"unknown fault {kind}")

odb.write_db(db, path)
print(f"damage_layout: {kind} written to {path}")
