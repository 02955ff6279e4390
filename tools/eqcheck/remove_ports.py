#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+(" + re.escape(top) + r")\s*\(([^;]*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top} found")
    ports = [port.strip() for port in header.group(2).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"remove_ports: {name} is not a port of {header.group(1)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(2)] + ", ".join(kept) + text[header.end(2):]

    # Turn each output declaration into a wire, unless the netlist declares the wire already
    for name in names:
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        found = declaration.search(text)
        if not found:
            sys.exit(f"remove_ports: {name} has no output declaration")
        wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        if wire.search(text):
            text = text[:found.start()] + text[found.end():]
        else:
            text = text[:found.start()] + found.expand(r"\1wire \2") + name + ";" + text[found.end():]
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST COPY TOP PORT...")
    source, copy, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = remove_ports(netlist.read(), top, names)
    with open(copy, "w") as netlist:
        netlist.write(text)
    print(f"remove_ports: {copy} without {' '.join(names)}")


if __name__ == "__main__":
    main()
