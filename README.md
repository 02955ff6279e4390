# WAINSCOT-TRS

![Routed layout of release 1.4](doc/images/layout_small.png)

WAINSCOT-TRS is the swath trajectory estimator and line resampler of a TDI
inspection image processor. Each chip takes one 1024-pixel sensor tap: a
four-state Kalman filter estimates the stage trajectory from interferometer and
image-correlation measurements, and two 4-tap Catmull-Rom resamplers shift every
line onto the ideal grid, first across the line and then across lines, at four
pixels a cycle. The block `wainscot_trs` is hardened flat on IHP SG13G2 at
125 MHz with eight 512x64 line-buffer banks and two 256x64 trajectory-store
banks, on a die of 2776 x 1735 um.

The main line is on its way to release 1.5, a 133 MHz grade (7.5 ns core
clock) on a new layout, signed off at 133 and 125 MHz. It carries ECO 2
(`FLAG_LINE` bit 31 reads `WINDOW`, *WAINSCOT-TRS interface*, Registers) in
its RTL, model and testbench, and both grades have a sign-off
configuration: `signoff/wainscot_trs.toml` (125 MHz, `design.json`) and
`signoff/wainscot_trs_133.toml` (133 MHz, `design_133.json`). The layout
that the main line builds is still made at 8.0 ns with release 1.3's flow
and is not signed off; the 7.5 ns layout is not built yet.

The last release is 1.4 (commit ec172e1, tag `v1.4`): release 1.3's routed
layout with ECO 2 made in metal alone, signed off at 125 MHz. It builds from
its tag, where its lock check now fails, as those of releases 1.1 to 1.3 do,
because the locked testbench and model carry ECO 2 in place of the tag's
patches. Every release's commit, tag, verdict and how to build it are in
[doc/releases.rst](doc/releases.rst).

