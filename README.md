# WAINSCOT-TRS

WAINSCOT-TRS is the swath trajectory estimator and line resampler of a TDI
inspection image processor. Each chip takes one 1024-pixel sensor tap: a
four-state Kalman filter estimates the stage trajectory from interferometer and
image-correlation measurements, and two 4-tap Catmull-Rom resamplers shift every
line onto the ideal grid, first across the line and then across lines, at four
pixels a cycle. The block `wainscot_trs` is hardened flat on IHP SG13G2 at
125 MHz with eight 512x64 line-buffer banks and two 256x64 trajectory-store
banks, on a die of 2776 x 1735 um.

Release 1.3 is a new layout of release 1.2's function from RTL, with less
power at the same clocks and outline and with spare cells for metal-only
ECOs. The cross-scan resampler's window now holds its seven low groups
while a line's span sits at the top, which takes the full-load cell power
from 51.46 to 47.91 mW at the typical corner. Release 1.3 is commit
3f4c8b3, tag `v1.3`. From a clean checkout of it, `make signoff` gave
SIGNOFF PASS for the whole sign-off run (30 checks) with all 13 own checks
passing, the release run `signoff run signoff/wainscot_trs.toml --release`
gave SIGNOFF PASS, and CI passed 31 of 31 steps
([runs/16_release_1_3.rst](runs/16_release_1_3.rst)). The figures below come from run 17 (layout of commit 2a4c854, the
RTL freeze of release 1.3 being e6efe37) and from its whole sign-off run,
which gave SIGNOFF PASS with 29 checks passing
([runs/15_power_recovery.rst](runs/15_power_recovery.rst)).

