#!/usr/bin/env python3
"""Design description of one unit for its gate proof"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the block")
    parser.add_argument("unit", help="module name")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    path = next((name for name in design["files"] if name.endswith(f"/{arguments.unit}.sv")), None)
    if path is None:
        sys.exit(f"unit_design: no file of {arguments.unit} in {arguments.design}")
    with open(path) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.unit) + r"\b(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"unit_design: no header of {arguments.unit} in {path}")
    inputs = re.findall(r"\binput\s+logic\s+(\w+)", header.group(1))
    clocks = [name for name in inputs if name == "clk" or name.endswith("_clk")]
    resets = [name for name in inputs if name == "rst_n" or name.endswith("_rst_n")]
    if not clocks or not resets:
        sys.exit(f"unit_design: {arguments.unit} has no clock or no reset input")
    if "scan_en" not in inputs:
        sys.exit(f"unit_design: {arguments.unit} has no scan_en input")

    design["top"] = arguments.unit
    design["clocks"] = [{"port": name, "period_ns": 8.0, "target_ns": 8.0} for name in clocks]
    design["reset"] = {"port": resets[0], "active": "low", "sync": False}
    design["more_resets"] = [{"port": name, "active": "low", "sync": False} for name in resets[1:]]
    with open(arguments.output, "w") as target:
        json.dump(design, target, indent=2)
    print(f"unit_design: {arguments.unit}, clocks {' '.join(clocks)}, resets {' '.join(resets)}")


if __name__ == "__main__":
    main()
