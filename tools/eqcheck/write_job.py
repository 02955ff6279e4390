#!/usr/bin/env python3
"""Equivalence job from its template"""

import argparse
import json
import os
import sys

# Findings of the reference that leave a value open in the RTL
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json")
    parser.add_argument("findings", help="findings file of the reference")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"], default="as_cells",
                        help="read library clock gates as cells or as the enables of their registers")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        sys.exit("write_job: the design lists no clocks")
    resets = [design["reset"]] if design.get("reset") else []
    resets += design.get("more_resets") or []
    if not resets:
        sys.exit("write_job: the design names no reset")
    reset = ", ".join(f"{item['port']}: {0 if item['active'] == 'low' else 1}" for item in resets)

    # An RTL value that is left open may take any value in the netlist
    with open(arguments.findings) as source:
        open_values = [line.strip() for line in source if line.split(" ", 1)[0] in OPEN_VALUES]
    golden_x = "dont_care" if open_values else "free"
    for line in open_values:
        print(f"write_job: open value in the RTL: {line}")
    print(f"write_job: golden_x {golden_x}, reset {{{reset}}}, clocks {' '.join(clocks)}")

    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml")
    with open(template) as source:
        text = source.read()
    values = {
        "@TOP@": design["top"],
        "@LIBERTY@": quoted(arguments.lib),
        "@RESET@": reset,
        "@GOLDEN_X@": golden_x,
        "@CLOCKS@": quoted(clocks),
        "@BUDGET@": str(arguments.budget),
        "@THREADS@": str(arguments.threads),
        "@CLOCK_GATES@": arguments.clock_gates,
    }
    for key, value in values.items():
        text = text.replace(key, value)
    if "@" in text:
        sys.exit("write_job: a placeholder of the template was left unfilled")
    with open("job.yaml", "w") as job:
        job.write(text)


if __name__ == "__main__":
    main()
