# Unit models for the gate proofs

import argparse
import sys

from pyosys import libyosys as ys

FLOP_TYPES = ("$dff", "$adff", "$aldff")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--mode", choices=("hold", "plain"), required=True)
parser.add_argument("--unit-gate", default="u_unit_gate")
parser.add_argument("--output", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("files", nargs="+")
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
    return name("$gate_model$%d" % serial)


# Read the unit, its gates as black boxes
run("read_slang --ignore-assertions --blackboxed-module wtrs_clock_gate --top %s %s"
    % (arguments.top, " ".join(arguments.files)))
run("hierarchy -top " + arguments.top)
run("proc")
run("flatten")
module = design.top_module()
cells = dict(module.cells_.items())
one = ys.SigSpec(ys.Const(1, 1))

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


def net(signal):
    return find(key(signal.to_sigbit_vector()[0]))


def join(left, right):
    for bit, other in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        parent[find(key(bit))] = find(key(other))


for left, right in module.connections():
    join(left, right)
for cell in cells.values():
    if cell.type.str() == "$buf":
        join(cell.getPort(name("\\Y")), cell.getPort(name("\\A")))

# Find the gates
gates = {}
for cell in cells.values():
    if cell.type.str() == "\\wtrs_clock_gate":
        gates[net(cell.getPort(name("\\gated_clk")))] = cell

unit_gate = None
for cell in gates.values():
    if cell.name.str() == "\\" + arguments.unit_gate:
        unit_gate = cell
if arguments.mode == "hold" and unit_gate is None:
    ys.log_error("%s has no gate %s\n" % (arguments.top, arguments.unit_gate))

# Collect each gate's open term
opens = {}
for cell in gates.values():
    opens[cell.name.str()] = module.Or(fresh(), cell.getPort(name("\\enable")),
                                       cell.getPort(name("\\test_enable")))


def conjunction(terms):
    result = one
    for term in terms:
        result = module.And(fresh(), result, term)
    return result


def running(cell, port, polarity):
    signal = cell.getPort(name(port))
    if cell.getParam(name(polarity)).as_bool():
        signal = module.Not(fresh(), signal)
    return signal


# Turn the gates into flop enables
rows = []
checks = 0
for cell in cells.values():
    kind = cell.type.str()
    if kind not in FLOP_TYPES:
        if cell.is_builtin_ff():
            ys.log_error("flop %s of type %s has no model\n" % (cell.name.str(), kind))
        continue

    chain = []
    clock = cell.getPort(name("\\CLK"))
    while net(clock) in gates:
        chain.append(gates[net(clock)])
        clock = chain[-1].getPort(name("\\clk"))

    data = cell.getPort(name("\\D"))
    state = cell.getPort(name("\\Q"))
    register = ys.log_signal(state).lstrip("\\").replace(" ", "")
    behind = unit_gate is not None and any(gate is unit_gate for gate in chain)
    rows.append("%s %d %s %s" % (register, data.size(), "checked" if behind and arguments.mode == "hold" else "-",
                                 ",".join(gate.name.str().lstrip("\\") for gate in chain) or "-"))
    if not chain:
        continue

    local = [opens[gate.name.str()] for gate in chain if gate is not unit_gate]
    terms = list(local)
    if behind and arguments.mode == "hold":
        terms.append(opens[unit_gate.name.str()])
    cell.setPort(name("\\D"), module.Mux(fresh(), state, data, conjunction(terms)))
    cell.setPort(name("\\CLK"), clock)
    if not behind or arguments.mode != "hold":
        continue

    # Check the hold
    # An asynchronous reset clears the flop without a clock edge, so the
    # check is left out while that reset is asserted.
    due = module.And(fresh(), module.Not(fresh(), opens[unit_gate.name.str()]), conjunction(local))
    if kind == "$adff":
        due = module.And(fresh(), due, running(cell, "\\ARST", "\\ARST_POLARITY"))
    if kind == "$aldff":
        due = module.And(fresh(), due, running(cell, "\\ALOAD", "\\ALOAD_POLARITY"))
    holds = module.Or(fresh(), module.Not(fresh(), due), module.Eq(fresh(), data, state))
    check = module.addAssert(name("\\hold." + register), holds, one)
    check.set_src_attribute(register)
    checks += 1

# Drop the gates
for gate in gates.values():
    module.connect(gate.getPort(name("\\gated_clk")), gate.getPort(name("\\clk")))
    module.remove(gate)

if arguments.mode == "hold":
    # Hold scan low and start in reset
    scan = module.wire(name("\\scan_en"))
    reset = module.wire(name("\\rst_n"))
    if scan is None or reset is None:
        ys.log_error("%s has no port scan_en or rst_n\n" % arguments.top)
    module.addAssume(name("\\scan_low"), module.Not(fresh(), ys.SigSpec(scan)), one)
    module.addAssume(name("\\reset_first"), module.Or(fresh(), module.Not(fresh(), module.Initstate(fresh())),
                                                       module.Not(fresh(), ys.SigSpec(reset))), one)

    # Free the undefined bits
    # A part select out of range reads as undefined only once it is mapped,
    # so the shifts are mapped here, where those bits can still be set free.
    run("techmap t:$shiftx")
    run("opt_expr")
    run("setundef -anyseq")

run("async2sync")
run("opt_clean")
run("check -assert")
run("write_rtlil " + arguments.output)

with open(arguments.map, "w") as handle:
    handle.write("\n".join(sorted(rows)) + "\n")
ys.log("gate model: %d flops, %d behind gates, %d checked\n"
       % (len(rows), sum(1 for row in rows if not row.endswith(" -")), checks))
