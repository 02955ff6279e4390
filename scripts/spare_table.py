#!/usr/bin/env python3
# Spare-cell table for the integration notes

import argparse
import os
import re
import sys
from collections import Counter, OrderedDict

TIE_MASTER = "sg13g2_tielo"
KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"


def fail(message):
    sys.exit(f"spare_table: FAIL: {message}")


# Read the signal pins of every kit cell with their directions
def read_pin_directions(path):
    directions = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "USE" and macro and pin and fields[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if not directions:
        fail(f"no cells in {path}")
    return directions


# Strip the escape of a Verilog name so that both formats give the same name
def plain_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# Read masters and pin nets of the wanted cells and of every tie cell from a netlist
def read_netlist(path, wanted):
    masters, pins = {}, {}
    with open(path) as netlist:
        text = netlist.read()
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(text):
        master, name = match.group(1), plain_name(match.group(2))
        if master in ("module", "input", "output", "inout", "wire", "assign") or \
                (name not in wanted and master != TIE_MASTER):
            continue
        masters[name] = master
        pins[name] = {pin: plain_name(net) for pin, net in connection.findall(match.group(3)) if net}
    return masters, pins


# Read the same from a DEF, masters from COMPONENTS and connections from NETS
def read_def(path, wanted):
    masters, pins = {}, {}
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.lstrip()
            if section == "COMPONENTS":
                fields = stripped.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1]] = fields[2]
                continue
            if section != "NETS":
                continue

            # Take the connections ahead of the net's first option or its end
            if stripped.startswith("- "):
                net = stripped.split()[1]
                stripped = stripped[2:].lstrip()[len(net):]
            elif net is None:
                continue
            ends = [index for index in (stripped.find("+"), stripped.find(";")) if index >= 0]
            if ends:
                stripped = stripped[:min(ends)]
            for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                if name in wanted or masters.get(name) == TIE_MASTER:
                    pins.setdefault(name, {})[pin] = net
            if ends:
                net = None
    masters = {name: master for name, master in masters.items() if name in wanted or master == TIE_MASTER}
    for name in masters:
        pins.setdefault(name, {})
    return masters, pins


# Mark each spare cell used or free from the connections of a routed layout
def mark_spares(groups, layout_path, lef_path):
    spares = {cell[0]: cell[1] for cells in groups.values() for cell in cells if cell[1] != TIE_MASTER}
    directions = read_pin_directions(lef_path)
    print(f"spare_table: reading {layout_path}")
    if layout_path.endswith(".def"):
        masters, pins = read_def(layout_path, set(spares))
    else:
        masters, pins = read_netlist(layout_path, set(spares))

    # Find the tie nets, those driven by a tie cell
    tie_nets = set()
    for name, master in masters.items():
        if master == TIE_MASTER:
            tie_nets.update(net for pin, net in pins[name].items() if directions[master].get(pin) == "OUTPUT")
    ties = sum(1 for master in masters.values() if master == TIE_MASTER)
    print(f"spare_table: {ties} tie cells drive {len(tie_nets)} tie nets")
    if not tie_nets:
        fail(f"no tie nets in {layout_path}")

    # Judge every spare by its pins
    missing = sorted(name for name in spares if name not in masters)
    if missing:
        fail(f"{len(missing)} spare cells are not in {layout_path}, such as {', '.join(missing[:5])}")
    used = OrderedDict()
    for name, master in spares.items():
        if masters[name] != master:
            fail(f"{name} is {masters[name]} in {layout_path}, but {master} in the listing")
        if master not in directions:
            fail(f"{master} is not in {lef_path}")
        logic = False
        for pin, direction in directions[master].items():
            net = pins[name].get(pin)
            if direction == "INPUT" and net is None:
                print(f"spare_table: WARNING: input {pin} of {name} is open")
            elif direction == "INPUT" and net not in tie_nets:
                logic = True
            elif direction == "OUTPUT" and net is not None:
                logic = True
        if logic:
            order = sorted(directions[master], key=lambda pin: directions[master][pin] != "INPUT")
            used[name] = [(pin, pins[name].get(pin, "open")) for pin in order]
    return used