The layout picture above is release 1.4's, scaled down by `make
readme-picture`; the full picture of release 1.3, whose cells and upper
layers release 1.4 keeps, is [doc/images/layout.png](doc/images/layout.png).

## Targets and results

The figures are release 1.4's (tag `v1.4`), signed off at 125 MHz: those of run 20 and its whole sign-off run, or of run 17 (release 1.3), whose cells and upper layers release 1.4 keeps, unless the table names another release. The main line's layout has no signed-off figures yet. Power is measured on the routed database from
gate-level activity of the routed netlist, with extracted wires, at the
typical and the slow corner (`make power`, [doc/power.rst](doc/power.rst)).

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | 125 MHz (8.0 ns), 0.24 ns uncertainty, 5% OCV, slow corner | +0.295 ns worst slack, as release 1.3 (release 1.2 +0.169 ns); `read_data_q[31]`, which ECO 2 changed, +1.725 ns in the flow (release 1.3 +2.000 ns) | `signoff run` |
| hold, slow and fast | 0.05 ns uncertainty | +0.094 ns worst, at the fast corner (release 1.2 +0.026 ns) | `signoff run` |
| fabric clock | 50 MHz (20.0 ns), 0.6 ns uncertainty | met in the same run | `signoff run` |
| throughput | a line at most every 320 cycles | 320 cycles (`bench_line_cycles`) | `+test=workload` |
| size | about 105,000 instances (limit 210,000 cells) | 73,286 cells synthesized, 92,468 placed (fill left out), 1,440 of them spare cells and their ties | `make`, `signoff run` |
| utilization | 62% | 62.6% routed | `signoff run` |
| outline | 1.6:1, long edge south, at most 4,816,360 um2 | 2776 x 1735 um, 4,816,360 um2 | `goals` |
| full-load standard-cell power, typical | at most 49.7 mW (release 1.3) | 47.91 mW (release 1.2 55.26 mW) | `make power` |
| full-load standard-cell power, slow | at most 40.3 mW (release 1.3) | 38.86 mW (release 1.2 44.83 mW) | `make power` |
| `power_mw` of the whole sign-off run | at most 85.1 mW (goal) | 83.22 mW, as release 1.3 (release 1.2 90.67 mW) | `signoff run` |
| full-load power, cells / banks / total | | 47.9 / 35.8 / 83.7 mW typical, 38.9 / 28.9 / 67.7 mW slow | `make power` |
| estimator share of full load | at most 12% at both corners | 13.1% typical, 13.3% slow (listed) | `make power` |
| idle standard-cell power | at most 15% of full load (design 8%) | 2.1% typical, 2.2% slow | `make power` |
| half-width power, cells / total | at most 65% of full load | 60.7% / 57.0% typical, 60.7% / 57.3% slow | `make power` |
| clock-gated flip-flops | at least 90% | 99.9% of the synthesized netlist, 98.5% of the routed one (its 160 spare flip-flops are clocked by ties) | `make power` |
| global-route overflow | none | 2 tracks after the final global route (listed) | `make grt` |
| router DRC, antennas | none | 0 and 0 | `make route`, `signoff run` |
| clock skew | at most 0.3 ns, slow corner | 0.202 ns (sign-off) | `signoff run` |
| scan | eight balanced chains, full scan | 8 chains of 1,430 or 1,431 flip-flops, each shifts its length exactly; spare flip-flops have no scan input | `make scan-shift` |
| spare cells | metal-only ECOs | 80 groups of 12 gates and 2 flip-flops (1,120 cells) with 320 ties, in proportion to the logic; ECO 2 used 5, 1,115 are free | [doc/floorplan.rst](doc/floorplan.rst) |
| static IR drop | 3% per rail | 0.19% (2.3 mV), fed at 280 crossings a net of an assumed 200 um TopMetal2 grid | `signoff run` |
| coverage | 90% of lines and branches | 98.99% of lines, 98.09% of branches | `signoff run` |
| mutants | 85% caught, the main bench alone at a release | 26 of 30 (86.7%) over all modules, 19 of 20 in control logic | `signoff run` |
| DRC, LVS | clean, no waiver | clean (density not checked, no metal fill) | `signoff run` |
| sign-off | SIGNOFF PASS, and the release bars | release 1.4 (ec172e1): ECO configuration whole run SIGNOFF PASS (30 checks, run 20) and release run SIGNOFF PASS, release 1.3 configuration release run SIGNOFF PASS; release 1.3 (3f4c8b3): whole run SIGNOFF PASS (30 checks), own checks 13 of 13, release run SIGNOFF PASS; release 1.2 (a00bb3a): SIGNOFF PASS for both configurations and its release run | `make signoff`, `signoff run --release` |

## Status

* Closed on the main line: ECO 2 in the RTL, model, testbench and model
  cases, with the lock, design and bench groups of both grades'
  configurations; the core period as a variable of each configuration's
  functional mode, read by the functional and the flow constraints; the
  133 MHz grade's design description, generated from `design.json`.
* Not done yet for release 1.5: the timing study of release 1.4's routed
  database at 7.5 ns, any RTL change it calls for, the 7.5 ns layout with
  the line-buffer banks clocked ahead of their capture registers, both
  grades' sign-off on it, the hand-off views of both grades and the trial
  metal-only ECO on the new layout.
* Open, each in [signoff/pending](signoff/pending) with its figure, cause
  and attempts. The project's own checks judge both, and the sign-off
  command judges neither. Both figures are release 1.3's (run 17); the
  new layout measures them again.
  * the estimator takes 13.1% of full-load standard-cell power (13.3% slow)
    against its 12% target. Its own power stayed at 6.3 mW while the other
    units fell. Three attempts did not lower it (placement without the
    placer's buffering, other clock-tree builds, and the window change,
    which raised the share). Its largest consumer is the scheduling window,
    whose 392 registers move on every issue.
  * the final global route leaves 2 tracks over the adjusted capacity at the
    estimator's register file. Placement without the placer's buffering,
    spare cells kept off other cells or off the register file, and padding
    the file's registers left 0 to 3 tracks. Detailed routing clears it.
* The `flag_line` run is not one of sign-off's bench runs, because
  `design.json` already lists the twelve runs that sign-off allows. It runs
  as an extra bench of both configurations (for coverage and mutants) and
  in `make bench-flag-line`, which CI runs. The other twelve runs check bit
  31 on every `FLAG_LINE` read.
* The `group_first` check is bound into the design only in the project's
  own bench builds, because sign-off's design check refuses a bench that
  reaches inside the design.
* Survivors of the main bench: mutants 15, 23, 27 and 28 over all modules
  and 111 in control logic, the same as in release 1.2.
* `make gate-proof-contexts`, the equivalence checker's proof of the same
  unit gates, still gives no answer and is not an own check.
* Not done: metal fill (so the DRC deck's density rules are not checked).

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools that [tools/README.rst](tools/README.rst) names for
synthesis, layout, simulation and equivalence, Verilator 5, OpenROAD, KLayout,
Yosys with SBY, ABC and Yices, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product
and can be a link to a scratch disk.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model check, the sign-off groups lock, design, bench, mutants and coverage,
the hold proofs of the resamplers' and the estimator's unit gates and their
negative case, the window comparison and the window port proof with their
negative cases, the `group_first` check and its negative case, synthesis,
the proofs of the other gated units and their negative case, the whole
layout flow through detailed routing and fill, the checks of the placed and
routed design against `signoff/pending`, the spare-cell table against the
layout, early sign-off on the placed design, the skew check, the equivalence
check of the routed netlist, the four-state reset simulation and the scan
shift simulation with their negative cases, a trial functional ECO on the
routed layout (`tests/cases/eco_trial`, which undoes ECO 1's change) through
detailed routing and equivalence. It ends with a count of passed and
failed steps. `make signoff` builds the GDS, runs the 125 MHz grade's whole
sign-off run with the project's own checks beside it, and then the 133 MHz
grade's whole run on the same layout. `make views` writes the hand-off
views (GDS, LEF, Liberty of the functional and the shift mode at the slow
and fast corners, each corner in a session of its own, netlist, SPEF and
SDC) to `build/pnr/views/` and checks them, and
[doc/integration.rst](doc/integration.rst) tells the chip how to use them
and where the spare cells are. `make eco ECO_CASE=DIR` runs an ECO on the
routed layout: a functional one, or a metal-only one when `DIR` holds a
`spares.txt`. `CORE_PERIOD_NS` (8.0 unless given) is the core period at
which synthesis and the flow build the layout.
`make help` lists the single steps.

| folder | contents |
| --- | --- |
| `rtl/` | the design, one module per file; kit cells only in the `wtrs_sram_*`, `wtrs_clock_gate`, `wtrs_sync` and `wtrs_reset_sync` wrappers |
| `model/`, `tests/` | reference model and its hand-worked cases |
| `tb/` | self-checking testbench |
| `sim/` | simulation rules, activity for power, netlist reset and scan shift testbenches, the window comparison |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the layout |
| `flow/` | floorplan, pins, power grid, scan, placement, clock trees, routing, fill, checks, power, hand-off views |
| `scripts/` | the project's own checks and file converters |
| `formal/` | hold and equivalence proofs of the unit clock gates, the window port proof |
| `eco/` | make rules of functional and metal-only ECOs on the routed layout; the trial case is in `tests/cases/eco_trial` |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configurations of both grades and their shared part, locked limits, feed points and the pending list |
| `doc/` | specification, interface, review, floorplan, power and integration notes, release history |
| `runs/` | table of runs and a record of each run that decided something |
