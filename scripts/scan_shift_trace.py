#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_cells import SUFFIX, read_models  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, text, directions):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.directions = directions
        self.parse(text)

    def parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                width = 1
                names = tokens[position + 1:end]
                if names and names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name != "," and token != "wire":
                        self.ports[name_of(name)] = (token, width)
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equals = tokens.index("=", position)
                left = self.signal(tokens[position + 1:equals])
                right = self.signal(tokens[equals + 1:end])
                self.alias[left] = right
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                position = self.instance(tokens, position)
        if modules != 1:
            sys.exit(f"scan_shift_trace: expected one flat module, found {modules}")

    @staticmethod
    def signal(tokens):
        if len(tokens) == 1:
            return name_of(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{name_of(tokens[0])}[{tokens[2]}]"
        # Buses and concatenations are kept as text, the trace never follows them
        return " ".join(tokens)

    def instance(self, tokens, position):
        master = tokens[position]
        name = name_of(tokens[position + 1])
        if tokens[position + 2] != "(":
            sys.exit(f"scan_shift_trace: cannot parse the statement at '{master} {tokens[position + 1]}'")
        pins = {}
        depth = 0
        index = position + 3
        while True:
            token = tokens[index]
            if token == "." and depth == 0:
                pin = tokens[index + 1]
                start = index + 3
                level = 1
                index = start
                while level:
                    if tokens[index] == "(":
                        level += 1
                    elif tokens[index] == ")":
                        level -= 1
                    index += 1
                pins[pin] = self.signal(tokens[start:index - 1])
                continue
            if token == ")":
                break
            index += 1
        if tokens[index + 1] != ";":
            sys.exit(f"scan_shift_trace: cannot parse the instance {name}")
        self.instances[name] = (master, pins)
        return index + 2

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def build_drivers(self):
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.directions.get(master)
            for pin, net in pins.items():
                if outputs is not None and pin in outputs:
                    self.drivers[self.resolve(net)] = (name, pin)


def cell_outputs(models):
    outputs = {}
    for name, text in models.items():
        declared = set()
        for match in re.finditer(r"^\s*output\s+([^;]+);", text, re.M):
            declared |= {part.strip() for part in match.group(1).split(",")}
        outputs[name] = declared
    return outputs


def directions_for(masters, outputs):
    table = {}
    for master in masters:
        match = SUFFIX.match(master)
        if match:
            model = outputs.get(f"{match.group('base')}_ASAP7_75t_R")
            if model is not None:
                table[master] = model
    # The register-file macro drives only its read data
    table["fakeregfile_128x64"] = {"rdata_out"}
    return table


def trace(netlist, chain):
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return flops, inverters, "a loop"
        seen.add(net)
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            start = int(match.group(1))
            return flops, inverters, "" if start == chain else f"scan_in[{start}]"
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", net):
            return flops, inverters, f"constant {net}"
        if net not in netlist.drivers:
            return flops, inverters, f"undriven net {net}"
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = netlist.resolve(pins.get("SI", ""))
        elif REPEATER.match(master):
            inverters += 1 if INVERTER.match(master) else 0
            net = netlist.resolve(pins.get("A", ""))
        else:
            return flops, inverters, f"{master} {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="platform stdcell Verilog folder")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--break-chain", type=int, help="write a copy with this chain cut")
    parser.add_argument("--broken", help="file for the cut copy")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        sys.exit(f"scan_shift_trace: no netlist {path}")
    text = path.read_text()
    models, _ = read_models(args.models)
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    netlist = Netlist(text, directions_for(masters, cell_outputs(models)))
    netlist.build_drivers()
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, ("", 0))[1] != args.chains:
            sys.exit(f"scan_shift_trace: {port} is not {args.chains} bits wide")

    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    on_chains = set()
    rows = []
    for chain in range(args.chains):
        flops, inverters, stop = trace(netlist, chain)
        on_chains |= set(flops)
        rows.append((chain, flops, inverters, stop))
        where = "reaches scan_in" if not stop else f"stops at {stop}"
        print(f"scan_shift_trace: chain {chain:2d}: {len(flops):5d} flops, {inverters} inverters, {where}")
    unchained = len(scan_flops - on_chains)
    print(f"scan_shift_trace: {len(on_chains)} of {len(scan_flops)} scan flops on the chains")

    # One line a chain: chain, flops, inverters, 1 if traced to its own scan_in
    with open(args.table, "w") as table:
        for chain, flops, inverters, stop in rows:
            table.write(f"{chain} {len(flops)} {inverters} {0 if stop else 1}\n")
        table.write(f"-1 {unchained} 0 0\n")

    if args.break_chain is not None:
        flops = rows[args.break_chain][1]
        if len(flops) < 2:
            sys.exit(f"scan_shift_trace: chain {args.break_chain} is too short to cut")
        # Flops are listed from scan_out back, so this one sits mid-chain
        victim = flops[len(flops) // 2]
        written = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim + " "
        start = text.find(f" {written}")
        pin = text.find(".SI(", start) if start >= 0 else -1
        close = text.find(")", pin)
        if start < 0 or pin < 0 or text.find(";", start) < pin:
            sys.exit(f"scan_shift_trace: SI of {victim} not found")
        broken = text[:pin] + ".SI(1'b0" + text[close:]
        Path(args.broken).write_text(broken)
        print(f"scan_shift_trace: chain {args.break_chain} cut at {victim}, SI tied low, in {args.broken}")


if __name__ == "__main__":
    main()
