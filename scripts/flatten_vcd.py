#!/usr/bin/env python3
# Testbench activity on netlist pins

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[(-?\d+):(-?\d+)\]$")
BIT = re.compile(r"^(.*)\[(-?\d+)\]$")


def fail(message):
    print(f"flatten_vcd: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty_outputs(paths):
    outputs = {}
    flops = set()
    for path in paths:
        cell = None
        port = None
        depth = 0
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            text = line.split("//")[0].strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = match.group(1)
                outputs.setdefault(cell, set())
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
            if match and depth == 2 and cell:
                port = match.group(2)
            if depth == 2 and cell and re.match(r"ff\s*\(", text):
                flops.add(cell)
            match = re.match(r"direction\s*:\s*\"?(\w+)", text)
            if match and depth >= 3 and cell and port and match.group(1) == "output":
                outputs[cell].add(port)
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                port = None
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs, flops


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def def_name(name):
    # Keep the bus brackets of a scalar name escaped, as the layout database holds them
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = set()
        self.ports = []
        self.cells = {}
        self.connections = {}
        self.assigns = 0
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def statement(self):
        start = self.position
        while self.tokens[self.position] != ";":
            self.position += 1
        self.position += 1
        return self.tokens[start:self.position - 1]

    def parse(self):
        if "module" not in self.tokens:
            fail("no module in the netlist")
        self.position = self.tokens.index("module")
        self.statement()
        modules = 0
        while self.position < len(self.tokens):
            word = self.peek()
            if word == "endmodule":
                self.position += 1
                modules += 1
                continue
            if word == "module":
                fail("more than one module: the netlist must be flat")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(self.statement())
            elif word == "assign":
                self.statement()
                self.assigns += 1
            else:
                self.instance()
        if modules != 1:
            fail("netlist does not end its module")

    def declaration(self, words):
        kind = words[0]
        words = words[1:]
        bounds = None
        if words and words[0] == "[":
            bounds = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = plain_name(word)
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.add(name)
            if kind != "wire":
                self.ports.append(name)

    def expand(self, name):
        bounds = self.ranges.get(name)
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == ")":
            self.position -= 1
            return []
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"unexpected {token} in a concatenation")
        if re.match(r"\d+'", token):
            return [None] * int(token.split("'")[0])
        name = plain_name(token)
        if self.peek() == "[":
            self.next()
            bit = self.next()
            self.next()
            return [f"{name}[{bit}]"]
        return self.expand(name)

    def instance(self):
        cell = self.next()
        name = plain_name(self.next())
        if self.next() != "(":
            fail(f"cannot parse the statement of {cell} {name}")
        pins = {}
        while self.peek() != ")":
            token = self.next()
            if token == ",":
                continue
            if token != ".":
                fail(f"positional connection in {name}")
            pin = self.next()
            self.next()
            nets = self.expression()
            if self.next() != ")":
                fail(f"cannot parse pin {pin} of {name}")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.next()
        if self.next() != ";":
            fail(f"cannot parse the end of {name}")
        self.cells[name] = cell
        self.connections[name] = pins


def bus_port(pin):
    match = BIT.match(pin)
    return match.group(1) if match else pin


def pin_path(instance, pin):
    return f"{def_name(instance)}/{pin}"


def map_pins(netlist, outputs):
    drivers = {}
    instance_pins = {}
    for name in netlist.inputs:
        for bit in netlist.expand(name):
            drivers[bit] = bit
    for instance, pins in netlist.connections.items():
        cell = netlist.cells[instance]
        if cell not in outputs:
            fail(f"cell {cell} of {instance} is in no Liberty file")
        for pin, net in pins.items():
            instance_pins[(instance, pin)] = pin_path(instance, pin)
            if net is not None and bus_port(pin) in outputs[cell]:
                drivers[net] = pin_path(instance, pin)
    return drivers, instance_pins


def flop_fallback(netlist, outputs, drivers):
    # Registers whose output net lost the RTL name keep it in the instance name
    registers = {}
    for instance, cell in netlist.cells.items():
        if "$_" not in instance:
            continue
        register = instance.split("$_")[0]
        if register not in drivers and "Q" in netlist.connections[instance] and "Q" in outputs[cell]:
            registers[register] = pin_path(instance, "Q")
    return registers


def vcd_bits(name, width, bounds):
    if width == 1 and not bounds:
        return [name]
    if not bounds:
        bounds = (width - 1, 0)
    high, low = bounds
    step = -1 if high >= low else 1
    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(bits) != width:
        fail(f"width {width} of {name} does not match its range")
    return bits


