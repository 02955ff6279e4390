#!/usr/bin/env python3
# ECO plan report

import argparse
import random
import re
import sys

SEED = 2
VECTORS = 20000


def say(text):
    print(f"plan: {text}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", instance)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unknown characters in {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def operand():
        token = take()
        if token == "!":
            return ("not", operand())
        if token == "(":
            tree = either()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = operand()
        while peek() == "^":
            take()
            tree = ("xor", tree, operand())
        return tree

    # A space between operands is an AND in Liberty, so a following operand joins the product
    def product():
        tree = exclusive()
        while peek() is not None and peek() not in (")", "|", "+"):
            if peek() in ("&", "*"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def either():
        tree = product()
        while peek() in ("|", "+"):
            take()
            tree = ("or", tree, product())
        return tree

    tree = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if len(stack) == 2 and stack[1][0] == "cell":
                cells[stack[1][1]] = {"pins": {}, "sequential": False}
            continue
        if match.group(0) == "}":
            stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        attribute, value = match.group(3), match.group(4).strip('"').strip()
        if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
            cell["sequential"] = True
        if len(stack) == 3 and stack[2][0] in ("ff", "latch", "statetable"):
            cell["sequential"] = True
        if len(stack) == 3 and stack[2][0] == "pin":
            cell["pins"].setdefault(stack[2][1], {})[attribute] = value
    return cells


# Netlists

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.drivers = {}
        self.macro_pins = {}
        self.inputs = set()
        self.aliases = {}
        self.registers = set()
        self.unknown = set()
        text = open(path).read()
        if "endmodule" not in text:
            raise SystemExit(f"plan: FAILED, {path} ends before endmodule (still being written?)")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        body = text[text.index("module"):]
        head = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "wire", "output", "inout", "endmodule"):
                continue
            if words[0] == "input":
                self.read_port(statement)
                continue
            if words[0] == "assign":
                target, source = statement.split("assign", 1)[1].split("=")
                self.aliases[plain(target)] = plain(source)
                continue
            match = head.match(statement)
            if not match:
                raise SystemExit(f"plan: FAILED, unparsed statement in {path}: {statement.strip()[:80]}")
            master, name = match.group(1), plain(match.group(2))
            pins = {pin: split_bits(nets) for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            if cell is None:
                if master.startswith("sg13g2_"):
                    self.unknown.add(master)
                for pin, nets in pins.items():
                    for bit, net in enumerate(reversed(nets)):
                        self.macro_pins.setdefault(net, f"{name}/{pin}" + (f"[{bit}]" if len(nets) > 1 else ""))
                continue
            if cell["sequential"]:
                self.registers.add(register_name(name))
            for pin, nets in pins.items():
                if cell["pins"].get(pin, {}).get("direction") == "output" and nets:
                    self.drivers[nets[0]] = (name, pin)

    def read_port(self, statement):
        match = re.match(r"\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        for name in match.group(3).split(","):
            name = plain(name)
            if match.group(1) is None:
                self.inputs.add(name)
                continue
            high, low = int(match.group(1)), int(match.group(2))
            self.inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))

    # Match brackets literally, because register patterns name bits (read_data_q[31]*)
    def connections(self):
        pins = {}
        for name, (master, connected) in self.instances.items():
            for pin, nets in connected.items():
                for net in nets:
                    pins.setdefault(net, set()).add(f"{name}/{pin}")
        return pins

    def find(self, patterns):
        rules = [re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")) for pattern in patterns]
        return sorted(name for name in self.instances if any(rule.fullmatch(name) for rule in rules))


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)] if text else []


