#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

CHAINS = 8
PARTITIONS = ["u_part_nw", "u_part_sw", "u_part_se", "u_part_ne"]
PARTITION_MODULE = "tci_part"
MARGIN = 32
SIM_TIMEOUT = 900

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
FLOP_MODEL = os.path.join(here, "scan_flop_model.v")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


class Instance:
    def __init__(self, cell, name, raw, pins):
        self.cell = cell
        self.name = name
        self.raw = raw
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.parent = {}
        self.port_bits = {}

    def find(self, net):
        parent = self.parent
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and ports stay the root, so that a trace ends on them by name
        if is_constant(first) or first in self.port_bits:
            self.parent[second] = first
        else:
            self.parent[first] = second

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def is_constant(net):
    return "'" in net


def tokenize(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", token)
    if not match:
        fail(f"unsupported constant {token}")
    digits = match.group(3).replace("_", "")
    width = int(match.group(1)) if match.group(1) else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def parse_netlist(path):
    try:
        return parse_tokens(path)
    except IndexError:
        fail(f"{path}: the netlist ends inside a statement or module")


def parse_tokens(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            fail(f"{path}: expected '{value}' but found '{tokens[position]}'")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        msb = lsb = int(tokens[position])
        position += 1
        if tokens[position] == ":":
            lsb = int(tokens[position + 1])
            position += 2
        expect("]")
        return msb, lsb

    def parse_expression(module):
        nonlocal position
        token = tokens[position]
        if token == ")":
            return []
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += parse_expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        if re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            name = identifier(token)
            position += 1
            if tokens[position] == "[":
                msb, lsb = parse_range()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return module.bits(name)
        fail(f"{path}: unexpected '{token}' in a connection")

    while position < len(tokens):
        expect("module")
        module = Module(identifier(tokens[position]))
        position += 1
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(identifier(tokens[position]))
            position += 1
        expect(")")
        expect(";")
        statements = []
        while tokens[position] != "endmodule":
            start = position
            while tokens[position] != ";":
                position += 1
            statements.append((start, position))
            position += 1
        following = position + 1

        # declarations first, so that whole-bus references expand
        for start, end in statements:
            keyword = tokens[start]
            if keyword not in ("input", "output", "inout", "wire"):
                continue
            position = start + 1
            bus = None
            if tokens[position] == "[":
                bus = parse_range()
            while position < end:
                if tokens[position] != ",":
                    name = identifier(tokens[position])
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.direction[name] = keyword
                position += 1
        for port in module.ports:
            for bit in module.bits(port):
                module.port_bits[bit] = module.direction.get(port)

        for start, end in statements:
            keyword = tokens[start]
            if keyword in ("input", "output", "inout", "wire"):
                continue
            position = start
            if keyword == "assign":
                position += 1
                left = parse_expression(module)
                expect("=")
                right = parse_expression(module)
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths near '{tokens[start + 1]}'")
                for first, second in zip(left, right):
                    module.join(first, second)
                continue
            cell = tokens[position]
            raw = tokens[position + 1]
            if raw == "#":
                fail(f"{path}: parameter override on {cell} is not supported")
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = identifier(tokens[position])
                position += 1
                expect("(")
                pins[pin] = parse_expression(module)
                expect(")")
            expect(")")
            if position != end:
                fail(f"{path}: unparsed text after instance {identifier(raw)}")
            instance = Instance(cell, identifier(raw), raw, pins)
            module.instances.append(instance)
            module.by_name[instance.name] = instance
        position = following
        modules[module.name] = module
    return modules


def parse_library(files):
    library = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            outputs = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([^;]+);", body):
                outputs.update(part.strip() for part in declaration.group(1).split(","))
            ports = [part.strip() for part in (header or "").split(",") if part.strip()]
            library[name] = (ports, outputs)
    return library


def parse_memories(files):
    library = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not match:
            fail(f"{path}: no module header")
        outputs = set()
        ports = []
        for port in re.finditer(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
            ports.append(port.group(2))
            if port.group(1) == "output":
                outputs.add(port.group(2))
        library[match.group(1)] = (ports, outputs)
    return library


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_latch(cell):
    return re.match(r"(DLL|DHL)x", cell) is not None


def buffer_kind(cell):
    if re.match(r"(BUF|HB)\d*x", cell):
        return "buffer"
    if re.match(r"(INV|CKINVDC)x", cell):
        return "inverter"
    return None


class Design:
    def __init__(self, module, library, partition=None):
        self.module = module
        self.library = library
        self.partition = partition
        self.driver = {}
        for bit, direction in module.port_bits.items():
            if direction == "input":
                self.driver[module.find(bit)] = ("port", bit)
        for instance in module.instances:
            outputs = self.outputs_of(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    continue
                for index, bit in enumerate(bits):
                    net = module.find(bit)
                    if net in self.driver:
                        other = self.driver[net]
                        fail(f"{module.name}: net {net} has two drivers, {describe(other)} and {instance.name}/{pin}")
                    self.driver[net] = (instance, pin, index)

    def outputs_of(self, cell):
        if self.partition and cell == self.partition.module.name:
            return {port for port, direction in self.partition.module.direction.items() if direction == "output"}
        entry = self.library.get(cell) or self.library.get(base_cell(cell))
        return entry[1] if entry else set()

    def pin(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.module.find(bits[0])

    def clock_root(self, net, seen=None):
        seen = seen or set()
        while True:
            if net in seen:
                return None
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            instance = source[0]
            if buffer_kind(instance.cell):
                net = self.pin(instance, "A")
            elif instance.cell.startswith("ICG"):
                net = self.pin(instance, "CLK")
            else:
                return None

    def flop_clocks(self):
        clocks = {}
        for instance in self.module.instances:
            if is_scan_flop(instance.cell):
                clocks[instance.name] = self.clock_root(self.pin(instance, "CLK"))
        return clocks


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    instance, pin, _ = source
    return f"{instance.cell} {instance.name}/{pin}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.inversions = 0
        self.latches = 0
        self.segments = []
        self.error = None

    @property
    def length(self):
        return sum(1 for kind, _, _ in self.elements if kind == "flop")


def trace(design, partition_chains=None, flop_clocks=None, partition_clocks=None):
    module = design.module
    level = "top" if partition_chains else "part"
    chains = []
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        sink = f"port scan_out[{index}]"
        net = module.find(f"scan_out[{index}]")
        seen = set()
        reverse = []
        try:
            while True:
                if net is None:
                    fail(f"{sink} is open")
                if net in seen:
                    fail(f"{sink} closes a loop at net {net}")
                seen.add(net)
                if is_constant(net):
                    fail(f"{sink} is tied to {net}")
                source = design.driver.get(net)
                if source is None:
                    fail(f"net {net} at {sink} has no driver")
                if source[0] == "port":
                    if source[1] != f"scan_in[{index}]":
                        fail(f"starts at port {source[1]}")
                    break
                instance, pin, bit = source
                if is_scan_flop(instance.cell) and pin == "QN":
                    clock = flop_clocks.get(instance.name) if flop_clocks else None
                    reverse.append(("flop", instance.name, clock))
                    chain.inversions += 1
                    sink = f"SI of {instance.name}"
                    net = design.pin(instance, "SI")
                elif is_latch(instance.cell) and pin == "Q":
                    clock = design.clock_root(design.pin(instance, "CLK")) if flop_clocks is not None else None
                    if flop_clocks is not None and not instance.cell.startswith("DLL"):
                        fail(f"lockup latch {instance.name} ({instance.cell}) is not open while its clock is low")
                    reverse.append(("latch", instance.name, clock))
                    chain.latches += 1
                    sink = f"D of {instance.name}"
                    net = design.pin(instance, "D")
                elif buffer_kind(instance.cell) and pin == "Y":
                    if buffer_kind(instance.cell) == "inverter":
                        chain.inversions += 1
                    sink = f"A of {instance.name}"
                    net = design.pin(instance, "A")
                elif partition_chains and instance.cell == PARTITION_MODULE and pin == "scan_out":
                    width = len(instance.pins["scan_out"])
                    through = width - 1 - bit
                    if through != index:
                        fail(f"passes through chain {through} of {instance.name}")
                    inner = partition_chains[through]
                    if inner.error:
                        fail(f"chain {through} of {instance.name} is broken")
                    for kind, name, clock in reversed(inner.elements):
                        if kind == "flop" and partition_clocks is not None:
                            clock = partition_clocks(instance, clock)
                        reverse.append((kind, f"{instance.name}/{name}", clock))
                    chain.inversions += inner.inversions
                    chain.latches += inner.latches
                    sink = f"scan_in[{through}] of {instance.name}"
                    net = module.find(instance.pins["scan_in"][width - 1 - through])
                else:
                    fail(f"{sink} is driven by {describe(source)}, which is not a scan element")
        except CheckError as error:
            chain.error = f"{error} ({sum(kind == 'flop' for kind, _, _ in reverse)} flops traced from scan_out)"
            reverse.reverse()
            chain.elements = reverse
            continue
        reverse.reverse()
        chain.elements = reverse
        if flop_clocks is not None:
            check_lockup(chain)
        chain.segments = segments(chain.elements, level)
    return chains


# A change of clock along a chain needs a lockup latch on the clock of the flop ahead of it.
def check_lockup(chain):
    previous = None
    latch = None
    for kind, name, clock in chain.elements:
        if kind == "latch":
            latch = (name, clock)
            continue
        if clock is None:
            chain.error = f"clock of {name} does not trace to a clock port"
            return
        if previous and previous[1] != clock:
            if latch is None:
                chain.error = f"{previous[0]} ({previous[1]}) is followed by {name} ({clock}) with no lockup latch"
                return
            if latch[1] != previous[1]:
                chain.error = f"lockup latch {latch[0]} is clocked by {latch[1]}, not by {previous[1]} of {previous[0]}"
                return
        previous = (name, clock)
        latch = None


def segments(elements, level):
    result = []
    for kind, name, clock in elements:
        owner = name.split("/", 1)[0] if name.split("/", 1)[0] in PARTITIONS else level
        label = "latch" if kind == "latch" else f"{owner} {clock}"
        if result and result[-1][0] == label:
            result[-1][1] += 1
        else:
            result.append([label, 1])
    return result


def coverage(chains, expected):
    placed = {}
    for chain in chains:
        for kind, name, _ in chain.elements:
            if kind == "flop":
                placed.setdefault(name, []).append(chain.index)
    missing = sorted(set(expected) - set(placed))
    doubled = sorted(name for name, where in placed.items() if len(where) > 1)
    return missing, doubled


def open_pins(cell):
    if is_scan_flop(cell):
        return {"D"}
    if cell.startswith("ICG"):
        return {"ENA"}
    return set()


def scan_cone(design, members, partition_inputs=None):
    module = design.module
    kept = set()
    used_inputs = set()
    pending = [module.find(f"scan_out[{index}]") for index in members]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or is_constant(net):
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            continue
        if source[0] == "port":
            used_inputs.add(source[1])
            continue
        instance = source[0]
        if instance.name in kept:
            continue
        kept.add(instance.name)
        if instance.cell == PARTITION_MODULE:
            ports = design.partition.module
            for port, bits in instance.pins.items():
                for bit, inner in zip(bits, ports.bits(port)):
                    if inner in partition_inputs:
                        pending.append(module.find(bit))
            continue
        outputs = design.outputs_of(instance.cell)
        skipped = open_pins(instance.cell)
        for pin, bits in instance.pins.items():
            if pin not in outputs and pin not in skipped:
                pending += [module.find(bit) for bit in bits]
    return kept, used_inputs


def net_text(module, net):
    if is_constant(net):
        return net
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return f"{escaped(match.group(1))}[{match.group(2)}]"
    return escaped(net)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_cone(path, design, kept, partition_inputs=None):
    # Only the logic that reaches a scan_out is kept. Scan flop D and clock gate ENA pins are left open, so they read
    # as X and any flop that does not select its scan input in shift gives X at scan_out.
    module = design.module
    lines = [f"module {module.name} ({', '.join(escaped(port) for port in module.ports)});"]
    for port in module.ports:
        bus = module.ranges.get(port)
        width = f" [{bus[0]}:{bus[1]}]" if bus else ""
        lines.append(f"  {module.direction[port]}{width} {escaped(port)};")
    instances = [instance for instance in module.instances if instance.name in kept]
    bodies = []
    nets = set()
    for instance in instances:
        connections = []
        skipped = open_pins(instance.cell)
        inner = design.partition.module if instance.cell == PARTITION_MODULE else None
        for pin, bits in instance.pins.items():
            if pin in skipped:
                continue
            roots = [module.find(bit) for bit in bits]
            if inner is not None:
                outputs = design.outputs_of(PARTITION_MODULE)
                if pin not in outputs and not any(bit in partition_inputs for bit in inner.bits(pin)):
                    continue
            nets.update(roots)
            text = ", ".join(net_text(module, root) for root in roots)
            connections.append(f".{pin}({{{text}}})" if len(roots) > 1 else f".{pin}({text})")
        bodies.append(f"  {instance.cell} {escaped(instance.name)} ({', '.join(connections)});")
    for bus, (msb, lsb) in module.ranges.items():
        if bus not in module.direction:
            lines.append(f"  wire [{msb}:{lsb}] {escaped(bus)};")
    for net in sorted(nets):
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if is_constant(net) or net in module.port_bits or (match and match.group(1) in module.ranges):
            continue
        lines.append(f"  wire {escaped(net)};")
    lines += bodies
    for bit, direction in module.port_bits.items():
        root = module.find(bit)
        if direction == "output" and root != bit:
            lines.append(f"  assign {net_text(module, bit)} = {net_text(module, root)};")
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def break_netlist(source, destination, mode, library):
    module = parse_netlist(source).get(PARTITION_MODULE)
    if module is None:
        fail(f"{source} holds no module {PARTITION_MODULE}")
    target = trace(Design(module, library))[3]
    if target.error:
        fail(f"cannot break chain 3 of {source}: {target.error}")
    flops = [name for kind, name, _ in target.elements if kind == "flop"]
    victim = module.by_name[flops[len(flops) // 2]]
    pin = {"cut": "SI", "enable": "SE"}[mode]
    with open(source) as handle:
        text = handle.read()
    start = text.find(f" {victim.raw} ")
    end = text.find(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}(1'b0)", statement)
    if count != 1:
        fail(f"cannot find pin {pin} of {victim.name} in {source}")
    with open(destination, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return victim.name, pin


def kit_models():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    folder = os.path.join(platform, "verilog", "stdcell")
    cells = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(folder, "empty.v")
    if not os.environ.get("FLOW_HOME") or len(cells) < 5 or not os.path.isfile(empty):
        fail(f"ASAP7 cell models not found under {folder} (is FLOW_HOME set?)")
    return cells, empty


def write_cell_models(out, kit_files, used, library):
    with open(FLOP_MODEL) as handle:
        replaced = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    sequential = next(path for path in kit_files if "_SEQ_" in path)
    with open(sequential) as handle:
        text = handle.read()
    for cell in replaced:
        text = re.sub(rf"\bmodule\s+{cell}\b", f"module {cell}_unused", text)
    kit_copy = os.path.join(out, "kit_sequential.v")
    with open(kit_copy, "w") as handle:
        handle.write(text)

    # lvt and slvt cells share the rvt function
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        if cell == base_cell(cell):
            continue
        ports, outputs = library[base_cell(cell)]
        inputs = [port for port in ports if port not in outputs]
        lines.append(f"module {cell} ({', '.join(ports)});")
        if outputs:
            lines.append(f"  output {', '.join(port for port in ports if port in outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines += [f"  {base_cell(cell)} base ({connections});", "endmodule", ""]
    variants = os.path.join(out, "cell_variants.v")
    with open(variants, "w") as handle:
        handle.write("\n".join(lines))
    return kit_copy, variants


def write_setup(path, module, chains, members, seed):
    lengths = [chain.length if chain.index in members and not chain.error else 0 for chain in chains]
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int PATTERN = {max(lengths) + MARGIN};",
        f"localparam int SEED = {seed};",
        f"int length [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"bit invert [CHAINS] = '{{{', '.join(str(chain.inversions % 2) for chain in chains)}}};",
        "",
    ]

    # functional inputs held at 0, resets held asserted
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == "scan_en":
            value = "scan_enable"
        elif port == "scan_in":
            value = "scan_data_in"
        elif port == "scan_out":
            value = "scan_data_out"
        elif port.endswith("clk"):
            value = "clock"
        elif port.endswith("rst_n"):
            value = "reset_n"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines += [f"{module.name} dut (", ",\n".join(connections), ");", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate_group(folder, members, netlists, libraries, chains, module, seed):
    write_setup(os.path.join(folder, "scan_shift_setup.svh"), module, chains, members, seed)
    image = os.path.join(folder, "scan_shift.vvp")
    memories = sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv")))

    # the bench goes first so that its timescale covers the netlists
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", "-I", folder,
               os.path.join(here, "scan_shift_tb.sv"), *netlists, *memories, FLOP_MODEL]
    for path in libraries:
        command += ["-l", path]
    log = os.path.join(folder, "compile.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0:
        fail(f"iverilog failed, see {log}")

    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {SIM_TIMEOUT} s, see {log}")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {log}")

    results = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            if not line.startswith("scan_shift_tb:"):
                continue
            match = re.fullmatch(r"scan_shift_tb: chain (\d+): (\d+) random, (\d+) alternating, (\d+) mismatches"
                                 r"(?:, first at shift (\d+))?\s*", line)
            if match:
                values = [int(value) if value else None for value in match.groups()]
                results[values[0]] = values[1:]
            elif line.strip() == "scan_shift_tb: done":
                finished = True
            else:
                fail(f"unparsed line in {log}: {line.strip()}")
    if not finished or sorted(results) != list(range(CHAINS)):
        fail(f"simulation did not report every chain, see {log}")
    return {index: results[index] for index in members}


def report(level, chains, results, problems):
    print(f"scan_shift: {level}")
    header = ("chain", "length", "inversions", "polarity", "latches", "checked", "mismatches", "result")
    widths = [max(len(title), 8) for title in header]
    print("  ".join(f"{title:>{width}}" for title, width in zip(header, widths)))
    passed = 0
    for chain in chains:
        result = None if chain.error or not results else results[chain.index]
        ok = result is not None and result[2] == 0 and result[0] > 0 and result[1] > 0
        passed += ok
        polarity = "-" if chain.error else "inverted" if chain.inversions % 2 else "true"
        row = (chain.index, chain.length, chain.inversions, polarity,
               chain.latches, result[0] + result[1] if result else "-", result[2] if result else "-",
               "pass" if ok else "FAIL")
        print("  ".join(f"{value:>{width}}" for value, width in zip(row, widths)))
    for chain in chains:
        if chain.segments:
            print(f"chain {chain.index}: " + ", ".join(f"{label} {count}" for label, count in chain.segments))
    for chain in chains:
        if chain.error:
            print(f"FAIL chain {chain.index}: {chain.error}")
        elif results and results[chain.index][2]:
            print(f"FAIL chain {chain.index}: {results[chain.index][2]} mismatches, first at shift "
                  f"{results[chain.index][3]}")
    for problem in problems:
        print(f"FAIL {problem}")
    return passed


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)
            stream.flush()

    def flush(self):
        for stream in self.streams:
            stream.flush()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not only the scan cone")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once")
    parser.add_argument("--break", dest="damage", choices=["cut", "enable"],
                        help="tie the scan input or scan enable of one flop of chain 3 low in a copy of the partition")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    sys.stdout = Tee(sys.stdout, open(os.path.join(out, "scan_shift.log"), "w"))
    arguments.part = os.path.abspath(arguments.part)
    arguments.top = arguments.top and os.path.abspath(arguments.top)
    summary = f"scan_shift: {arguments.level} could not run"
    status = 1
    try:
        summary, status = run(arguments, out)
    except CheckError as error:
        print(f"FAIL {error}")
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL {type(error).__name__}: {error}")
    print(f"scan_shift: {arguments.level} took {time.time() - started:.0f} s")
    print(summary)
    return status


def run(arguments, out):
    kit_files, empty = kit_models()
    memories = sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv")))
    if not memories:
        fail("no SRAM models in tb/models")
    library = parse_library(kit_files + [empty])
    library.update(parse_memories(memories))

    if arguments.level == "top" and not arguments.top:
        fail("--top is needed for the top level")
    for path in [arguments.part] + ([arguments.top] if arguments.level == "top" else []):
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")

    # partition chains
    partition_netlist = arguments.part
    if arguments.damage:
        partition_netlist = os.path.join(out, "tci_part_broken.v")
        victim, pin = break_netlist(arguments.part, partition_netlist, arguments.damage, library)
        print(f"scan_shift: {pin} of {victim} on chain 3 tied low in {partition_netlist}")
    modules = parse_netlist(partition_netlist)
    if PARTITION_MODULE not in modules:
        fail(f"{partition_netlist} holds no module {PARTITION_MODULE}")
    part = Design(modules[PARTITION_MODULE], library)
    part_clocks = part.flop_clocks()
    part_chains = trace(part, flop_clocks=part_clocks)
    part_flops = list(part_clocks)

    # top chains through the four partitions
    if arguments.level == "part":
        design = part
        chains = part_chains
        expected = part_flops
    else:
        top_modules = parse_netlist(arguments.top)
        if "tci_top" not in top_modules:
            fail(f"{arguments.top} holds no module tci_top")
        design = Design(top_modules["tci_top"], library, partition=part)
        instances = [instance.name for instance in design.module.instances if instance.cell == PARTITION_MODULE]
        if sorted(instances) != sorted(PARTITIONS):
            fail(f"partition instances are {', '.join(instances) or 'missing'}")

        def partition_clock(instance, port):
            if port is None:
                return None
            return design.clock_root(design.pin(instance, port))

        top_clocks = design.flop_clocks()
        chains = trace(design, partition_chains=part_chains, flop_clocks=top_clocks, partition_clocks=partition_clock)
        expected = [f"{instance}/{name}" for instance in PARTITIONS for name in part_flops] + list(top_clocks)
        for chain in chains:
            if chain.error:
                continue
            order = [label.split()[0] for label, _ in chain.segments if label != "latch"]
            order = [owner for index, owner in enumerate(order) if index == 0 or order[index - 1] != owner]
            if order != PARTITIONS + ["top"]:
                chain.error = f"passes {', '.join(order)}, not {', '.join(PARTITIONS)} and then the top's own flops"

    # every scan flop on exactly one chain
    problems = []
    missing, doubled = coverage(chains, expected)
    print(f"scan_shift: {len(expected)} scan flops, {len(expected) - len(missing)} on a chain")
    if missing:
        problems.append(f"{len(missing)} of {len(expected)} scan flops are on no chain, e.g. {', '.join(missing[:3])}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops are on more than one chain, e.g. {', '.join(doubled[:3])}")

    # Chains are simulated in groups, one process each. A group simulates only the logic that can reach its own
    # scan outputs, unless --full asks for the whole netlist.
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    traced = [chain.index for chain in chains if not chain.error]
    jobs = 1 if arguments.full else max(1, min(arguments.jobs, len(traced)))
    groups = [traced[number::jobs] for number in range(jobs)] if traced else []
    plans = []
    used = set()
    for members in groups:
        folder = os.path.join(out, "chains_" + "_".join(str(index) for index in members))
        os.makedirs(folder, exist_ok=True)
        if arguments.full:
            netlists = [partition_netlist] + ([arguments.top] if arguments.level == "top" else [])
            used |= {instance.cell for instance in part.module.instances}
            if design is not part:
                used |= {instance.cell for instance in design.module.instances}
        else:
            kept, part_inputs = scan_cone(part, members)
            netlists = [os.path.join(folder, "tci_part_cone.v")]
            write_cone(netlists[0], part, kept)
            used |= {part.module.by_name[name].cell for name in kept}
            if design is not part:
                kept, _ = scan_cone(design, members, part_inputs)
                netlists.append(os.path.join(folder, "tci_top_cone.v"))
                write_cone(netlists[1], design, kept, part_inputs)
                used |= {design.module.by_name[name].cell for name in kept}
        plans.append((folder, members, netlists))
    used -= {PARTITION_MODULE}
    unknown = sorted(cell for cell in used if cell not in library and base_cell(cell) not in library)
    if unknown:
        fail(f"no simulation model for {', '.join(unknown)}")
    libraries = list(write_cell_models(out, kit_files, used, library)) + [empty]
    libraries += [path for path in kit_files if "_SEQ_" not in path]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        runs = [pool.submit(simulate_group, folder, members, netlists, libraries, chains, design.module,
                            arguments.seed) for folder, members, netlists in plans]
        for run_result in runs:
            results.update(run_result.result())

    passed = report(arguments.level, chains, results, problems)
    failed = CHAINS - passed
    summary = f"scan_shift: {passed} chains passed, {failed} failed"
    if missing or doubled:
        summary += f", {len(missing)} scan flops on no chain, {len(doubled)} on two or more"
    return summary, 0 if failed == 0 and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
