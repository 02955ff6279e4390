#!/usr/bin/env python3
"""Port timing of the hand-off views against the block's flat timing"""

import argparse
import re
import sys

from check_views import netlist_ports


def write_wrapper(options):
    """Test top with the block as its one instance, ports wired straight through"""
    ports = netlist_ports(options.netlist, options.top)
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        bus = buses.setdefault(name, {"direction": direction, "indices": []})
        if index is not None:
            bus["indices"].append(index)
    lines = [f"module {options.top}_top ({', '.join(buses)});"]
    for name, bus in buses.items():
        width = f"[{max(bus['indices'])}:{min(bus['indices'])}] " if bus["indices"] else ""
        lines.append(f"  {bus['direction']} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in buses)
    lines += [f"  {options.top} u_block (\n    {connections}\n  );", "endmodule", ""]
    with open(options.output, "w") as wrapper:
        wrapper.write("\n".join(lines))
    print(f"wrapper: {options.output} wires {len(ports)} port bits of {options.top}", flush=True)
    return 0


def read_slacks(path):
    """Reference arrivals and per-port slacks of one session"""
    references = {}
    ports = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if fields[:1] == ["reference"] and len(fields) == 5:
                references[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[:1] == ["port"] and len(fields) == 5:
                name, direction, setup, hold = fields[1:]
                ports[name] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ports:
        raise SystemExit(f"{path}: no port slacks")
    return references, ports


def compare(options):
    label = f"{options.mode} {options.corner}"
    print(f"check: {label}, flat timing {options.flat}, view {options.view}, view slack from"
          f" {-options.pessimism:+.3f} to {options.optimism:+.3f} ns of flat", flush=True)
    _, flat = read_slacks(options.flat)
    _, view = read_slacks(options.view)
    patterns = options.bounded or []

    def is_bounded(name):
        return any(name.startswith(pattern[:-1]) if pattern.endswith("*") else name == pattern
                   for pattern in patterns)
    failures = 0
    checks = 0

    def verdict(ok, text):
        nonlocal failures, checks
        print(f"{'pass' if ok else 'FAIL'}: {label} {text}", flush=True)
        failures += not ok
        checks += 1

    for name in sorted(set(flat) | set(view)):
        if name not in view or name not in flat:
            verdict(False, f"{name} only in the {'flat timing' if name in flat else 'view'}")
            continue
        direction = flat[name][0]
        notes = []
        ok = True
        for index, side in ((1, "setup"), (2, "hold")):
            flat_slack, view_slack = flat[name][index], view[name][index]
            if flat_slack is None and view_slack is None:
                notes.append(f"{side} untimed")
                continue
            if flat_slack is None or view_slack is None:
                ok = False
                notes.append(f"{side} timed only in the {'view' if flat_slack is None else 'flat timing'}")
                continue
            difference = view_slack - flat_slack
            text = f"{side} {view_slack:+.3f} view {flat_slack:+.3f} flat ({difference:+.3f})"
            if view_slack < 0:
                ok = False
                text += " misses its budget"
            if difference > options.optimism:
                ok = False
                text += " looser than flat"
            elif is_bounded(name):
                # A port bounded by a delay that ignores the clock latency is
                # timed in the view with the block's tree, so the view may be
                # tighter there by any amount.
                text += " bounded"
            elif difference < -options.pessimism:
                ok = False
                text += " tighter than flat beyond the tolerance"
            notes.append(text)
        verdict(ok, f"{name} {direction}: {', '.join(notes)}")

    print(f"check: {label}, {failures} of {checks} ports failed" if failures
          else f"check: {label}, all {checks} ports passed", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--optimism", type=float, required=True)
    check.add_argument("--pessimism", type=float, required=True)
    check.add_argument("--bounded", nargs="*")
    options = parser.parse_args()
    return write_wrapper(options) if options.command == "wrapper" else compare(options)


if __name__ == "__main__":
    sys.exit(main())
