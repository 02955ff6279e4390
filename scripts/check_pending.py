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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--floorplan", help="log of the floorplan check")
    parser.add_argument("--slack", nargs=2, action="append", default=[], metavar=("KEY", "LOG"),
                        help="a stage log whose worst setup slack must not be negative")
    options = parser.parse_args()

    listed = pending_keys(options.pending)
    misses = []
    if options.floorplan:
        misses += floorplan_misses(options.floorplan)
    for key, log in options.slack:
        misses += slack_misses(log, key)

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
