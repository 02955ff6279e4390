# WAINSCOT-TRS

WAINSCOT-TRS is the swath trajectory estimator and line resampler of a TDI
inspection image processor. Each chip takes one 1024-pixel sensor tap: a
four-state Kalman filter estimates the stage trajectory from interferometer and
image-correlation measurements, and two 4-tap Catmull-Rom resamplers shift every
line onto the ideal grid, first across the line and then across lines, at four
pixels a cycle. The block `wainscot_trs` is hardened flat on IHP SG13G2 at
125 MHz with eight 512x64 line-buffer banks and two 256x64 trajectory-store
banks, on a die of 2776 x 1735 um.

![Routed layout of run 9](doc/images/layout.png)

## Targets and results

Layout, timing and power figures come from commit 72f45c2 (run 9 in
[runs/](runs/runs.rst)), the whole flow on the outline fixed at RTL freeze.
Sign-off figures come from the whole `signoff run` on that layout, recorded
in [runs/07_whole_signoff.rst](runs/07_whole_signoff.rst) and
`runs/signoff.csv`.
Power is measured on that database at the typical corner, from gate-level
activity of the routed netlist (the method of commit 5c6f5cb), with extracted
wires and the banks' typical models (see [doc/power.rst](doc/power.rst)).

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | 125 MHz (8.0 ns), 0.24 ns uncertainty, 5% OCV, slow corner | +0.273 ns worst slack, routed, extracted | `make finish` |
| hold, slow and fast | 0.05 ns uncertainty | +0.267 and +0.080 ns (shift mode +0.107 and +0.039) | `make finish` |
| fabric clock | 50 MHz (20.0 ns), 0.6 ns uncertainty | met in the same run | `make finish` |
| throughput | a line at most every 320 cycles | 320 cycles (`bench_line_cycles`) | `+test=workload` |
| size | about 105,000 instances (limit 210,000 cells) | 73,243 cells synthesized, 88,571 routed (fill left out) | `make synth`, `make finish` |
| utilization | 62% | 61.8% routed (60.0% placed) | `make check-routed` |
| outline | 1.6:1, long edge south | 2776 x 1735 um, 4,816,360 um2 | RTL freeze |
| global-route overflow | none | 0 first route, 1 track final (listed) | `make grt` |
| router DRC, antennas | none | 0 and 0 | `make finish` |
| clock skew | at most 0.3 ns, slow corner | 0.203 ns core, 0.058 ns fabric (extracted) | `make skew SKEW_DB=build/pnr/final.odb` |
| scan | eight balanced chains, full scan | 8 chains of 1,429 or 1,430 flip-flops, each shifts its length exactly | `make check-routed`, `make scan-shift` |
| clock-gated flip-flops | at least 90% | 95.4% | `make gated-share` |
| idle standard-cell power | at most 15% of full load (design 8%) | 14.4% (over the design budget, listed) | `make power` |
| half-width power, cells / total | at most 65% of full load | 61.8% / 58.0% | `make power` |
| estimator share of full load | design budget 12% | 13.1% (over the design budget, listed) | `make power` |
| full-load power | | 55.2 mW cells, 91.0 mW total | `make power` |
| static IR drop | 3% per rail | 0.24% (2.8 mV), fed at 280 crossings a net of an assumed 200 um TopMetal2 grid | `signoff run` |
| coverage | 90% of lines and branches | 98.99% of lines, 98.08% of branches | `signoff run` |
| mutants | 85% caught | 86.7% (26 of 30) with the white-box bench; 83.3% by the main bench alone, which binds at a release | `signoff run` |
| setup and hold, sign-off | both modes, slow and fast corners, extracted | +0.349 ns setup, +0.074 ns hold | `signoff run` |
| DRC, LVS | clean, no waiver | clean (density not checked, no metal fill) | `signoff run` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (commit 37d51f9 on the layout of 72f45c2) | `signoff run` |

## Status

The RTL is frozen (see the specification's section "RTL freeze and outline").
The whole sign-off command gives SIGNOFF PASS on the routed layout of run 9
(recorded in [runs/07_whole_signoff.rst](runs/07_whole_signoff.rst)).
`make signoff` from a clean checkout of commit 859a942 rebuilt the layout to
GDS, gave SIGNOFF PASS (the lock check had no lock to compare there) and
passed all nine of the project's own checks. A release run would not pass yet, because the
mutants bar counts only the main bench there (25 of 30).

* Closed: specification, interface and review table; bit-exact reference
  model; RTL of every unit at `LANES = 4`; the self-checking testbench, whose
  twelve runs pass on the RTL and on the netlist; constraints for the
  functional and shift modes; synthesis, scan, floorplan, placement, clock
  trees, routing with no router violation, antenna repair, fill and the GDS;
  equivalence of the routed netlist with the RTL; the four-state reset
  simulation; the scan shift simulation through every chain; clock skew; power at the three loads and the gated share; the
  hand-off views.
* Open, each in [signoff/pending](signoff/pending) with its figure:
  * idle standard-cell power is 14.4% of full load, inside the 15% limit but
    over the 8% design budget, and the estimator takes 13.1% against its 12%
    budget. The margin to the idle limit is thin, and the ungated clock trees
    take most of it.
  * the final global route leaves 1 track over the adjusted capacity at one
    gcell edge in the estimator's register file. Detailed routing clears it.
* Not done: metal fill (so the DRC deck's density rules are not checked),
  power at corners other than typical, and timing views of the shift mode.

The first whole sign-off run, on the first outline, is recorded in
[runs/05_first_full_pass.rst](runs/05_first_full_pass.rst). The runs and their
records are in [runs/](runs/runs.rst).

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools that [tools/README.rst](tools/README.rst) names for
synthesis, layout, simulation and equivalence, Verilator 5, OpenROAD, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product
and can be a link to a scratch disk.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model check, the sign-off groups lock, design, bench, mutants and coverage,
synthesis, the whole layout flow through detailed routing and fill, the
checks of the placed and routed design against `signoff/pending`, early
sign-off on the placed design, the skew check, the equivalence check of the
routed netlist, the four-state reset simulation and the scan shift
simulation with their negative cases, and ends with a count of passed and
failed steps (20 steps, about 10 minutes). `make signoff` builds the GDS, runs the whole
sign-off command on it and then the project's own checks. `make views`
writes the hand-off views (GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC) to `build/pnr/views/`. `make help` lists the single
steps.

| folder | contents |
| --- | --- |
| `rtl/` | the design, one module per file; kit cells only in the `wtrs_sram_*`, `wtrs_clock_gate`, `wtrs_sync` and `wtrs_reset_sync` wrappers |
| `model/`, `tests/` | reference model and its hand-worked cases |
| `tb/` | self-checking testbench |
| `sim/` | simulation rules, activity for power, netlist reset and scan shift testbenches |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the layout |
| `flow/` | floorplan, pins, power grid, scan, placement, clock trees, routing, fill, checks, power, hand-off views |
| `scripts/` | the project's own checks and file converters |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `doc/` | specification, interface, review, floorplan, power and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
