# WAINSCOT-TRS

WAINSCOT-TRS is the swath trajectory estimator and line resampler of a TDI
inspection image processor. Each chip takes one 1024-pixel sensor tap: a
four-state Kalman filter estimates the stage trajectory from interferometer and
image-correlation measurements, and two 4-tap Catmull-Rom resamplers shift every
line onto the ideal grid, first across the line and then across lines, at four
pixels a cycle. The block `wainscot_trs` is hardened flat on IHP SG13G2 at
125 MHz with eight 512x64 line-buffer banks and two 256x64 trajectory-store
banks, on a die of 2776 x 1735 um.

Release 1.1 is commit 9a34c23, tagged `v1.1`, and it is signed off. From a
clean checkout of it, `make signoff` gives SIGNOFF PASS for the whole
sign-off run (30 checks) with all 11 own checks passing, and the release run
`signoff run --release` gives SIGNOFF PASS
([runs/12_release_1_1.rst](runs/12_release_1_1.rst)). Release 1.0 (b5d7368)
had missed the release bar for mutants by one.

![Routed layout of run 11](doc/images/layout.png)

## Targets and results

Layout, timing and power figures come from run 11 in
[runs/](runs/runs.rst) (the layout of commit ded6e53, rebuilt unchanged
by every later commit and by both releases), the whole flow on the outline
fixed at RTL freeze, with one clock gate at the root of each unit
([runs/09_unit_clock_gates.rst](runs/09_unit_clock_gates.rst)). Sign-off
figures come from the whole sign-off run of release 1.1 (commit 9a34c23),
recorded in [runs/12_release_1_1.rst](runs/12_release_1_1.rst). Power is measured on the routed database from
gate-level activity of the routed netlist, with extracted wires, at the
typical and the slow corner ([doc/power.rst](doc/power.rst)).

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | 125 MHz (8.0 ns), 0.24 ns uncertainty, 5% OCV, slow corner | +0.169 ns worst slack (flow's report +0.089 ns) | `signoff run`, `make finish` |
| hold, slow and fast | 0.05 ns uncertainty | +0.026 ns worst, at the fast corner (shift mode +0.026 ns) | `signoff run` |
| fabric clock | 50 MHz (20.0 ns), 0.6 ns uncertainty | met in the same run | `signoff run` |
| throughput | a line at most every 320 cycles | 320 cycles (`bench_line_cycles`) | `+test=workload` |
| size | about 105,000 instances (limit 210,000 cells) | 73,431 cells synthesized, 92,353 routed (fill left out) | `make synth`, `make finish` |
| utilization | 62% | 63% routed | `make finish` |
| outline | 1.6:1, long edge south, at most 4,816,360 um2 | 2776 x 1735 um, 4,816,360 um2 | RTL freeze, `goals` |
| global-route overflow | none | 4 tracks first route, 2 tracks final (listed) | `make grt` |
| router DRC, antennas | none | 0 and 0 | `make finish` |
| clock skew | at most 0.3 ns, slow corner | 0.229 ns core, 0.121 ns fabric (extracted) | `make skew` |
| scan | eight balanced chains, full scan | 8 chains of 1,430 or 1,431 flip-flops, each shifts its length exactly | `make check-routed`, `make scan-shift` |
| clock-gated flip-flops | at least 90% | 99.9% | `make gated-share` |
| idle standard-cell power | at most 15% of full load (design 8%) | 2.0% typical, 2.1% slow | `make power` |
| half-width power, cells / total | at most 65% of full load | 60.0% / 56.9% typical, 60.1% / 57.1% slow | `make power` |
| estimator share of full load | design budget 12% | 12.2% typical, 12.3% slow (over the budget, listed) | `make power` |
| full-load power, cells / banks / total | | 55.3 / 35.8 / 91.1 mW typical, 44.8 / 28.9 / 73.7 mW slow | `make power` |
| static IR drop | 3% per rail | 0.25% (3.0 mV), fed at 280 crossings a net of an assumed 200 um TopMetal2 grid | `signoff run` |
| coverage | 90% of lines and branches | 98.99% of lines, 98.08% of branches | `signoff run` |
| mutants | 85% caught, the main bench alone at a release | 26 of 30 (86.7%) over all modules, 19 of 20 in control logic | `signoff run`, `signoff run --release` |
| DRC, LVS | clean, no waiver | clean (density not checked, no metal fill) | `signoff run` |
| sign-off | SIGNOFF PASS, and the release bars | SIGNOFF PASS (30 pass, own checks 11 of 11); release run SIGNOFF PASS | `make signoff`, `signoff run --release` on 9a34c23 |

## Status

The RTL was frozen at commit 2563088 and changed once after freeze, to gate
each unit's clock at its root, for the idle power that run 9 measured. Run 11
carries that change on the frozen outline. Release 1.0 (b5d7368) is that
state, and its release run failed on mutants alone. Release 1.1 (9a34c23,
tag `v1.1`) keeps the RTL and the layout of run 11. The testbench's
core-reset run now cuts an out-of-window output line with a core reset,
which catches mutant 31, and the unit gates of the resamplers and the
estimator are proven. The whole sign-off run and the release run of release
1.1 both give SIGNOFF PASS, every own check passes, and CI passed on a clean
clone of the tag (24 of 24 steps)
([runs/12_release_1_1.rst](runs/12_release_1_1.rst)).

* Closed: specification, interface and review tables; bit-exact reference
  model; RTL of every unit at `LANES = 4`, with unit and register-group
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
simulation with their negative cases, and ends with a count of passed and
failed steps (24 steps, about 14 minutes). `make signoff` builds the GDS,
runs the whole sign-off command on it and then the project's own checks.
`make views` writes the hand-off views (GDS, LEF, Liberty of the functional
and the shift mode at the slow and fast corners, netlist, SPEF and SDC) to
`build/pnr/views/` and checks them, and
[doc/integration.rst](doc/integration.rst) tells the chip how to use them.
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
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `doc/` | specification, interface, review, floorplan, power and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
