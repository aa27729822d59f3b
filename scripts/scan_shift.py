#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ==============================================================================

import argparse
import gzip
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME = "/usr/bin/time"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ==============================================================================
# Liberty
# ==============================================================================

class Expression:
    """Boolean function of a Liberty pin or register, as a small tree."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"Liberty function '{text}' not understood")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    # Inversion binds first, then XOR, then AND, then OR.
    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_factor()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_factor())
        return node

    def parse_factor(self):
        token = self.take()
        if token == "!":
            return ("not", self.parse_factor())
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                fail(f"Liberty function '{self.text}' has an open parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            fail(f"Liberty function '{self.text}' not understood at '{token}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~{self.verilog(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(node[1])} {operator} {self.verilog(node[2])})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.registers = []
        self.latches = []
        self.statetable = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = pin = group = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif cell and depth == 2 and kind == "pin":
                        pin = argument
                        cell.pins[pin] = None
                    elif cell and depth == 2 and kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        group = {"kind": kind, "names": names}
                        (cell.registers if kind == "ff" else cell.latches).append(group)
                    elif cell and depth == 2 and kind == "statetable":
                        cell.statetable = True
                elif cell and ":" in stripped:
                    key, _, value = stripped.partition(":")
                    key = key.strip()
                    value = value.strip().rstrip(";").strip().strip('"')
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif depth == 3 and pin is not None and key == "direction":
                        cell.pins[pin] = value
                    elif depth == 3 and pin is not None and key == "function":
                        cell.functions[pin] = value
                    elif depth == 3 and group is not None:
                        group[key] = value
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = group = None
                if depth <= 1:
                    cell = None
    return cells


# ==============================================================================
# Cell roles
# ==============================================================================

class ScanFlop:
    """Pins and polarities of a scan flop, against the value that SI loads."""

    def __init__(self, cell):
        if len(cell.registers) != 1 or cell.latches:
            fail(f"{cell.name}: one register expected")
        register = cell.registers[0]
        for key in ("clear", "preset"):
            if key in register:
                fail(f"{cell.name}: asynchronous {key} is not modelled")
        self.state, self.state_inverse = register["names"]
        clock = Expression(register["clocked_on"])
        if clock.tree != ("name", clock.tree[1]):
            fail(f"{cell.name}: clock '{register['clocked_on']}' is not a rising edge")
        self.clock = clock.tree[1]
        next_state = Expression(register["next_state"])
        data = sorted(next_state.names() - {"SE", "SI"})
        if len(data) != 1:
            fail(f"{cell.name}: next state '{register['next_state']}' has no single data pin")
        self.data = data[0]

        def load(select, scan_input, value):
            return next_state.evaluate({"SE": select, "SI": scan_input, self.data: value})

        self.scan_inverted = load(1, 0, 0)
        self.data_inverted = load(0, 0, 0)
        for value in (0, 1):
            if load(1, value, 1 - value) != value ^ self.scan_inverted or \
               load(0, 1 - value, value) != value ^ self.data_inverted:
                fail(f"{cell.name}: next state '{register['next_state']}' is not a scan multiplexer")
        if self.scan_inverted != self.data_inverted:
            fail(f"{cell.name}: SI and D load with different polarity")

        # output polarity against the loaded value
        self.outputs = {}
        for pin in cell.outputs:
            function = Expression(cell.functions.get(pin, ""))
            if function.names() - {self.state, self.state_inverse}:
                fail(f"{cell.name}: output {pin} is not a register output")
            values = [function.evaluate({self.state: state, self.state_inverse: 1 - state}) for state in (0, 1)]
            if values[0] == values[1]:
                fail(f"{cell.name}: output {pin} is constant")
            self.outputs[pin] = values[0] ^ self.scan_inverted


def cell_role(cell):
    if cell.clock_gate or cell.statetable:
        return "gate"
    if cell.registers and "SI" in cell.pins and "SE" in cell.pins:
        return "scan"
    if cell.registers or cell.latches:
        return "flop"
    if len(cell.inputs) == 1 and len(cell.outputs) == 1:
        output = cell.outputs[0]
        function = Expression(cell.functions.get(output, ""))
        if function.names() == {cell.inputs[0]}:
            values = [function.evaluate({cell.inputs[0]: value}) for value in (0, 1)]
            if values == [0, 1]:
                return "buffer"
            if values == [1, 0]:
                return "inverter"
    return "logic"


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#])")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports[name] == direction for bit in self.bits(name)]


def tokenize(path):
    tokens = []
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        line = re.sub(r"//.*", "", line)
        position = 0
        while position < len(line):
            match = TOKEN.match(line, position)
            if not match:
                if line[position:].strip():
                    fail(f"{path}:{number}: cannot read '{line[position:].strip()[:40]}'")
                break
            token = match.group(1)
            if token.startswith("\\"):
                token = ("escaped", token[1:])
            tokens.append((token, number))
            position = match.end()
    return tokens


def plain(token):
    return token[1] if isinstance(token, tuple) else token


def read_netlist(path):
    tokens = tokenize(path)
    modules = {}
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token, line = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}:{line}: '{expected}' expected, found '{plain(token)}'")
        position += 1
        return token

    def line():
        return tokens[min(position, len(tokens) - 1)][1]

    def name():
        token = take()
        if isinstance(token, tuple):
            return token[1]
        if not re.match(r"[A-Za-z_]", token):
            fail(f"{path}:{line()}: name expected, found '{token}'")
        return token

    def number():
        token = take()
        if isinstance(token, tuple) or not token.isdigit():
            fail(f"{path}:{line()}: number expected, found '{plain(token)}'")
        return int(token)

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return (high, low)

    def constant_bits(token):
        match = re.match(r"(\d*)'([bBhHdDoO])([0-9a-fA-F_]+)$", token)
        if not match:
            fail(f"{path}:{line()}: constant '{token}' not understood")
        width = int(match.group(1) or 32)
        value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
        return [("constant", (value >> index) & 1) for index in range(width - 1, -1, -1)]

    def expression(module):
        token = peek()
        if token == ")":
            return []
        if token == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if isinstance(token, str) and "'" in token:
            return constant_bits(take())
        net = name()
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [(net, index) for index in range(high, low + step, step)]
            take("]")
            return [(net, high)]
        return module.bits(net)

    while position < len(tokens):
        take("module")
        module = Module(name())
        if module.name in modules:
            fail(f"{path}: module {module.name} defined twice")
        modules[module.name] = module
        take("(")
        while peek() != ")":
            module.port_order.append(name())
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                net_range = declared_range()
                while True:
                    net = name()
                    module.ranges[net] = net_range
                    if keyword != "wire":
                        module.ports[net] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                take()
                target = expression(module)
                take("=")
                value = expression(module)
                take(";")
                if len(target) != len(value) or any(bit[0] == "constant" for bit in target):
                    fail(f"{path}:{line()}: assign statement not understood")
                module.assigns += list(zip(target, value))
            else:
                master = name()
                if peek() == "#":
                    fail(f"{path}:{line()}: parameters on {master} are not supported")
                instance = name()
                if instance in module.instances:
                    fail(f"{path}:{line()}: instance {instance} defined twice")
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = name()
                    take("(")
                    connections[pin] = expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (master, connections)
        take("endmodule")
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            fail(f"{path}: ports of {module.name} without a direction: {' '.join(missing)}")
    return modules


def read_model_ports(path, module_name):
    """ANSI port list of a simulation model, as name: (direction, range)."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{path}: module {module_name} not found")
    ports = {}
    for direction, high, low, port in re.findall(
            r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(1)):
        ports[port] = (direction, (int(high), int(low)) if high else None)
    if not ports:
        fail(f"{path}: no ports found for {module_name}")
    return ports


