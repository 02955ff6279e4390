# WAINSCOT-TRS

![Routed layout of release 1.5 (run 41)](doc/images/layout_small.png)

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

The main line is release 1.5, tag `v1.5`: the 133 MHz grade on a layout
built at 7.5 ns, signed off at 133 and 125 MHz
([doc/releases.rst](doc/releases.rst) has every release, its tag, verdict
and how to build it). Its RTL is release 1.4's function with ECO 2 taken in
and the register block repaired: six defects of the clock-domain crossings,
the configuration transfer and the `FLAG_LINE` clear, each with a test that
fails on the earlier RTL
([runs/22_register_block_repair.rst](runs/22_register_block_repair.rst)).
The layout is run 41, built from commit c2959a4 (`final.def` MD5
afd90946a34e0a21ce3b598058522a8b, rebuilt byte for byte by clean clones).
The release runs of both grades gave SIGNOFF PASS with 30 checks each, on
commits d973a72 (125 MHz) and e0dd12c (133 MHz), after each configuration's
figures were recorded in `runs/signoff.csv` by a run of its own; the
project's own checks passed 14 of 15
([runs/23_release_1_5.rst](runs/23_release_1_5.rst)). CI on a clean clone
of commit 2c19047 passed 41 of 41 steps, its layout again byte for byte. The figures below
come from those runs and from `make power` on run 41.

| target | specification | 133 MHz grade (7.5 ns) | 125 MHz grade (8.0 ns) |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, 0.24 ns uncertainty | met | +0.015 ns (sign-off) | +0.515 ns (sign-off) |
| hold, both corners | met | +0.072 ns (sign-off) | +0.072 ns (sign-off) |
| line-buffer capture | met at 7.5 ns | banks clocked -0.26 to -0.34 ns ahead (built tree), -0.29 to -0.39 ns routed | same layout |
| `power_mw` of the sign-off run | at most 90.8 mW / 85.1 mW (goals) | 89.39 mW | 83.81 mW |
| static drop in the block, VDD / VSS | within the 3% of each rail | 0.22% / 0.24% | 0.21% / 0.22% |
| full-load standard cells, typical / slow | 53.0 / 43.0 mW; 49.7 / 40.3 mW | 51.61 / 41.84 mW | 48.39 / 39.23 mW |
| full-load total with banks, typical | | 89.84 mW | 84.23 mW |
| idle, half width of full load (cells) | at most 15%, 65% | 2.6%, 60.5% | 2.6%, 60.5% |
| estimator share | at most 12% | 12.6% typical, 12.8% slow (listed) | 12.6%, 12.8% (listed) |
| clock-gated flip-flops | at least 90% | 99.8% synthesized, 98.5% routed | same netlist |
| throughput | a line at most every 320 cycles | 320 cycles, 2.40 us | 320 cycles, 2.56 us |
| utilization | 62% | 62.6% routed | same layout |
| global-route overflow | none | 1 track (listed) | same layout |
| clock skew, flip-flops | at most 0.3 ns | 0.272 ns built tree, 0.363 ns routed (listed) | same layout |
| router DRC, antennas; DRC and LVS decks | none | 0, 0; pass | same layout |
| mutants caught by the design's twelve runs | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | same bench |
| scan | eight balanced chains | 8 chains of 1,432 or 1,433, each shifts its length | same layout |
| cells | about 105,000 instances | 73,384 synthesized, 92,909 placed (fill left out) | same |

## Closed and open

* Closed on the main line: ECO 2 in the RTL, model and testbench; the core
  period as a variable of each configuration's functional mode and a design
  description for each grade; the timing study of release 1.4's database at
  7.5 ns and the 7.5 ns layout with the banks clocked ahead of their capture
  registers; the register block repair, with the crossing waivers and the
  functional constraints true under a reset of either domain, and a test of
  each defect in the testbench (sign-off's crossing check stands for the
  read-address defect, which a simulation without delays cannot show); the
  documents state the block as it is now, without release history; the
  integration notes give run 41's figures; power of each grade at its own
  period, with both grades' standard-cell targets met; the release runs of
  both grades (SIGNOFF PASS); tests that catch a fabric side ignoring the
  core's read busy level (crossings run at 32 ns, one of the twelve) and a
  core reset released one edge early (core-reset run).
* Open, each in [signoff/pending](signoff/pending) with its cause and
  attempts where it is a target of the specification:
  * the flip-flops' clock skew on the routed layout, 0.363 ns (built tree
    0.272 ns); the estimator's unit gate is clocked later for its enable from
    `ifm_valid`, which fails setup otherwise;
  * the estimator's 12% power share, and 1 track of global-route overflow
    beside the estimator register file;
  * the setup slack on ideal clocks at placement (-0.29 ns), which the tree
    closes;
  * the hand-off views: `pix_in_valid` reads hold 0.055 ns tighter and
    `scan_in[7]` setup 0.063 ns tighter and hold 0.056 ns looser in the
    timing views than flat, so `make views` fails.
* Survivors of the twelve runs: mutants 15, 23, 27 and 28 over all modules
  and 111 in control logic, as in release 1.4.
* Weaknesses of the testbench: the `ahb` run still bounds `XFER` bit 1
  after a core reset by two core and four fabric cycles, looser than the
  interface's five core and three fabric cycles, which the `core_reset` run
  checks; the fabric-reset case that returns a cut record read's word shows
  only with the core slower than the fabric (the crossings run at 32 ns).
* The metal-only trial ECO (`tests/cases/eco_metal_trial`) names run 38's
  cells, so it is out of CI and runs at commit bd02b1b.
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
`flag_line` run, the crossings run at core periods of 9.0 and 32 ns, the
timing study's class table on bad input,
the hold proofs of the resamplers' and the estimator's unit gates and their
negative case, the window comparison and the window port proof with their
negative cases, the `group_first` check and its negative case, synthesis,
the proofs of the other gated units and their negative case, the whole
layout flow at 7.5 ns through detailed routing, the timing ECO and fill, the checks of the placed and
routed design against `signoff/pending`, the spare-cell table against the
layout, early sign-off on the placed design, the skew check, the equivalence
check of the routed netlist, the four-state reset simulation and the scan
shift simulation with their negative cases, a trial functional ECO on the
routed layout (`tests/cases/eco_trial`, which makes `FLAG_LINE` load on
every flagged line) through detailed routing and equivalence. It ends with a
count of passed and failed steps. `make signoff` builds the GDS, runs the
125 MHz grade's whole sign-off run with the project's own checks beside it,
and then the 133 MHz grade's whole run on the same layout; `SIGNOFF_FLAGS`
passes flags to both runs, `--release --record` for a release. `make views` writes the hand-off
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
