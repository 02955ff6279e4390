#!/usr/bin/env python3
"""Fan-in cones of changed registers, carried from a new netlist into a routed one."""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL_PREFIXES = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp", "RM_IHPSG13")
CONSTANT_PREFIXES = ("sg13g2_tie",)


def plain(name):
    """Return a net or instance name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                    directions[master][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def split_connection(text):
    """Return the bit nets of one port connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            current += char
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
        parts.append(current)
        nets = []
        for part in parts:
            nets.extend(split_connection(part))
        return nets
    return [plain(text)]


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.read(path, directions)

    def read(self, path, directions):
        text = open(path).read()
        module = text[text.index("module"):]
        statements = module.split(";")
        vectors = {}
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
                name = plain(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                    vectors[name] = (high, low)
                else:
                    self.ports[name] = match.group(1)
        instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(")
        for statement in statements:
            stripped = statement.strip()
            if not stripped or stripped.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule", "assign") \
                    or stripped.startswith("//"):
                continue
            match = instance_pattern.match(stripped)
            if not match:
                continue
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if master not in directions:
                raise SystemExit(f"eco_cones: no LEF master {master} for instance {name}")
            pins = {}
            position = 0
            while True:
                found = pin_pattern.search(body, position)
                if not found:
                    break
                depth = 1
                index = found.end()
                while depth:
                    if body[index] == "(":
                        depth += 1
                    elif body[index] == ")":
                        depth -= 1
                    index += 1
                nets = split_connection(body[found.end():index - 1])
                pins[found.group(1)] = nets
                position = index
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                bits = len(nets)
                for offset, net in enumerate(nets):
                    key = (name, pin if bits == 1 else f"{pin}[{bits - 1 - offset}]")
                    if direction == "output":
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)

    def master(self, name):
        return self.instances[name][0]


def is_sequential(master):
    return master.startswith(SEQUENTIAL_PREFIXES)


def data_pins(master):
    if "lgcp" in master:
        return ["GATE"]
    if master.startswith(("sg13g2_df", "sg13g2_sdf")):
        return ["D"]
    raise SystemExit(f"eco_cones: no data pin known for {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="instance patterns of the changed registers")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--plan", required=True, help="plan to write")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print(f"eco_cones: reading {args.new}")
    new = Netlist(args.new, directions)
    print(f"eco_cones: reading {args.routed}")
    routed = Netlist(args.routed, directions)

    # Find the changed registers
    endpoints = []
    for name, (master, pins) in sorted(new.instances.items()):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed):
            if not is_sequential(master):
                raise SystemExit(f"eco_cones: {name} ({master}) is no register")
            if name not in routed.instances:
                raise SystemExit(f"eco_cones: register {name} is not in the routed netlist")
            for pin in data_pins(master):
                endpoints.append((name, pin, pins[pin][0]))
    if not endpoints:
        raise SystemExit("eco_cones: no register matches the changed patterns")

    # Walk each cone back to registers, macros and ports
    cone = []
    anchors = {}
    seen = set()
    pending = [net for _, _, net in endpoints]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.ports:
            if net not in routed.ports:
                raise SystemExit(f"eco_cones: port {net} is not in the routed netlist")
            anchors[net] = net
            continue
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        instance, pin = driver
        master = new.master(instance)
        if is_sequential(master):
            if instance not in routed.instances:
                raise SystemExit(f"eco_cones: anchor {instance} is not in the routed netlist")
            routed_net = routed.instances[instance][1].get(pin, [None])[0]
            if routed_net is None:
                raise SystemExit(f"eco_cones: anchor {instance}/{pin} is unconnected in the routed netlist")
            anchors[net] = routed_net
            continue
        if instance not in cone:
            cone.append(instance)
        for input_pin, nets in new.instances[instance][1].items():
            if directions[master][input_pin] != "output":
                pending.extend(nets)

    # Share logic that the routed netlist already has: a cone cell whose
    # inputs all lie in the routed netlist is taken over from an equal cell
    # there, with buffers seen through on both sides
    def routed_root(net):
        while True:
            driver = routed.drivers.get(net)
            if driver is None or not routed.master(driver[0]).startswith("sg13g2_buf_"):
                return net
            net = routed.instances[driver[0]][1]["A"][0]

    def cell_key(master, inputs):
        return (master, tuple(sorted(inputs.items())))

    routed_cells = {}
    for instance, (master, pins) in routed.instances.items():
        if is_sequential(master) or master.startswith(("sg13g2_buf_", "sg13g2_fill", "sg13g2_antenna")):
            continue
        outputs = [pin for pin in pins if directions[master][pin] == "output"]
        if len(outputs) != 1:
            continue
        inputs = {pin: routed_root(nets[0]) for pin, nets in pins.items() if pin not in outputs}
        routed_cells.setdefault(cell_key(master, inputs), pins[outputs[0]][0])

    shared = {}
    changed = True
    while changed:
        changed = False
        for instance in list(cone):
            master, pins = new.instances[instance]
            if master.startswith("sg13g2_buf_"):
                continue
            outputs = [pin for pin in pins if directions[master][pin] == "output"]
            inputs = {}
            for pin, nets in pins.items():
                if pin in outputs:
                    continue
                mapped = anchors.get(nets[0])
                if mapped is None:
                    break
                inputs[pin] = routed_root(mapped)
            else:
                routed_net = routed_cells.get(cell_key(master, inputs))
                if routed_net is not None:
                    anchors[pins[outputs[0]][0]] = routed_net
                    shared[instance] = routed_net
                    cone.remove(instance)
                    changed = True

    # Drop cells that drive only shared logic
    needed = set()
    pending = [net for _, _, net in endpoints]
    while pending:
        net = pending.pop()
        if net in anchors:
            continue
        instance = new.drivers[net][0]
        if instance in needed:
            continue
        needed.add(instance)
        master, pins = new.instances[instance]
        pending.extend(nets[0] for pin, nets in pins.items() if directions[master][pin] != "output")
    cone = [instance for instance in cone if instance in needed]
    anchors = {net: routed_net for net, routed_net in anchors.items()
               if any(net in nets for instance in cone for nets in new.instances[instance][1].values())
               or any(net == endpoint for _, _, endpoint in endpoints)}

    # Name new nets and cells
    net_names = {}
    for instance in cone:
        for pin, nets in new.instances[instance][1].items():
            for net in nets:
                if net not in anchors and net not in net_names:
                    net_names[net] = f"{args.prefix}n{len(net_names)}"
    cell_names = {instance: f"{args.prefix}c{index}" for index, instance in enumerate(cone)}

    # Keep the hold buffers of the old inputs: where a new cell that drives a
    # changed pin reads the signal that reached that pin before, it reads the
    # old net at the end of the buffers, whose delay hold repair put there
    targets = {}
    old_nets = {net: routed.instances[name][1][pin][0] for name, pin, net in endpoints}
    for instance in cone:
        master, pins = new.instances[instance]
        outputs = [nets[0] for pin, nets in pins.items() if directions[master][pin] == "output"]
        old_net = old_nets.get(outputs[0]) if outputs else None
        for pin, nets in pins.items():
            target = anchors.get(nets[0], net_names.get(nets[0]))
            if old_net is not None and nets[0] in anchors and old_net != target \
                    and routed_root(old_net) == routed_root(target):
                target = old_net
            targets[(instance, pin)] = target
    reused = sorted({target for (instance, pin), target in targets.items()
                     if target not in anchors.values() and target not in net_names.values()})

    # Old drivers that the changed pins leave
    disconnected = []
    for name, pin, net in endpoints:
        old_net = routed.instances[name][1][pin][0]
        new_net = anchors.get(net, net_names.get(net))
        disconnected.append((name, pin, old_net, new_net))

    # Foretell the sweep: logic whose outputs reach no load once the
    # changed pins leave their old nets, and the nets whose pins change
    loads = {net: list(pins) for net, pins in routed.loads.items()}
    changed_nets = set(net_names.values())
    for (instance, pin), target in targets.items():
        if target not in net_names.values() and directions[new.master(instance)][pin] != "output":
            loads.setdefault(target, []).append((cell_names[instance], pin))
            changed_nets.add(target)
    pending = []
    for name, pin, old_net, new_net in disconnected:
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (name, pin)]
        changed_nets.add(old_net)
        pending.append(old_net)
    removed_cells = []
    removed_nets = set()
    while pending:
        net = pending.pop()
        if net in removed_nets or net in routed.ports:
            continue
        live = [load for load in loads.get(net, []) if load[0] not in routed.instances
                or not routed.master(load[0]).startswith("sg13g2_antenna")]
        driver = routed.drivers.get(net)
        if live or driver is None or is_sequential(routed.master(driver[0])) \
                or routed.master(driver[0]).startswith(CONSTANT_PREFIXES):
            continue
        removed_nets.add(net)
        changed_nets.discard(net)
        for load in loads.get(net, []):
            removed_cells.append(load[0])
        removed_cells.append(driver[0])
        for input_pin, nets in routed.instances[driver[0]][1].items():
            if directions[routed.master(driver[0])][input_pin] != "output":
                loads[nets[0]] = [load for load in loads.get(nets[0], []) if load[0] != driver[0]]
                changed_nets.add(nets[0])
                pending.append(nets[0])

    # Write the plan
    with open(args.plan, "w") as plan:
        plan.write(f"# ECO cones from {args.new} into {args.routed}\n")
        plan.write(f"changed_pins\t{len(endpoints)}\n")
        plan.write(f"cells_added\t{len(cone)}\n")
        plan.write(f"nets_added\t{len(net_names)}\n")
        plan.write(f"anchors\t{len(anchors)}\n")
        plan.write(f"cells_shared\t{len(shared)}\n")
        plan.write(f"old_inputs_kept\t{len(reused)}\n")
        plan.write(f"cells_removed\t{len(removed_cells)}\n")
        plan.write(f"nets_rerouted\t{len(changed_nets)}\n")
        for instance in removed_cells:
            plan.write(f"remove\t{instance}\t{routed.master(instance)}\n")
        for instance in cone:
            master, pins = new.instances[instance]
            connections = " ".join(f"{pin}={targets[(instance, pin)]}" for pin in sorted(pins))
            plan.write(f"cell\t{cell_names[instance]}\t{master}\t{connections}\tfrom {instance}\n")
        for instance, routed_net in sorted(shared.items()):
            plan.write(f"shared\t{routed_net}\tfor {instance} ({new.master(instance)})\n")
        for net, routed_net in sorted(anchors.items()):
            plan.write(f"anchor\t{routed_net}\tfor {net}\n")
        for name, pin, old_net, new_net in disconnected:
            plan.write(f"rewire\t{name}/{pin}\t{old_net} -> {new_net}\n")

    # Write the edit script
    def tcl_name(name):
        return "{" + name + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by scripts/eco_cones.py from {args.new} and {args.routed}; do not edit\n")
        tcl.write("set eco_cells {}\nset eco_nets {}\nset eco_old_nets {}\n")
        for net, name in net_names.items():
            tcl.write(f"lappend eco_nets [eco_make_net {name}]\n")
        for instance in cone:
            master, pins = new.instances[instance]
            tcl.write(f"lappend eco_cells [eco_make_cell {cell_names[instance]} {master}]\n")
            for pin, nets in sorted(pins.items()):
                net = nets[0]
                target = targets[(instance, pin)]
                tcl.write(f"eco_connect {cell_names[instance]} {pin} {tcl_name(target)}\n")
        for name, pin, old_net, new_net in disconnected:
            tcl.write(f"lappend eco_old_nets [eco_rewire {tcl_name(name)} {pin} {tcl_name(new_net)}]\n")
    print(f"eco_cones: {len(endpoints)} changed pins, {len(cone)} cells and {len(net_names)} nets to add, "
          f"{len(removed_cells)} cells to remove, {len(changed_nets)} nets to route again; plan in {args.plan}")


if __name__ == "__main__":
    main()
