#!/usr/bin/env python3
# Netlist activity on cell pins

import argparse
import re
import sys

from flatten_vcd import BIT, Netlist

FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
UNITS_PER_NS = {"fs": 1000000, "ps": 1000, "ns": 1}


def fail(message):
    print(f"saif_pins: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    match = BIT.match(name)
    if match:
        return f"{match.group(1)}\\[{match.group(2)}\\]"
    return name


def read_activity(path, scope):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    timescale = None
    duration = None
    stack = []
    groups = []
    nets = {}
    scope_seen = False
    for line in source:
        text = line.strip()
        if not text:
            continue
        if text.startswith("(INSTANCE"):
            stack.append(unescape(text.split()[-1]))
            groups.append("instance")
            if stack == scope:
                scope_seen = True
            continue
        if text.startswith("(NET") or text.startswith("(PORT"):
            groups.append("net")
            continue
        if text.startswith("(SAIFILE"):
            groups.append("file")
            continue
        if text == ")":
            if not groups:
                fail(f"{path}: unbalanced parentheses")
            if groups.pop() == "instance":
                if stack == scope:
                    break
                stack.pop()
            continue
        if text.startswith("(TIMESCALE"):
            match = re.match(r"\(TIMESCALE\s+(\d+)\s*([a-z]+)\s*\)", text)
            if not match or match.group(2) not in UNITS_PER_NS:
                fail(f"{path}: cannot read {text}")
            timescale = (int(match.group(1)), match.group(2))
            continue
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
            continue
        if groups and groups[-1] == "net" and stack == scope:
            name = unescape(text[1:].split()[0])
            nets[name] = dict((key, int(value)) for key, value in FIELD.findall(text))
    if timescale is None or duration is None:
        fail(f"{path} gives no timescale or duration")
    if not scope_seen:
        fail(f"{path} has no instance {'/'.join(scope)}")
    if not nets:
        fail(f"{path} has no nets in {'/'.join(scope)}")
    return timescale, duration, nets


def main():
    parser = argparse.ArgumentParser(description="Write a simulator's net activity onto the pins of a netlist")
    parser.add_argument("saif")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, with /")
    parser.add_argument("--from-ns", type=int, required=True)
    parser.add_argument("--to-ns", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the netlist and the activity of its nets
    netlist = Netlist(arguments.netlist)
    ports = [bit for port in netlist.ports for bit in netlist.expand(port)]
    pin_count = sum(len(pins) for pins in netlist.connections.values())
    print(f"saif_pins: netlist {arguments.netlist}: {len(netlist.cells)} instances, "
          f"{pin_count} connected pins, {len(ports)} port bits")
    timescale, duration, activity = read_activity(arguments.saif, arguments.scope.split("/"))

    # Check that the file covers exactly the window
    number, unit = timescale
    window = arguments.to_ns - arguments.from_ns
    expected = window * UNITS_PER_NS[unit] // number
    if duration != expected:
        fail(f"duration {duration} x {number} {unit} is not the window of {window} ns "
             f"({arguments.from_ns} to {arguments.to_ns} ns)")

    # Match the nets
    netlist_nets = set(ports)
    for pins in netlist.connections.values():
        netlist_nets.update(net for net in pins.values() if net is not None)
    missing = sorted(netlist_nets - activity.keys())
    unknown = activity.keys() - netlist_nets
    print(f"saif_pins: {len(activity)} nets in {arguments.saif}, {len(netlist_nets) - len(missing)} of "
          f"{len(netlist_nets)} netlist nets found, {len(unknown)} not in the netlist")
    for net in missing[:10]:
        print(f"saif_pins: no activity for net {net}")
    if len(missing) > 0.01 * len(netlist_nets):
        fail(f"{len(missing)} netlist nets have no activity: the file is not of this netlist")

    # Write every pin on a net with activity
    for name in list(netlist.cells) + ports:
        if re.search(r"[\s()/]", name):
            fail(f"name {name} cannot be written to SAIF")
    written = 0
    unknown_time = 0
    with open(arguments.output, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        output.write(f"(TIMESCALE {number} {unit})\n(DURATION {duration})\n(INSTANCE design\n")

        def write_pin(pin, net):
            nonlocal written, unknown_time
            fields = activity.get(net)
            if fields is None:
                return
            output.write(f"({saif_name(pin)} (T0 {fields.get('T0', 0)}) (T1 {fields.get('T1', 0)}) "
                         f"(TX {fields.get('TX', 0)}) (TC {fields.get('TC', 0)}))\n")
            written += 1
            unknown_time += fields.get("TX", 0)

        output.write("(NET\n")
        for port in ports:
            write_pin(port, port)
        output.write(")\n")
        for instance, pins in netlist.connections.items():
            if not pins:
                continue
            output.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, net in pins.items():
                write_pin(pin, net)
            output.write(")\n)\n")
        output.write(")\n)\n")
    unknown_share = unknown_time / duration / written if written else 0.0
    print(f"saif_pins: wrote {arguments.output}, {written} pins, "
          f"unknown for {100.0 * unknown_share:.2f}% of the pin time")
    with open(arguments.output + ".pins", "w") as count:
        count.write(f"{written}\n")


if __name__ == "__main__":
    main()
