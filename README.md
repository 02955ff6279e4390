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

Release 1.4 is release 1.3's routed layout with ECO 2 made in metal alone:
`FLAG_LINE` bit 31 now reads `WINDOW`, so one read gives the flag and its
line together (*WAINSCOT-TRS interface*, Registers). Five of the 1,120
spare cells were rewired, no cell was added, removed, moved or resized,
and only Metal1 to Metal3 with Via1 and Via2 differ from release 1.3
([runs/17_eco2.rst](runs/17_eco2.rst)).

The whole sign-off run of the ECO's configuration on the layout of this
release (run 20) gave SIGNOFF PASS with 30 checks passing, among them the
frozen check against release 1.3 (no cell added, removed, moved or resized,
17 nets rerouted against a bound of 17, Via3 to TopMetal2 unchanged) and
the equivalence of the routed netlist with the resynthesized patched RTL.
The figures below are those of run 20 and of release 1.3's run 17, whose
cells release 1.4 keeps. Release 1.4 is commit ec172e1, tag `v1.4`. From a clean checkout of it,
both release runs gave SIGNOFF PASS and the ECO's 16 own checks passed;
`make signoff` as a whole ran on the first release commit, bc6575a, where
the release 1.3 part passed and the ECO part failed on a missing synthesis
step that ec172e1 adds ([runs/18_release_1_4.rst](runs/18_release_1_4.rst)).

The layout picture above is scaled down for this page by `make
readme-picture`. The full picture of release 1.3, whose cells and upper
layers release 1.4 keeps, is [doc/images/layout.png](doc/images/layout.png).

Releases 1.1, 1.2 and 1.3 stay buildable from their tags. `git checkout
v1.3` and `make signoff` rebuild release 1.3 and its sign-off. At `v1.1` and
`v1.2` (whose `make eco1` builds ECO 1 on release 1.1's database) the same
commands rebuild those releases, but their lock check now fails in both
configurations, because the tags' `tb/wtrs_bench_pkg.sv` and
`model/wtrs_model_pkg.sv` differ from the locked copies, which carry ECO 1.

## Targets and results

Figures are those of run 20 (release 1.4) and its whole sign-off run, or of run 17 (release 1.3), whose cells and upper layers release 1.4 keeps, unless the table names another release. Power is measured on the routed database from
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

The RTL was frozen at commit 2563088 and has changed three times since:
the unit clock gates for idle power (release 1.0), ECO 1 (release 1.2, on
the main line since release 1.3) and the cross-scan window's low gate,
whose commit e6efe37 is the RTL freeze of release 1.3. ECO 2 (release 1.4)
is carried as patches in `eco/eco2/`, which make applies to a copy, so
main's RTL is still that of the 1.3 freeze.

| release | commit, tag | what | verdict |
| --- | --- | --- | --- |
| 1.0 | b5d7368, `v1.0` | first release layout (run 11) | whole run SIGNOFF OPEN, release run SIGNOFF FAIL on mutants alone |
| 1.1 | 9a34c23, `v1.1` | release 1.0's layout, a stronger core-reset run and proven unit gates | whole run and release run SIGNOFF PASS ([runs/12_release_1_1.rst](runs/12_release_1_1.rst)) |
| 1.2 | a00bb3a, `v1.2` | ECO 1 on release 1.1's routed database, 37 cells added | both configurations and the release run SIGNOFF PASS ([runs/14_release_1_2.rst](runs/14_release_1_2.rst)) |
| 1.3 | 3f4c8b3, `v1.3` | new layout with less power and spare cells | whole run SIGNOFF PASS (30 checks), own checks 13 of 13, release run SIGNOFF PASS ([runs/16_release_1_3.rst](runs/16_release_1_3.rst)) |
| 1.4 | ec172e1, `v1.4` | ECO 2 in metal alone on release 1.3 | ECO configuration: whole run SIGNOFF PASS (run 20, 30 checks), release run SIGNOFF PASS (31 checks), ECO own checks 16 of 16; release 1.3 configuration on the same tag: release run SIGNOFF PASS; make signoff on the first tag, bc6575a, passed release 1.3 but not ECO 2, fixed in ec172e1 ([runs/18_release_1_4.rst](runs/18_release_1_4.rst)) |

* Closed in release 1.4: ECO 2 with its patches, plan, spare edit and
  held-layer route; its sign-off configuration with the frozen table and the
  goals of no cell added, removed, moved or resized and at most the plan's
  17 rerouted nets; the slack at the changed register and through the
  changed nets at both corners in both modes; equivalence of the ECO's
  routed netlist with the resynthesized patched RTL by sign-off and by the
  equivalence checker; scan shift and the hand-off views on the ECO layout;
  the spare table marked with the spares used and the masks that differ by
  a layer-by-layer XOR ([doc/integration.rst](doc/integration.rst)); a
  proof that the cross-scan window change keeps the resampler's ports
  unchanged (`make window-port-proof`), with its input rule checked where
  `group_first` is made in every run of the project's bench builds; and the
  view annotation check seen to fail on a driver that is not a spare output.
* Open, each in [signoff/pending](signoff/pending) with its figure, cause
  and attempts. The project's own checks judge both, and the sign-off
  command judges neither. ECO 2 changes neither figure.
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
* ECO 2's `flag_line` run is not one of sign-off's bench runs, because
  `design.json` already lists the twelve runs that sign-off allows. It runs
  as an extra bench of the ECO configuration (for coverage and mutants) and
  in `make eco2-bench`, which CI runs. The other twelve runs check bit 31 on
  every `FLAG_LINE` read.
* The `group_first` check is bound into the design only in the project's
  own bench builds, because sign-off's design check refuses a bench that
  reaches inside the design.
* The goal on rerouted nets was raised from 9 to 17 when a new ECO plan
  replaced the one that failed sign-off's slack check
  ([runs/17_eco2.rst](runs/17_eco2.rst)).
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
detailed routing and equivalence, and ECO 2: its function sign-off, its
testbench runs and their negative case, synthesis of the patched copy, the
metal-only edit, route and finish, the plan report and its negative case,
the frozen check, the equivalence check of its routed netlist and the mask
XOR with its negative case. It ends with a count of passed and failed steps.
`make signoff` builds release 1.3's GDS and ECO 2's, runs the whole sign-off
command on release 1.3 with the project's own checks of both layouts beside
it, and then the ECO's sign-off configuration on the ECO layout. `make views`
writes the hand-off views (GDS, LEF, Liberty of the functional and the shift
mode at the slow and fast corners, each corner in a session of its own,
netlist, SPEF and SDC) to `build/pnr/views/` and checks them (`make
eco2-own-checks` builds those of release 1.4 from the ECO layout in
`build/eco/eco2/views/`), and [doc/integration.rst](doc/integration.rst)
tells the chip how to use them, where the spare cells are and which ECO 2
used. `make eco ECO_CASE=DIR` runs an ECO on the routed layout: a functional
one, or a metal-only one when `DIR` holds a `spares.txt`.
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
| `eco/` | make rules of functional and metal-only ECOs on the routed layout, ECO 2's patches and spare edit in `eco/eco2/`; the trial case is in `tests/cases/eco_trial` |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `doc/` | specification, interface, review, floorplan, power and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
