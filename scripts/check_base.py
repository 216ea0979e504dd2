#!/usr/bin/env python3
"""Placed instances and GDS base layers of a build against a release record."""

import argparse
import gzip
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_layers import is_base, layer_order, read_digests  # noqa: E402

RECORD_FILES = ("instances.txt.gz", "base_layers.txt", "summary.txt")


def fail(text):
    print(f"check_base: {text}")
    sys.exit(2)


def read_instances(path):
    opener = gzip.open if path.suffix == ".gz" else open
    header = []
    instances = {}
    try:
        with opener(path, "rt") as source:
            lines = source.readlines()
    except (OSError, EOFError) as error:
        raise ValueError(f"{path}: {error}")
    for line in lines:
        if line.startswith("#"):
            header.append(line.strip())
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}: cannot read line {line.strip()!r}")
        name, master, x, y, orient, status = fields
        if name in instances:
            raise ValueError(f"{path}: {name} is listed twice")
        instances[name] = (master, int(x), int(y), orient, status)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return header, instances


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--record", type=Path, required=True, help="folder of the release record")
parser.add_argument("--instances", type=Path, required=True, help="placed instances of the build")
parser.add_argument("--layers", type=Path, required=True, help="layer digests of the build's GDS")
arguments = parser.parse_args()

for name in RECORD_FILES:
    if not (arguments.record / name).is_file():
        fail(f"cannot read the record file {arguments.record / name}")
for path in (arguments.instances, arguments.layers):
    if not path.is_file():
        fail(f"cannot read {path}")
try:
    record_header, recorded = read_instances(arguments.record / "instances.txt.gz")
    header, current = read_instances(arguments.instances)
    record_gds, record_layers, record_base = read_digests(arguments.record / "base_layers.txt")
    gds, layers, base = read_digests(arguments.layers)
except (OSError, ValueError) as error:
    fail(str(error))

violations = 0


def violation(text):
    global violations
    print(f"VIOLATION: {text}")
    violations += 1


print(f"check_base: record {arguments.record}")

# Placed instances
print(f"instances: {len(recorded)} in the record, {len(current)} now")
if header != record_header:
    violation(f"the instance list's header is {header}, the record's {record_header}")
for name in sorted(recorded.keys() | current.keys()):
    before = recorded.get(name)
    after = current.get(name)
    if before == after:
        continue
    if after is None:
        violation(f"{name} ({before[0]}) removed, was at {before[1]} {before[2]} {before[3]} {before[4]}")
        continue
    if before is None:
        violation(f"{name} ({after[0]}) added at {after[1]} {after[2]} {after[3]} {after[4]}")
        continue
    changes = []
    if after[0] != before[0]:
        changes.append(f"master changed to {after[0]}")
    if after[1:3] != before[1:3]:
        changes.append(f"moved from {before[1]} {before[2]} to {after[1]} {after[2]}")
    if after[3] != before[3]:
        changes.append(f"re-oriented from {before[3]} to {after[3]}")
    if after[4] != before[4]:
        changes.append(f"status changed from {before[4]} to {after[4]}")
    violation(f"{name} ({before[0]}) " + ", ".join(changes))

# GDS base layers
base_keys = sorted((key for key in record_layers.keys() | layers.keys() if is_base(key)), key=layer_order)
print(f"base layers: {sum(key in record_layers for key in base_keys)} in the record, "
      f"{sum(key in layers for key in base_keys)} now")
print(f"base digest: {record_base} in the record, {base} now")
if gds != record_gds:
    violation(f"the GDS header is {gds}, the record's {record_gds}")
for key in base_keys:
    before = record_layers.get(key)
    after = layers.get(key)
    if before is None:
        violation(f"base layer {key} {after[0]} is new ({after[2]} shapes)")
    elif after is None:
        violation(f"base layer {key} {before[0]} is gone ({before[2]} shapes in the record)")
    elif after[1] != before[1]:
        violation(f"base layer {key} {before[0]} differs ({before[2]} shapes in the record, {after[2]} now)")

if violations:
    print(f"check_base: {violations} violations")
    sys.exit(1)
print("check_base: clean")
