WAINSCOT-TRS power
==================

``wainscot_trs`` keeps its power down at partial load by clock gating. Every
register group sits behind a ``wtrs_clock_gate`` that opens on its valid or
write strobe, so a flip-flop only sees clock edges while it loads, and the
operands of the multipliers, the divider and the banks hold their values
unless an operation issues. The power at full, half-width and idle load is
measured from testbench activity on the routed database, with its extracted
wires and built clock trees, and held to the
specification's table of power budgets (section "Clock gating and power").

You measure everything from the project root:

.. code-block:: sh

   make power

This builds the layout to the routed database if it is out of date, runs the
testbench for activity, measures the three loads and counts the flip-flops
behind clock gates. It prints one table with a verdict for every limit, and it
fails when a limit is missed or any step cannot run. All products go
to ``build/power/``, and every tool runs on four threads
(``POWER_THREADS``). ``make activity`` stops after the activity dumps, and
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

The testbench itself writes no files, so activity is dumped by a separate
top, ``wtrs_activity_trace`` (``sim/activity_trace.sv``), which instantiates
the testbench. The testbench is built with tracing, and each run is made
twice: a plain run finds the window, and a second run dumps the design's
switching over exactly that window into ``build/power/RUN.vcd``. Unpacked
arrays are traced whole, so register files reach the dump.

The dump holds RTL names, while the power analysis needs pins of the routed
netlist (``build/pnr/final.v`` with ``final.def``). ``POWER_STAGE=3_grt``
measures the netlist after global route instead, on the placement's wire
estimate, as before the clock tree was built.
``scripts/flatten_vcd.py`` joins the two. Synthesis keeps the RTL names of
registers, clock gates and banks and flattens them with dots, so a register
bit such as ``u_pix_in.pin_data[3]`` is a net of that name, driven by the
flip-flop's Q pin. The script writes a new dump in which every matching
bit is renamed to the pin that drives the net, and adds the pins of every
clock gate and bank whose scope appears in the dump. Its counts on the
current layout are:

.. table:: Activity annotation

   =========================================  ===============
   figure                                     count
   =========================================  ===============
   pins annotated from the dump               16,094
   of them by net name                        11,611
   of them on clock gate and bank pins        4,348
   of them by register instance name          135
   flip-flop outputs annotated                11,426 of 11,438
   =========================================  ===============

``flow/power.tcl`` then reads the platform's LEF views, the routed DEF, the
typical corner of the cells and of both banks (1.20 V, 25 C) and
``constraints/func.sdc`` with the clocks propagated. It extracts the routed
wires with the platform's extraction rules, reads each renamed dump and
reports power by group. The power analysis takes the activity of every
annotated pin as it is, and propagates activity from those pins through the
combinational logic by the cells' functions. Gated clocks follow the gate's
annotated output pin. The script checks that read_vcd annotated as many pins
as the renaming wrote and stops otherwise, so a dump whose names miss the
netlist can never fall back on default activity.

Standard-cell power is the total less the banks. The nets of ``core_clk``
and ``fabric_clk`` are driven by ports, which the analysis charges to no cell,
so they are added to the standard cells as C V\ :sup:`2` f. On the routed
design they reach only the roots of the trees (0.009 pF and 0.003 pF, 2 uW).
On the placed design, measured with ``POWER_STAGE=3_grt``, two corrections
apply before the tree is built. The clocks are propagated while the wires are
estimated and are ideal again for the power, and the port nets, which then
reach every sink (6.29 pF and 0.40 pF), stand in for the tree.

The estimator's share needs the estimator's cells, but synthesis names only
its registers, gates and banks (``u_estimator.*``). ``scripts/unit_cells.py``
claims the unnamed logic for the unit of the nearest named cell that it
feeds, which gives the estimator 21,443 cells of the routed netlist, 17,641
of them unnamed.

Results
-------

