WAINSCOT-TRS power
==================

``wainscot_trs`` keeps its power down at partial load by clock gating in two
levels. Each unit has one ``wtrs_clock_gate`` at its clock entry that opens
while the unit has work, and behind it every register group has a gate that
opens on its valid or write strobe, so a flip-flop only sees clock edges
while it loads, and the
operands of the multipliers, the divider and the banks hold their values
unless an operation issues. The power at full, half-width and idle load is
measured on the routed database, with its extracted wires and built clock
trees, from the switching of the routed netlist in the testbench. It is held
to the specification's table of power budgets (section "Clock gating and
power").

You measure everything from the project root:

.. code-block:: sh

   make power

This builds the layout to the routed database if it is out of date, runs the
testbench on the routed netlist for activity, measures the three loads and
counts the flip-flops behind clock gates. It prints one table with a verdict
for every limit, and it fails when a limit is missed or any step cannot run.
All products go to ``build/power/``, and no step takes more than four threads
(``POWER_THREADS``). From a clean ``build/power/`` the whole target takes
about five minutes. ``make activity`` stops after the activity files, and
``make gated-share`` only counts the flip-flops.

Loads
-----

Each load is one run of the self-checking testbench, with the core clock at
8 ns. The run marks the window to measure with the lines
``FIGURE power_start_ns`` and ``FIGURE power_end_ns``, and it must end in
``BENCH PASS`` before its activity is used.

.. table:: Loads and their runs

   ======  ====================  ==========================================  ===============
   load    run                   traffic                                     window
   ======  ====================  ==========================================  ===============
   full    ``+test=workload``    28 lines of 1024 pixels, one every 320      53,760 ns
                                 cycles, sink always ready                   (6,720 cycles)
   half    ``+test=half_width``  28 lines of 512 pixels at the same line     53,760 ns
                                 rate                                        (6,720 cycles)
   idle    ``+test=idle``        started and configured, clocks running,     47,995 ns
                                 no line in flight                           (6,000 cycles)
   ======  ====================  ==========================================  ===============

The full and half-width windows open at the third output line and close
four lines before the last, so filling and draining the pipeline are left
out.

How the figures are made
------------------------

The testbench runs on the routed netlist ``build/pnr/final.v`` in place of
the RTL. The cell models are written from the typical Liberty into
``build/power/cells.v`` on every clean build, so no kit file is copied into
the project. The clock gate, which the Liberty gives no function, takes the
project's model ``sim/models/sg13g2_slgcp_1.sv``, and the banks take the
kit's models with ``FUNCTIONAL`` defined. The run has no cell delays, and
registers and bank words start at 0. The top ``wtrs_netlist_activity``
(``sim/netlist_activity.sv``) instantiates the testbench and ends the run
when the window closes.

Each load is run twice. A plain run must pass and gives the window, and a
second run writes the activity of every net over exactly that window into
``build/power/RUN.saif``, with the window in ``RUN.window``. The three loads
run side by side on one thread each. The simulator's rules are in
``tools/power_sim.mk``.

``scripts/saif_pins.py`` then reads the nets of the design's scope, checks
that the file's duration is the window and that every net of the netlist has
activity, and writes each net's activity onto every pin that the net
connects (``RUN.pins.saif``, with the pin count in ``RUN.pins.saif.pins``).
It stops when more than 1% of the netlist's nets are missing, which is how a
file of another netlist shows.

``flow/power.tcl`` reads the platform's LEF views, the routed DEF, the typical
corner of the cells and of both banks (1.20 V, 25 C) and
``constraints/func.sdc`` with the clocks propagated. It extracts the routed
wires with the platform's extraction rules, writes them to
``build/power/final.spef`` and reads that back, because the extraction alone
leaves the analysis without wire capacitance. It then reads each load's file
with read_saif and reports power by group. It stops when the nets carry no
wire capacitance, when read_saif annotates fewer pins than the conversion
wrote, and when fewer than 95% of the design's pins are annotated.