def constant(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return match.group(1) if match else None


class Cone:
    def __init__(self, netlist, cells, root):
        self.cells = cells
        self.root = root
        self.gates = []
        self.leaves = {}
        self.sources = {}
        self.problems = []
        self.walk(netlist, root)

    def walk(self, netlist, root):
        pending = [root]
        while pending:
            net = pending.pop()
            if net in self.sources:
                continue
            source = self.sources[net] = self.classify(netlist, net)
            if source[0] == "gate":
                self.gates.append(source[1])
            pending.extend(self.inputs(source))
        self.order = self.topological()

    @staticmethod
    def inputs(source):
        if source[0] == "alias":
            return [source[1]]
        if source[0] == "gate":
            return [nets[0] for nets in source[3].values()]
        return []

    def classify(self, netlist, net):
        if constant(net) is not None:
            return ("const", int(constant(net)))
        if net in netlist.aliases:
            return ("alias", netlist.aliases[net])
        if net in netlist.inputs:
            self.leaves[net] = "port"
            return ("leaf", net, False)
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.macro_pins:
                self.leaves[netlist.macro_pins[net]] = "macro"
                return ("leaf", netlist.macro_pins[net], False)
            self.problems.append(f"net {net} has no driver in {netlist.path}")
            return ("const", 0)
        instance, pin = driver
        master, pins = netlist.instances[instance]
        cell = self.cells[master]
        function = cell["pins"][pin].get("function")
        if cell["sequential"]:
            name = register_name(instance)
            self.leaves[name] = "register"
            return ("leaf", name, function == "IQN")
        if function in ("0", "1"):
            return ("const", int(function))
        if function is None or "three_state" in cell["pins"][pin]:
            self.problems.append(f"{instance} ({master}) has no usable function on {pin}")
            return ("const", 0)
        try:
            tree = parse_function(function)
        except ValueError as error:
            self.problems.append(f"{master}/{pin}: unparsed function, {error}")
            return ("const", 0)
        inputs = {name: pins.get(name) for name in re.findall(r"[A-Za-z_][\w\[\]]*", function)}
        missing = [name for name, nets in inputs.items() if not nets]
        if missing:
            self.problems.append(f"{instance} ({master}) has no net on {', '.join(missing)}")
            return ("const", 0)
        return ("gate", instance, tree, inputs)

    # Order nets inputs first, and stop at a loop, which random vectors cannot evaluate
    def topological(self):
        order, state = [], {}
        stack = [self.root]
        while stack:
            net = stack.pop()
            if state.get(net) == "placed":
                continue
            if state.get(net) == "open":
                state[net] = "placed"
                order.append(net)
                continue
            state[net] = "open"
            stack.append(net)
            for other in self.inputs(self.sources[net]):
                if state.get(other) == "open":
                    self.problems.append(f"combinational loop through {other}")
                    return []
                if other not in state:
                    stack.append(other)
        return order

    def value(self, leaves, mask):
        values = {}
        for net in self.order:
            source = self.sources[net]
            if source[0] == "const":
                values[net] = mask if source[1] else 0
            elif source[0] == "alias":
                values[net] = values[source[1]]
            elif source[0] == "leaf":
                values[net] = ~leaves[source[1]] & mask if source[2] else leaves[source[1]]
            else:
                values[net] = evaluate(source[2], {pin: values[nets[0]] for pin, nets in source[3].items()}, mask)
        return values[self.root]


def data_cone(netlist, cells, register):
    master, pins = netlist.instances[register]
    if not cells.get(master, {}).get("sequential") or "D" not in pins:
        raise SystemExit(f"plan: FAILED, {register} ({master}) is no flip-flop with a D pin in {netlist.path}")
    return Cone(netlist, cells, pins["D"][0])


# Plan files

def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]


def check_gates(netlist, gates, moves, chosen):
    problems = []
    for name, cell, connections in gates:
        spare = chosen.get(name)
        if spare is None or spare not in netlist.instances:
            problems.append(f"gate {name} has no chosen spare in {netlist.path}")
            continue
        master, pins = netlist.instances[spare]
        found = {pin: nets[0] for pin, nets in pins.items() if nets}
        wanted = dict(connections)
        outputs = [pin for pin, nets in pins.items() if pin not in wanted]
        if master != cell or any(found.get(pin) != net for pin, net in wanted.items()) \
                or [found.get(pin) for pin in outputs] != [name]:
            problems.append(f"spare {spare} ({master}) is not gate {name} {cell} "
                            f"{' '.join(f'{pin}={net}' for pin, net in wanted.items())} in {netlist.path}")
    for target, net in moves:
        instance, pin = target.rsplit("/", 1)
        found = netlist.instances.get(instance, (None, {}))[1].get(pin, [None])[0]
        if found != net:
            problems.append(f"pin {target} is on {found}, not {net}, in {netlist.path}")
    return problems


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:]


