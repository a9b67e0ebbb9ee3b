#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chain trace and shift testbench of a netlist
# -----------------------------------------------------------------------------

import argparse
import random
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam", "`timescale"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
RANGE = re.compile(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", re.S)


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def clean_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top_level(text, separator=","):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.aliases = []
        self.instances = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(clean_name(match.group(1)))
            statements = split_top_level(match.group(2), ";")
            header = statements[0]
            module.ports = [clean_name(port) for port in split_top_level(header.strip()[1:-1])] if header.strip().startswith("(") else []
            for statement in statements[1:]:
                read_statement(module, statement, path)
            modules[module.name] = module
    if not modules:
        fail("no module in the netlists given")
    return modules


def read_statement(module, statement, path):
    words = statement.split(None, 1)
    keyword = words[0]
    rest = words[1] if len(words) > 1 else ""
    if keyword in ("input", "output", "inout"):
        width = None
        declared = RANGE.match(rest.strip())
        if declared:
            width = (int(declared.group(1)), int(declared.group(2)))
            rest = declared.group(3)
        for name in split_top_level(rest):
            name = clean_name(name)
            module.directions[name] = keyword
            if width:
                module.widths[name] = width
        return
    if keyword in KEYWORDS:
        declared = RANGE.match(rest.strip())
        if declared and keyword == "wire":
            for name in split_top_level(declared.group(3)):
                module.widths[clean_name(name)] = (int(declared.group(1)), int(declared.group(2)))
        return
    if keyword == "assign":
        left, right = rest.split("=", 1)
        module.aliases.append((left.strip(), right.strip()))
        return
    instance = re.match(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement.strip(), re.S)
    if not instance:
        fail(f"{path}: module {module.name}: statement not understood: {' '.join(statement.split())[:80]}")
    connections = {}
    for item in split_top_level(instance.group(3)):
        pin = re.match(r"^\.(\\\S+|\w+)\s*\((.*)\)$", item, re.S)
        if not pin:
            fail(f"{path}: connection not understood: {item[:60]}")
        connections[clean_name(pin.group(1))] = pin.group(2).strip()
    module.instances.append((clean_name(instance.group(1)), clean_name(instance.group(2)), connections))


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top_level(text[1:-1]):
            bits.extend(expression_bits(module, part))
        return bits
    constant = re.match(r"^(\d+)'[bB]([01xXzZ]+)$", text)
    if constant:
        return [f"1'b{digit}" for digit in constant.group(2).zfill(int(constant.group(1)))]
    if text.startswith("\\"):
        return [clean_name(text)]
    part = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", text)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if re.match(r"^[\w$]+\s*\[\s*\d+\s*\]$", text):
        return [re.sub(r"\s+", "", text)]
    return module.bits(text)


# -----------------------------------------------------------------------------
# Flattening
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def flatten(modules, name, prefix, netlist, outer_bits):
    module = modules[name]
    local = lambda bit: bit if bit.startswith("1'b") else prefix + bit
    for port, bits in outer_bits.items():
        for inner, outer in zip(module.bits(port), bits):
            netlist.join(local(inner), outer)
    for left, right in module.aliases:
        for first, second in zip(expression_bits(module, left), expression_bits(module, right)):
            netlist.join(local(first), local(second))
    for master, instance, connections in module.instances:
        if master in modules:
            child = modules[master]
            mapped = {}
            for port, text in connections.items():
                bits = [local(bit) for bit in expression_bits(module, text)]
                if len(bits) != len(child.bits(port)):
                    fail(f"{prefix}{instance}: port {port} has {len(child.bits(port))} bits, {len(bits)} connected")
                mapped[port] = bits
            flatten(modules, master, f"{prefix}{instance}/", netlist, mapped)
        elif CELL_NAME.match(master) or master.startswith("fake"):
            pins = {}
            for pin, text in connections.items():
                bits = expression_bits(module, text)
                if len(bits) == 1:
                    pins[pin] = local(bits[0])
            netlist.cells.append((master, prefix + instance, pins))
        else:
            fail(f"{master} ({prefix}{instance}) is neither a kit cell nor a module of the netlists given")


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

def trace_chains(netlist, top, chain_count):
    drivers = {}
    for master, instance, pins in netlist.cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[netlist.find(net)] = (master, instance, pin, pins)

    scan_flops = sum(1 for master, _, _ in netlist.cells if master.startswith("SDF"))
    inputs = {netlist.find(bit): bit for bit in top.bits("scan_in")}
    chains = []
    for chain in range(chain_count):
        net = netlist.find(f"scan_out[{chain}]")
        length = inverted = 0
        first = last = ""
        while net not in inputs:
            if net not in drivers:
                fail(f"chain {chain} is broken after {length} flops: net {net} has no driver and is not scan_in")
            master, instance, pin, pins = drivers[net]
            if master.startswith("SDF") and pin in ("Q", "QN"):
                length += 1
                inverted ^= pin == "QN"
                last = last or instance
                first = instance
                net = netlist.find(pins.get("SI", ""))
            elif master.startswith(("BUF", "HB")) and "A" in pins:
                net = netlist.find(pins["A"])
            elif master.startswith(("INV", "CKINV")) and "A" in pins:
                inverted ^= 1
                net = netlist.find(pins["A"])
            else:
                fail(f"chain {chain} is broken after {length} flops: {instance} ({master}/{pin}) is on the path")
            if length > len(netlist.cells):
                fail(f"chain {chain} closes on itself")
        if inputs[net] != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {inputs[net]}, not scan_in[{chain}]")
        chains.append((chain, length, inverted, first, last))
    return chains, scan_flops


# -----------------------------------------------------------------------------
# Shift netlist
# -----------------------------------------------------------------------------

# With scan_en high, a scan flop ignores D and a clock gate ignores ENA, so
# only the cells that drive SI, SE, CLK and scan_out take part in shifting.
# The others are left out, which makes the simulation many times shorter.
IGNORED_IN_SHIFT = {("SDF", "D"), ("ICG", "ENA")}


def shift_cells(netlist, top):
    drivers = {}
    for index, (master, _, pins) in enumerate(netlist.cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[netlist.find(net)] = index
    wanted = [netlist.find(bit) for bit in top.bits("scan_out")]
    for master, _, pins in netlist.cells:
        if master.startswith("SDF"):
            wanted.extend(netlist.find(pins[pin]) for pin in ("CLK", "SE", "SI") if pin in pins)
    kept, seen = set(), set()
    while wanted:
        net = wanted.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        index = drivers[net]
        if index in kept:
            continue
        kept.add(index)
        master, _, pins = netlist.cells[index]
        for pin, other in pins.items():
            ignored = any(master.startswith(prefix) and pin == name for prefix, name in IGNORED_IN_SHIFT)
            if pin not in OUTPUT_PINS and not ignored:
                wanted.append(netlist.find(other))
        if master.startswith("SDF"):
            wanted.extend(netlist.find(pins[pin]) for pin in ("CLK", "SE", "SI") if pin in pins)
    return sorted(kept)


def write_shift_netlist(path, netlist, top, kept):
    names = {}

    def net_name(net):
        root = netlist.find(net)
        if root.startswith("1'b"):
            return root
        return names.setdefault(root, f"n{len(names)}")

    lines = [f"module {top.name} (" + ", ".join(top.ports) + ");"]
    for port in top.ports:
        width = top.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {top.directions[port]} {vector}{port};")
    body = []
    for index in kept:
        master, instance, pins = netlist.cells[index]
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} cell{index} ({connections});")
    for port in top.ports:
        for bit in top.bits(port):
            root = netlist.find(bit)
            if root not in names:
                continue
            if top.directions[port] == "input":
                body.append(f"  assign {names[root]} = {bit};")
            else:
                body.append(f"  assign {bit} = {names[root]};")
    lines.extend(f"  wire {name};" for name in names.values())
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Shift testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, chains, pattern_bits, seed):
    randomizer = random.Random(seed)
    longest = max(length for _, length, _, _, _ in chains)
    cycles = longest + pattern_bits
    values = {"scan_mode": 1, "scan_en": 1}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in top.ports:
        width = top.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if top.directions.get(port) == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  integer cycle, errors;")
    lines.append(f"  {top.name} dut (" + ", ".join(f".{port}({port})" for port in top.ports) + ");")
    lines.append("  initial begin")
    for port in top.ports:
        if top.directions.get(port) == "input" and port != "scan_in":
            value = values.get(port, 1 if port.endswith(("rst_n", "resetn")) else 0)
            lines.append(f"    {port} = {value};")
    for cycle in range(cycles):
        word = "".join(str(randomizer.randint(0, 1)) for _ in chains)
        lines.append(f"    pattern[{cycle}] = {len(chains)}'b{word};")
    lines.append("    errors = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #5;")
    for chain, length, inverted, _, _ in chains:
        lines.append(f"      if (cycle >= {length} && scan_out[{chain}] !== (pattern[cycle - {length}][{chain}] ^ 1'b{inverted})) begin")
        lines.append(f"        if (errors < 20) $display(\"MISMATCH chain {chain} cycle %0d out %b\", cycle, scan_out[{chain}]);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
    lines.append("      scan_clk = 1;")
    lines.append("      #5;")
    lines.append("      scan_clk = 0;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT_DONE cycles %0d errors %0d\", cycle, errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--shift-netlist", required=True)
    parser.add_argument("--pattern", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in the netlists given")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "scan_mode"):
        if port not in top.directions:
            fail(f"{arguments.top} has no port {port}")
    if len(top.bits("scan_in")) != arguments.chains:
        fail(f"{arguments.top} has {len(top.bits('scan_in'))} scan inputs, {arguments.chains} chains expected")

    netlist = Netlist()
    flatten(modules, arguments.top, "", netlist, {})
    chains, scan_flops = trace_chains(netlist, top, arguments.chains)
    on_chains = sum(length for _, length, _, _, _ in chains)
    cycles = write_bench(arguments.bench, top, chains, arguments.pattern, arguments.seed)
    kept = shift_cells(netlist, top)
    write_shift_netlist(arguments.shift_netlist, netlist, top, kept)

    for chain, length, inverted, first, last in chains:
        print(f"CHAIN {chain} {length} {inverted} {first} {last}")
    print(f"FLOPS {scan_flops} {on_chains}")
    print(f"CYCLES {cycles}")
    print(f"CELLS {len(netlist.cells)} {len(kept)}")


if __name__ == "__main__":
    main()
