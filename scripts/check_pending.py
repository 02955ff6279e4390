#!/usr/bin/env python3
"""Holds the layout's own checks to signoff/pending: a miss passes only when listed."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if row and not row.startswith("#"):
                keys.add(row.split()[0])
    return keys


def floorplan_misses(path):
    misses = []
    verdict = False
    with open(path) as log:
        for line in log:
            found = re.match(r"FAIL: (\S+)", line)
            if found:
                misses.append((found.group(1), line.strip()))
            if re.match(r"check: (all passed|\d+ checks failed)", line):
                verdict = True
    if not verdict:
        raise SystemExit(f"check_pending: no verdict line in {path}")
    return misses


def slack_misses(path, key):
    worst = None
    with open(path) as log:
        for line in log:
            found = re.match(r"worst slack max (\S+)", line)
            if found:
                worst = float(found.group(1))
    if worst is None:
        raise SystemExit(f"check_pending: no 'worst slack max' line in {path}")
    print(f"check_pending: {key} worst setup slack {worst:.3f} ns")
    return [(key, f"worst setup slack {worst:.3f} ns")] if worst < 0 else []


def corner_misses(path, key):
    """Setup and hold of every scene from the stage's 'timing:' lines."""
    scenes = {}
    with open(path) as log:
        for line in log:
            found = re.match(r"timing: (\S+) (\S+) worst setup (\S+), worst hold (\S+) ns", line)
            if found:
                scenes[found.group(2)] = (float(found.group(3)), float(found.group(4)))
    if not scenes:
        raise SystemExit(f"check_pending: no 'timing: STAGE SCENE worst setup' line in {path}")
    misses = []
    for scene, (setup, hold) in sorted(scenes.items()):
        print(f"check_pending: {key} {scene} worst setup {setup:.3f} ns, worst hold {hold:.3f} ns")
        if setup < 0:
            misses.append((f"{key}_setup", f"{scene} worst setup slack {setup:.3f} ns"))
        if hold < 0:
            misses.append((f"{key}_hold", f"{scene} worst hold slack {hold:.3f} ns"))
    return misses


def route_misses(path, key):
    """Router violations, antennas and wiring faults from the finishing stage's count."""
    counts = None
    with open(path) as log:
        for line in log:
            found = re.match(r"finish: (\d+) router violations, (\d+) antenna violations, (\d+) wiring faults", line)
            if found:
                counts = [int(value) for value in found.groups()]
    if counts is None:
        raise SystemExit(f"check_pending: no 'finish: N router violations' line in {path}")
    print(f"check_pending: {key} {counts[0]} router violations, {counts[1]} antenna violations, "
          f"{counts[2]} wiring faults")
    misses = []
    for name, count in zip(("drc", "antenna", "wiring"), counts):
        if count:
            misses.append((f"{key}_{name}", f"{count} {name} faults after routing"))
    return misses


def overflow_misses(path, key):
    """Tracks over capacity after the stage's final global route."""
    overflow = None
    with open(path) as log:
        for line in log:
            found = re.match(r"grt: final route, overflow (\d+) tracks", line)
            if found:
                overflow = int(found.group(1))
    if overflow is None:
        raise SystemExit(f"check_pending: no 'grt: final route, overflow' line in {path}")
    print(f"check_pending: {key} {overflow} tracks over capacity after the final global route")
    return [(key, f"{overflow} tracks over capacity")] if overflow else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--floorplan", help="log of the floorplan check")
    parser.add_argument("--slack", nargs=2, action="append", default=[], metavar=("KEY", "LOG"),
                        help="a stage log whose worst setup slack must not be negative")
    parser.add_argument("--corners", nargs=2, action="append", default=[], metavar=("KEY", "LOG"),
                        help="a stage log whose setup and hold at every scene must not be negative")
    parser.add_argument("--overflow", nargs=2, metavar=("KEY", "LOG"),
                        help="the global-route stage's log, whose final overflow must be zero")
    parser.add_argument("--route", nargs=2, metavar=("KEY", "LOG"),
                        help="the finishing stage's log, whose router, antenna and wiring counts must be zero")
    options = parser.parse_args()

    listed = pending_keys(options.pending)
    misses = []
    if options.floorplan:
        misses += floorplan_misses(options.floorplan)
    for key, log in options.slack:
        misses += slack_misses(log, key)
    for key, log in options.corners:
        misses += corner_misses(log, key)
    if options.overflow:
        misses += overflow_misses(options.overflow[1], options.overflow[0])
    if options.route:
        misses += route_misses(options.route[1], options.route[0])

    unlisted = 0
    for key, text in misses:
        if key in listed:
            print(f"check_pending: listed miss {key}: {text}")
        else:
            print(f"check_pending: UNLISTED miss {key}: {text}")
            unlisted += 1
    print(f"check_pending: {len(misses)} misses, {unlisted} not in {options.pending}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
