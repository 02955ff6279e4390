#!/usr/bin/env python3
"""Pin tables of the integration notes, from the block's abstract"""

import argparse
import re
import sys

from check_views import lef_macro


def pin_centres(path, top):
    """Edge, layer and centre offset of every signal pin"""
    pins = lef_macro(path, top)
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rects = [(layer, numbers) for layer, kind, numbers in pin["shapes"] if kind == "RECT"]
        if len(rects) != 1:
            raise SystemExit(f"{path}: pin {name} has {len(rects)} rectangles, not 1")
        layer, (x1, y1, x2, y2) = rects[0]
        if y1 == 0:
            found[name] = ("south", layer, (x1 + x2) / 2)
        elif x1 == 0:
            found[name] = ("west", layer, (y1 + y2) / 2)
        else:
            raise SystemExit(f"{path}: pin {name} touches neither the south nor the west edge")
    return found


def bit_key(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def runs(pins):
    """Pins in order of offset, joined where bits of one bus follow at one pitch"""
    ordered = sorted(pins, key=lambda item: item[1])
    groups = []
    for name, offset in ordered:
        base, bit = bit_key(name)
        if groups:
            last = groups[-1]
            pitch = round(offset - last["last_offset"], 3)
            if (base == last["base"] and bit == last["last_bit"] + 1 and bit >= 0
                    and (last["pitch"] is None or pitch == last["pitch"])):
                last.update(last_bit=bit, last_offset=offset, pitch=pitch, count=last["count"] + 1)
                continue
        groups.append({"base": base, "first_bit": bit, "last_bit": bit, "first_offset": offset,
                       "last_offset": offset, "pitch": None, "count": 1, "name": name})
    return groups


def table(title, headings, rows):
    widths = [max(len(heading), *(len(row[column]) for row in rows)) for column, heading in enumerate(headings)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--top", default="wainscot_trs")
    parser.add_argument("--doc", help="fail unless this document holds the tables exactly")
    options = parser.parse_args()

    pins = pin_centres(options.lef, options.top)
    south = [(name, offset) for name, (edge, _, offset) in pins.items() if edge == "south"]
    west = [(name, offset) for name, (edge, _, offset) in pins.items() if edge == "west"]
    layers = {edge: sorted({layer for name, (side, layer, _) in pins.items() if side == edge}) for edge in ("south", "west")}
    print(f"pins: {len(south)} south on {' '.join(layers['south'])}, {len(west)} west on {' '.join(layers['west'])}",
          file=sys.stderr)

    south_rows = [[f"``{name}``", f"{offset:.2f}"] for name, offset in sorted(south, key=lambda item: item[1])]
    west_rows = []
    for group in runs(west):
        if group["count"] == 1:
            west_rows.append([f"``{group['name']}``", f"{group['first_offset']:.2f}", "", ""])
        else:
            west_rows.append([f"``{group['base']}[{group['first_bit']}]`` to ``[{group['last_bit']}]``",
                              f"{group['first_offset']:.2f}", f"{group['last_offset']:.2f}", f"{group['pitch']:.2f}"])
    tables = [table("South pins, west to east", ["pin", "x (um)"], south_rows),
              table("West pins, south to north", ["pins", "y (um)", "last y (um)", "pitch (um)"], west_rows)]

    if options.doc:
        with open(options.doc) as doc:
            text = doc.read()
            if any(generated not in text for generated in tables):
                print(f"pins: FAIL, the tables in {options.doc} differ from {options.lef}", file=sys.stderr)
                return 1
        print(f"pins: the tables in {options.doc} match {options.lef}", file=sys.stderr)
        return 0
    print("\n".join(tables), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
