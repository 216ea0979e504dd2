#!/usr/bin/env python3
"""Simulation library of the ASAP7 cells that a netlist or an RTL run uses."""

import argparse
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.M | re.S)
FLOP_OUTPUT = re.compile(r"\bbuf\s*\(\s*(QN?)\s*,")
# The ORFS stand-ins for Verilator would shadow the library's own flops
SKIPPED_FILES = {"dff.v"}


def read_models(folder):
    modules = {}
    primitives = {}
    files = sorted(Path(folder).glob("*.v"))
    if not files:
        sys.exit(f"scan_shift_cells: no cell models in {folder}")
    for path in files:
        if path.name in SKIPPED_FILES:
            continue
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))
    return modules, primitives


def functional(text):
    """Model without its specify block and the gates that only feed it."""
    head, found, rest = text.partition("// Timing")
    if not found:
        return text
    end = rest.find("endspecify")
    if end < 0:
        sys.exit("scan_shift_cells: timing section without a specify block")
    text = head + rest[end + len("endspecify"):]
    # Timing checks are off, so the delayed copies of the inputs are the
    # inputs themselves
    ports = set(re.search(r"module\s+\w+\s*\(([^)]*)\)", text).group(1).replace(" ", "").split(","))

    def declaration(match):
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if not (name.startswith("delayed_") and name[8:] in ports)]
        return match.group(1) + ", ".join(kept) + ";" if kept else ""

    text = re.sub(r"^(\s*wire\s+)([^;]+);", declaration, text, flags=re.M)
    return re.sub(r"\bdelayed_", "", text)


def netlist_cells(path):
    text = Path(path).read_text()
    known = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master = match.group(1)
        if SUFFIX.match(master):
            known.add(master)
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="platform stdcell Verilog folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--flop-delay", default="", help="delay on flop outputs, in ns")
    parser.add_argument("--stubs", help="also write blackbox stubs of the cells for yosys")
    args = parser.parse_args()

    modules, primitives = read_models(args.models)
    wanted = set(args.cell)
    for netlist in args.netlist:
        wanted |= netlist_cells(netlist)
    if not wanted:
        sys.exit("scan_shift_cells: no ASAP7 cell to model")

    body = []
    stubs = []
    missing = []
    for cell in sorted(wanted):
        match = SUFFIX.match(cell)
        source = modules.get(f"{match.group('base')}_ASAP7_75t_R") if match else None
        if source is None:
            missing.append(cell)
            continue
        text = re.sub(r"^(\s*module\s+)\w+", lambda m: m.group(1) + cell, functional(source), count=1)
        # With a zero-delay clock tree a flop's new value can race into a flop
        # on a later clock buffer, so the flop outputs get a small delay.
        if args.flop_delay and re.match(r"(DFF|SDF)", cell):
            text = FLOP_OUTPUT.sub(lambda m: f"buf #({args.flop_delay}) ({m.group(1)},", text)
        body.append(f"`celldefine\n{text}\n`endcelldefine\n")
        header = re.search(r"module\s+\w+\s*\([^)]*\)\s*;", text).group(0)
        ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
        stubs.append("(* blackbox *)\n" + "\n".join([header] + ports + ["endmodule\n"]))
    if missing:
        sys.exit("scan_shift_cells: no model for " + ", ".join(missing))

    used = set()
    for text in body:
        used |= set(re.findall(r"^\s*(altos_\w+)\s", text, re.M))
    udps = [primitives[name] for name in sorted(used)]

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in udps + body:
            out.write(text + "\n")
    if args.stubs:
        Path(args.stubs).write_text("\n".join(stubs))
    print(f"scan_shift_cells: {len(body)} cells and {len(udps)} primitives in {args.out}")


if __name__ == "__main__":
    main()
