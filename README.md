# WAINSCOT-TRS

WAINSCOT-TRS is the swath trajectory estimator and line resampler of a TDI
inspection image processor. Each chip takes one 1024-pixel sensor tap: a
four-state Kalman filter estimates the stage trajectory from interferometer and
image-correlation measurements, and two 4-tap Catmull-Rom resamplers shift every
line onto the ideal grid, first across the line and then across lines, at four
pixels a cycle. The block `wainscot_trs` is hardened flat on IHP SG13G2 at
125 MHz with eight 512x64 line-buffer banks and two 256x64 trajectory-store
banks, on a die of 2776 x 1735 um.

Work towards release 1.3 (power recovery on a new layout, with spare cells)
has begun. Its first step is on the main line: the RTL, the reference model
and the testbench now carry ECO 1 (`FLAG_LINE` follows the sticky `WINDOW`
bit of `STATUS`), so main has the function of release 1.2, and the ECO 1
patches, configuration and rules have left it. The testbench and the model
are locked as they stand after ECO 1. No layout of release 1.3 is built yet,
and nothing on main after tag `v1.2` is signed off; the table below still
gives the figures of release 1.2.

The last signed-off release is 1.2, commit a00bb3a, tag `v1.2`: the routed
layout of release 1.1 with ECO 1 applied. From a clean checkout of a00bb3a,
`make signoff` gave SIGNOFF PASS for the whole sign-off run of release 1.1
(30 checks) and of the ECO configuration (31 checks), with all 11 own checks
of the base and all 13 of the ECO layout passing, and the ECO's release run
`signoff run signoff/wainscot_trs_eco1.toml --release` gave SIGNOFF PASS
([runs/14_release_1_2.rst](runs/14_release_1_2.rst)).

