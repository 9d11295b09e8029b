#!/usr/bin/env python3
"""Scan chain tracer for the shift simulation"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H", "rd_out"}
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
MAX_PASS_DEPTH = 16


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def fail(text):
    print(f"scan_shift: {text}")
    sys.exit(1)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            statements = " ".join(body.split()).split(";")
            module = Module(statements[0].split("(")[0].strip())
            for statement in statements[1:]:
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                if tokens[0] in ("input", "output", "inout"):
                    width = None
                    names = tokens[1:]
                    if names and names[0] == "[":
                        width = (int(names[1]), int(names[3]))
                        names = names[5:]
                    for name in names:
                        if name != ",":
                            module.ports[name] = (tokens[0], width)
                elif tokens[0] in ("wire", "assign", "supply0", "supply1"):
                    if tokens[0] == "assign":
                        fail(f"{module.name} has an assign statement, which the tracer does not follow")
                elif len(tokens) > 2 and tokens[2] == "(":
                    module.instances.append((tokens[0], tokens[1], connections(tokens[3:-1])))
            modules[module.name] = module
    return modules


def connections(tokens):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth = 0
        start = index + 2
        index = start
        while True:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = bits(tokens[start + 1:index])
        index += 1
    return pins


def bits(tokens):
    """Net bits of a connection, most significant first"""
    found = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            found.append(f"{token}[{tokens[index + 2]}]")
            index += 4
        else:
            found.append(token)
            index += 1
    return found


class Netlist:
    def __init__(self, module, modules, chains_of):
        self.module = module
        self.modules = modules
        self.chains_of = chains_of
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    if pin not in child.ports:
                        fail(f"{name} connects {pin}, which {cell} does not have")
                    direction, width = child.ports[pin]
                    if width is None:
                        names = [pin]
                    else:
                        msb, lsb = width
                        step = -1 if msb >= lsb else 1
                        names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                    if len(names) != len(nets):
                        fail(f"{name}.{pin} connects {len(nets)} bits to a port of {len(names)}")
                else:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                    names = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                for port_bit, net in zip(names, nets):
                    if direction == "output":
                        self.outputs[(name, port_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((cell, name, port_bit))

    def stages(self, net, depth=0):
        """Next chain elements reached from a net through buffers and inverters: (kind, item, inversions)"""
        found = []
        if net == self.end_net:
            found.append(("end", net, 0))
        for cell, name, pin in self.loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, 0))
            elif cell in self.chains_of and pin.startswith("scan_in["):
                found.append(("block", (cell, name, int(pin[8:-1])), 0))
            elif PASS_CELLS.match(cell) and depth < MAX_PASS_DEPTH:
                following = self.outputs.get((name, "Y"))
                if following is None:
                    continue
                inverting = 1 if cell.startswith(("INV", "CKINV")) else 0
                for kind, item, inversions in self.stages(following, depth + 1):
                    found.append((kind, item, inversions + inverting))
        return found

    def trace(self, index):
        self.end_net = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        visited = set()
        while True:
            found = self.stages(net)
            if len(found) != 1:
                fail(f"{self.module.name} chain {index}: {len(found)} ways on from net {net} after {length} flip-flops")
            kind, item, extra = found[0]
            inversions += extra
            if kind == "end":
                return length, inversions % 2
            if kind == "flop":
                if item in visited:
                    fail(f"{self.module.name} chain {index} loops at {item}")
                visited.add(item)
                length += 1
                inversions += 1
                net = self.outputs.get((item, "QN"))
            else:
                cell, name, bit = item
                block_length, block_inverted = self.chains_of[cell][bit]
                length += block_length
                inversions += block_inverted
                net = self.outputs.get((name, f"scan_out[{bit}]"))
            if net is None:
                fail(f"{self.module.name} chain {index}: no output net after {length} flip-flops")


def scan_flops(module, modules, cache):
    if module.name in cache:
        return cache[module.name]
    count = 0
    for cell, _, _ in module.instances:
        if cell.startswith("SDF"):
            count += 1
        elif cell in modules:
            count += scan_flops(modules[cell], modules, cache)
    cache[module.name] = count
    return count


def chains(module, modules, cache):
    if module.name in cache:
        return cache[module.name]
    below = {}
    for cell, _, _ in module.instances:
        if cell in modules and cell not in below:
            below[cell] = chains(modules[cell], modules, cache)
    netlist = Netlist(module, modules, below)
    if module.ports.get("scan_in", (None, None))[1] is None:
        fail(f"{module.name} has no scan_in bus")
    msb, lsb = module.ports["scan_in"][1]
    result = [netlist.trace(index) for index in range(min(msb, lsb), max(msb, lsb) + 1)]
    cache[module.name] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reg-chains", default="", help="chains that shift on clk_reg, comma separated")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    found = chains(top, modules, {})
    total = scan_flops(top, modules, {})
    reg_chains = {int(item) for item in args.reg_chains.split(",") if item}

    print(f"scan_shift: {args.top}, {len(found)} chains traced")
    print(f"{'chain':>5} {'length':>7} {'polarity':>9} {'clock':>8}")
    faults = []
    for index, (length, inverted) in enumerate(found):
        clock = "clk_reg" if index in reg_chains else "clk"
        print(f"{index:>5} {length:>7} {'inverted' if inverted else 'true':>9} {clock:>8}")
        if length == 0:
            faults.append(f"chain {index} holds no flip-flop")
        if inverted != length % 2:
            faults.append(f"chain {index} has {length} flip-flops but returns its input {'inverted' if inverted else 'true'}")
    held = sum(length for length, _ in found)
    print(f"scan_shift: the chains hold {held} of {total} scan flip-flops")
    if held != total:
        faults.append(f"{total - held} scan flip-flops are on no chain")
    if faults:
        fail("; ".join(faults))

    with open(args.out, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift/chains.py from {' '.join(args.netlists)}\n")
        handle.write(f"localparam int CHAINS = {len(found)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in found) + "};\n")
        handle.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(inverted) for _, inverted in found) + "};\n")
        handle.write("localparam bit ON_CLK_REG [CHAINS] = '{"
                     + ", ".join("1" if index in reg_chains else "0" for index in range(len(found))) + "};\n")


if __name__ == "__main__":
    main()