These figures come from ``make power`` on the routed database of run 9 in
``runs/`` (commit ``72f45c2``, 88,571 cells), with extracted wires and the
built clock trees. The placed estimates of run 5 are kept beside them.

.. table:: Power at the typical corner, routed (mW)

   ======  ==========  =============  =====  ===========  ==========  =====  ======  ==========  ==========  ============
   load    sequential  combinational  clock  clock ports  std. cells  banks  total   cells/full  total/full  estimator
   ======  ==========  =============  =====  ===========  ==========  =====  ======  ==========  ==========  ============
   full    31.61       38.69          10.72  0.00         81.02       35.83  116.85  100%        100%        8.74 (10.8%)
   half    16.13       20.13          7.61   0.00         43.88       18.66  62.54   54.2%       53.5%       8.74 (19.9%)
   idle    2.75        0.67           3.80   0.00         7.23        0.44   7.66    8.9%        6.6%        2.39 (33.0%)
   ======  ==========  =============  =====  ===========  ==========  =====  ======  ==========  ==========  ============

The clock group holds the clock gates and, on the routed design, the clock
tree's buffers. Flip-flops, their clock pins included, are in the sequential
group. The estimator's share is taken of the standard-cell power of the same
load.

.. table:: Verdicts

   ===========================================  ========  ========  ====================  =========
   figure                                       placed    routed    limit                 verdict
   ===========================================  ========  ========  ====================  =========
   idle standard cells against full load        6.4%      8.9%      15% (design 8%)       pass, over
                                                                                          the design
                                                                                          budget
   half-width standard cells against full load  54.1%     54.2%     65%                   pass
   half-width total against full load           53.5%     53.5%     65%                   pass
   estimator share of full-load cells           10.1%     10.8%     design budget 12%     pass
   flip-flops behind clock gates                95.4%     95.4%     at least 90%          pass
   ===========================================  ========  ========  ====================  =========

The idle figure is mostly clock. The clock trees take 3.8 of its 7.2 mW and
the flip-flops' clock pins most of the 2.75 mW of the sequential group. The
trees run ungated from the roots down to the clock gates, so they toggle at
full rate with no data moving, which the placed estimate left out. That puts
idle over the design budget of 8%, though well inside the limit of 15%. The
estimator's share grows at partial load because its work is set by the line
rate, not the line width.

These figures rest on the extraction rules' one nominal corner and on the
kit's typical Liberty models of the banks.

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
   after synthesis       11,438      10,916  95.4%  ``core_clk`` 503, ``fabric_clk`` 19
   routed                11,438      10,916  95.4%  ``core_clk`` 503, ``fabric_clk`` 19
   ====================  ==========  ======  =====  ======================================

Checks that fail
----------------

Every step stops with a non-zero exit rather than give a figure from missing
input. Each of these was made to fail once on a bad input:

* A run that does not pass, or prints no power window (``+test=ahb``), stops
  ``make activity``.
* ``flatten_vcd.py`` fails on a dump in which no name matches the netlist, on
  a scope with no variables, and on a missing netlist.
* ``power.tcl`` fails when read_vcd annotates fewer pins than the renaming
  wrote (a dump with renamed variables annotated none), when a dump or its
  pin count is missing, and when a limit is missed (the idle dump replaced by
  the full-load one gave 100% against 15%).
* ``gated_share.tcl`` fails on a netlist in which every clock gate is replaced
  by a buffer (0.0% against 90%), and on a missing netlist.

What is not checked
-------------------

* Only the typical corner is measured. Leakage is below 0.1 mW at 25 C, and
  at the hot corner it would raise the idle figure most.
* Activity is zero-delay RTL switching with one seed per run, so glitches in
  the combinational logic are not counted.
* Twelve flip-flops whose names did not reach the dump, and all unnamed
  logic, take propagated activity.
* The estimator's share depends on how the unnamed logic is claimed. Logic
  shared by two units goes to the one it reaches in fewer cells.
* Scan shift is not measured.
