# Two damaged copies of a GDS: one with a short M4 wire added, one with a logic cell moved by a site
# klayout -zz -rd gds=FILE -rd wire=FILE -rd moved=FILE -r scripts/mask_diff_fault.py
import os
import re
import sys

import pya

gds = globals().get("gds", "")
if not os.path.isfile(gds):
    print(f"mask_diff_fault: cannot read the GDS {gds or '(unset)'}")
    sys.exit(2)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.bbox()
center = box.center()

# Horizontal M4 wire of the layer's width (24 nm), 0.5 um long, at the die center
m4 = layout.layer(40, 0)
wire_box = pya.DBox(-0.25, -0.012, 0.25, 0.012).to_itype(layout.dbu).moved(center - pya.Point())
wire_shape = top.shapes(m4).insert(wire_box)
layout.write(globals()["wire"])
top.shapes(m4).erase(wire_shape)

# The logic cell nearest the die center, ties by position
logic = re.compile(r"_ASAP7_75t_(L|R|SL)$")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
nearest = None
for inst in top.each_inst():
    name = inst.cell.name
    if not logic.search(name) or physical.match(name):
        continue
    place = inst.bbox().center()
    distance = abs(place.x - center.x) + abs(place.y - center.y)
    key = (distance, inst.cplx_trans.disp.x, inst.cplx_trans.disp.y)
    if nearest is None or key < nearest[0]:
        nearest = (key, inst)
if nearest is None:
    print(f"mask_diff_fault: no logic cell in {top.name}")
    sys.exit(2)

# One placement site of the library is 54 nm wide
inst = nearest[1]
step = round(0.054 / layout.dbu)
before = inst.dcplx_trans.disp
inst.transform(pya.Trans(step, 0))
print(f"Fault: {inst.cell.name} reference at {before} um moved east by {step * layout.dbu:g} um, "
      f"M4 wire added at {center.to_dtype(layout.dbu)} um")
layout.write(globals()["moved"])