# ==============================================================================
# Connectivity
# ==============================================================================

class Design:
    """One module's nets, with the roles of the cells and blocks on them."""

    def __init__(self, module, cells, blocks, macros):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        self.roles = {}
        self.masters = {}

        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit))

        for instance, (master, connections) in module.instances.items():
            if master in cells:
                cell = cells[master]
                role = cell_role(cell)
                pins = {pin: (direction, None) for pin, direction in cell.pins.items()}
            elif master in blocks:
                role = "block"
                block = blocks[master].module
                pins = {port: (block.ports[port], block.ranges.get(port)) for port in block.port_order}
            elif master in macros:
                role = "macro"
                pins = macros[master]
            elif not connections:
                role = "physical"
                pins = {}
            else:
                fail(f"{module.name}: no model for {master} ({instance})")
            self.roles[instance] = role
            self.masters[instance] = master

            for pin, bits in connections.items():
                if pin not in pins:
                    fail(f"{module.name}: {instance} ({master}) has no pin {pin}")
                direction, pin_range = pins[pin]
                if pin_range is None:
                    pin_bits = [(pin, None)]
                else:
                    high, low = pin_range
                    step = -1 if high >= low else 1
                    pin_bits = [(pin, index) for index in range(high, low + step, step)]
                if bits and len(bits) != len(pin_bits):
                    fail(f"{module.name}: {instance}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if net[0] == "constant":
                        continue
                    self.pin_nets[(instance, pin_bit)] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        fail(f"{module.name}: {instance}.{pin} has direction {direction}")

        # An assign joins two nets as a buffer would, or ties a net.
        for target, value in module.assigns:
            instance = f"assign {net_name(target)}"
            self.masters[instance] = "assign"
            self.roles[instance] = "logic" if value[0] == "constant" else "buffer"
            self.pin_nets[(instance, ("Y", None))] = target
            self.drivers.setdefault(target, []).append((instance, ("Y", None)))
            if value[0] != "constant":
                self.pin_nets[(instance, ("A", None))] = value
                self.loads.setdefault(value, []).append((instance, ("A", None)))

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                fail(f"{module.name}: net {net_name(net)} has {len(drivers)} drivers")

    def instances_of(self, role):
        return [instance for instance, kind in self.roles.items() if kind == role]

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, (pin, None)))

    def buffer_pins(self, instance):
        if self.masters[instance] == "assign":
            return ("A", "Y")
        cell = self.cells[self.masters[instance]]
        return (cell.inputs[0], cell.outputs[0])

    def reach(self, net, inversions):
        """Chain ends that a net reaches through buffers and inverters."""
        ends = []
        pending = [(net, inversions)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, (pin, index) in self.loads.get(net, []):
                if instance == "port":
                    if pin == "scan_out":
                        ends.append(("port", index, inversions))
                    continue
                role = self.roles[instance]
                if role in ("buffer", "inverter"):
                    output = self.net_of(instance, self.buffer_pins(instance)[1])
                    pending.append((output, inversions + (role == "inverter")))
                elif role == "scan" and pin == "SI":
                    ends.append(("flop", instance, inversions))
                elif role == "block" and pin == "scan_in":
                    ends.append(("block", (instance, index), inversions))
        return ends

    def source(self, net, through_gates):
        """Driver of a net behind buffers and inverters (and clock gates, if
        asked), with the parity of the inverters."""
        parity = 0
        for _ in range(100000):
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("undriven", net_name(net), parity)
            instance, pin_bit = drivers[0]
            if instance == "port":
                return ("port", net_name(pin_bit), parity)
            role = self.roles[instance]
            if role in ("buffer", "inverter"):
                parity ^= role == "inverter"
                net = self.net_of(instance, self.buffer_pins(instance)[0])
            elif role == "gate" and through_gates:
                net = self.net_of(instance, "CLK")
            else:
                return (role, f"{instance} ({self.masters[instance]}) pin {pin_bit[0]}", parity)
        fail(f"{self.module.name}: loop of buffers at {net_name(net)}")


def net_name(net):
    name, index = net
    return name if index is None else f"{name}[{index}]"


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


# ==============================================================================
# Chains
# ==============================================================================

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.blocks = []
        self.parity = 0
        self.inversions = 0


def trace_chains(design, scan_flops, block_chains, errors):
    """Chains from each scan_in bit. Each flop is kept with its master and the
    inversions from scan_in to the value that SI loads into it."""
    module = design.module
    chains = []
    used = {}
    if "scan_in" not in module.ports:
        fail(f"{module.name}: no scan_in port")

    for start in sorted(module.bits("scan_in"), key=lambda bit: bit[1] or 0):
        chain = Chain(start[1] or 0)
        chains.append(chain)
        ends = design.reach(start, 0)
        while True:
            if len(ends) != 1:
                where = "/".join(chain.flops[-1][0]) if chain.flops else f"scan_in[{chain.start}]"
                what = "ends nowhere" if not ends else \
                       "forks to " + ", ".join(f"{kind} {name}" for kind, name, _ in ends)
                errors.append(f"chain {chain.start} broken after {where}: {what}")
                chain.end = None
                break
            kind, name, inversions = ends[0]
            if kind == "port":
                chain.end = name
                chain.inversions = inversions
                chain.parity = inversions & 1
                break
            if kind == "flop":
                if name in used:
                    errors.append(f"chain {chain.start} meets {name} a second time (chain {used[name]})")
                    break
                used[name] = chain.start
                master = design.masters[name]
                chain.flops.append(((name,), inversions & 1, master))
                ends = []
                for pin, polarity in scan_flops[master].outputs.items():
                    ends += design.reach(design.net_of(name, pin), inversions + polarity)
                continue
            instance, index = name
            sub_chain = block_chains[design.masters[instance]].get(index)
            if sub_chain is None or sub_chain.end is None:
                errors.append(f"chain {chain.start} enters {instance} scan_in[{index}], which has no whole chain")
                break
            if (instance, index) in used:
                errors.append(f"chain {chain.start} enters {instance} scan_in[{index}] a second time")
                break
            used[(instance, index)] = chain.start
            chain.blocks.append(f"{instance}:{index}")
            for path, parity, master in sub_chain.flops:
                chain.flops.append(((instance,) + path, parity ^ (inversions & 1), master))
            output = design.pin_nets.get((instance, ("scan_out", sub_chain.end)))
            ends = design.reach(output, inversions + sub_chain.inversions)

        if chain.end is not None and chain.end != chain.start:
            errors.append(f"chain from scan_in[{chain.start}] ends at scan_out[{chain.end}]")
    return chains


def hierarchy_flops(design, blocks):
    """Every register in the hierarchy, as instance paths by role."""
    found = {"scan": [], "flop": []}
    for instance, role in design.roles.items():
        if role in found:
            found[role].append((instance,))
        elif role == "block":
            inner = hierarchy_flops(blocks[design.masters[instance]], blocks)
            for kind in found:
                found[kind] += [(instance,) + path for path in inner[kind]]
    return found


def check_controls(design, errors):
    """SE and CLK of every scan flop, clock gate and block, traced to ports.
    Faults are reported once for each pin name and source."""
    summary = {"scan_en": 0, "clk": 0}
    faults = {}
    for instance, role in design.roles.items():
        checks = []
        if role in ("scan", "gate"):
            checks = [("SE", "scan_en", False), ("CLK", "clk", True)]
        elif role == "block":
            checks = [("scan_en", "scan_en", False), ("clk", "clk", True)]
        elif role == "macro":
            checks = [("clk", "clk", True)]
        for pin, port, through_gates in checks:
            net = design.net_of(instance, pin)
            source = ("open", "pin", 0) if net is None else design.source(net, through_gates)
            if source[:2] == ("port", port) and not source[2]:
                summary[port] += 1
            else:
                faults.setdefault((pin, port) + source, []).append(instance)
    for (pin, port, kind, name, parity), instances in faults.items():
        polarity = "inverted " if parity else ""
        errors.append(f"{design.module.name}: {pin} of {len(instances)} instances ({instances[0]} first) "
                      f"comes from {polarity}{kind} {name}, not {port}")
    return summary


# ==============================================================================
# Cell models
# ==============================================================================

# Registers and the SRAM's output change by nonblocking assignment, and every
# buffer and clock gate output is a continuous assignment, so a clock edge
# reaches every flop behind the tree before any register output changes.
# A clock-to-output delay (--clock-to-output) gives the same results slower.
def write_models(path, masters, cells, physical, gate_model, sram_model, delay):
    lines = ["// generated by scripts/scan_shift.py", ""]
    after = f"#{delay} " if delay else ""
    gate_name = read_model_name(gate_model)
    for master in sorted(masters):
        if master not in cells or master == gate_name:
            continue
        cell = cells[master]
        role = cell_role(cell)
        pins = cell.inputs + cell.outputs
        lines.append(f"module {master} ({', '.join(pins)});")
        lines += [f"  input {pin};" for pin in cell.inputs]
        lines += [f"  output {pin};" for pin in cell.outputs]
        if role == "gate":
            if set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
                fail(f"{master}: clock gate pins {pins} do not match {gate_name}")
            lines.append(f"  {gate_name} model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
        elif cell.registers or cell.latches:
            for group in cell.registers + cell.latches:
                for key in ("clear", "preset"):
                    if key in group:
                        fail(f"{master}: asynchronous {key} is not modelled")
                state, inverse = group["names"]
                lines.append(f"  reg {state};")
                lines.append(f"  wire {inverse} = ~{state};")
                if group["kind"] == "ff":
                    clock = Expression(group["clocked_on"])
                    if clock.tree[0] == "name":
                        edge = f"posedge {clock.tree[1]}"
                    elif clock.tree[0] == "not" and clock.tree[1][0] == "name":
                        edge = f"negedge {clock.tree[1][1]}"
                    else:
                        fail(f"{master}: clock '{group['clocked_on']}' not understood")
                    next_state = Expression(group["next_state"]).verilog()
                    lines.append(f"  always @({edge}) {state} <= {after}{next_state};")
                else:
                    enable = Expression(group["enable"]).verilog()
                    data = Expression(group["data_in"]).verilog()
                    lines.append(f"  always @* if ({enable}) {state} <= {after}{data};")
            for pin in cell.outputs:
                lines.append(f"  assign {pin} = {Expression(cell.functions[pin]).verilog()};")
        else:
            for pin in cell.outputs:
                if pin not in cell.functions:
                    fail(f"{master}: output {pin} has no function")
                lines.append(f"  assign {pin} = {Expression(cell.functions[pin]).verilog()};")
        lines += ["endmodule", ""]

    # SRAM model under its own name, with the output delay in a wrapper
    if delay:
        text = Path(sram_model).read_text()
        name = read_model_name(sram_model)
        ports = read_model_ports(sram_model, name)
        renamed, count = re.subn(r"\bmodule\s+" + name + r"\b", f"module {name}_model", text)
        if count != 1:
            fail(f"{sram_model}: module {name} not found once")
        lines.append(renamed)
        lines.append(f"module {name} ({', '.join(ports)});")
        for port, (direction, port_range) in ports.items():
            width = f"[{port_range[0]}:{port_range[1]}] " if port_range else ""
            lines.append(f"  {direction} {width}{port};")
            if direction == "output":
                lines.append(f"  wire {width}{port}_model;")
                lines.append(f"  assign {after}{port} = {port}_model;")
        connections = ", ".join(f".{port}({port}_model)" if direction == "output" else f".{port}({port})"
                                for port, (direction, _) in ports.items())
        lines.append(f"  {name}_model model ({connections});")
        lines += ["endmodule", ""]

    # cells without function or connections, such as taps
    for master in sorted(physical):
        lines += [f"module {master} ();", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_model_name(path):
    match = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
    if not match:
        fail(f"{path}: no module")
    return match.group(1)


# ==============================================================================
# Bench
# ==============================================================================

def hex_bits(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{max(len(bits), 1)}'h{value:x}"


def write_bench(path, module, chains, scan_flops, patterns, seed):
    chain_count = len(chains)
    lengths = [len(chain.flops) for chain in chains]
    longest = max(lengths)
    inputs = [name for name in module.port_order if module.ports[name] == "input"]
    outputs = [name for name in module.port_order if module.ports[name] == "output"]
    functional = [name for name in inputs if name not in ("clk", "rst_n", "scan_en", "scan_in")]
    for needed in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        if needed not in module.ports:
            fail(f"{module.name}: port {needed} missing")

    def width(name):
        port_range = module.ranges.get(name)
        return f"[{port_range[0]}:{port_range[1]}] " if port_range else ""

    def reference(flop_path, pin):
        return "dut." + ".".join(escape(part) for part in flop_path) + "." + pin

    # The bulk of the work runs in processes without delays, which Verilator
    # can split. Inside one timed process it stays a single coroutine, which
    # took 11 GB to compile for the top.
    out = []
    add = out.append
    add("// generated by scripts/scan_shift.py")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int CHAINS   = {chain_count};")
    add(f"  localparam int LONGEST  = {longest};")
    add(f"  localparam int PATTERNS = {patterns};")
    add(f"  localparam int PERIOD   = 10000;")
    add(f"  localparam int FLUSH    = LONGEST + 256;")
    add(f"  localparam int CYCLES   = 20 + FLUSH + PATTERNS * (LONGEST + 2);")
    add("")
    add("  logic clk = 1'b0;")
    add("  logic rst_n = 1'b0;")
    add("  logic scan_en = 1'b0;")
    add(f"  logic {width('scan_in')}scan_in = '0;")
    for name in functional:
        add(f"  logic {width(name)}{name} = '0;")
    for name in outputs:
        add(f"  wire {width(name)}{name};")
    add("")
    connections = ",\n".join(f"    .{name}({name})" for name in module.port_order)
    add(f"  {module.name} dut (\n{connections}\n  );")
    add("")
    add("  always #(PERIOD / 2) clk = ~clk;")
    add("")
    add("  // watchdog")
    add("  initial begin")
    add("    #(longint'(PERIOD) * (CYCLES + 100));")
    add("    $display(\"BENCH FAIL watchdog\");")
    add("    $finish;")
    add("  end")
    add("")
    add("""\
  int                 length          [CHAINS];
  logic [LONGEST-1:0] parity_in       [CHAINS];
  logic [LONGEST-1:0] parity_out      [CHAINS];
  logic [CHAINS-1:0]  chain_parity;
  logic [LONGEST-1:0] shifted         [CHAINS];
  logic [LONGEST-1:0] expected        [CHAINS];
  logic [LONGEST-1:0] captured        [CHAINS];
  logic [LONGEST-1:0] clock_low       [CHAINS];
  logic [LONGEST-1:0] clock_high      [CHAINS];
  int                 flush_checked   [CHAINS];
  int                 flush_errors    [CHAINS];
  int                 capture_checked [CHAINS];
  int                 capture_errors  [CHAINS];
  int                 capture_changed [CHAINS];
  int                 capture_held    [CHAINS];
  int                 clock_faults;
  int                 reported;
  int                 cycle;
  int                 shifts;
  int                 pattern;
  bit                 unloading;
  logic [31:0]        random_state;

  event capture_start;
  event take_before;
  event take_after;
  event take_expected;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction
""")
    add("  // inversions from scan_in to each flop's loaded value, and from it to scan_out")
    add("  initial begin")
    for index, chain in enumerate(chains):
        padding = [0] * (longest - lengths[index])
        add(f"    length[{index}] = {lengths[index]};")
        add(f"    parity_in[{index}] = {hex_bits([parity for _, parity, _ in chain.flops] + padding)};")
        add(f"    parity_out[{index}] = {hex_bits([parity ^ chain.parity for _, parity, _ in chain.flops] + padding)};")
    add(f"    chain_parity = {hex_bits([chain.parity for chain in chains])};")
    add("  end")
    add("")

    # hierarchical samples
    for event, pin, target in (("take_before", None, "captured"), ("take_before", "CLK", "clock_low"),
                               ("take_after", "CLK", "clock_high")):
        add(f"  always @({event}) begin")
        for index, chain in enumerate(chains):
            for position, (flop_path, _, master) in enumerate(chain.flops):
                flop_pin = pin or scan_flops[master].data
                add(f"    {target}[{index}][{position}] = {reference(flop_path, flop_pin)};")
        add("  end")
        add("")

    add("  task automatic drive_functional();")
    for name in functional:
        port_range = module.ranges.get(name)
        words = (abs(port_range[0] - port_range[1]) + 32) // 32 if port_range else 1
        value = "next_random()" if words == 1 else "{" + ", ".join(["next_random()"] * words) + "}"
        add(f"    {name} = {value};")
    add("  endtask")
    add("")
    add("""\
  // Samples scan_out before the cycle's inputs change. Within the chain's
  // length of shifts after a capture each bit is a captured value, and later
  // ones are bits shifted in at scan_in.
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic want;
      logic seen;
      bit   capture;
      int   position;
      seen = scan_out[chain];
      if (unloading && shifts < length[chain]) begin
        position = length[chain] - 1 - shifts;
        want = expected[chain][position] ^ parity_out[chain][position];
        capture = 1'b1;
        capture_checked[chain]++;
      end else if (shifts >= length[chain]) begin
        position = -1;
        want = shifted[chain][length[chain] - 1] ^ chain_parity[chain];
        capture = 1'b0;
        flush_checked[chain]++;
      end else begin
        continue;
      end
      if (seen !== want) begin
        if (capture) capture_errors[chain]++;
        else flush_errors[chain]++;
        if (reported < 40) begin
          $display("SCAN MISMATCH %0s chain %0d position %0d shifts %0d expected %0b got %0b",
                   capture ? "capture" : "flush", chain, position, shifts, want, seen);
          reported++;
        end
      end
    end
  endtask

  task automatic shift_inputs();
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bit_in;
      bit_in = next_random() >> 7;
      scan_in[chain] = bit_in;
      shifted[chain] = {shifted[chain][LONGEST-2:0], bit_in};
    end
    drive_functional();
    shifts++;
  endtask

  task automatic report();
    int errors;
    errors = clock_faults;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d flush %0d/%0d capture %0d/%0d changed %0d held %0d",
               chain, length[chain], flush_errors[chain], flush_checked[chain],
               capture_errors[chain], capture_checked[chain], capture_changed[chain], capture_held[chain]);
      errors += flush_errors[chain] + capture_errors[chain];
      if (capture_checked[chain] != PATTERNS * length[chain] || flush_checked[chain] < 256) errors++;
      if (capture_changed[chain] == 0) errors++;
    end
    if (clock_faults != 0) begin
      $display("SCAN CLOCK %0d flop clocks not low before or unknown after the capture edge", clock_faults);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
  endtask

  // The loaded value of each flop is known from the bits shifted in. At the
  // capture edge a flop whose clock rises takes its D input, sampled just
  // before the edge, and a flop behind a closed clock gate keeps its value.
  always @(take_expected) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        logic loaded;
        loaded = shifted[chain][position] ^ parity_in[chain][position];
        if (clock_low[chain][position] !== 1'b0 || clock_high[chain][position] === 1'bx) clock_faults++;
        if (clock_high[chain][position] === 1'b1) begin
          expected[chain][position] = captured[chain][position];
        end else begin
          expected[chain][position] = loaded;
          capture_held[chain]++;
        end
        if (expected[chain][position] !== loaded) capture_changed[chain]++;
      end
    end
    shifts = 0;
    unloading = 1'b1;
  end

  initial begin
    forever begin
      @(capture_start);
      #(PERIOD / 2 - 100);
      -> take_before;
      #(100 + PERIOD / 4);
      -> take_after;
      #1;
      -> take_expected;
    end
  end

  // reset, flush, then for each pattern one capture and the unload, which
  // loads the next pattern
  initial begin
    random_state = 32'h""" + f"{seed & 0xffffffff or 1:08x}" + """;
    cycle = 0;
    shifts = 0;
    pattern = 0;
    unloading = 1'b0;
    reported = 0;
    clock_faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = '0;
      flush_checked[chain] = 0;
      flush_errors[chain] = 0;
      capture_checked[chain] = 0;
      capture_errors[chain] = 0;
      capture_changed[chain] = 0;
      capture_held[chain] = 0;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle == 10) begin
      rst_n = 1'b1;
    end else if (cycle > 16) begin
      check_outputs();
      if (cycle == 17 + FLUSH + pattern * (LONGEST + 1) && pattern < PATTERNS) begin
        scan_en = 1'b0;
        drive_functional();
        pattern++;
        -> capture_start;
      end else if (cycle < 17 + FLUSH + PATTERNS * (LONGEST + 1)) begin
        shift_inputs();
      end else begin
        report();
        $finish;
      end
    end
  end

endmodule""")
    Path(path).write_text("\n".join(out) + "\n")


# ==============================================================================
# Run
# ==============================================================================

def liberty_files(library, vt_names):
    files = []
    for vt in sorted(vt_names):
        found = sorted(Path(library).glob(f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
        found = [path for path in found if "FAKE" not in path.name]
        if not found:
            fail(f"no Liberty files for {vt} in {library}")
        files += found
    return files


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation")
    parser.add_argument("--tile", required=True, help="tile gate netlist")
    parser.add_argument("--top", help="top gate netlist; without it the tile is run alone")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--optimize", default="-O1", help="C++ optimization of the model code")
    parser.add_argument("--clock-to-output", type=int, default=0, help="register delay in ps")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for compile and run together")
    parser.add_argument("--gate-model", default=str(ROOT / "tb/models/ICGx4_ASAP7_75t_L.sv"))
    parser.add_argument("--sram-model", default=str(ROOT / "tb/macros/fakeram7_128x64.sv"))
    arguments = parser.parse_args()

    started = time.time()
    deadline = started + arguments.time_limit
    out = Path(arguments.out)
    errors = []

    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not os.access(TIME, os.X_OK):
        fail(f"{TIME} not found")

    # The bench needs the timing support of Verilator 5.
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    match = re.match(r"Verilator (\d+)\.(\d+)", version)
    if not match or int(match.group(1)) < 5:
        fail(f"Verilator 5 or later needed, found '{version.strip()}'")
    for path in [arguments.tile, arguments.top, arguments.gate_model, arguments.sram_model]:
        if path and not Path(path).is_file():
            fail(f"missing {path}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"

    # ------------------------------------------------------------------------
    # Netlists and cells
    # ------------------------------------------------------------------------
    tile_modules = read_netlist(arguments.tile)
    if "lcor_tile" not in tile_modules or len(tile_modules) != 1:
        fail(f"{arguments.tile}: one module lcor_tile expected, found {' '.join(tile_modules)}")
    tile_module = tile_modules["lcor_tile"]
    top_module = None
    if arguments.top:
        top_modules = read_netlist(arguments.top)
        if "lcor_top" not in top_modules or len(top_modules) != 1:
            fail(f"{arguments.top}: one module lcor_top expected, found {' '.join(top_modules)}")
        top_module = top_modules["lcor_top"]

    masters = set()
    for module in filter(None, (tile_module, top_module)):
        for master, _ in module.instances.values():
            masters.add(master)
    vt_names = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        if match:
            vt_names.add({"L": "LVT", "SL": "SLVT", "R": "RVT"}[match.group(1)])
    cells = read_liberty(liberty_files(library, vt_names))

    sram_name = read_model_name(arguments.sram_model)
    macros = {sram_name: read_model_ports(arguments.sram_model, sram_name)}
    scan_flops = {name: ScanFlop(cell) for name, cell in cells.items()
                  if name in masters and cell_role(cell) == "scan"}

    tile = Design(tile_module, cells, {}, macros)
    designs = {"lcor_tile": tile}
    top = Design(top_module, cells, designs, macros) if top_module else None
    physical = {design.masters[instance]
                for design in filter(None, (tile, top))
                for instance in design.instances_of("physical")}

    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------
    tile_errors = []
    tile_chains = trace_chains(tile, scan_flops, {}, tile_errors)
    errors += [f"lcor_tile: {error}" for error in tile_errors]
    block_chains = {"lcor_tile": {chain.start: chain for chain in tile_chains}}
    design = top or tile
    chains = trace_chains(top, scan_flops, block_chains, errors) if top else tile_chains

    every = hierarchy_flops(design, designs)
    on_chain = {path for chain in chains for path, _, _ in chain.flops}
    for path in every["flop"]:
        errors.append(f"{'/'.join(path)} is a register without scan")
    for path in every["scan"]:
        if path not in on_chain:
            errors.append(f"{'/'.join(path)} is on no chain")
    if len(on_chain) != len(every["scan"]) + len(every["flop"]):
        errors.append(f"{len(on_chain)} flops on chains, {len(every['scan']) + len(every['flop'])} in the netlist")

    controls = check_controls(tile, errors)
    if top:
        top_controls = check_controls(top, errors)
        controls = {key: controls[key] * len(top.instances_of("block")) + top_controls[key] for key in controls}

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as report:
        for chain in chains:
            report.write(f"chain {chain.start} to scan_out[{chain.end}] flops {len(chain.flops)} "
                         f"inversions {chain.inversions}\n")
            for position, (path, parity, _) in enumerate(chain.flops):
                report.write(f"  {position:5d} {parity} {'/'.join(path)}\n")

    print(f"Scan chains of {design.module.name}")
    print(f"  {'chain':<6} {'end':<6} {'flops':>6} {'inversions':>11} {'parity':>7}  blocks")
    for chain in chains:
        end = "-" if chain.end is None else str(chain.end)
        blocks = " ".join(chain.blocks) if chain.blocks else "-"
        print(f"  {chain.start:<6} {end:<6} {len(chain.flops):>6} {chain.inversions:>11} {chain.parity:>7}  {blocks}")
    print(f"  {len(on_chain)} flops on chains of {len(every['scan']) + len(every['flop'])} in the netlist; "
          f"scan enable traced to {controls['scan_en']} pins, clock to {controls['clk']} pins")
    for error in errors[:40]:
        print(f"SCAN ERROR {error}")
    if len(errors) > 40:
        print(f"SCAN ERROR ... {len(errors) - 40} more")

    broken = [chain for chain in chains if chain.end is None or not chain.flops]
    if broken:
        fail(f"{len(errors)} structural errors, and the shift is not simulated with broken chains "
             f"({' '.join(str(chain.start) for chain in broken)})")

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    models = out / "cells.v"
    bench = out / "scan_shift_tb.sv"
    write_models(models, masters, cells, physical, arguments.gate_model, arguments.sram_model,
                 arguments.clock_to_output)
    write_bench(bench, design.module, chains, scan_flops, arguments.patterns, arguments.seed)

    sources = [str(Path(arguments.tile).resolve())]
    if top:
        sources.append(str(Path(arguments.top).resolve()))
    sources += [str(models.resolve()), str(Path(arguments.gate_model).resolve()), str(bench.resolve())]
    if not arguments.clock_to_output:
        sources.append(str(Path(arguments.sram_model).resolve()))
    build = out / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "--timescale-override", "1ps/1ps", "--x-assign", "0", "--x-initial", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-j", str(arguments.threads), "--Mdir", str(build), "-o", "scan_shift_tb",
               "-MAKEFLAGS", f"OPT_FAST={arguments.optimize} OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    compile_started = time.time()
    run_step(command, out / "compile.log", deadline, "verilator")
    compile_time = time.time() - compile_started

    run_started = time.time()
    run_step([str(build / "scan_shift_tb")], out / "run.log", deadline, "simulation")
    run_time = time.time() - run_started
    log = (out / "run.log").read_text()
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", log)
    compile_log = (out / "compile.log").read_text()
    compile_memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", compile_log)

    lines = [line for line in log.splitlines() if line.startswith(("SCAN ", "BENCH "))]
    flop_names = {(chain.start, position): "/".join(path)
                  for chain in chains for position, (path, _, _) in enumerate(chain.flops)}
    for line in lines:
        match = re.match(r"SCAN MISMATCH (\w+) chain (\d+) position (-?\d+)", line)
        name = flop_names.get((int(match.group(2)), int(match.group(3)))) if match else None
        print(line + (f" ({name})" if name else ""))
    print(f"  compile {compile_time:.0f} s, run {run_time:.0f} s"
          + (f", {int(memory.group(1)) / 1024:.0f} MB" if memory else "")
          + (f" (compile {int(compile_memory.group(1)) / 1024:.0f} MB)" if compile_memory else ""))

    final = [line for line in lines if line.startswith("BENCH ")]
    if not final:
        fail(f"no final line from the bench, see {out / 'run.log'}")
    if final[-1] != "BENCH PASS":
        errors.append(final[-1])
    if errors:
        fail(f"{len(errors)} errors")


def run_step(command, log, deadline, what):
    remaining = deadline - time.time()
    if remaining <= 0:
        fail(f"time limit reached before {what}")

    # in a session of its own, so that a time-out also ends the compilers
    with open(log, "w") as handle:
        process = subprocess.Popen([TIME, "-v"] + command, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            status = None
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    if status is None:
        fail(f"{what} passed the time limit, see {log}")
    if status != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        fail(f"{what} exited with status {status}, see {log}")


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"SCAN FAIL stopped by signal {number}"))
    try:
        main()
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN FAIL {type(error).__name__}: {error}")
        sys.exit(1)
    print("SCAN PASS")
