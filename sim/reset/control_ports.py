#!/usr/bin/env python3
# Control outputs of a netlist

import argparse
import re
import sys


def single_bit_outputs(netlist):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.DOTALL)
    if not header:
        sys.exit(f"control_ports: no module in {netlist}")
    outputs = []
    for declaration in re.findall(r"^\s*output\s+([^;\[]*);", header.group(0), re.MULTILINE):
        outputs += [name.strip() for name in declaration.split(",") if name.strip()]
    return outputs


def testbench_controls(testbench):
    with open(testbench) as source:
        text = source.read()
    listing = re.search(r"string\s+control_name\s*\[\w+\]\s*=\s*'\{(.*?)\};", text, re.DOTALL)
    if not listing:
        sys.exit(f"control_ports: no control_name list in {testbench}")
    return re.findall(r'"(\w+)"', listing.group(1))


def main():
    parser = argparse.ArgumentParser(description="List the single-bit outputs of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--testbench", help="fail unless its control list names exactly these")
    arguments = parser.parse_args()

    outputs = single_bit_outputs(arguments.netlist)
    if not arguments.testbench:
        print(" ".join(outputs))
        return

    controls = testbench_controls(arguments.testbench)
    unchecked = [name for name in outputs if name not in controls]
    absent = [name for name in controls if name not in outputs]
    for name in unchecked:
        print(f"control_ports: {name} is a single-bit output that the testbench does not check")
    for name in absent:
        print(f"control_ports: {name} is checked but is no single-bit output of the netlist")
    if unchecked or absent:
        sys.exit(1)
    print(f"control_ports: {len(outputs)} single-bit outputs, every one checked")


if __name__ == "__main__":
    main()