def main():
    parser = argparse.ArgumentParser(description="Plan report of a metal-only ECO")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="routed netlist before the ECO")
    parser.add_argument("--eco", required=True, help="routed netlist after the ECO")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--edits", required=True, help="gate and move lines of the ECO")
    parser.add_argument("--spares", required=True, help="spares chosen for the gates")
    parser.add_argument("--nets", required=True, help="nets whose pins change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    report = []
    problems = []

    say(f"reading {args.liberty}")
    cells = read_liberty(args.liberty)
    if not cells:
        raise SystemExit(f"plan: FAILED, no cell in {args.liberty}")
    netlists = {}
    for label, path in (("new", args.new), ("start", args.start), ("eco", args.eco)):
        say(f"reading the {label} netlist {path}")
        netlists[label] = Netlist(path, cells)
        say(f"{len(netlists[label].instances)} instances, {len(netlists[label].registers)} registers")
        if netlists[label].unknown:
            problems.append(f"cells not in the Liberty file: {' '.join(sorted(netlists[label].unknown))}")
    new, start, eco = netlists["new"], netlists["start"], netlists["eco"]

    # Cones of the changed registers
    patterns = [words[0] for words in read_lines(args.registers)]
    registers = new.find(patterns)
    if not registers:
        raise SystemExit(f"plan: FAILED, no instance of {args.new} matches {' '.join(patterns)}")
    report += [f"ECO plan for {', '.join(register_name(name) for name in registers)}", ""]
    cones = {}
    for register in registers:
        for label in ("new", "start", "eco"):
            if register not in netlists[label].instances:
                raise SystemExit(f"plan: FAILED, {register} is not in the {label} netlist")
            cones[register, label] = cone = data_cone(netlists[label], cells, register)
            problems += cone.problems
            say(f"{register_name(register)} {label} cone: {len(cone.gates)} cells, {len(cone.leaves)} leaves")
        new_cone, start_cone = cones[register, "new"], cones[register, "start"]
        report += [f"Fan-in cone of {register_name(register)}", ""]
        report += table([[label, len(cones[register, label].gates), len(cones[register, label].leaves)]
                         for label in ("new", "start", "eco")], ["netlist", "cells", "leaves"])
        labels = ("new", "start", "eco")
        names = sorted(set().union(*(cones[register, label].leaves for label in labels)))
        report += ["", "Leaves (registers, ports and macro pins) of each cone", ""]
        report += table([[name] + ["yes" if name in cones[register, label].leaves else "-" for label in labels]
                         for name in names], ["leaf"] + list(labels))
        gained = sorted(set(new_cone.leaves) - set(start_cone.leaves))
        lost = sorted(set(start_cone.leaves) - set(new_cone.leaves))
        report += ["", f"Leaves of the new cone that the start cone lacks: {' '.join(gained) or 'none'}",
                   f"Leaves of the start cone that the new cone lacks: {' '.join(lost) or 'none'}", ""]
        say(f"new cone gains {' '.join(gained) or 'nothing'}, loses {' '.join(lost) or 'nothing'}")

    # Gates, spares and nets
    edits = read_lines(args.edits)
    gates = [(words[1], words[2], [tuple(pin.split("=", 1)) for pin in words[3:]])
             for words in edits if words[0] == "gate"]
    moves = [(words[1], words[2]) for words in edits if words[0] == "move"]
    spares = read_lines(args.spares)[1:]
    chosen = {words[0]: words[2] for words in spares}
    nets = read_lines(args.nets)
    report += ["Gates of the change", ""]
    report += table([[name, cell, chosen.get(name, "none"), " ".join("=".join(pin) for pin in pins)]
                     for name, cell, pins in gates], ["gate", "cell", "spare", "inputs"])
    report += [""] + [f"Pin {target} moves to {net}." for target, net in moves]
    report += ["", "Spares chosen", ""] + table([words[:6] for words in spares],
                                               ["gate", "cell", "spare", "x_um", "y_um", "reach_um"])
    report += ["", f"Nets that change ({len(nets)}, the bound on rerouted nets)", ""]
    report += table([[words[0], words[1].replace("\\", ""), words[2] if len(words) > 2 else "(none left)",
                      words[3].replace("\\", "") if len(words) > 3 else ""]
                     for words in nets], ["kind", "net", "new pins", "branch from"])
    say(f"{len(gates)} gates, {len(moves)} moved pins, {len(spares)} spares, {len(nets)} nets to reroute")
    if len(spares) != len(gates):
        problems.append(f"{len(gates)} gates but {len(spares)} spares chosen")
    problems += check_gates(eco, gates, moves, chosen)

    # Nets whose pins differ between the start and the ECO netlist
    before, after = start.connections(), eco.connections()
    differ = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    listed = {words[1].replace("\\", "") for words in nets}
    unlisted = [net for net in differ if net not in listed]
    report += ["", f"{len(differ)} nets differ between the start and the ECO netlist, "
               f"{len(unlisted)} of them not in the list above."]
    say(f"{len(differ)} nets differ between start and ECO, {len(unlisted)} unlisted")
    if unlisted:
        problems.append(f"nets changed outside the plan: {' '.join(unlisted[:10])}")

    # Function check of the ECO netlist against the new one
    width = VECTORS + 2
    mask = (1 << width) - 1
    generator = random.Random(SEED)
    places = {label: (netlist.registers | netlist.inputs, set(netlist.macro_pins.values()))
              for label, netlist in (("eco", eco), ("new", new))}
    checked = 0
    rows = []
    details = []
    for register in registers:
        eco_cone, new_cone = cones[register, "eco"], cones[register, "new"]
        names = sorted(set(eco_cone.leaves) | set(new_cone.leaves))
        for name in names:
            kind = eco_cone.leaves.get(name) or new_cone.leaves.get(name)
            for label, (names_seen, macro_pins) in places.items():
                if name not in (macro_pins if kind == "macro" else names_seen):
                    problems.append(f"leaf {name} is in no register or port of the {label} netlist")
        if eco_cone.problems or new_cone.problems:
            problems.append(f"{register_name(register)} was not simulated, its cones are incomplete")
            continue
        # Bit 0 of every leaf is the all-zero vector and bit 1 the all-one vector
        leaves = {name: (generator.getrandbits(VECTORS) << 2) | 2 for name in names}
        differ = eco_cone.value(leaves, mask) ^ new_cone.value(leaves, mask)
        count = bin(differ).count("1")
        checked += width
        rows.append([register_name(register), len(names), width, count])
        say(f"{register_name(register)}: {width} vectors over {len(names)} leaves, {count} mismatches")
        if count:
            first = (differ & -differ).bit_length() - 1
            ones = sorted(name for name in names if leaves[name] >> first & 1)
            details.append(f"First mismatch of {register_name(register)} at vector {first}, "
                          f"leaves at 1: {' '.join(ones)}")
            problems.append(f"{count} mismatches of {width} vectors on {register_name(register)}")
    report += ["", "Function check", "", f"The D cones of {args.eco} were compared with those of {args.new} "
               f"on {width} vectors each (random with seed {SEED}, all-zero and all-one).", ""]
    report += table(rows, ["register", "leaves", "vectors", "mismatches"]) + details

    # Verdict
    report.append("")
    for problem in problems:
        report.append(f"Problem: {problem}")
        say(problem)
    verdict = f"plan: FAILED, {len(problems)} problems" if problems else \
        f"plan: PASS, {len(registers)} register(s), {len(gates)} gates, {len(nets)} nets, " \
        f"{checked} vectors without mismatch"
    report.append(verdict)
    with open(args.output, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"plan: report in {args.output}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"plan: FAILED, {type(error).__name__}: {error}")
        sys.exit(1)
