#!/usr/bin/env python3
# Drop one net from a SPEF

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def fail(message):
    print(f"unannotate: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copy a SPEF without the parasitics of one net")
parser.add_argument("--spef", required=True)
parser.add_argument("--net", required=True, help="net name as the netlist gives it, without escapes")
parser.add_argument("--output", required=True)
parser.add_argument("--driver", required=True, help="file for the name of the net's driver pin")
arguments = parser.parse_args()

print(f"unannotate: {arguments.net} taken out of {arguments.spef}")
names = {}
net_index = None
section = None
dropped = []
written = 0
with open(arguments.spef) as source, open(arguments.output, "w") as copy:
    for line in source:
        fields = line.split()

        # Read the name map
        if section is None and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = unescape(fields[1])
            if names[fields[0]] == arguments.net:
                net_index = fields[0]

        # Hold back the net's section up to its end
        if fields[:1] == ["*D_NET"]:
            section = "dropped" if fields[1] == net_index else "kept"
            if section == "kept":
                written += 1
        if section == "dropped":
            dropped.append(fields)
            if fields[:1] == ["*END"]:
                section = "kept"
            continue
        copy.write(line)

if net_index is None:
    fail(f"FAILED, {arguments.net} is not in the name map")
if not dropped:
    fail(f"FAILED, {arguments.net} ({net_index}) has no *D_NET section")

# Find the driver among the connections
drivers = [fields for fields in dropped if fields[:1] in (["*I"], ["*P"]) and fields[2] in ("O", "B")]
if len(drivers) != 1:
    fail(f"FAILED, {arguments.net} has {len(drivers)} drivers, not 1")
kind, reference = drivers[0][:2]
if kind == "*P":
    fail(f"FAILED, {arguments.net} is driven by the port {reference}, not by a cell")
instance, _, pin = reference.rpartition(":")
instance = names.get(instance, instance)
if instance.startswith("spare_"):
    fail(f"FAILED, {arguments.net} is driven by the spare cell {instance}")
driver = f"{instance}/{pin}"

# Record the driver for the check of the log
with open(arguments.driver, "w") as record:
    record.write(driver + "\n")
print(f"unannotate: dropped the {len(dropped)} lines of {net_index}, driven by {driver} ({drivers[0][-1]})")
print(f"unannotate: wrote {arguments.output} with {written} nets")
