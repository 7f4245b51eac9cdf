import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# M3 drawing
shape = db.DBox(1.0, 1.0, 1.072, 2.0)
top.shapes(layout.layer(30, 0)).insert(shape)
print(f"CASE: M3 shape {shape} added to {top.name}")
layout.write(out)
