# Digest of every layer of a GDS as placed, and of its base layers together
# klayout -zz -rd gds=FILE -rd out=FILE -r scripts/gds_digest.py
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_layers import ABSTRACT, digest_of, is_base, layer_name  # noqa: E402


def fail(text):
    print(f"gds_digest: {text}")
    sys.exit(2)


gds = globals().get("gds", "")
out = globals().get("out", "")
if not os.path.isfile(gds):
    fail(f"cannot read the GDS {gds or '(unset)'}")
if not out:
    fail("out is not set")

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]


# Every shape as a polygon, so that a box and the same rectangle written as a
# boundary hash alike. Properties (net names) are left out.
def shape_key(shape):
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans}"
    if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return str(shape.polygon)
    return f"{shape.type()} {shape}"


# Layers that hold shapes anywhere, in number order, then the abstract references
layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
        layers.append((info.layer, info.datatype, index))
layers.sort()
keys = [f"{layer}/{datatype}" for layer, datatype, _ in layers] + [ABSTRACT]
indexes = [index for _, _, index in layers] + [None]

# Each cell definition once, children first. A reference enters its parent's
# digest as the child's digest of that layer with the transformation, arrays
# expanded. Two layouts of the same hierarchy get equal digests of a layer
# exactly when that layer, flattened, is the same. Cell names do not enter.
digests = {}
for cell_index in layout.each_cell_bottom_up():
    cell = layout.cell(cell_index)
    placements = {}
    for inst in cell.each_inst():
        if inst.is_regular_array():
            transforms = [str(t) for t in inst.cell_inst.each_cplx_trans()]
        else:
            transforms = [str(inst.cplx_trans)]
        placements.setdefault(inst.cell_index, []).extend(transforms)
    for key, index in zip(keys, indexes):
        if index is None:
            own = [f"cell {cell.name}"] if cell.is_empty() else []
        else:
            own = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        count = len(own)
        refs = []
        for child, transforms in placements.items():
            found = digests.get((child, key))
            if found is None:
                continue
            refs.extend(f"{found[0]} {transform}" for transform in transforms)
            count += found[1] * len(transforms)
        if own or refs:
            digests[(cell_index, key)] = (digest_of(own + ["refs"] + sorted(refs)), count)

lines = [f"# top {top.name} dbu {layout.dbu:g}"]
base = []
for key in keys:
    found = digests.get((top.cell_index(), key))
    if found is None:
        continue
    if key == ABSTRACT:
        name = "empty_cell_refs"
    else:
        name = layer_name(*(int(part) for part in key.split("/")))
    entry = f"{key} {name} {found[0]} {found[1]}"
    lines.append(entry)
    if is_base(key):
        base.append(entry)
lines.append(f"base {digest_of(base)} {len(base)}")

with open(out, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"gds_digest: {len(lines) - 2} layers of {top.name}, {len(base)} of them base")