Releases 1.1 and 1.2 stay buildable from their tags: `git checkout v1.1`
(or `v1.2`), then `make signoff` (release 1.2's `make eco1` builds its ECO
on release 1.1's database). A rebuild at those tags now meets the locked
testbench and model, which carry ECO 1: the lock check fails there, in both
configurations, because the tags' `tb/wtrs_bench_pkg.sv` and
`model/wtrs_model_pkg.sv` differ from the locked copies. At `v1.2` the
configuration `signoff/wainscot_trs_eco1.toml` names the patched copies, but
its lock check compares the project's own files and fails the same way.

![Routed layout of run 17, release 1.3](doc/images/layout.png)

## Targets and results

Figures are those of run 17 and its whole sign-off run, unless the table
names another release. Power is measured on the routed database from
gate-level activity of the routed netlist, with extracted wires, at the
typical and the slow corner (`make power`, [doc/power.rst](doc/power.rst)).

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | 125 MHz (8.0 ns), 0.24 ns uncertainty, 5% OCV, slow corner | +0.295 ns worst slack (release 1.2 +0.169 ns) | `signoff run` |
| hold, slow and fast | 0.05 ns uncertainty | +0.094 ns worst, at the fast corner (release 1.2 +0.026 ns) | `signoff run` |
| fabric clock | 50 MHz (20.0 ns), 0.6 ns uncertainty | met in the same run | `signoff run` |
| throughput | a line at most every 320 cycles | 320 cycles (`bench_line_cycles`) | `+test=workload` |
| size | about 105,000 instances (limit 210,000 cells) | 73,286 cells synthesized, 92,468 placed (fill left out), 1,440 of them spare cells and their ties | `make`, `signoff run` |
| utilization | 62% | 62.6% routed | `signoff run` |
| outline | 1.6:1, long edge south, at most 4,816,360 um2 | 2776 x 1735 um, 4,816,360 um2 | `goals` |
| full-load standard-cell power, typical | at most 49.7 mW (release 1.3) | 47.91 mW (release 1.2 55.26 mW) | `make power` |
| full-load standard-cell power, slow | at most 40.3 mW (release 1.3) | 38.86 mW (release 1.2 44.83 mW) | `make power` |
| `power_mw` of the whole sign-off run | at most 85.1 mW (goal) | 83.22 mW (release 1.2 90.67 mW) | `signoff run` |
| full-load power, cells / banks / total | | 47.9 / 35.8 / 83.7 mW typical, 38.9 / 28.9 / 67.7 mW slow | `make power` |
| estimator share of full load | at most 12% at both corners | 13.1% typical, 13.3% slow (listed) | `make power` |
| idle standard-cell power | at most 15% of full load (design 8%) | 2.1% typical, 2.2% slow | `make power` |
| half-width power, cells / total | at most 65% of full load | 60.7% / 57.0% typical, 60.7% / 57.3% slow | `make power` |
| clock-gated flip-flops | at least 90% | 99.9% of the synthesized netlist, 98.5% of the routed one (its 160 spare flip-flops are clocked by ties) | `make power` |
| global-route overflow | none | 2 tracks after the final global route (listed) | `make grt` |
| router DRC, antennas | none | 0 and 0 | `make route`, `signoff run` |
| clock skew | at most 0.3 ns, slow corner | 0.202 ns (sign-off) | `signoff run` |
| scan | eight balanced chains, full scan | 8 chains of 1,430 or 1,431 flip-flops, each shifts its length exactly; spare flip-flops have no scan input | `make scan-shift` |
| spare cells | metal-only ECOs | 80 groups of 12 gates and 2 flip-flops (1,120 cells) with 320 ties, in proportion to the logic | [doc/floorplan.rst](doc/floorplan.rst) |
| static IR drop | 3% per rail | 0.19% (2.3 mV), fed at 280 crossings a net of an assumed 200 um TopMetal2 grid | `signoff run` |
| coverage | 90% of lines and branches | 98.99% of lines, 98.09% of branches | `signoff run` |
| mutants | 85% caught, the main bench alone at a release | 26 of 30 (86.7%) over all modules, 19 of 20 in control logic | `signoff run` |
| DRC, LVS | clean, no waiver | clean (density not checked, no metal fill) | `signoff run` |
| sign-off | SIGNOFF PASS, and the release bars | release 1.3 (3f4c8b3): whole run SIGNOFF PASS (30 checks), own checks 13 of 13, release run SIGNOFF PASS; release 1.2 (a00bb3a): SIGNOFF PASS for both configurations and its release run | `make signoff`, `signoff run --release` |

## Status

The RTL was frozen at commit 2563088 and has changed three times since:
the unit clock gates for idle power (release 1.0), ECO 1 (release 1.2, on
the main line since release 1.3) and the cross-scan window's low gate,
whose commit e6efe37 is the RTL freeze of release 1.3. Release 1.0
(b5d7368) failed its release run on mutants alone. Release 1.1 (9a34c23,
tag `v1.1`) and release 1.2 (a00bb3a, tag `v1.2`, ECO 1 on release 1.1's
routed database) both passed their whole sign-off runs and release runs
([runs/12_release_1_1.rst](runs/12_release_1_1.rst),
[runs/14_release_1_2.rst](runs/14_release_1_2.rst)).

* Closed in release 1.3: the power breakdown by unit and group at both
  corners; the power plan and its independent review (eleven findings in
  [doc/design_review.rst](doc/design_review.rst)); the window change, proven
  for its unit gate (`make gate-hold-proof`, with the change in the
  reference) and compared at the unit's ports with its earlier form (`make
  window-diff` and its negative case); the cell-power targets at both
  corners and the `power_mw` goal; spare cells with their derivation,
  placement script and list; the trial ECO through detailed routing and
  equivalence on the new layout, which CI runs.
* Open, each in [signoff/pending](signoff/pending) with its figure, cause
  and attempts. The project's own checks judge both, and the sign-off
  command judges neither:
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
* Not proven: that the held window groups never show at the unit's ports.
  The comparison with the earlier form covers 200,000 cycles of random
  legal traffic and the locked testbench covers offsets to -32 pixels, but
  no proof at the ports was made.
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
negative case, the window comparison and its negative case, synthesis, the
proofs of the other gated units and their negative case, the whole layout
flow through detailed routing and fill, the checks of the placed and routed
design against `signoff/pending`, the spare-cell table against the layout,
early sign-off on the placed design, the skew check, the equivalence check
of the routed netlist, the four-state reset simulation and the scan shift
simulation with their negative cases, then a trial ECO on the routed layout
(`tests/cases/eco_trial`, which undoes ECO 1's change): synthesis of the
patched copy, the ECO through detailed routing and fill, and the equivalence
check of its routed netlist. It ends with a count of passed and failed steps
(31 steps). `make signoff` builds the GDS, runs the whole sign-off command on
it and then the project's 13 own checks. `make views` writes the hand-off
views (GDS, LEF, Liberty of the functional and the shift mode at the slow
and fast corners, each corner in a session of its own, netlist, SPEF and
SDC) to `build/pnr/views/` and checks them, and
[doc/integration.rst](doc/integration.rst) tells the chip how to use them
and where the spare cells are. `make eco ECO_CASE=DIR` runs a functional
ECO on the routed layout.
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
| `formal/` | hold and equivalence proofs of the unit clock gates |
| `eco/` | make rules of a functional ECO on the routed layout; the trial case is in `tests/cases/eco_trial` |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `doc/` | specification, interface, review, floorplan, power and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
