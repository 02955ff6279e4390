#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys

DIRECTIONS = {
    "input": "input", "output": "output", "tristate": "output", "inout": "inout", "bidirect": "inout",
}


def netlist_ports(path, top):
    """Port bits and directions of the top module, in declaration order"""
    header = []
    declared = {}
    in_top = False
    in_header = False
    with open(path) as netlist:
        for line in netlist:
            if not in_top:
                match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
                if match and match.group(1) == top:
                    in_top = in_header = True
                    line = line[match.end():]
                else:
                    continue
            if in_header:
                header += [name for name in re.split(r"[\s,]+", line.split(")")[0]) if name]
                if ")" in line:
                    in_header = False
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not match:
                continue
            kind, high, low, names = match.groups()
            for name in re.split(r"[\s,]+", names.strip()):
                if high is None:
                    declared[name] = {name: kind}
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = range(int(high), int(low) - step, -step)
                    declared[name] = {f"{name}[{bit}]": kind for bit in bits}
    if not in_top:
        raise SystemExit(f"no module {top} in {path}")
    missing = [name for name in header if name not in declared]
    if missing:
        raise SystemExit(f"{path}: ports without a direction: {' '.join(missing)}")
    ports = {}
    for name in header:
        ports.update(declared[name])
    return ports


def lef_tokens(path):
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            yield from re.findall(r'"[^"]*"|;|[^\s;]+', line)


def lef_macro(path, top):
    """Pins of one macro with their shapes by layer"""
    tokens = lef_tokens(path)
    pins = {}

    def statement(first):
        words = [first]
        for token in tokens:
            if token == ";":
                return words
            words.append(token)
        raise SystemExit(f"{path}: file ends inside a statement")

    def shapes(into):
        layer = None
        for token in tokens:
            if token == "END":
                return
            words = statement(token)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if len(words) > 2 and words[1] == "MASK":
                    words = words[:1] + words[3:]
                numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                into.append((layer, words[0], numbers))
        raise SystemExit(f"{path}: file ends inside a PORT or OBS")

    for token in tokens:
        if token == "MACRO" and next(tokens) == top:
            break
    else:
        raise SystemExit(f"no macro {top} in {path}")

    for token in tokens:
        if token == "PIN":
            name = next(tokens)
            pin = pins[name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            for token in tokens:
                if token == "END":
                    if next(tokens) != name:
                        raise SystemExit(f"{path}: pin {name} is not closed by its name")
                    break
                if token == "PORT":
                    shapes(pin["shapes"])
                    continue
                words = statement(token)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE":
                    pin["use"] = words[1].upper()
        elif token == "OBS":
            shapes([])
        elif token == "END":
            if next(tokens) == top:
                return pins
            raise SystemExit(f"{path}: macro {top} is not closed by its name")
        else:
            statement(token)
    raise SystemExit(f"{path}: macro {top} is never closed")


def liberty_pins(path):
    """Pins by library from the read-back listing"""
    libraries = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 4:
                continue
            library, pin, direction, clock = fields
            libraries.setdefault(library, {})[pin] = (DIRECTIONS.get(direction, direction), clock == "1")
    return libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty-pins", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    options = parser.parse_args()
    failures = 0
    checks = 0

    def verdict(ok, key, text):
        nonlocal failures, checks
        print(f"{'pass' if ok else 'FAIL'}: {key} {text}", flush=True)
        failures += not ok
        checks += 1

    def compare(key, source, pins):
        extra = sorted(set(pins) - set(ports))
        missing = sorted(set(ports) - set(pins))
        turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
        text = f"{source} names {len(pins)} pins for {len(ports)} ports"
        for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
            if names:
                text += f", {label}: {' '.join(names[:12])}" + (" ..." if len(names) > 12 else "")
        verdict(not (extra or missing or turned), key, text)

    # Read the netlist's ports
    print(f"check: netlist {options.netlist}", flush=True)
    ports = netlist_ports(options.netlist, options.top)
    scan = [name for name in ports if name.startswith(("scan_", "test_mode"))]
    counts = {kind: sum(1 for value in ports.values() if value == kind) for kind in ("input", "output", "inout")}
    verdict(bool(ports), "netlist_ports",
            f"{len(ports)} ports ({counts['input']} in, {counts['output']} out, {counts['inout']} inout), "
            f"{len(scan)} of them scan or test")

    # Compare the abstract's pins
    print(f"check: abstract {options.lef}", flush=True)
    pins = lef_macro(options.lef, options.top)
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare("lef_pins", "the abstract", signal)
    bare = sorted(name for name in signal if not pins[name]["shapes"])
    verdict(not bare, "lef_shapes", f"{len(signal) - len(bare)} of {len(signal)} signal pins have a shape"
            + (f", none on {' '.join(bare[:12])}" if bare else ""))

    # Check the supply pins for the chip's grid
    layer = options.supply_layer
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        verdict(len(supplies) == 1, f"lef_{use.lower()}", f"pins of use {use}: {' '.join(supplies) or 'none'}")
        for name in supplies:
            straps = [numbers for shape_layer, kind, numbers in pins[name]["shapes"]
                      if shape_layer == layer and kind == "RECT"]
            others = sorted({shape_layer for shape_layer, _, _ in pins[name]["shapes"]} - {layer})
            text = f"{len(straps)} straps on {layer}"
            if straps:
                widths = sorted({round(min(x2 - x1, y2 - y1), 3) for x1, y1, x2, y2 in straps})
                spans = [(y1, y2) if y2 - y1 >= x2 - x1 else (x1, x2) for x1, y1, x2, y2 in straps]
                text += (f", {' '.join(map(str, widths))} um wide, running from"
                         f" {min(start for start, _ in spans)} to {max(end for _, end in spans)} um")
            verdict(bool(straps), f"supply_{name}", text + (f", also on {' '.join(others)}" if others else ""))

    # Compare each timing view's pins and clocks
    print(f"check: timing views read back in {options.liberty_pins}", flush=True)
    libraries = liberty_pins(options.liberty_pins)
    for library in options.libraries:
        found = libraries.get(library)
        verdict(found is not None, f"liberty_{library}", "read back" if found else "not read back")
        if found is None:
            continue
        compare(f"liberty_{library}_pins", library, {name: value[0] for name, value in found.items()})
        clocks = sorted(name for name, value in found.items() if value[1])
        verdict(clocks == sorted(options.clocks), f"liberty_{library}_clocks", f"clock pins {' '.join(clocks) or 'none'}")

    print(f"check: {failures} of {checks} checks failed" if failures else f"check: all {checks} checks passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
