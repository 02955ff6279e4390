#!/usr/bin/env python3
# Netlist copy with one reset tied off

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def main():
    parser = argparse.ArgumentParser(
        description="Tie off the reset of the flip-flop behind an output port.")
    parser.add_argument("netlist")
    parser.add_argument("port", help="output port whose flip-flop loses its reset")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Map every net to the instance that drives it
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins, match)

    # Walk back from the port through buffers, delay cells and inverters to a flip-flop
    # Hold repair may have made the port's buffer a delay cell.
    net = arguments.port
    path = [net]
    while True:
        if net not in drivers:
            sys.exit(f"tie_reset: nothing drives {net} behind {arguments.port}")
        cell, name, pins, match = drivers[net]
        if "RESET_B" in pins:
            break
        if not re.match(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$", cell) or "A" not in pins:
            sys.exit(f"tie_reset: {arguments.port} is driven by {cell} {name}, not by a flip-flop")
        net = pins["A"]
        path.append(net)

    # Tie the reset pin of that instance inactive
    reset_net = pins["RESET_B"]
    instance = match.group(0)
    tied, count = re.subn(r"\.RESET_B\(\s*" + re.escape(reset_net) + r"\s*\)",
                          ".RESET_B(1'b1)", instance)
    if count != 1:
        sys.exit(f"tie_reset: cannot find the RESET_B pin of {name}")
    with open(arguments.output, "w") as result:
        result.write(text[:match.start()] + tied + text[match.end():])

    print(f"tie_reset: {arguments.port} comes from {cell} {name} "
          f"(through {' <- '.join(path)}), its RESET_B {reset_net} tied to 1 in {arguments.output}")


if __name__ == "__main__":
    main()
