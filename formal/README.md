# Gate hold proofs

Each unit of the block takes its clock through one gate, `u_unit_gate`, whose
enable is `unit_active | gate_force | !rst_n` and whose test enable is
`scan_en`. The gate was added after the RTL freeze at commit 2563088. A gated
unit behaves exactly as its frozen RTL when two facts hold:

1. Hold: in every state reached from reset, while the unit gate is closed and
   `scan_en` is low, no register behind the gate would take a new value on a
   free clock edge. Its next-state value equals its present value.
2. Equivalence: the present RTL, with the unit gate taken as a plain wire, is
   equal to the frozen RTL of the unit.

The proofs here decide both facts for `wtrs_is_resampler`,
`wtrs_xs_resampler` and `wtrs_estimator`, each with its sub-units. They use
Yosys with `read_slang`, SBY, ABC and Yices.

Since release 1.3 the cross-scan window's seven low groups have a gate of
their own and hold while the line's span base is 7, so they keep other
values than the frozen RTL. The reference of the equivalence takes that
change too (`tests/cases/gate_hold/frozen_window.patch`, `GATE_HOLD_PATCHES`
in `formal.mk`), so the proofs still judge the unit gates alone.

`make window-port-proof` proves the change itself at the unit's ports: the
resampler of release 1.3 against its form at commit cb91014, from the same
reset state, every output equal in every cycle. It builds both forms as unit
models with `gate_model.py` (every clock gate an enable sampled at the
rising edge), pairs their 59 registers by name and lets the earlier form
read the present form's partner of each pair, which is sound because every
pair is asserted equal in every cycle. k-induction at depth 1 decides it in
about 15 s of solver time, helped by invariants on the window groups
(`formal/window_ports/window_ports.sv`). The one input rule it assumes is
that `group_first` comes with `group_valid` only at a line's first group,
which `wtrs_pix_in` guarantees. The testbench checks that rule where the
signal is made (`sim/assertions/wtrs_pix_in_assert.sv`, bound into
`wtrs_pix_in`) in every run that `make bench` and `make bench-all` build.
The sign-off bench leaves it out, because the sign-off design check refuses
a bench that reaches inside the design (`bench/inside`), so the check is
listed in `sim/sim.mk` and not in `design.json`. `make
group-first-assert-negative` shows the check firing on a group that claims
to be first inside a line. Without the
assumption the proof fails. `make window-port-proof-negative` requires the
proof to fail on a copy whose low groups never shift, and it fails the
induction step and then a search from reset at step 7. `make window-diff`,
a random simulation of the same comparison, stays as a second check.

## Running the proofs

You run the proofs from the project root:

```sh
make gate-hold-proof            # hold and equivalence of the three units
make gate-hold-proof-negative   # must find a counterexample
make gate-hold-proof-mutant     # the estimator's gate-reset mutant
```

| target | passes when |
| --- | --- |
| `gate-hold-proof` | every unit's hold is proven by both engines and the unit is proven equal to its frozen RTL |
| `gate-hold-proof-negative` | the hold proof of the negative case ends with a counterexample |
| `gate-hold-proof-mutant` | the hold proof of the mutant ends with an answer, either way |

Each unit prints a line as each step ends, and its files go to
`build/gate_hold/UNIT/`. A time-out, an error or an undecided result fails
the target. The frozen RTL is taken from Git with `git archive`, so the
checkout must hold commit 2563088.

| setting | value | variable |
| --- | --- | --- |
| engines | `abc pdr`, then k-induction with `smtbmc yices` | |
| k-induction depth | 4 | `GATE_HOLD_DEPTH` |
| budget | 900 s of wall time for each unit, all steps together | `GATE_HOLD_BUDGET_S` |
| units side by side | 2 | `GATE_HOLD_JOBS` |

Two units run at a time because a k-induction job takes three processes
(SBY, the SMT driver and Yices). Every engine runs on one thread.

## How the model is built

