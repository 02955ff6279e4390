WAINSCOT-TRS power
==================

``wainscot_trs`` keeps its power down at partial load by clock gating. Every
register group sits behind a ``wtrs_clock_gate`` that opens on its valid or
write strobe, so a flip-flop only sees clock edges while it loads, and the
operands of the multipliers, the divider and the banks hold their values
unless an operation issues. The power at full, half-width and idle load is
measured from testbench activity on the placed database and held to the
specification's table of power budgets (section "Clock gating and power").

You measure everything from the project root:

.. code-block:: sh

   make power

This builds the layout through global route if it is out of date, runs the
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

The dump holds RTL names, while the power analysis needs pins of the netlist
after global route (``build/pnr/3_grt.v`` with ``3_grt.def``).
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
   pins annotated from the dump               16,093
   of them by net name                        11,610
   of them on clock gate and bank pins        4,348
   of them by register instance name          135
   flip-flop outputs annotated                11,426 of 11,438
   =========================================  ===============

``flow/power.tcl`` then reads the platform's LEF views, the DEF after global
route, the typical corner of the cells and of both banks (1.20 V, 25 C) and
``constraints/func.sdc``. It estimates the wires from the placement with the
platform's layer resistance and capacitance, reads each renamed dump and
reports power by group. The power analysis takes the activity of every
annotated pin as it is, and propagates activity from those pins through the
combinational logic by the cells' functions. Gated clocks follow the gate's
annotated output pin. The script checks that read_vcd annotated as many pins
as the renaming wrote and stops otherwise, so a dump whose names miss the
netlist can never fall back on default activity.

Standard-cell power is the total less the banks. Two corrections apply
before the clock tree is built:

* An ideal clock net gets no wire estimate, so the clocks are propagated
  while the wires are estimated and are ideal again for the power. Without a
  tree the propagated slews at the flip-flops would be far too slow, and the
  flip-flops' internal power with them.
* The nets of ``core_clk`` and ``fabric_clk`` are driven by ports, which the
  analysis charges to no cell. They are added to the standard cells as
  C V\ :sup:`2` f (6.29 pF and 0.40 pF on the current layout, 1.16 mW
  together), because the clock tree will drive them from inside the block.

The estimator's share needs the estimator's cells, but synthesis names only
its registers, gates and banks (``u_estimator.*``). ``scripts/unit_cells.py``
claims the unnamed logic for the unit of the nearest named cell that it
feeds, which gives the estimator 20,739 cells, 16,937 of them unnamed.
Its named cells alone would give 4.60 mW at full load instead of 8.50 mW.

Results
-------

These figures come from the layout of the current synthesized netlist
(73,243 cells) and ``make power`` on it.

.. table:: Power at the typical corner (mW)

   ======  ==========  =============  =====  ===========  ==========  =====  ======  ==========  ==========  ============
   load    sequential  combinational  clock  clock ports  std. cells  banks  total   cells/full  total/full  estimator
   ======  ==========  =============  =====  ===========  ==========  =====  ======  ==========  ==========  ============
   full    31.85       48.08          3.36   1.16         84.45       35.92  120.37  100%        100%        8.50 (10.1%)
   half    17.07       25.25          2.19   1.16         45.67       18.75  64.42   54.1%       53.5%       8.29 (18.1%)
   idle    2.79        1.06           0.39   1.16         5.41        0.44   5.84    6.4%        4.9%        1.51 (27.9%)
   ======  ==========  =============  =====  ===========  ==========  =====  ======  ==========  ==========  ============

The clock group holds the clock gates. Flip-flops, their clock pins included,
are in the sequential group. The estimator's share is taken of the
standard-cell power of the same load.

.. table:: Verdicts

   ===========================================  ========  ====================  =======
   figure                                       measured  limit                 verdict
   ===========================================  ========  ====================  =======
   idle standard cells against full load        6.4%      15% (design 8%)       pass
   half-width standard cells against full load  54.1%     65%                   pass
   half-width total against full load           53.5%     65%                   pass
   estimator share of full-load cells           10.1%     design budget 12%     pass
   flip-flops behind clock gates                95.4%     at least 90%          pass
   ===========================================  ========  ====================  =======

The idle figure is mostly clock. The sequential group, the clock gates and
the clock ports' nets take 4.3 of its 5.4 mW, and with no data moving the
sequential power is that of clock edges. The estimator's share grows at partial load because its work is set by the line
rate, not the line width.

These figures are estimates. They rest on wires estimated from placement, not
extracted, and on the kit's typical Liberty models of the banks.

Clock gating
------------

``flow/gated_share.tcl`` reads a netlist with the typical Liberty, takes every
edge-triggered flip-flop (the lockup latches and the banks are not
flip-flops), and follows the net at its clock pin back through buffers and
inverters. A flip-flop counts as gated when that path ends at the output of
an ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. It runs on the synthesized netlist
(``build/synth/wainscot_trs.v``) and on the netlist after global route
(``build/pnr/3_grt.v``), prints where every ungated clock comes
from and fails under 90%.

.. table:: Flip-flops behind clock gates

   ====================  ==========  ======  =====  ======================================
   netlist               flip-flops  gated   share  ungated, clocked from
   ====================  ==========  ======  =====  ======================================
   after synthesis       11,438      10,916  95.4%  ``core_clk`` 503, ``fabric_clk`` 19
   after global route    11,438      10,916  95.4%  ``core_clk`` 503, ``fabric_clk`` 19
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

* The clock tree is not built yet. Its buffers are missing from every load,
  and the flip-flops' clock pins see an ideal clock edge. The ungated part
  of the tree will add to the idle figure.
* Only the typical corner is measured. Leakage is below 0.1 mW at 25 C, and
  at the hot corner it would raise the idle figure most.
* Activity is zero-delay RTL switching with one seed per run, so glitches in
  the combinational logic are not counted.
* Twelve flip-flops whose names did not reach the dump, and all unnamed
  logic, take propagated activity.
* The estimator's share depends on how the unnamed logic is claimed. Logic
  shared by two units goes to the one it reaches in fewer cells.
* Scan shift is not measured.
