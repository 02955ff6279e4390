# Port model of the cross-scan window

import argparse
import re
import sys

from pyosys import libyosys as ys

SPLIT = ("window", "window_high", "window_low")
EXPOSED = ("window_high", "window_low", "step", "span_base", "tap_start", "emit_valid", "emit_base",
           "step_count", "in_valid", "in_first", "state")

parser = argparse.ArgumentParser()
parser.add_argument("--present", required=True)
parser.add_argument("--earlier", required=True)
parser.add_argument("--present-map", required=True)
parser.add_argument("--earlier-map", required=True)
parser.add_argument("--wrapper", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pairs", required=True)
arguments = parser.parse_args(sys.argv[1:])

design = ys.Design()
serial = 0


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def fresh():
    global serial
    serial += 1
    return name("$port_model$%d" % serial)


# Read both forms and expose what the invariants read
run("read_rtlil " + arguments.present)
run("read_rtlil " + arguments.earlier)
run("expose " + " ".join("wtrs_xs_resampler/w:" + wire for wire in EXPOSED))
run("expose wtrs_xs_resampler_earlier/w:window")
run("read_verilog -sv -formal " + arguments.wrapper)
run("hierarchy -check -top window_ports")
run("proc")
run("flatten")
module = design.top_module()
one = ys.SigSpec(ys.Const(1, 1))

# List the registers of each form from the maps of the unit model
# A register with reset is paired by the value that it shows, which async2sync
# sets to the reset value while the reset is asserted.
def listed(path):
    with open(path) as handle:
        return {re.sub(r"\[\d+:\d+\]$", "", row.split()[0]) for row in handle if row.strip()}


registers = {"u_present": listed(arguments.present_map), "u_earlier": listed(arguments.earlier_map)}

# Pair the registers by name; only the window may differ
present = registers["u_present"] - set(SPLIT)
earlier = registers["u_earlier"] - set(SPLIT)
if present != earlier:
    ys.log_error("registers differ: %s\n" % " ".join(sorted(present ^ earlier)))
if not present:
    ys.log_error("no registers found\n")

# Join aliased bits
parent = {}


def key(bit):
    if bit.wire is None:
        return ("", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def find(item):
    parent.setdefault(item, item)
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


for left, right in module.connections():
    for bit, other in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        parent[find(key(bit))] = find(key(other))

# Start each pair equal and check it in every cycle
initial = module.Initstate(fresh())
checks = set()
swap = {}
rows = []
for register in sorted(present):
    left = module.wire(name("\\u_present." + register))
    right = module.wire(name("\\u_earlier." + register))
    if left is None or right is None or left.width != right.width:
        ys.log_error("register %s has no partner of its width\n" % register)
    compare = fresh()
    same = module.Eq(compare, ys.SigSpec(left), ys.SigSpec(right))
    checks.add(compare.str())
    for offset in range(left.width):
        swap[find(key(ys.SigBit(right, offset)))] = ys.SigBit(left, offset)
    module.addAssume(name("\\start." + register), module.Or(fresh(), module.Not(fresh(), initial), same), one)
    module.addAssert(name("\\same." + register), same, one)
    rows.append("%s %d" % (register, left.width))

# Read the present register wherever the earlier form reads its own partner.
# This is sound because the pair is checked equal in every cycle, so the two
# models agree up to the first failed check. The shared logic then merges,
# and the solver no longer proves two copies of each multiplier equal.
swapped = 0
for cell in list(module.cells_.values()):
    if cell.name.str() in checks:
        continue
    for port, signal in list(cell.connections_.items()):
        if not cell.input(port):
            continue
        bits = signal.to_sigbit_vector()
        changed = [swap.get(find(key(bit)), bit) for bit in bits]
        if any(new is not old for new, old in zip(changed, bits)):
            cell.setPort(port, ys.SigSpec(changed))
            swapped += 1
run("opt_merge")
run("opt_clean")

# Free the undefined bits, as the unit proofs do
run("async2sync")
run("techmap t:$shiftx")
run("opt_expr")
run("setundef -anyseq")
run("opt_clean")
run("check -assert")
run("write_rtlil " + arguments.output)

with open(arguments.pairs, "w") as handle:
    handle.write("\n".join(rows) + "\n")
ys.log("port model: %d register pairs, %d cell inputs moved to the present form\n" % (len(rows), swapped))