.. table:: Activity annotation, every load, run 9

   ============================================  ==================
   figure                                        count
   ============================================  ==================
   nets of the netlist with activity             89,402 of 89,402
   pins in the design (cell pins and port bits)  316,588
   pins annotated                                316,588 (100%)
   register clock pins annotated                 11,449 of 11,449
   of them taking the file's activity            10,917
   of them taking the clock's own rate           532
   wire capacitance seen by the analysis         947.6 pF
   ============================================  ==================

The 532 register clock pins are those of the 522 flip-flops that run 9
left ungated and the ten banks. They sit on ungated clock nets, where the
analysis takes the clock's rate over the file's. Both give the same figure
here (``core_clk`` toggles 11,998 times in the 47,995 ns of the idle window).
With the unit gates of run 11, 25 register clock pins take the clock's rate:
the 15 flip-flops still on the free clocks and the ten banks. Every net and
pin of run 11's netlist is annotated too (93,184 nets, 324,805 pins).

Standard-cell power is the total less the banks. The nets of ``core_clk``
and ``fabric_clk`` are driven by ports, which the analysis charges to no cell,
so they are added to the standard cells as C V\ :sup:`2` f. On the routed
design they reach only the roots of the trees (0.012 pF and 0.007 pF, 3 uW).
``POWER_STAGE=3_grt`` measures the netlist after global route instead, on the
placement's wire estimate. Before the tree is built the clocks are propagated
while the wires are estimated and are ideal again for the power, and the port
nets, which then reach every sink, stand in for the tree.

The estimator's share needs the estimator's cells, but synthesis names only
its registers, gates and banks (``u_estimator.*``). ``scripts/unit_cells.py``
claims the unnamed logic for the unit of the nearest named cell that it
feeds, which gives the estimator 21,443 cells of the routed netlist, 17,641
of them unnamed.

The former method is kept as ``make power POWER_ACTIVITY=rtl``. It dumps the
RTL run, renames the registers, clock gates and banks to their pins in the
netlist with ``scripts/flatten_vcd.py`` (16,094 pins) and lets the analysis
propagate activity through the logic by the cells' functions. It takes about
four minutes, and its figures stand in the comparison below.

Results of release 1.3
----------------------

These figures come from ``make power`` on run 17 in ``runs/`` (commit
``2a4c854``), the layout of release 1.3 with its spare cells, measured as
described above.

.. table:: Power of run 17 (mW)

   ======  ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============
   corner  load    sequential  combinational  clock  std. cells  banks  total  cells/full  total/full  estimator
   ======  ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============
   typ     full    22.35       15.02          10.53  47.91       35.83  83.74  100%        100%        6.30 (13.1%)
   typ     half    13.38       8.15           7.52   29.06       18.66  47.71  60.7%       57.0%       6.28 (21.6%)
   typ     idle    0.06        0.01           0.91   0.98        0.44   1.42   2.1%        1.7%        0.08 (7.9%)
   slow    full    18.80       11.84          8.21   38.86       28.89  67.75  100%        100%        5.15 (13.3%)
   slow    half    11.29       6.44           5.88   23.60       15.19  38.80  60.7%       57.3%       5.14 (21.8%)
   slow    idle    0.08        0.04           0.73   0.85        0.62   1.47   2.2%        2.2%        0.08 (9.5%)
   ======  ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============

Release 1.3 adds targets to the ratios below: at most 49.7 mW of full-load
standard cells at the typical corner and 40.3 mW at the slow one, and an
estimator share of at most 12% at both corners. ``make power`` judges them
and reads a missed target as listed only if ``signoff/pending`` holds its
row (``cell_power_typ``, ``cell_power_slow``, ``estimator_power_budget``),
and it fails on a listed target that is met. Run 17 meets both cell targets
and lists the estimator share.

