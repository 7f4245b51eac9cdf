import sys

import klayout.db as db

# One placement site of the ASAP7 rows.
SITE = 0.054

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if instance.cell.is_empty() or name.startswith(("FILLER", "TAP", "DECAP")):
        continue
    candidates.append((instance.dbbox().bottom, instance.dbbox().left, name, instance))
if not candidates:
    print("CASE: no logic cell in the top cell to move")
    sys.exit(1)

bottom, left, name, instance = min(candidates, key=lambda entry: entry[:3])
instance.transform(db.DTrans(SITE, 0))
print(f"CASE: {name} at ({left:.3f}, {bottom:.3f}) moved right by {SITE} um")
layout.write(out)
