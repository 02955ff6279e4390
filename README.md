# WAINSCOT-TRS

![Routed layout of release 1.5's 7.5 ns layout (run 38)](doc/images/layout_small.png)

WAINSCOT-TRS is the swath trajectory estimator and line resampler of a TDI
inspection image processor. Each chip takes one 1024-pixel sensor tap: a
four-state Kalman filter estimates the stage trajectory from interferometer and
image-correlation measurements, and two 4-tap Catmull-Rom resamplers shift every
line onto the ideal grid, first across the line and then across lines, at four
pixels a cycle. The block `wainscot_trs` is hardened flat on IHP SG13G2 with
eight 512x64 line-buffer banks and two 256x64 trajectory-store banks, on a die
of 2776 x 1735 um, in two speed grades on one layout: 133 MHz (7.5 ns) and
125 MHz (8.0 ns).

## Status

The main line is release 1.5 in progress: the 133 MHz grade on a new layout
built at 7.5 ns, signed off at 133 and 125 MHz
([doc/releases.rst](doc/releases.rst) has every release, its tag, verdict and
how to build it; the last release is 1.4, tag `v1.4`, which builds from its
tag, where its lock check now fails, as those of 1.1 to 1.3 do). The RTL is
release 1.4's function with ECO 2 taken in; the timing study of release 1.4's
database at 7.5 ns found no path that needs the RTL
([runs/19_timing_study_7p5.rst](runs/19_timing_study_7p5.rst)), so release
1.5 changes no RTL. The layout is run 38
([runs/20_layout_7p5.rst](runs/20_layout_7p5.rst)), built from commit
94c86eb. Release 1.5 is not signed off and not tagged: the points under
*Open* stand, and the release procedure has not been run. The 133 MHz
grade's whole sign-off run on run 38 passed every check but `record`, which
has no row for its configuration until the release run writes one; the
125 MHz grade's whole run on run 38 gave SIGNOFF PASS (29 checks) and wrote
its figures to `runs/signoff.csv` with `--record`.

The figures below are run 38's: the flow's and the project's own checks,
and sign-off's runs of both configurations on the same layout
([runs/21_signoff_7p5.rst](runs/21_signoff_7p5.rst)).

| target | specification | 133 MHz grade (7.5 ns) | 125 MHz grade (8.0 ns) |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, 0.24 ns uncertainty | met | +0.061 ns (sign-off) | +0.561 ns (sign-off) |
| hold, both corners | met | +0.040 ns (sign-off) | +0.040 ns (sign-off) |
| line-buffer capture | met at 7.5 ns | banks clocked -0.26 to -0.33 ns ahead (built tree), -0.31 to -0.44 ns routed; worst capture +0.281 ns (flow) | same layout |
| `power_mw` of the sign-off run | at most 90.8 mW / 85.1 mW (goals) | 88.77 mW | 83.23 mW (release 1.4: 83.22 mW) |
| full-load standard cells, typical / slow | 53.0 / 43.0 mW; 49.7 / 40.3 mW | 51.13 / 41.47 mW | 47.93 / 38.88 mW (release 1.4: 47.91 / 38.86 mW) |
| full-load total with banks, typical | | 89.35 mW | 83.77 mW |
| idle, half width of full load (cells) | at most 15%, 65% | 2.7%, 60.8% | 2.7%, 60.8% |
| estimator share | at most 12% | 13.2% typical, 13.3% slow (listed) | 13.2%, 13.3% (listed) |
| clock-gated flip-flops | at least 90% | 99.9% synthesized, 98.5% routed | same netlist |
| throughput | a line at most every 320 cycles | 320 cycles, 2.40 us | 320 cycles, 2.56 us |
| utilization | 62% | 62.7% routed | same layout |
| global-route overflow | none | 9 tracks (listed) | same layout |
| clock skew, flip-flops | at most 0.3 ns | 0.233 ns built tree, 0.389 ns routed (listed) | same layout |
| router DRC, antennas | none | 0, 0 | same layout |
| scan | eight balanced chains | 8 chains of 1,430 or 1,431, each shifts its length | same layout |
| cells | about 105,000 instances | 73,609 synthesized, 93,258 placed (fill left out) | same |

## Closed and open

* Closed on the main line: ECO 2 in the RTL, model, testbench and model
  cases (the locked testbench and model are ECO 2's), with lock, design and
  bench of both grades; the core period as a variable of each configuration's
  functional mode, read by the functional and flow constraints, and a design
  description for each grade (review T2); ECO 2's patches, rules, CI steps
  and configuration off the main line (T3); the timing study with every
  failing endpoint by path class; the 7.5 ns layout with the banks clocked
  ahead of their capture registers by the clock tree and the skew check
  expecting it (T1), a later clock for a clock gate whose port-fed enable
  fails, an eased slew aim for the tree's leaves that brings its power back
  to run 17's, a timing ECO stage on the routed database, and the lockup
  latch into the fabric domain bounded in the functional mode; power of each
  grade at its own period, with both grades' standard-cell targets met; an
  SDC view for each grade; the integration notes for both grades; a trial
  metal-only ECO on the new layout in CI beside the functional one.
* Open, each in [signoff/pending](signoff/pending) with its cause and
  attempts where it is a target of the specification:
  * the flip-flops' clock skew on the routed layout, 0.389 ns, and both
    trajectory-store banks' offsets there (-0.444 and -0.401 ns against
    -0.30 +/- 0.10 ns); the estimator's unit gate is clocked 0.119 ns later
    for its enable from `ifm_valid`, which fails setup otherwise;
  * the estimator's 12% power share, and 9 tracks of global-route overflow;
  * the setup slack on ideal clocks at placement (-0.240 ns) and global
    route (-0.140 ns), which the tree closes;
  * the hand-off views: on run 38 three `ahb_hwdata` inputs read hold 0.025
    to 0.028 ns looser in the timing views than flat, over the view check's
    0.025 ns, and `pix_in_valid` 0.051 ns tighter, over its 0.050 ns, so
    `make views` fails (14 of the 15 own checks pass);
  * not done: `make signoff` from a clean checkout, the release runs, the
    record and the tag.
* Survivors of the main bench: mutants 15, 23, 27 and 28 over all modules
  and 111 in control logic, as in release 1.4.
* `make gate-proof-contexts` still gives no answer and is not an own check.
* Not done: metal fill (so the DRC deck's density rules are not checked).

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools that [tools/README.rst](tools/README.rst) names for
synthesis, layout, simulation and equivalence, Verilator 5, OpenROAD, KLayout,
Yosys with SBY, ABC and Yices, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product
and can be a link to a scratch disk.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model check, the check that `design_133.json` is `design.json` at 7.5 ns,
the sign-off groups lock, design, bench, mutants and coverage of the
125 MHz configuration and lock, design and bench of the 133 MHz one, the
`flag_line` run, the timing study's class table on bad input,
the hold proofs of the resamplers' and the estimator's unit gates and their
negative case, the window comparison and the window port proof with their
negative cases, the `group_first` check and its negative case, synthesis,
the proofs of the other gated units and their negative case, the whole
layout flow at 7.5 ns through detailed routing, the timing ECO and fill, the checks of the placed and
routed design against `signoff/pending`, the spare-cell table against the
layout, early sign-off on the placed design, the skew check, the equivalence
check of the routed netlist, the four-state reset simulation and the scan
shift simulation with their negative cases, a trial functional ECO on the
routed layout (`tests/cases/eco_trial`, which undoes ECO 1's change) through
detailed routing and equivalence, and a trial metal-only ECO
(`tests/cases/eco_metal_trial`, one spare gate and one moved pin) with its
route, equivalence, plan and mask XOR and their negative cases. It ends with a count of passed and
failed steps. `make signoff` builds the GDS, runs the 125 MHz grade's whole
sign-off run with the project's own checks beside it, and then the 133 MHz
grade's whole run on the same layout. `make views` writes the hand-off
views (GDS, LEF, Liberty of the functional and the shift mode at the slow
and fast corners, each corner in a session of its own, netlist, SPEF and
an SDC of each grade) to `build/pnr/views/` and checks them, and
[doc/integration.rst](doc/integration.rst) tells the chip how to use them
and where the spare cells are. `make eco ECO_CASE=DIR` runs an ECO on the
routed layout: a functional one, or a metal-only one when `DIR` holds a
`spares.txt`. `CORE_PERIOD_NS` (7.5 unless given) is the core period at
which synthesis and the flow build the layout; `make power` measures both
grades, each from testbench runs at its own period; `make timing-study
STUDY_DB=...` sorts a routed database's failing endpoints by path class.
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
