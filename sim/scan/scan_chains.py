#!/usr/bin/env python3
"""Scan chain file checks and faulty copies for the scan shift test"""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "fabric_clk")
LOCKUP = "lockup"

INSTANCE = re.compile(
    r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\("
    r"((?:\s*\.\w+\((?:\\\S+\s|[^()\\])*\)\s*,?)*)\s*\);",
    re.M,
)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)")
SCAN_IN = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M)


class ChainError(Exception):
    pass


def fail(message):
    print(f"scan-chains: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    """Return {chain: [(position, instance, clock), ...]} in file order."""
    chains = {}
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 4:
            raise ChainError(f"{path}:{number}: expected 4 fields, got {len(fields)}")
        chain, position, instance, clock = fields
        if not chain.isdigit() or not position.isdigit():
            raise ChainError(f"{path}:{number}: chain and position must be numbers")
        if clock not in CLOCKS + (LOCKUP,):
            raise ChainError(f"{path}:{number}: unknown clock {clock}")
        if instance in seen:
            raise ChainError(f"{path}:{number}: {instance} is listed twice")
        seen.add(instance)
        chains.setdefault(int(chain), []).append((int(position), instance, clock))
    if not chains:
        raise ChainError(f"{path}: no chain entries")
    return chains


def check_chain(chain, entries):
    """Check positions and lockups and return the flip-flop count."""
    flops = [entry for entry in entries if entry[2] != LOCKUP]
    if not flops:
        raise ChainError(f"chain {chain} has no flip-flops")
    for index, (position, instance, _) in enumerate(flops):
        if position != index:
            raise ChainError(f"chain {chain}: {instance} at position {position}, expected {index}")

    # A lockup carries the position of the flip-flop after it and must sit
    # exactly where the clock changes
    for index, (position, instance, clock) in enumerate(entries):
        if clock == LOCKUP:
            if index == 0 or index + 1 >= len(entries):
                raise ChainError(f"chain {chain}: lockup {instance} at a chain end")
            before, after = entries[index - 1], entries[index + 1]
            if after[2] == LOCKUP or before[2] == after[2]:
                raise ChainError(f"chain {chain}: lockup {instance} not between two clocks")
            if position != after[0]:
                raise ChainError(f"chain {chain}: lockup {instance} at position {position}, "
                                 f"expected {after[0]}")
        elif index > 0 and entries[index - 1][2] not in (LOCKUP, clock):
            raise ChainError(f"chain {chain}: clock changes at position {position} "
                             f"without a lockup latch")
    return len(flops)


def read_netlist(path):
    """Return the text, the scan_in width and {instance: (cell, pins, span)}."""
    text = Path(path).read_text()
    width = SCAN_IN.search(text)
    if not width:
        raise ChainError(f"{path}: no scan_in port")
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = {pin: value.strip() for pin, value in PIN.findall(match.group(3))}
        instances[name] = (match.group(1), pins, match.span())
    if not instances:
        raise ChainError(f"{path}: no cell instances found")
    return text, int(width.group(1)) + 1, instances


def load(arguments):
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    try:
        chains = read_chains(arguments.chains)
        text, width, instances = read_netlist(arguments.netlist)
    except ChainError as error:
        fail(error)
    return chains, text, width, instances


def check(arguments):
    chains, _, width, instances = load(arguments)
    print(f"scan-chains: {arguments.netlist}, {len(instances)} cells, {width} scan inputs")
    print(f"scan-chains: {arguments.chains}, {len(chains)} chains")
    try:
        if sorted(chains) != list(range(width)):
            raise ChainError(f"chains {sorted(chains)} do not match scan_in[{width - 1}:0]")

        # Every entry must name a cell of the right kind
        for chain, entries in chains.items():
            for _, instance, clock in entries:
                if instance not in instances:
                    raise ChainError(f"chain {chain}: {instance} is not in the netlist")
                cell, pins, _ = instances[instance]
                if clock == LOCKUP and "GATE_N" not in pins:
                    raise ChainError(f"chain {chain}: lockup {instance} is a {cell}, not a latch")
                if clock != LOCKUP and "SCD" not in pins:
                    raise ChainError(f"chain {chain}: {instance} is a {cell}, not a scan flip-flop")

        lengths = {chain: check_chain(chain, chains[chain]) for chain in sorted(chains)}

        # Every scan flip-flop of the netlist must be on a chain
        listed = {instance for entries in chains.values() for _, instance, _ in entries}
        scan_cells = [name for name, (_, pins, _) in instances.items() if "SCD" in pins]
        missing = [name for name in scan_cells if name not in listed]
        if missing:
            raise ChainError(f"{len(missing)} scan flip-flops on no chain, first {missing[0]}")
    except ChainError as error:
        fail(error)

    for chain, length in lengths.items():
        entries = chains[chain]
        counts = ", ".join(f"{clock} {sum(entry[2] == clock for entry in entries)}"
                           for clock in CLOCKS + (LOCKUP,)
                           if any(entry[2] == clock for entry in entries))
        print(f"scan-chains: chain {chain}: {length} flip-flops ({counts})")
    Path(arguments.lengths).write_text("".join(f"{chain} {length}\n"
                                               for chain, length in lengths.items()))
    print(f"scan-chains: {sum(lengths.values())} flip-flops, lengths in {arguments.lengths}")


def rewire(arguments):
    """Feed one flip-flop from the one two places ahead, so its chain loses a bit."""
    chains, text, _, instances = load(arguments)
    entries = [entry for entry in chains.get(arguments.chain, []) if entry[2] != LOCKUP]
    if len(entries) < 4:
        fail(f"chain {arguments.chain} is too short to rewire")
    position = len(entries) // 2
    target = entries[position][1]
    source = entries[position - 2][1]
    _, _, (start, end) = instances[target]
    new_net = instances[source][1]["Q"]
    if new_net.startswith("\\"):
        new_net += " "
    statement, count = PIN.subn(lambda pin: f".SCD({new_net})" if pin.group(1) == "SCD"
                                else pin.group(0), text[start:end])
    if count == 0:
        fail(f"cannot find the pins of {target}")
    Path(arguments.output).write_text(text[:start] + statement + text[end:])
    Path(arguments.expect).write_text(f"{arguments.chain} {len(entries) - 1}\n")
    print(f"scan-chains: chain {arguments.chain} position {position} ({target}) now takes SCD "
          f"from position {position - 2}, netlist in {arguments.output}")


def move(arguments):
    """Put the last flip-flop of one chain at the end of the next chain in the file."""
    try:
        chains = read_chains(arguments.chains)
    except ChainError as error:
        fail(error)
    giver, taker = arguments.chain, arguments.chain + 1
    if giver not in chains or taker not in chains:
        fail(f"chains {giver} and {taker} must both exist")
    _, instance, clock = chains[giver].pop()
    if clock == LOCKUP:
        fail(f"chain {giver} ends on a lockup")
    flops = [entry for entry in chains[taker] if entry[2] != LOCKUP]
    chains[taker].append((len(flops), instance, clock))
    lines = ["# Copy with one flip-flop listed on the wrong chain\n"]
    for chain in sorted(chains):
        lines += [f"{chain} {position} {name} {kind}\n" for position, name, kind in chains[chain]]
    Path(arguments.output).write_text("".join(lines))

    # Both chains still shift their netlist length, which the copy misstates by one
    def flop_count(chain):
        return sum(entry[2] != LOCKUP for entry in chains[chain])
    Path(arguments.expect).write_text(f"{giver} {flop_count(giver) + 1}\n"
                                      f"{taker} {flop_count(taker) - 1}\n")
    print(f"scan-chains: {instance} moved from chain {giver} to chain {taker}, "
          f"chain file in {arguments.output}")


def expect(arguments):
    """Pass when exactly the expected chains fail with the expected found lengths."""
    wanted = {}
    for line in Path(arguments.expect).read_text().splitlines():
        chain, found = line.split()
        wanted[int(chain)] = found
    results = {}
    for line in Path(arguments.log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 9 and fields[0] == "scan:" and fields[1].isdigit():
            results[int(fields[1])] = (fields[3], fields[8])
    problems = []
    if arguments.status == 0:
        problems.append("the run exited 0")
    if not results:
        problems.append("the run printed no chain results")
    for chain, (found, result) in sorted(results.items()):
        if chain in wanted and (result != "FAIL" or found != wanted[chain]):
            problems.append(f"chain {chain} gave {result} with length {found}, "
                            f"expected FAIL with {wanted[chain]}")
        if chain not in wanted and result != "PASS":
            problems.append(f"chain {chain} gave {result}, expected PASS")
    for chain in sorted(set(wanted) - set(results)):
        problems.append(f"chain {chain} has no result")
    name = Path(arguments.log).stem
    if problems:
        for problem in problems:
            print(f"scan-negative: {name}: {problem}")
        print(f"scan-negative: {name} did not fail as expected")
        sys.exit(1)
    print(f"scan-negative: {name} failed as expected (exit {arguments.status}, chains "
          + ", ".join(f"{chain} found {found}" for chain, found in sorted(wanted.items())) + ")")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="check the chain file against the netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--lengths", required=True, help="chain lengths for the testbench")
    command.set_defaults(run=check)

    command = commands.add_parser("rewire", help="netlist copy with one SCD pin moved")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--output", required=True)
    command.add_argument("--expect", required=True)
    command.set_defaults(run=rewire)

    command = commands.add_parser("move", help="chain file copy with one flip-flop moved")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--output", required=True)
    command.add_argument("--expect", required=True)
    command.set_defaults(run=move)

    command = commands.add_parser("expect", help="judge a run that must fail")
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--expect", required=True)
    command.set_defaults(run=expect)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
