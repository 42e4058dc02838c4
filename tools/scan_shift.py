#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import time

from netlist_sim import ROOT, TOOLS, Runner

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")

runner = Runner("scan")
log = runner.log
fail = runner.fail


# Netlist ---------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            fail(f"{path}: expected '{value}', found '{tokens[position]}' near token {position}")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None, None
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 5
        return msb, lsb

    def parse_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            items = []
            while tokens[position] != "}":
                items.extend(parse_expression(module))
                if tokens[position] == ",":
                    position += 1
            position += 1
            return items
        position += 1
        if "'" in token:
            return ["const"] * int(token.split("'")[0])
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                msb = int(index)
                lsb = int(tokens[position + 3])
                position += 5
                return bits(token, msb, lsb)
            position += 3
            return [f"{token}[{index}]"]
        if token in module.buses:
            return bits(token, *module.buses[token])
        return [token]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb, lsb = parse_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if msb is not None:
                        module.buses[name] = (msb, lsb)
                    if keyword != "wire":
                        for bit in bits(name, msb, lsb):
                            module.ports[bit] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = parse_expression(module)
                expect("=")
                right = parse_expression(module)
                expect(";")
                module.assigns.extend(zip(left, right))
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position]
                position += 1
                expect("(")
                connections = []
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    nets = parse_expression(module) if tokens[position] != ")" else []
                    expect(")")
                    connections.append((pin, nets))
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, connections))
        position += 1
        modules[module.name] = module
    return modules


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.pins = {}
        self.drivers = {}
        for module in modules.values():
            self.index(module)

    # Expand bus pins of hierarchical instances against the child's port list
    def pin_bits(self, cell, pin, count):
        child = self.modules.get(cell)
        if child is not None and pin in child.buses:
            return bits(pin, *child.buses[pin])
        if count > 1:
            return bits(pin, count - 1, 0)
        return [pin]

    def direction(self, cell, pin):
        child = self.modules.get(cell)
        if child is not None:
            return child.ports.get(pin, "input")
        return "output" if pin.split("[")[0] in OUTPUT_PINS else "input"

    def index(self, module):
        pins = {}
        drivers = {}
        for cell, name, connections in module.instances:
            table = {}
            for pin, nets in connections:
                names = self.pin_bits(cell, pin, len(nets))
                if len(names) != len(nets):
                    fail(f"{module.name}/{name}: pin {pin} has {len(names)} bits and {len(nets)} nets")
                for bit, net in zip(names, nets):
                    table[bit] = net
                    if self.direction(cell, bit) == "output" and net != "const":
                        drivers[net] = (cell, name, bit)
            pins[name] = table
        for left, right in module.assigns:
            drivers[left] = ("assign", right, None)
        self.pins[module.name] = pins
        self.drivers[module.name] = drivers


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


# Follow one chain back from its output port to the input port that feeds it
def trace_chain(design, module_name, output_bit):
    module = design.modules[module_name]
    drivers = design.drivers[module_name]
    pins = design.pins[module_name]
    net = output_bit
    flops = []
    inversions = 0
    for _ in range(1000000):
        if module.ports.get(net) == "input":
            return flops, inversions, net
        if net not in drivers:
            fail(f"{module_name}: net {net} on the chain of {output_bit} has no driver")
        cell, name, pin = drivers[net]
        if cell == "assign":
            net = name
            continue
        kind = base_cell(cell)
        if cell in design.modules:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                fail(f"{module_name}: the chain of {output_bit} reaches {name}/{pin}, not a scan_out pin")
            inner, inner_inversions, start = trace_chain(design, cell, pin)
            flops.extend(f"{name}/{flop}" for flop in inner)
            inversions += inner_inversions
            net = pins[name][start]
        elif kind.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins[name]["SI"]
        elif re.match(r"(BUF|HB\d)", kind):
            net = pins[name]["A"]
        elif kind.startswith("INV") or kind.startswith("CKINV"):
            inversions += 1
            net = pins[name]["A"]
        else:
            fail(f"{module_name}: the chain of {output_bit} reaches {cell} {name}/{pin}, which does not shift")
        if net == "const":
            fail(f"{module_name}: the chain of {output_bit} ends on a constant at {name}")
    fail(f"{module_name}: the chain of {output_bit} does not end")


# Check that every scan flop of a module sits on exactly one of its chains
def check_coverage(design, module_name, chains):
    instances = design.modules[module_name].instances
    flops = {name for cell, name, _ in instances if base_cell(cell).startswith("SDFH")}
    seen = {}
    for chain, members in chains.items():
        for flop in members:
            if flop not in flops:
                continue
            if flop in seen:
                fail(f"{module_name}: flop {flop} is on chains {seen[flop]} and {chain}")
            seen[flop] = chain
    missing = sorted(flops - set(seen))
    plain = [name for cell, name, _ in instances if re.match(r"(DFF|SDFL|DHL|DLL)", base_cell(cell))]
    if missing:
        fail(f"{module_name}: {len(missing)} of {len(flops)} scan flops are on no chain, e.g. {missing[0]}")
    if plain:
        fail(f"{module_name}: {len(plain)} flops without scan, e.g. {plain[0]}")
    log(f"{module_name}: all {len(flops)} scan flops are on a chain")


# Bench -------------------------------------------------------------------------

