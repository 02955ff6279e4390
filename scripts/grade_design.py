#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

design.json is the 125 MHz grade's description and holds the file list, the
resets and the testbench runs. A faster grade differs only in the core
clock's period and target, which sign-off gives to the testbench runs as
+period_ns, so that each grade's runs, power and record are at its own
period. The output is generated: regenerate it, do not edit it.

    scripts/grade_design.py design.json 7.5 --output design_133.json
    scripts/grade_design.py design.json 7.5 --check design_133.json
"""
import argparse
import json
import sys


def grade(design, period):
    clocks = [c for c in design.get("clocks", []) if c.get("port") == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: FAILED, {len(clocks)} core_clk entries in the description, expected 1")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design.json of the 125 MHz grade")
    parser.add_argument("period", type=float, help="core clock period of the grade in ns")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--output", help="description to write")
    group.add_argument("--check", help="committed description that must equal the generated one")
    args = parser.parse_args()
    if args.period <= 0:
        sys.exit(f"grade_design: FAILED, period {args.period} ns")
    with open(args.design) as handle:
        text = grade(json.load(handle), args.period)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        return
    with open(args.check) as handle:
        committed = handle.read()
    if committed != text:
        sys.exit(f"grade_design: FAILED, {args.check} is not design.json at {args.period} ns; regenerate it")
    print(f"grade_design: {args.check} is design.json with a core period of {args.period} ns")


if __name__ == "__main__":
    main()
