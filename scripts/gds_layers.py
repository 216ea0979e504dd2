"""ASAP7 GDS layers of the block, as metal and via layers or base layers."""

import hashlib

# Numbers from the platform's KLayout/asap7.lyp and the DEF layer map in
# KLayout/asap7.lyt. A layer's pin (251), label (2), net (3) and blockage (4)
# datatypes belong to the same group as its drawing.
#
# V0 is the cut from the local interconnect up to M1. It is a via mask, so a
# metal-only revision may change it, and it goes with the metals. The DEF
# has no V0, and every V0 shape is inside a library cell, so in this block V0
# only changes when a cell moves or changes, and base layers change with it.
# LIG and LISD, the local interconnect on gate and on source/drain, are made
# with the transistors and drawn only inside the library cells, so they are
# base layers. V9, the cut above M9, is not drawn in the block but counts
# with the vias.
METAL_VIA = {
    18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 29: "V0.LABEL",
    30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
    60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
    90: "M9", 95: "V9",
}

# 31 is not in the platform's maps. KLayout's DEF reader gives that number to
# the DEF placement blockages (the macro walls' keep-outs), because the
# flow's layer map leaves them out.
BASE = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut",
    11: "Active", 12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD",
    31: "PLACEMENT_BLK", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
    100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "DIEAREA",
}

PURPOSE = {0: "", 2: ".label", 3: ".net", 4: ".blockage", 251: ".pin"}

# References of cells without any shapes (the register-file macros, whose
# GDS the integrator merges), hashed by cell name and placement
ABSTRACT = "abstract"


def layer_name(layer, datatype):
    base = METAL_VIA.get(layer) or BASE.get(layer)
    if base is None:
        return "unlisted"
    return base + PURPOSE.get(datatype, f".{datatype}")


# A layer missing from both tables counts as base, so that it cannot change
# unseen
def is_base(key):
    if key == ABSTRACT:
        return True
    layer = int(key.split("/")[0])
    return layer not in METAL_VIA


def digest_of(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# Layers in number order, then the abstract references
def layer_order(key):
    if key == ABSTRACT:
        return (1 << 30, 0)
    return tuple(int(part) for part in key.split("/"))


def read_digests(path):
    """Layer digests of a file that gds_digest.py wrote: header, layers, base digest."""
    header = []
    layers = {}
    entries = []
    base = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                header.append(line.strip())
            elif fields[0] == "base" and len(fields) == 3:
                base = fields[1]
            elif len(fields) == 4:
                key, name, digest, count = fields
                layers[key] = (name, digest, int(count))
                if is_base(key):
                    entries.append(" ".join(fields))
            else:
                raise ValueError(f"{path}: cannot read line {line.strip()!r}")
    if base is None:
        raise ValueError(f"{path}: no base digest")
    # The base digest is over the base layers' lines, in file order
    if base != digest_of(entries):
        raise ValueError(f"{path}: the base digest does not match the base layers listed")
    return header, layers, base
