#!/usr/bin/env python3
# Cells of one unit in a flat netlist

import argparse
import sys
from collections import Counter

from flatten_vcd import Netlist, bus_port, def_name, fail, read_liberty_outputs


SHARED_TREE = "clock_tree_shared"
UNCLAIMED = "none"


def clock_tree_cell(instance):
    # The clock-tree builder names its buffers clkbuf_* and its dummy loads clkload*
    return instance.startswith("clkbuf_") or instance.startswith("clkload")


def unit_of(instance):
    if instance.startswith("_") or "." not in instance:
        return None
    return instance.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description="List the cells of a unit, unnamed logic included")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--map", help="also write every cell with its unit, for the power breakdown")
    arguments = parser.parse_args()

    outputs, _ = read_liberty_outputs(arguments.liberty)
    netlist = Netlist(arguments.netlist)

    # Find the driver of every net
    driver = {}
    for instance, pins in netlist.connections.items():
        cell_outputs = outputs.get(netlist.cells[instance])
        if cell_outputs is None:
            fail(f"cell {netlist.cells[instance]} of {instance} is in no Liberty file")
        for pin, net in pins.items():
            if net is not None and bus_port(pin) in cell_outputs:
                driver[net] = instance

    # Give unnamed logic the unit of the nearest named cell that it feeds
    # Synthesis keeps the hierarchical names of registers, gates and banks
    # only, so the logic between them is claimed backwards from those cells.
    # Where a cone feeds two units, the unit reached in fewer cells wins.
    unit = {}
    frontier = []
    for instance in sorted(netlist.cells):
        name = unit_of(instance)
        if name:
            unit[instance] = name
            frontier.append(instance)
    named = len(frontier)
    while frontier:
        following = []
        for instance in frontier:
            cell_outputs = outputs[netlist.cells[instance]]
            for pin, net in netlist.connections[instance].items():
                if net is None or bus_port(pin) in cell_outputs:
                    continue
                source = driver.get(net)
                if source and source not in unit:
                    unit[source] = unit[instance]
                    following.append(source)
        frontier = following

    # The unit's listing keeps the claim above, so that its share is measured
    # as in earlier releases; only the map below places the clock-tree buffers
    members = sorted(instance for instance, name in unit.items() if name == arguments.unit)

    # A clock-tree buffer belongs to a unit only if every register below it does
    # Claimed backwards, a buffer would take the unit of whichever register
    # reached it first, so the buffers are given the units of their loads
    # instead, and a buffer whose loads lie in several units is the shared tree.
    if arguments.map:
        loads = {}
        for instance, pins in netlist.connections.items():
            cell_outputs = outputs[netlist.cells[instance]]
            for pin, net in pins.items():
                if net is not None and bus_port(pin) not in cell_outputs:
                    loads.setdefault(net, []).append(instance)
        below = {}

        def units_below(instance):
            if instance in below:
                return below[instance]
            below[instance] = set()
            found = set()
            for pin, net in netlist.connections[instance].items():
                if net is None or bus_port(pin) not in outputs[netlist.cells[instance]]:
                    continue
                for load in loads.get(net, []):
                    if clock_tree_cell(load):
                        found |= units_below(load)
                    elif unit.get(load):
                        found.add(unit[load])
            below[instance] = found
            return found

        sys.setrecursionlimit(100000)
        for instance in netlist.cells:
            if clock_tree_cell(instance):
                found = units_below(instance)
                unit[instance] = found.pop() if len(found) == 1 else SHARED_TREE

    counts = Counter(unit.values())
    unclaimed = len(netlist.cells) - len(unit)
    for name, count in sorted(counts.items()):
        print(f"unit_cells: {name:20s} {count:7d} cells")
    print(f"unit_cells: {unclaimed} cells feed no named cell (ports, ties, fill)")
    if not members:
        fail(f"no cells of unit {arguments.unit}")
    claimed = sum(1 for instance in members if unit_of(instance) is None)
    with open(arguments.output, "w") as listing:
        for instance in members:
            listing.write(def_name(instance) + "\n")
    if arguments.map:
        with open(arguments.map, "w") as listing:
            for instance in sorted(netlist.cells):
                listing.write(f"{def_name(instance)} {unit.get(instance, UNCLAIMED)}\n")
        print(f"unit_cells: every cell with its unit written to {arguments.map}")
    print(f"unit_cells: {arguments.unit}: {len(members)} cells, {claimed} of them unnamed logic, "
          f"written to {arguments.output} ({named} named cells in all)")


if __name__ == "__main__":
    sys.exit(main())