def write_design_include(folder, design, top, chains):
    module = design.modules[top]
    count = len(chains)
    lengths = ", ".join(f"32'd{len(chains[k][0])}" for k in reversed(range(count)))
    inverts = "".join(str((len(chains[k][0]) + chains[k][1]) % 2) for k in reversed(range(count)))
    longest = max(len(chains[k][0]) for k in range(count))
    parameters = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam bit [32*CHAINS-1:0] EXPECTED_LENGTHS = {{{lengths}}};",
        f"localparam bit [CHAINS-1:0] EXPECTED_INVERT = {count}'b{inverts};",
    ]
    open(os.path.join(folder, "scan_shift_chains.svh"), "w").write("\n".join(parameters) + "\n")
    lines = [f"{top} dut ("]
    connections = []
    for name, (msb, lsb) in sorted(module.buses.items()):
        if f"{name}[{lsb}]" not in module.ports:
            continue
        direction = module.ports[f"{name}[{lsb}]"]
        if name in ("scan_in", "scan_out"):
            connections.append(f"  .{name}({name})")
        elif direction == "input":
            connections.append(f"  .{name}('0)")
        else:
            connections.append(f"  .{name}()")
    for name, direction in sorted(module.ports.items()):
        if "[" in name:
            continue
        if name in ("clk", "reg_clk", "test_mode", "scan_en"):
            connections.append(f"  .{name}({name})")
        elif name in ("rst_n", "reg_rst_n"):
            connections.append(f"  .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"  .{name}(1'b0)")
        else:
            connections.append(f"  .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    open(os.path.join(folder, "scan_shift_design.svh"), "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the design to shift")
    parser.add_argument("--part", help="netlist of the partition, for a top that holds copies of it")
    parser.add_argument("--chains", type=int, required=True, help="scan ports expected")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--length", action="append", default=[], help="CHAIN=FLOPS, a length the chain must have")
    parser.add_argument("--threads", type=int, default=3)
    arguments = runner.parse(parser)

    # Read the netlists
    modules = {}
    for path in filter(None, [arguments.part, arguments.top]):
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        parsed = parse_netlist(path)
        log(f"{path}: modules {', '.join(parsed)}")
        modules.update(parsed)
    top_modules = parse_netlist(arguments.top)
    top = list(top_modules)[-1]
    design = Design(modules)
    log(f"top module {top}, netlists read in {time.time() - runner.started:.0f} s")

    # Trace every chain through the netlist
    ports = sorted((bit for bit in design.modules[top].ports if bit.startswith("scan_out[")),
                   key=lambda bit: int(bit[9:-1]))
    if len(ports) != arguments.chains:
        fail(f"{top} has {len(ports)} scan_out bits, {arguments.chains} expected")
    chains = {}
    for chain, port in enumerate(ports):
        flops, inversions, start = trace_chain(design, top, port)
        if start != f"scan_in[{chain}]":
            fail(f"chain {chain}: {port} is fed from {start}, not scan_in[{chain}]")
        if not flops:
            fail(f"chain {chain}: no flop between scan_in[{chain}] and {port}")
        chains[chain] = (flops[::-1], inversions)
        log(f"chain {chain}: {len(flops)} flops, {inversions} inverters, first {flops[-1]}, last {flops[0]}")
    own = {chain: flops for chain, (flops, _) in chains.items()}
    check_coverage(design, top, own)
    for cell in {cell for cell, _, _ in design.modules[top].instances if cell in design.modules}:
        inner = {}
        for bit in sorted(b for b in design.modules[cell].ports if b.startswith("scan_out[")):
            inner[bit] = trace_chain(design, cell, bit)[0]
        check_coverage(design, cell, inner)
    for item in arguments.length:
        chain, flops = (int(value) for value in item.split("="))
        if len(chains[chain][0]) != flops:
            fail(f"chain {chain}: traced {len(chains[chain][0])} flops, {flops} required")

    # Build the bench
    write_design_include(arguments.out, design, top, chains)
    models = os.path.join(arguments.out, f"cells_{arguments.simulator}.v")
    runner.write_models(models, arguments.simulator == "verilator")
    sources = [models] + sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
    sources += [path for path in (arguments.part, arguments.top) if path]
    sources.append(os.path.join(TOOLS, "scan_shift.sv"))
    if arguments.simulator == "verilator":
        binary = os.path.join(arguments.out, "obj", "scan_shift")
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs",
                   str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--top-module", "scan_shift_tb", "-I" + arguments.out,
                   "--Mdir", os.path.join(arguments.out, "obj"), "-o", "scan_shift", "--output-split", "20000",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
        simulate = [binary]
    else:
        binary = os.path.join(arguments.out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "scan_shift_tb", "-I", arguments.out,
                   "-o", binary] + sources
        simulate = ["vvp", "-n", binary]
    log(f"building with {arguments.simulator}")
    build_time = runner.run(command, os.path.join(arguments.out, "build.log"), arguments.limit)
    log(f"built in {build_time:.0f} s, shifting {max(len(f) for f, _ in chains.values())} cycles and more")
    simulation_log, text = runner.simulate(simulate, arguments.out, arguments.limit)
    last = text.strip().splitlines()[-1] if text.strip() else ""
    if "SCAN PASS" not in text or "SCAN FAIL" in text:
        fail(f"the simulation did not pass, see {simulation_log} ({last})")
    print("SCAN PASS", flush=True)


if __name__ == "__main__":
    main()
