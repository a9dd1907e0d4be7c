#!/usr/bin/env python3
"""Register-matched compare of two synthesized netlists, and the cones of revision C's changed registers.

Usage: eco_c_netlist.py cut OLD.v NEW.v OUT_DIR --liberty LIB... | changes OUT_DIR STATUS | cones NEW.v CHANGED OUT.tcl --liberty LIB...
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

# Cell kinds by master name
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d$")
MACRO = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def fail(message):
    print(f"eco_c_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def pin_directions(liberty_files):
    directions = defaultdict(dict)
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_line = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w]+)')
    direction_line = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for name in liberty_files:
        cell = pin = None
        with open(name) as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_line.match(line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = direction_line.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


class Netlist:
    """One flat module as yosys writes it with -noattr -noexpr: declarations, cells and plain assigns."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, sized, number, punct = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id", word))
            elif sized is not None:
                self.tokens.append(("const", sized))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("p", punct))
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.assigns = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            fail(f"expected '{value}', found '{text}' at token {self.position}")

    def bits_of(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.ranges and self.ranges[name] is not None:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        kind, text = self.next()
        if text == "{":
            bits = []
            while True:
                bits += self.expression()
                kind, text = self.next()
                if text == "}":
                    return bits
                if text != ",":
                    fail(f"bad concatenation at token {self.position}")
        if kind == "const":
            width, value = text.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10}[base])
                digits = format(number, "b")
            digits = digits.rjust(int(width), "0")
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        if kind != "id":
            fail(f"unexpected '{text}' in an expression at token {self.position}")
        name = text
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            low = high
            if self.peek()[1] == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            return self.bits_of(name, (high, low))
        return self.bits_of(name)

    def declaration(self, keyword):
        declared_range = None
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            declared_range = (high, low)
        names = []
        while True:
            names.append(self.next()[1])
            kind, text = self.next()
            if text == ";":
                break
        for name in names:
            if declared_range is not None or name not in self.ranges:
                self.ranges[name] = declared_range
            if keyword == "input":
                self.inputs.append(name)
            elif keyword == "output":
                self.outputs.append(name)

    def parse(self):
        self.expect("module")
        self.module = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, text = self.next()
            if text == "endmodule":
                break
            if text in ("input", "output", "wire", "inout"):
                if text == "inout":
                    fail("inout ports are not handled")
                self.declaration(text)
            elif text == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail("assign of unequal widths")
                self.assigns += list(zip(left, right))
            elif kind == "id":
                master = text
                name = self.next()[1]
                self.expect("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    if self.peek()[1] == ")":
                        bits = []
                    else:
                        bits = self.expression()
                    self.expect(")")
                    pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.cells.append((master, name, pins))
            else:
                fail(f"unexpected '{text}' at token {self.position}")
        self.input_bits = [bit for name in self.inputs for bit in self.bits_of(name)]
        self.output_bits = [bit for name in self.outputs for bit in self.bits_of(name)]


def register_name(cell_name):
    """A register's RTL name: the flop instance's name up to the cell type that synthesis appends."""
    return cell_name.split("$", 1)[0]


class Design:
    """A netlist with its pins split by direction and its nets joined through assigns."""

    def __init__(self, path, directions):
        self.netlist = Netlist(path)
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        ports = set(self.netlist.input_bits) | set(self.netlist.output_bits)
        for left, right in self.netlist.assigns:
            a, b = find(left), find(right)
            if a != b:
                # A port name stands for the net, so ports stay roots
                if a in ports and b not in ports:
                    parent[b] = a
                else:
                    parent[a] = b
        self.net = find
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in self.netlist.cells:
            if master not in directions:
                fail(f"no Liberty view of {master} ({name})")
            inputs, outputs = {}, {}
            for pin, bits in pins.items():
                base = pin
                direction = directions[master].get(base)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                nets = [self.net(bit) for bit in bits]
                if len(nets) == 1:
                    keys = [pin]
                else:
                    keys = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for key, net in zip(keys, nets):
                    if direction == "output":
                        outputs[key] = net
                        if not net.startswith("1'b"):
                            if net in self.driver:
                                fail(f"net {net} has two drivers")
                            self.driver[net] = (name, key)
                    else:
                        inputs[key] = net
                        self.loads[net].append((name, key))
            self.cells[name] = (master, inputs, outputs)
        self.registers = {}
        for name, (master, inputs, outputs) in self.cells.items():
            if REGISTER.match(master):
                register = register_name(name)
                if register in self.registers:
                    fail(f"two flops named {register}")
                self.registers[register] = name


