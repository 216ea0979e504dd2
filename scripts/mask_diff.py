#!/usr/bin/env python3
"""GDS layers that differ between two layer digests, with a violation for each base layer among them."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_layers import is_base, layer_order, read_digests  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("old", type=Path, help="layer digests of the old GDS")
parser.add_argument("new", type=Path, help="layer digests of the new GDS")
parser.add_argument("--files", nargs=2, default=("(unnamed)", "(unnamed)"), help="the two GDS files, for the report")
arguments = parser.parse_args()

try:
    old_header, old, old_base = read_digests(arguments.old)
    new_header, new, new_base = read_digests(arguments.new)
except (OSError, EOFError, ValueError) as error:
    print(f"mask_diff: {error}")
    sys.exit(2)

print(f"mask_diff: old {arguments.files[0]}, new {arguments.files[1]}")

violations = 0


def violation(text):
    global violations
    print(f"VIOLATION: {text}")
    violations += 1


if old_header != new_header:
    violation(f"the GDS headers differ: {old_header} and {new_header}")

alike = 0
metal = 0
base = 0
for key in sorted(old.keys() | new.keys(), key=layer_order):
    before = old.get(key)
    after = new.get(key)
    if before is not None and after is not None and before[1] == after[1]:
        alike += 1
        continue
    name = (before or after)[0]
    if before is None:
        change = f"is new ({after[2]} shapes)"
    elif after is None:
        change = f"is gone ({before[2]} shapes in old)"
    else:
        change = f"differs ({before[2]} shapes in old, {after[2]} in new)"
    if is_base(key):
        base += 1
        violation(f"base layer {key} {name} {change}")
    else:
        metal += 1
        print(f"metal/via layer {key} {name} {change}")

print(f"layers alike: {alike}, metal/via layers that differ: {metal}, base layers that differ: {base}")
print(f"base digest: {old_base} in old, {new_base} in new")
if violations:
    print(f"mask_diff: {violations} violations")
    sys.exit(1)
print("mask_diff: clean")
