# Top-level pin shapes must lie on drawn metal, or the top's wires can stop short of them

import sys

import klayout.db as db

# Metal layers of SG13G2 with their drawing and pin datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
bare = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing = db.Region(top.shapes(layout.layer(number, DRAWING)))
    bare_pins = db.Region(top.shapes(pin_layer)) - drawing
    for polygon in bare_pins.each():
        print(f"gds_pins: {name} pin shape at {polygon.bbox()} has no drawn metal", file=sys.stderr)
    bare += bare_pins.count()
if bare:
    sys.exit(f"gds_pins: {bare} pin shapes of {top.name} lack drawn metal")
print(f"gds_pins: every pin shape of {top.name} lies on drawn metal")
layout.write(output)
