"""Print signoff's [power] sources: where chip M8 straps at a 40 um pitch cross the block's M7 straps.

Run as: openroad -python -exit scripts/power_sources.py build/pfr/2_2_pdn.odb
"""
import sys

import odb

PITCH_UM = 40.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = []
y = core.yMin() / dbu + PITCH_UM / 2
while y < core.yMax() / dbu:
    rows.append(round(y, 3))
    y += PITCH_UM

print("[power]")
print('mode = "func"')
for name in ("VDD", "VSS"):
    straps = set()
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M7":
                continue
            if box.getDY() > box.getDX():
                straps.add(round((box.xMin() + box.xMax()) / 2 / dbu, 3))
    points = [f'["M7", {x}, {y}]' for x in sorted(straps) for y in rows]
    print(f"sources.{name} = [")
    for start in range(0, len(points), 6):
        print("  " + ", ".join(points[start:start + 6]) + ",")
    print("]")