def compare_points(design):
    """Inputs and outputs of the design cut open at its registers, clock gates and SRAMs, by net."""
    inputs = {}
    outputs = {}
    for bit in design.netlist.input_bits:
        inputs[f"I:{bit}"] = design.net(bit)
    for bit in design.netlist.output_bits:
        outputs[f"O:{bit}"] = design.net(bit)
    for name, (master, cell_inputs, cell_outputs) in design.cells.items():
        if REGISTER.match(master):
            label = register_name(name)
            for pin, net in cell_outputs.items():
                inputs[f"Q:{label}:{pin}"] = net
            for pin, net in cell_inputs.items():
                outputs[f"{pin}:{label}"] = net
        elif CLOCK_GATE.match(master) or MACRO.match(master):
            for pin, net in cell_outputs.items():
                inputs[f"Y:{name}:{pin}"] = net
            for pin, net in cell_inputs.items():
                outputs[f"A:{name}:{pin}"] = net
    return inputs, outputs


class Structure:
    """Structural hash of the logic behind a net, shared by both designs: equal numbers mean equal logic."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, design, inputs, net, memo):
        stack = [net]
        port_of = {value: key for key, value in inputs.items()}
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = self.number(("constant", current))
                stack.pop()
                continue
            if current in port_of:
                memo[current] = self.number(("input", port_of[current]))
                stack.pop()
                continue
            if current not in design.driver:
                memo[current] = self.number(("undriven", current))
                stack.pop()
                continue
            cell, pin = design.driver[current]
            master, cell_inputs, cell_outputs = design.cells[cell]
            pending = [value for value in cell_inputs.values() if value not in memo]
            if pending:
                stack += pending
                continue
            key = (master, pin) + tuple(sorted((name, memo[value]) for name, value in cell_inputs.items()))
            memo[current] = self.number(key)
            stack.pop()
        return memo[net]


def cone_cells(design, inputs, nets):
    boundary = set(inputs.values())
    cells = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in boundary or net.startswith("1'b") or net not in design.driver:
            continue
        seen.add(net)
        cell, pin = design.driver[net]
        cells.add(cell)
        pending += list(design.cells[cell][1].values())
    return cells


def cut_module(design, module, inputs, outputs, all_inputs):
    """Verilog of the cones of some compare points; names inside carry the module's prefix, so that
    equiv_make matches the two modules at their ports alone."""
    cells = cone_cells(design, inputs, outputs.values())

    def wire(net):
        if net.startswith("1'b"):
            return net
        return f"\\{module}.{net} "

    declared = [f"input \\{port} " for port in sorted(all_inputs)]
    declared += [f"output \\{port} " for port in sorted(outputs)]
    lines = [f"module {module} (\n  " + ",\n  ".join(declared) + "\n);"]
    nets = set()
    for cell in cells:
        master, cell_inputs, cell_outputs = design.cells[cell]
        nets.update(net for net in list(cell_inputs.values()) + list(cell_outputs.values()))
    nets.update(outputs.values())
    nets.update(net for port, net in inputs.items() if port in all_inputs)
    for net in sorted(nets):
        if not net.startswith("1'b"):
            lines.append(f"  wire {wire(net)};")
    for port, net in sorted(inputs.items()):
        if port in all_inputs and net in nets:
            lines.append(f"  assign {wire(net)} = \\{port} ;")
    for port, net in sorted(outputs.items()):
        lines.append(f"  assign \\{port}  = {wire(net)};")
    for index, cell in enumerate(sorted(cells)):
        master, cell_inputs, cell_outputs = design.cells[cell]
        connections = [f".{pin}({wire(net)})" for pin, net in list(cell_inputs.items()) + list(cell_outputs.items())]
        lines.append(f"  {master} \\{module}.cell{index} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def command_cut(arguments):
    directions = pin_directions(arguments.liberty)
    old = Design(arguments.old, directions)
    new = Design(arguments.new, directions)
    old_inputs, old_outputs = compare_points(old)
    new_inputs, new_outputs = compare_points(new)

    # Points whose logic is the same structure over the same inputs need no proof
    structure = Structure()
    old_memo, new_memo = {}, {}
    common = sorted(set(old_outputs) & set(new_outputs))
    remaining = []
    for point in common:
        if structure.of(old, old_inputs, old_outputs[point], old_memo) != \
                structure.of(new, new_inputs, new_outputs[point], new_memo):
            remaining.append(point)

    all_inputs = set(old_inputs) | set(new_inputs)
    with open(f"{arguments.out}/gold.v", "w") as handle:
        handle.write(cut_module(old, "gold", old_inputs, {p: old_outputs[p] for p in remaining}, all_inputs))
    with open(f"{arguments.out}/gate.v", "w") as handle:
        handle.write(cut_module(new, "gate", new_inputs, {p: new_outputs[p] for p in remaining}, all_inputs))
    with open(f"{arguments.out}/ports.txt", "w") as handle:
        handle.write(f"structural {len(common) - len(remaining)}\n")
        for port in sorted(set(old_outputs) - set(new_outputs)):
            handle.write(f"removed {port}\n")
        for port in sorted(set(new_outputs) - set(old_outputs)):
            handle.write(f"added {port}\n")
    print(f"registers: {len(old.registers)} in {arguments.old}, {len(new.registers)} in {arguments.new}")
    print(f"compare points: {len(common)} in both, {len(common) - len(remaining)} of the same structure, "
          f"{len(remaining)} left to prove; {len(set(old_outputs) - set(new_outputs))} only in the old netlist, "
          f"{len(set(new_outputs) - set(old_outputs))} only in the new one")


def command_changes(arguments):
    unproven = []
    summary = None
    with open(arguments.status) as handle:
        for line in handle:
            match = re.match(r"\s*Unproven \$equiv \S+: \\(.*)_gold \\(.*)_gate\s*$", line)
            if match:
                unproven.append(match.group(1))
            match = re.match(r"\s*Of those cells (\d+) are proven and (\d+) are unproven", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        fail(f"no equiv_status summary in {arguments.status}")
    if summary[1] != len(unproven):
        fail(f"{summary[1]} unproven points counted but {len(unproven)} listed in {arguments.status}")
    changes = []
    for point in unproven:
        changes.append(("changed", point))
    structural = 0
    with open(f"{arguments.out}/ports.txt") as handle:
        for line in handle:
            kind, point = line.split()
            if kind == "structural":
                structural = int(point)
            else:
                changes.append((kind, point))
    registers = set()
    others = set()
    with open(f"{arguments.out}/changed.txt", "w") as handle:
        for kind, point in changes:
            handle.write(f"{kind} {point}\n")
            pin, name = point.split(":", 1)
            if pin in ("D", "RESET_B", "CLK"):
                registers.add((kind, name))
            else:
                others.add((kind, point))
    changed = sorted(name for kind, name in registers if kind == "changed")
    added = sorted(name for kind, name in registers if kind == "added")
    print(f"compare points: {structural} of the same structure, {summary[0]} proven, {summary[1]} unproven")
    print(f"registers with a changed next state: {len(changed)}; new registers: {len(added)}; "
          f"other changed points (ports, clock gate and SRAM pins): {len(others)}")
    for name in changed:
        print(f"  changed {name}")
    for name in added:
        print(f"  new     {name}")
    for kind, point in sorted(others):
        print(f"  {kind:7s} {point}")


def command_cones(arguments):
    directions = pin_directions(arguments.liberty)
    new = Design(arguments.new, directions)
    endpoints = []
    with open(arguments.changed) as handle:
        for line in handle:
            kind, point = line.split()
            if kind == "removed":
                fail(f"{point} exists only in the old netlist; removing a register or macro pin is not handled")
            endpoints.append((kind, point))

    # Endpoints: a register pin, a new register, a clock gate or SRAM pin, an output port
    tcl = []
    new_registers = set()
    rewired = []
    for kind, point in endpoints:
        parts = point.split(":")
        if parts[0] in ("D", "RESET_B", "CLK"):
            pin, register = parts[0], parts[1]
            cell = new.registers.get(register)
            if cell is None:
                fail(f"register {register} not in {arguments.new}")
            if kind == "added":
                new_registers.add(register)
            elif pin == "CLK":
                fail(f"register {register} changes its clock; not handled by the ECO")
            else:
                rewired.append(("register", register, pin, new.cells[cell][1][pin]))
        elif parts[0] == "A":
            instance, pin = parts[1], parts[2]
            if kind == "added":
                fail(f"new clock gate or SRAM pin {point} is not handled")
            rewired.append(("instance", instance, pin, new.cells[instance][1][pin]))
        elif parts[0] == "O":
            fail(f"output {parts[1]} changes; output ports are not handled by the ECO")
        elif parts[0] == "Q":
            continue
        else:
            fail(f"unknown compare point {point}")

    # Cones back to registers, SRAMs, clock gates and input ports
    cone_cells = []
    seen = set()
    roots = [net for _, _, _, net in rewired]
    for register in sorted(new_registers):
        master, inputs, outputs = new.cells[new.registers[register]]
        roots += [net for pin, net in inputs.items() if pin != "CLK"]
    pending = list(roots)
    boundary = set()
    input_ports = set(new.netlist.input_bits)
    while pending:
        net = pending.pop()
        if net.startswith("1'b") or net in input_ports:
            boundary.add(net)
            continue
        if net not in new.driver:
            fail(f"net {net} has no driver")
        cell, pin = new.driver[net]
        master, inputs, outputs = new.cells[cell]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master) or TIE.match(master):
            boundary.add(net)
            continue
        if cell in seen:
            continue
        seen.add(cell)
        cone_cells.append(cell)
        pending += list(inputs.values())

    # Source of each boundary net in the database's terms
    def source(net):
        if net in input_ports:
            return ["port", net]
        if net.startswith("1'b"):
            return ["constant", net[-1]]
        cell, pin = new.driver[net]
        master = new.cells[cell][0]
        if TIE.match(master):
            return ["constant", "1" if master.endswith("hi") else "0"]
        if REGISTER.match(master):
            register = register_name(cell)
            if register in new_registers:
                return ["new_register", register, pin]
            return ["register", register, pin]
        if MACRO.match(master):
            return ["instance", cell, pin]
        fail(f"cone reaches clock gate {cell} as data")

    names = {}

    def net_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    tcl.append(f"# Generated by scripts/eco_c_netlist.py from {arguments.new} and {arguments.changed}; do not edit")
    for net in sorted(boundary, key=net_name):
        tcl.append(f"eco_source {net_name(net)} {{{' '.join(tcl_word(part) for part in source(net))}}}")
    for register in sorted(new_registers):
        cell = new.registers[register]
        master, inputs, outputs = new.cells[cell]
        connections = []
        for pin, net in sorted(inputs.items()):
            if pin == "CLK":
                clock = new.driver.get(net)
                if clock is None or not CLOCK_GATE.match(new.cells[clock[0]][0]):
                    fail(f"new register {register} is not clocked by a clock gate")
                connections += [pin, f"gate:{clock[0]}"]
            else:
                connections += [pin, net_name(net)]
        for pin, net in sorted(outputs.items()):
            connections += [pin, net_name(net)]
        tcl.append(f"eco_register {tcl_word(register)} {tcl_word(cell)} {master} "
                   f"{{{' '.join(tcl_word(item) for item in connections)}}}")
    for index, cell in enumerate(cone_cells):
        master, inputs, outputs = new.cells[cell]
        connections = []
        for pin, net in sorted(list(inputs.items()) + list(outputs.items())):
            connections += [pin, net_name(net)]
        tcl.append(f"eco_cell {master} {{{' '.join(tcl_word(item) for item in connections)}}}")
    for kind, name, pin, net in rewired:
        tcl.append(f"eco_rewire {kind} {tcl_word(name)} {pin} {net_name(net)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    print(f"{len(rewired)} pins rewired, {len(new_registers)} new registers, {len(cone_cells)} cone cells, "
          f"{len(boundary)} boundary nets")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:$\-]+", text) and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("old")
    cut.add_argument("new")
    cut.add_argument("out")
    cut.add_argument("--liberty", nargs="+", required=True)
    changes = commands.add_parser("changes")
    changes.add_argument("out")
    changes.add_argument("status")
    cones = commands.add_parser("cones")
    cones.add_argument("new")
    cones.add_argument("changed")
    cones.add_argument("out")
    cones.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    {"cut": command_cut, "changes": command_changes, "cones": command_cones}[arguments.command](arguments)


if __name__ == "__main__":
    main()