For the full load, ``make power`` also writes
``build/power/power_CORNER_breakdown.rpt``, the standard-cell power of each
unit in four groups (flip-flops with their clock pins, clock gates, the
clock-tree builder's buffers, other logic), the repair buffers' share, and
the largest register and clock-gate families with their clock edges and
output toggles a cycle. ``scripts/unit_cells.py`` gives each cell its unit:
named cells by their names, unnamed logic by the nearest named cell that it
feeds, and clock-tree buffers by the registers below them, where a buffer
above several units counts as the shared tree. The estimator's share keeps
the listing of earlier releases, in which a clock-tree buffer counts with
the first unit reached, so it can differ from the estimator's row of the
breakdown by up to 0.1 mW. The breakdown's cells must add up to the
groups' total within 0.5%.

Results of release 1.1
----------------------

These figures come from ``make power`` on the routed database of run 11 in
``runs/`` (the layout of commit ``ded6e53``, 92,353 cells), with extracted
wires and the built clock trees. Each corner is measured in a session of its
own, with the cells' and the banks' Liberty of that corner and the same
activity. The banks have their own views at both corners, so no figure rests
on a typical-only model.

.. table:: Power at the typical corner (1.20 V, 25 C), routed (mW)

   ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============
   load    sequential  combinational  clock  std. cells  banks  total  cells/full  total/full  estimator
   ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============
   full    25.11       15.12          15.03  55.26       35.83  91.10  100%        100%        6.74 (12.2%)
   half    14.81       8.19           10.15  33.15       18.66  51.81  60.0%       56.9%       6.72 (20.3%)
   idle    0.06        0.01           1.01   1.09        0.44   1.52   2.0%        1.7%        0.12 (11.1%)
   ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============

.. table:: Power at the slow corner (1.08 V, 125 C), routed (mW)

   ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============
   load    sequential  combinational  clock  std. cells  banks  total  cells/full  total/full  estimator
   ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============
   full    21.14       11.92          11.76  44.83       28.89  73.71  100%        100%        5.50 (12.3%)
   half    12.50       6.47           7.95   26.92       15.19  42.12  60.1%       57.1%       5.49 (20.4%)
   idle    0.08        0.04           0.81   0.93        0.62   1.56   2.1%        2.1%        0.12 (12.5%)
   ======  ==========  =============  =====  ==========  =====  =====  ==========  ==========  ============

The clock group holds the clock gates and the clock trees' buffers.
Flip-flops, their clock pins included, are in the sequential group, and the
port nets of the clocks (5 uW) are counted with the standard cells.
Leakage is 0.02 mW at the typical corner and 0.11 mW at the slow one. The
estimator's share is taken of the standard-cell power of the same load.

.. table:: Verdicts, run 11

   ===========================================  =======  =======  ====================  =====================
   figure                                       typical  slow     limit                 verdict
   ===========================================  =======  =======  ====================  =====================
   idle standard cells against full load        2.0%     2.1%     15% (design 8%)       pass, within the
                                                                                        design budget
   half-width standard cells against full load  60.0%    60.1%    65%                   pass
   half-width total against full load           56.9%    57.1%    65%                   pass
   estimator share of full-load cells           12.2%    12.3%    design budget 12%     over the design
                                                                                        budget
   flip-flops behind clock gates                99.9%             at least 90%          pass
   ===========================================  =======  =======  ====================  =====================

Idle power is low because every unit gates its own clock at the root of its
subtree, ahead of its register-group gates, and opens it only while it has
work. At idle only the trunk from the ports to the unit gates, the banks'
clock pins and the synchronizers switch. Run 9, before the unit gates, gave
14.4% idle at the typical corner, 5.18 mW of it in the ungated trees (see
``runs/09_unit_clock_gates.rst``).

The estimator's share stays over its budget. Its unit gate is open in 64% of
full-load cycles, because the filter update runs about 260 of every 320
cycles, and its power is set by the line rate, not the line width, so its
share grows at partial load.

.. table:: Methods compared at full load, run 9, typical corner (mW)

   ================================================  =============  ==========  ======  ===============
   method                                            combinational  std. cells  total   idle cells/full
   ================================================  =============  ==========  ======  ===============
   RTL activity, no wire capacitance                 38.69          81.02       116.85  8.9%
   RTL activity, extracted wires                     50.98          99.13       134.96  9.1%
   netlist activity, extracted wires                 15.19          55.15       90.99   14.4%
   ================================================  =============  ==========  ======  ===============

The activity propagated from the RTL's registers overstated the
combinational power more than threefold, so every figure above comes from
the netlist's own activity.

Clock gating
------------

``flow/gated_share.tcl`` reads a netlist with the typical Liberty, takes every
edge-triggered flip-flop (the lockup latches and the banks are not
flip-flops), and follows the net at its clock pin back through buffers and
inverters. A flip-flop counts as gated when that path ends at the output of
an ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. It runs on the synthesized netlist
(``build/synth/wainscot_trs.v``) and on the routed netlist
(``build/pnr/final.v``), prints where every ungated clock comes from and
fails under 90%.

.. table:: Flip-flops behind clock gates

   ====================  ==========  ======  =====  ======================================
   netlist               flip-flops  gated   share  ungated, clocked from
   ====================  ==========  ======  =====  ======================================
   after synthesis       11,443      11,428  99.9%  ``core_clk`` 7, ``fabric_clk`` 8
   routed                11,443      11,428  99.9%  ``core_clk`` 7, ``fabric_clk`` 8
   ====================  ==========  ======  =====  ======================================

Checks that fail
----------------

Every step stops with a non-zero exit rather than give a figure from missing
input. Each of these was made to fail once on a bad input:

* A run that does not pass on the netlist (``+test=nosuch``), or prints no
  power window (``+test=ahb``), stops ``make activity``.
* ``saif_pins.py`` fails on a file whose duration is not the window, on a
  file of another netlist (the routed activity read against
  ``build/pnr/3_grt.v``), on a file without the design's scope, and on a
  missing file.
* ``power.tcl`` fails when an activity file or its pin count is missing, when
  read_saif annotates fewer pins than the conversion wrote (the simulator's
  own file with its scope renamed, whose escaped instance names read_saif
  does not match, annotated 76.3%), when fewer than 95% of the design's pins
  are annotated (a file without the estimator's pins gave 74.3%), when the
  nets carry no wire capacitance (the script without the SPEF read-back),
  when the extraction finds no wire (the placed DEF read as routed), and when
  a limit is missed (the idle file replaced by the full-load one gave 100%
  against 15%). Until release 1.3 the make rule lost that last failure,
  because the count of gated flip-flops that follows it reset the same
  flag, so ``make power`` passed. Release 1.3 mended it, and an empty
  pending list then failed ``make power`` on the estimator share.
* ``make power`` simulates the netlist only after the layout is brought up
  to date. Before release 1.3 it could simulate a netlist older than the
  layout that it measured, which the annotation check refused (97% of the
  pins annotated).
* With ``POWER_ACTIVITY=rtl``, ``flatten_vcd.py`` fails on a dump in which no
  name matches the netlist, on a scope with no variables, and on a missing
  netlist.
* ``gated_share.tcl`` fails on a netlist in which every clock gate is replaced
  by a buffer (0.0% against 90%), and on a missing netlist.

What is not checked
-------------------

* The extraction rules have one nominal corner, so both corners take the
  same wire capacitance.
* The run has no cell delays, so glitches in the combinational logic are not
  counted, and registers and bank words start at 0 rather than at random.
* Each load is one run with one seed. The testbench's random draws differ
  between simulators, so the sign-off command's run does not switch exactly
  the same nets.
* The estimator's share depends on how the unnamed logic is claimed. Logic
  shared by two units goes to the one it reaches in fewer cells.
* Scan shift is not measured.