def identifier(number):
    characters = []
    while True:
        characters.append(chr(33 + number % 94))
        number //= 94
        if number == 0:
            return "".join(characters)


def main():
    parser = argparse.ArgumentParser(description="Rename testbench activity to netlist pins")
    parser.add_argument("vcd")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", required=True, help="dotted scope of the design in the VCD")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the netlist and its pin directions
    outputs, flop_cells = read_liberty_outputs(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    drivers, instance_pins = map_pins(netlist, outputs)
    registers = flop_fallback(netlist, outputs, drivers)
    print(f"flatten_vcd: netlist {arguments.netlist}: {len(netlist.cells)} instances, "
          f"{len(drivers)} driven nets, {netlist.assigns} assigns")

    # Map every bit under the design scope to a pin
    try:
        source = open(arguments.vcd)
    except OSError as error:
        fail(f"cannot read {arguments.vcd}: {error}")
    scope_path = arguments.scope.split(".")
    stack = []
    timescale = None
    sources = {}
    pins = {}
    unmatched = 0
    matched_nets = 0
    matched_instance_pins = 0
    matched_registers = 0
    design_seen = False
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            if len(words) < 3:
                timescale = next(source).split()[0]
            else:
                timescale = words[1]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            if stack[:len(scope_path)] != scope_path:
                continue
            design_seen = True
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind not in ("wire", "reg", "logic", "bit"):
                continue
            bounds = None
            if len(words) > 6 and RANGE.match(words[5]):
                match = RANGE.match(words[5])
                bounds = (int(match.group(1)), int(match.group(2)))
            local = stack[len(scope_path):]
            owner = ".".join(local)
            for index, bit in enumerate(vcd_bits(name, width, bounds)):
                flat = ".".join(local + [bit])
                path = instance_pins.get((owner, bit)) if owner else None
                if path:
                    matched_instance_pins += 1
                elif flat in drivers:
                    path = drivers[flat]
                    matched_nets += 1
                elif flat in registers:
                    path = registers[flat]
                    matched_registers += 1
                else:
                    unmatched += 1
                    continue
                if path in pins:
                    continue
                pins[path] = identifier(len(pins))
                sources.setdefault(code, []).append((index, width, pins[path]))
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("VCD has no timescale")
    if not design_seen:
        fail(f"no variables under scope {arguments.scope}")
    if not pins:
        fail("no VCD name matches a netlist net or pin")
    flops = [name for name, cell in netlist.cells.items() if cell in flop_cells]
    covered = sum(1 for name in flops if pin_path(name, "Q") in pins)
    print(f"flatten_vcd: {covered} of {len(flops)} flip-flop outputs annotated")
    print(f"flatten_vcd: {len(pins)} pins annotated: {matched_nets} by net name, "
          f"{matched_instance_pins} on gate and bank pins, {matched_registers} by register name; "
          f"{unmatched} bits matched nothing")

    # Write the renamed header
    output = open(arguments.output, "w")
    output.write(f"$timescale {timescale} $end\n$scope module design $end\n")
    for path, code in pins.items():
        output.write(f"$var wire 1 {code} {path} $end\n")
    output.write("$upscope $end\n$enddefinitions $end\n")

    # Copy the changes of mapped bits, each once per change
    last = {}
    times = 0
    changes = 0
    for line in source:
        if not line.strip():
            continue
        first = line[0]
        if first == "#":
            output.write(line)
            times += 1
            continue
        if first in "bB":
            value, code = line[1:].split()
        elif first in "01xXzZ":
            value, code = first, line[1:].strip()
        elif first in "rR" or line.startswith("$"):
            continue
        else:
            fail(f"unparsed VCD line: {line.strip()}")
        targets = sources.get(code)
        if not targets:
            continue
        width = targets[0][1]
        if len(value) < width:
            pad = value[0] if value[0] in "xXzZ" else "0"
            value = pad * (width - len(value)) + value
        for index, _, target in targets:
            bit = value[index].lower()
            if last.get(target) != bit:
                last[target] = bit
                output.write(f"{bit}{target}\n")
                changes += 1
    output.close()
    if times == 0:
        fail("VCD has no time steps")
    print(f"flatten_vcd: wrote {arguments.output}, {times} time steps, {changes} changes")
    with open(arguments.output + ".pins", "w") as count:
        count.write(f"{len(pins)}\n")


if __name__ == "__main__":
    main()