def main():
    parser = argparse.ArgumentParser(description="Write the spare groups of a layout as a table for the integration notes")
    parser.add_argument("listing", help="spare_cells.txt written by the placement stage")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layout", help="DEF or Verilog netlist of a routed layout, to mark the spares that it uses")
    parser.add_argument("--lef", help="cell LEF with the pin directions, by default the kit's from PDK_ROOT")
    arguments = parser.parse_args()

    # Read the cells of each group
    groups = OrderedDict()
    with open(arguments.listing) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"spare_table: FAIL: unparsed line: {line.strip()}")
            name, master, x, y = fields
            match = re.match(r"spare_(\d+)_", name)
            if not match:
                sys.exit(f"spare_table: FAIL: {name} is no spare cell")
            groups.setdefault(match.group(1), []).append((name, master, float(x), float(y)))
    if not groups:
        sys.exit("spare_table: FAIL: no spare cells in the listing")

    # Mark the spares that the layout uses
    used = None
    if arguments.layout:
        lef = arguments.lef
        if not lef:
            if not os.environ.get("PDK_ROOT"):
                fail("PDK_ROOT is not set and no --lef was given")
            lef = os.path.join(os.environ["PDK_ROOT"], KIT_LEF)
        used = mark_spares(groups, arguments.layout, lef)

    # Write one row a group: its box and its content
    with open(arguments.output, "w") as table:
        if used is None:
            table.write(".. Generated by scripts/spare_table.py from the placement's spare_cells.txt. Do not edit.\n\n")
        else:
            table.write(f".. Generated by scripts/spare_table.py from the placement's spare_cells.txt and "
                        f"{os.path.basename(arguments.layout)} of the routed layout. Do not edit.\n\n")
        table.write(".. csv-table:: Spare groups, die coordinates of the cells' origins\n")
        header = "group, x min um, y min um, x max um, y max um, gates, flip-flops, tie cells"
        table.write(f"   :header: {header}{', used, free' if used is not None else ''}\n\n")
        for group, cells in groups.items():
            xs = [cell[2] for cell in cells]
            ys = [cell[3] for cell in cells]
            flops = sum(1 for cell in cells if "_df" in cell[1])
            ties = sum(1 for cell in cells if "_tie" in cell[1])
            row = (f"   spare_{group}, {min(xs):.1f}, {min(ys):.1f}, {max(xs):.1f}, {max(ys):.1f}, "
                   f"{len(cells) - flops - ties}, {flops}, {ties}")
            if used is not None:
                taken = sum(1 for cell in cells if cell[0] in used)
                row += f", {taken}, {len(cells) - ties - taken}"
            table.write(row + "\n")
        if used is not None:
            write_usage(table, groups, used)
    cells = sum(len(members) for members in groups.values())
    if used is None:
        print(f"spare_table: {len(groups)} groups, {cells} cells, written to {arguments.output}")
    else:
        spares = sum(1 for members in groups.values() for cell in members if cell[1] != TIE_MASTER)
        print(f"spare_table: {len(groups)} groups, {spares} spare cells, {len(used)} used, {spares - len(used)} free, "
              f"written to {arguments.output}")
        for name, pins in used.items():
            print(f"spare_table: used {name}: {', '.join(f'{pin} {net}' for pin, net in pins)}")


# Count used and free by cell type, then list the used cells with their nets
def write_usage(table, groups, used):
    masters = Counter()
    taken = Counter()
    for cells in groups.values():
        for name, master, _, _ in cells:
            if master != TIE_MASTER:
                masters[master] += 1
                taken[master] += name in used
    table.write("\n.. csv-table:: Spare cells by type\n")
    table.write("   :header: cell, placed, used, free\n\n")
    for master, count in masters.items():
        table.write(f"   {master}, {count}, {taken[master]}, {count - taken[master]}\n")
    table.write(f"   total, {sum(masters.values())}, {len(used)}, {sum(masters.values()) - len(used)}\n")
    if not used:
        table.write("\nNo spare cell is used.\n")
        return
    table.write("\n.. csv-table:: Used spare cells and the nets on their pins\n")
    table.write("   :header: cell, type, pins\n\n")
    types = {name: master for cells in groups.values() for name, master, _, _ in cells}
    for name, pins in used.items():
        nets = ", ".join(f"{pin} {'open' if net == 'open' else f'``{net}``'}" for pin, net in pins)
        table.write(f"   {name}, {types[name]}, \"{nets}\"\n")


if __name__ == "__main__":
    main()