Releases 1.1 and 1.2 stay buildable from their tags: `git checkout v1.1`
(or `v1.2`), then `make signoff` (release 1.2's `make eco1` builds the ECO
on release 1.1's database). A rebuild at those tags now meets the locked
testbench and model, which carry ECO 1: the lock check fails there, in both
configurations, because the tags' `tb/wtrs_bench_pkg.sv` and
`model/wtrs_model_pkg.sv` differ from the locked copies. At `v1.2` the
configuration `signoff/wainscot_trs_eco1.toml` names the patched copies, but
its lock check compares the project's own files and fails the same way.

![Routed layout of run 11](doc/images/layout.png)

![The 37 cells of ECO 1 (green) among the AHB core's cells](doc/images/eco1_cells.png)

## Targets and results

Figures are those of the ECO'd layout of release 1.2, run 13 in
[runs/](runs/runs.rst) (ECO 1 on the routed database of run 11, commit
7758a7e and later, rebuilt unchanged by release 1.2), and of the whole
sign-off run of release 1.2 (commit a00bb3a,
[runs/14_release_1_2.rst](runs/14_release_1_2.rst)), unless the table names
release 1.1.
Power is measured on the routed database from gate-level activity of the
routed netlist, with extracted wires, at the typical and the slow corner
(`make eco1-power`, [doc/power.rst](doc/power.rst)). Every figure below was
the same on release 1.1 within the digits given, except where both are
shown.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | 125 MHz (8.0 ns), 0.24 ns uncertainty, 5% OCV, slow corner | +0.169 ns worst slack (flow's report +0.089 ns) | `signoff run`, `make eco1` |
| hold, slow and fast | 0.05 ns uncertainty | +0.026 ns worst, at the fast corner (shift mode +0.026 ns) | `signoff run` |
| changed registers of ECO 1 | | setup +2.986 ns (release 1.1 +3.756 ns), hold +0.145 ns fast | `make eco1-endpoints` |
| fabric clock | 50 MHz (20.0 ns), 0.6 ns uncertainty | met in the same run | `signoff run` |
| throughput | a line at most every 320 cycles | 320 cycles (`bench_line_cycles`) | `+test=workload` |
| size | about 105,000 instances (limit 210,000 cells) | 73,360 cells synthesized from the patched RTL, 92,390 routed (fill left out) | `make eco1` |
| ECO 1 against its plan | 37 cells added, none removed or moved, 75 nets rerouted | 37 added, 0 removed, 0 resized, 0 moved, 131 nets rerouted (goal at most 150) | `signoff run` (frozen, goals) |
| utilization | 62% | 63% routed | `make eco1` |
| outline | 1.6:1, long edge south, at most 4,816,360 um2 | 2776 x 1735 um, 4,816,360 um2, unchanged by the ECO | RTL freeze, `goals`, `frozen` |
| global-route overflow | none | release 1.1: 4 tracks first route, 2 tracks final (listed); ECO's incremental route 0 | `make grt`, `make eco1` |
| router DRC, antennas | none | 0 and 0 | `make eco1` |
| clock skew | at most 0.3 ns, slow corner | 0.230 ns core, 0.121 ns fabric (extracted) | `make eco1-skew` |
| scan | eight balanced chains, full scan | 8 chains of 1,430 or 1,431 flip-flops, each shifts its length exactly | `make eco1-scan-shift` |
| clock-gated flip-flops | at least 90% | 99.9% | `make eco1-power` |
| idle standard-cell power | at most 15% of full load (design 8%) | 2.0% typical, 2.1% slow | `make eco1-power` |
| half-width power, cells / total | at most 65% of full load | 60.0% / 56.9% typical, 60.1% / 57.1% slow | `make eco1-power` |
| estimator share of full load | design budget 12% | 12.2% typical, 12.3% slow (over the budget, listed) | `make eco1-power` |
| full-load power, cells / banks / total | | 55.3 / 35.8 / 91.1 mW typical, 44.8 / 28.9 / 73.7 mW slow | `make eco1-power` |
| static IR drop | 3% per rail | 0.25% (3.0 mV), fed at 280 crossings a net of an assumed 200 um TopMetal2 grid | `signoff run` |
| coverage | 90% of lines and branches | 98.99% of lines, 98.08% of branches | `signoff run` |
| mutants | 85% caught, the main bench alone at a release | 26 of 30 (86.7%) over all modules, 19 of 20 in control logic, on the patched copy | `signoff run` |
| DRC, LVS | clean, no waiver | clean (density not checked, no metal fill) | `signoff run` |
| sign-off | SIGNOFF PASS, and the release bars | release 1.2 (a00bb3a): whole runs SIGNOFF PASS for the base (30) and the ECO (31), own checks 11 of 11 and 13 of 13, the ECO's release run SIGNOFF PASS; release 1.1 (9a34c23): SIGNOFF PASS and release run SIGNOFF PASS | `make signoff`, `signoff run --release` |

## Status

The RTL was frozen at commit 2563088 and changed once after freeze, to gate
each unit's clock at its root, for the idle power that run 9 measured. Run 11
carries that change on the frozen outline. Release 1.0 (b5d7368) is that
state, and its release run failed on mutants alone. Release 1.1 (9a34c23,
tag `v1.1`) keeps the RTL and the layout of run 11, and its whole sign-off
run and release run both give SIGNOFF PASS
([runs/12_release_1_1.rst](runs/12_release_1_1.rst)). Release 1.2 (a00bb3a, tag `v1.2`) is ECO 1 on
that routed database (run 13). The ECO adds 37 cells, removes, resizes and
moves none, and leaves ports, pins, outline, placement and clock trees as
they were. From a clean checkout of it, both whole sign-off runs and the
ECO's release run give SIGNOFF PASS, every own check passes on both
layouts, and CI passed (30 of 30 steps)
([runs/14_release_1_2.rst](runs/14_release_1_2.rst)).

* Closed: ECO 1 with its patches, plan, scripted stages, sign-off
  configuration and own checks on the ECO layout; the patched testbench
  fails on the frozen RTL (`make eco1-bench-negative`) and reaches each
  meeting case of `FLAG_LINE` (review rows E1 to E4); specification,
  interface and review tables; bit-exact reference model; RTL of every unit at `LANES = 4`, with unit and register-group
  clock gates; the self-checking testbench, whose twelve runs pass on the
  RTL and on the netlist and catch 26 of 30 mutants; constraints for the
  functional and shift modes; synthesis, scan, floorplan, placement, clock
  trees, routing with no router violation, antenna repair, fill and the GDS;
  equivalence of the routed netlist with the RTL; equivalence of every gated
  unit with the frozen RTL (six units by `make gate-proof-units`, the
  resamplers and the estimator by `make gate-hold-proof`); the four-state
  reset simulation; the scan shift simulation through every chain; clock
  skew; power at three loads and two corners with the gated share; the
  hand-off views with Liberty of both modes at both corners, and their
  timing check against flat timing.
* Open, each in [signoff/pending](signoff/pending) with its figure and cause.
  The project's own checks judge both, and the sign-off command judges
  neither:
  * the estimator takes 12.2% of full-load standard-cell power (12.3% slow)
    against its 12% budget. Its gate is open in 64% of full-load cycles,
    because the filter update runs about 260 of every 320 cycles.
  * the final global route leaves 2 tracks over the adjusted capacity in the
    estimator's register file. Detailed routing clears it
    ([runs/10_grt_overflow.rst](runs/10_grt_overflow.rst)).
* Survivors of the main bench: mutants 15, 23, 27 and 28 over all modules
  and 111 in control logic. Their reasons were read again against the RTL
  and none shows at a port. Mutant 111 is decided by the hold proof, and the
  other four have no proof (the equivalence checker gives no answer within
  900 s).
* Hold margin: +0.026 ns at the fast corner, set by the skew between two
  sibling gated trees in the AHB core and the hold uncertainty. Nothing was
  changed for it.
* `make gate-proof-contexts`, the equivalence checker's proof of the same
  unit gates, still gives no answer and is no longer an own check.
* ECO 1 moved 56 nets that it did not change (131 rerouted against 75
  planned, 6 of them clock nets), where the router made way for the new
  wires. The goal allows as many neighbours as planned nets, a bound set
  after the first ECO run. The testbench cannot tell, at the ports, a flag
  that both `WINDOW` and `FLAG_LINE` drop in the cycle that accepts `START`
  from one that both keep.
* Not done: metal fill (so the DRC deck's density rules are not checked).

The earlier whole sign-off runs are recorded in
[runs/05_first_full_pass.rst](runs/05_first_full_pass.rst) and
[runs/07_whole_signoff.rst](runs/07_whole_signoff.rst).

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools that [tools/README.rst](tools/README.rst) names for
synthesis, layout, simulation and equivalence, Verilator 5, OpenROAD, KLayout,
Yosys with SBY, ABC and Yices, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product
and can be a link to a scratch disk.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model check, the sign-off groups lock, design, bench, mutants and coverage,
the hold proofs of the resamplers' and the estimator's unit gates and their
negative case, synthesis, the proofs of the other gated units and their
negative case, the whole
layout flow through detailed routing and fill, the
checks of the placed and routed design against `signoff/pending`, early
sign-off on the placed design, the skew check, the equivalence check of the
routed netlist, the four-state reset simulation and the scan shift
simulation with their negative cases, then ECO 1: the function sign-off of
its configuration, the patched testbench on the frozen RTL (which must
fail), synthesis of the patched copy, the ECO through detailed routing, the
frozen and goals checks and the equivalence check of its routed netlist. It
ends with a count of passed and failed steps (30 steps). `make signoff`
builds the GDS of release 1.1, runs the whole sign-off command on it and the
project's own checks, then builds ECO 1 (`make eco1`) and runs its sign-off
configuration and `make eco1-own-checks`. `make views` writes the hand-off
views (GDS, LEF, Liberty of the functional and the shift mode at the slow
and fast corners, netlist, SPEF and SDC) of release 1.1 to
`build/pnr/views/` and checks them, `make eco1-views` those of release 1.2
to `build/eco1/views/`, and [doc/integration.rst](doc/integration.rst)
tells the chip how to use them.
`make help` lists the single steps.

| folder | contents |
| --- | --- |
| `rtl/` | the design, one module per file; kit cells only in the `wtrs_sram_*`, `wtrs_clock_gate`, `wtrs_sync` and `wtrs_reset_sync` wrappers |
| `model/`, `tests/` | reference model and its hand-worked cases |
| `tb/` | self-checking testbench |
| `sim/` | simulation rules, activity for power, netlist reset and scan shift testbenches |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the layout |
| `flow/` | floorplan, pins, power grid, scan, placement, clock trees, routing, fill, checks, power, hand-off views |
| `scripts/` | the project's own checks and file converters |
| `formal/` | hold and equivalence proofs of the unit clock gates |
| `eco/` | ECO 1: patches of the RTL, model and testbench, the changed registers and the make rules |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `doc/` | specification, interface, review, floorplan, power and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
