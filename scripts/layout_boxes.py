# Layout boxes for the picture

import json
import sys

import odb

odb_path, json_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
to_um = 1.0 / block.getDbUnitsPerMicron()

def box(shape):
    return [shape.xMin() * to_um, shape.yMin() * to_um, shape.xMax() * to_um, shape.yMax() * to_um]

# Collect cells by unit, macros, straps and pins
units = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(box(inst.getBBox()))
        continue
    if master.isFiller() or "TAPCELL" in master.getName() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    name = inst.getName()
    unit = name.split(".")[0].split("/")[0] if name.startswith("u_") else "other"
    units.setdefault(unit, []).append(box(inst.getBBox()))
straps = []
for net in block.getNets():
    if not net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() in ("M6", "M7"):
                straps.append(box(shape))
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            pins.append(box(shape))
json.dump({"die": box(block.getDieArea()), "units": units, "macros": macros,
           "straps": straps, "pins": pins}, open(json_path, "w"))
print(f"layout_boxes: {sum(len(v) for v in units.values())} cells in {len(units)} units, "
      f"{len(macros)} macros, {len(straps)} straps, {len(pins)} pin shapes")