`gate_model.py` runs inside Yosys (`yosys -y`). It reads the files listed in
`design.json` with `formal/wtrs_clock_gate.sv` in place of the kit gate, so
every gate stays a black box through `flatten`. It then traces each
register's clock back through its gates to the free clock, moves the register
onto that clock and makes the gates its enable: the register loads D when the
enable or test enable of every gate on its path is high.

For the hold proof, the script adds one assertion per register behind the
unit gate:

```
unit gate closed and the register's own gates open  ->  D == Q
```

The assertion is named `hold.REGISTER`, so a counterexample names the
register that would have lost a load.

| condition | setting |
| --- | --- |
| start | `rst_n` low in the first cycle, free afterwards |
| registers without reset | any value at the start |
| `scan_en` | held low |
| `gate_force` and every other input | free in every cycle |
| undefined values, such as a part select out of range | any value in every cycle |
| asynchronous reset | acts at once (`async2sync`), and the check is left out while it is asserted |

The reset is left out of the check for a register with an asynchronous
reset, because that reset clears the register with or without a clock edge.
A register without reset is checked in reset too.

For the equivalence, the script builds the present RTL with the unit gate as
a wire and the frozen RTL of the same unit, both with every other gate as an
enable. The two lists of registers must agree by name and width. Yosys then
pairs the wires by name and proves every pair (`equiv_make`, `equiv_struct`,
`equiv_simple`, `equiv_induct`). The unit ports are the same in both RTLs.
The `busy` outputs added to `wtrs_est_stream` and `wtrs_kernel_group` are
inside the flattened unit, where they feed only the unit gate's enable.

## Results

The run times and register counts of each unit are recorded in
[runs/12_release_1_1.rst](../runs/12_release_1_1.rst), "Unit-gate proofs".

Every register of the three units sits behind its unit gate. No invariant
had to be added, because the hold holds in every state and not only in
those reached from reset. A one-cycle bounded check from a free start state,
with the reset assumption deleted from the model, passes on all three units
and fails on the negative case below. The enables were written for this:
`unit_active` takes the next value of `next_written` and `want_written`
rather than their registered copies, and it names each register's own load
condition.

## Negative case

`tests/cases/gate_hold/is_window_flag_dropped.sed` removes `flag_window`
from the enable of `wtrs_is_resampler`. PDR then finds a trace from reset in
which the last word of a window line leaves the output FIFO, `flag_window`
is set for its one cycle and the gate closes, so the flag would stay set.
The assertion `hold.flag_window` fails and SBY ends with FAIL. The trace is
written to `build/gate_hold/negative/proof/hold_pdr/engine_0/`.

The equivalence step has no target of its own for a bad input. It was seen
to fail by hand on a copy in which `flag_window` loads `pop & out_eol`
without `out_window`: the pair `flag_window` stays unproven and the unit
fails.

## Gate-reset mutant

The mutant `tests/cases/mutants/estimator_gate_reset.patch` turns `!rst_n`
into `rst_n` in the estimator's unit gate. Out of reset the gate then never
closes. In reset it closes unless `unit_active` or `gate_force` is high. The
proof decides the mutant and the hold holds, by PDR and by k-induction. In
reset every register with an asynchronous reset is cleared without a clock,
and no register without reset has a load pending. The capture of
`cfg_words` needs `line_start`, which opens the gate itself, and every other
load needs a valid or state bit that the reset has cleared. In this model
the mutant therefore behaves as the present RTL. What differs is the gate
cell's own behaviour in reset, such as its latch state at power-up, which
the model leaves out.

## Limits

* `scan_en` is held low. Scan shift is not covered, and the gate is open in
  shift anyway.
* The latch-based gate is modelled as an enable sampled at the rising edge.
  Glitches, the latch's timing and its state at power-up are not covered.
* The inputs of each unit are free, which covers more than the block can
  drive. No assumption about a neighbouring unit is made, and the assertions
  written in the RTL are not read.
* The reset is modelled as acting at once. The timing of its release is not
  covered.
* The equivalence compares RTL with RTL. The netlist is compared with the
  RTL by the project's own equivalence check.
