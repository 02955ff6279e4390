#!/usr/bin/env python3
"""Sort the failing path ends of a timing study into path classes.

Reads the ends.tsv that flow/timing_study.tcl writes (one line for each
failing endpoint's worst path in each scene) and writes a table of the
classes with count, worst slack and total negative slack for each scene and
side. The first rule that matches a path names its class; a path that no
rule names goes to the class "other", whose lines are printed in full, so
that nothing is left out. With --worst it lists the worst paths of the
three worst classes of setup (by worst slack) for a stage-by-stage report.

    scripts/timing_classes.py ends.tsv --output classes.rpt --worst worst_paths.txt
"""
import argparse
import csv
import re
import sys

# Path classes of the timing study, in the order in which they are tried
# (class, description, test on startpoint, endpoint, start and end clock)
BANK = r"\.u_sram\.sram/"
CLASSES = [
    ("clock_gate_enable", "enable of a clock gate (its GATE pin)",
     lambda s, e, sc, ec: e.endswith("/GATE")),
    ("crossing", "a path between core_clk and fabric_clk (the crossings' qualified and bounded paths)",
     lambda s, e, sc, ec: sc != ec),
    ("port", "a path from an input port or to an output port",
     lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("line_buffer_capture", "a line-buffer bank's read data into its capture register",
     lambda s, e, sc, ec: re.match(r"u_line_buffer\.bank\[\d+\]" + BANK, s) is not None),
    ("traj_store_capture", "a trajectory-store bank's read data into its capture register",
     lambda s, e, sc, ec: re.match(r"u_traj_store\.bank\[\d+\]" + BANK, s) is not None),
    ("bank_inputs", "a bank's address, data, mask and enable inputs",
     lambda s, e, sc, ec: re.search(BANK, e) is not None),
    ("regfile_read", "the estimator register file's read multiplexer",
     lambda s, e, sc, ec: s.startswith("u_estimator.u_regfile.")),
    ("multiply_accumulate", "the estimator's multiplier and accumulate",
     lambda s, e, sc, ec: e.startswith("u_estimator.u_mac.")),
    ("divider", "the estimator's divider",
     lambda s, e, sc, ec: e.startswith("u_estimator.u_divider.")),
    ("sequencer", "the sequencer's issue and wake-up",
     lambda s, e, sc, ec: e.startswith("u_estimator.u_sequencer.")),
    ("resampler_kernel", "resampler weights and taps into the kernel lanes",
     lambda s, e, sc, ec: re.match(r"u_(xs|is)_resampler\.u_kernel\.", e) is not None),
]


def classify(row):
    for name, _, test in CLASSES:
        if test(row["startpoint"], row["endpoint"], row["start_clock"], row["end_clock"]):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ends", help="ends.tsv of flow/timing_study.tcl")
    parser.add_argument("--output", required=True, help="table of the classes")
    parser.add_argument("--worst", help="list of the worst paths of the three worst setup classes")
    parser.add_argument("--paths", type=int, default=2, help="paths of each of those classes")
    args = parser.parse_args()

    with open(args.ends) as handle:
        lines = handle.read().splitlines()
    header = "scene\tside\tslack_ns\tstartpoint\tendpoint\tstart_clock\tend_clock\tarrival_ns\trequired_ns"
    if not lines or lines[0] != header:
        sys.exit(f"timing_classes: FAILED, {args.ends} does not start with the study's header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 9:
            sys.exit(f"timing_classes: FAILED, line {number} of {args.ends} has {len(fields)} fields: {line}")
        row = dict(zip(header.split("\t"), fields))
        try:
            row["slack"] = float(row["slack_ns"])
        except ValueError:
            sys.exit(f"timing_classes: FAILED, line {number} of {args.ends}: slack '{row['slack_ns']}'")
        if row["slack"] > 0:
            sys.exit(f"timing_classes: FAILED, line {number} of {args.ends} is not failing: {line}")
        row["class"] = classify(row)
        rows.append(row)

    # Setup at the slow corner and hold at the fast one, in both modes
    scenes = [("slow", "max"), ("fast", "min"), ("shift_slow", "max"), ("shift_fast", "min")]
    for row in rows:
        if (row["scene"], row["side"]) not in scenes:
            sys.exit(f"timing_classes: FAILED, scene {row['scene']} {row['side']} is not one of the study's")
    names = [name for name, _, _ in CLASSES] + ["other"]
    out = [f"Failing endpoints by path class, from {args.ends} ({len(rows)} path ends)", ""]
    out.append(f"{'scene':<11} {'side':<4} {'class':<20} {'count':>6} {'worst ns':>9} {'total ns':>10}")
    for scene, side in scenes:
        for name in names:
            chosen = [r for r in rows if r["scene"] == scene and r["side"] == side and r["class"] == name]
            if chosen:
                worst = min(r["slack"] for r in chosen)
                total = sum(r["slack"] for r in chosen)
                out.append(f"{scene:<11} {side:<4} {name:<20} {len(chosen):>6} {worst:>9.3f} {total:>10.3f}")
            else:
                out.append(f"{scene:<11} {side:<4} {name:<20} {0:>6} {'-':>9} {0:>10.3f}")
    out.append("")
    out.append("Classes")
    for name, text, _ in CLASSES:
        out.append(f"  {name:<20} {text}")
    out.append(f"  {'other':<20} every path that no rule above names")
    others = [r for r in rows if r["class"] == "other"]
    if others:
        out.append("")
        out.append("Paths of the class other")
        for r in others:
            out.append(f"  {r['scene']} {r['side']} {r['slack']:.3f} {r['startpoint']} -> {r['endpoint']}")
    text = "\n".join(out) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")

    if args.worst:
        setup = [r for r in rows if r["side"] == "max"]
        worst = {}
        for r in setup:
            if r["class"] not in worst or r["slack"] < worst[r["class"]]:
                worst[r["class"]] = r["slack"]
        chosen = sorted(worst, key=lambda name: worst[name])[:3]
        with open(args.worst, "w") as handle:
            handle.write("# class scene side startpoint endpoint: the worst setup paths of the three worst classes\n")
            for name in chosen:
                paths = sorted((r for r in setup if r["class"] == name), key=lambda r: r["slack"])
                for r in paths[:args.paths]:
                    handle.write(f"{name} {r['scene']} {r['side']} {{{r['startpoint']}}} {{{r['endpoint']}}}\n")
        print(f"timing_classes: worst paths of {', '.join(chosen) or 'no class'} in {args.worst}")


if __name__ == "__main__":
    main()
