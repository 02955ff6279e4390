Unit clock gates
================

Run 9 held idle standard-cell power at 14.4% of full load, inside the 15%
limit but far over the 8% design budget, and the estimator took 13.1% of
full load against its 12% budget. This run record covers the RTL change
after freeze that answers both, and the layout runs 10 and 11 that carry
it on the frozen outline.

Cause
-----

The idle activity of run 9 was read per instance, with the clock network
traced from both clock ports and each buffer charged to the units that its
subtree reaches. Of the 7.94 mW of idle standard-cell power, the clock trees
took 5.18 mW and the flip-flops 2.75 mW. Every register group already sat
behind a clock gate that opens on its load condition, so no gated flip-flop
switched. The power went to what ran ungated:

.. table:: Idle standard-cell power of run 9, typical corner

   ===============================================  ======  =======
   part                                             count   mW
   ===============================================  ======  =======
   tree buffers shared by several units             109     2.90
   tree buffers of one unit, down to its gates      167     1.89
   clock pins of ungated flip-flops                 522     2.75
   clock gates                                      218     0.13
   other cells                                              0.27
   ===============================================  ======  =======

The 522 ungated flip-flops are the units' control state: valid bits, state
machines, counters, pointers and queues (estimator 195, in-scan resampler
137, cross-scan resampler 73, AHB registers 39, line buffer 37, pixel input
18, trajectory store 18, pixel output 3, core reset synchronizer 2). Each
keeps its value at idle, but its clock pin and the tree that reaches it
switch in every cycle.

Fix
---

Each unit now has one clock gate at its clock entry (``u_unit_gate``), ahead
of its register-group gates. It opens while the unit has work: an input
strobe from a port or another unit, a valid or state bit that is not at
rest, ``GATE_FORCE`` or reset. Every flip-flop, register-group gate and
submodule of the unit takes the gated clock. The banks' clock pins, the
synchronizers and one flip-flop of the pixel input (``start_allowed``, whose
change condition is a 24-bit line comparison too slow for a root enable)
stay on the free clocks. The fabric side of the AHB registers has its own
gate on ``fabric_clk``.

.. table:: Share of cycles with the unit gate open

   ==================  ====================  ===================
   unit                idle window           full-load window
   ==================  ====================  ===================
   pixel input         0                     81%
   pixel output        0                     80%
   line buffer         0                     97%
   trajectory store    0                     3.4%
   estimator           0                     64%
   AHB, core side      1 cycle               0%
   AHB, fabric side    0                     0%
   ==================  ====================  ===================

The single cycle of the core-side AHB unit is the end of the ``STATUS`` read
just before the window opens. The estimator is open for most of each line
because its update runs about 260 of every 320 cycles.

Synthesis now gives 227 clock gates, with 11,428 of 11,443 flip-flops behind
a gate (95.4% before). Every testbench run passes.

The first layout of the gated netlist (run 10) met timing, but the tree
builder used the whole 0.15 ns skew bound of the flow, and the routed core
tree spread 0.292 ns against the 0.3 ns limit. Run 11 bounds the tree at
0.10 ns, which gave 0.229 ns. The early sign-off groups on run 10 found two
more faults. Setup repair after the tree had replaced the port buffer of
``cor_valid``, which now feeds the estimator's gate enable, by two inverters,
and one store capture register drove 305 fF against 300 fF at sign-off's
slow corner, which takes 1.12 times the extracted capacitance. Run 11 keeps
the port buffers from every repair and holds 30% of load in hand in the
repairs on the global routes. Sign-off's electrical and slack groups then
passed.

Proofs
------

``make gate-proof-units`` synthesizes each small unit alone and proves it
equal to the same unit in the RTL frozen at ``2563088``, with its inputs free
and the clock gates read as the enables of their registers. All six pass:

.. code-block:: text

   gate-proof-units: wtrs_pix_in PASS (exit 0 after 1 s)
   gate-proof-units: wtrs_pix_out PASS (exit 0 after 3 s)
   gate-proof-units: wtrs_line_buffer PASS (exit 0 after 20 s)
   gate-proof-units: wtrs_traj_store PASS (exit 0 after 1 s)
   gate-proof-units: wtrs_ahb_core PASS (exit 0 after 6 s)
   gate-proof-units: wtrs_ahb_regs PASS (exit 0 after 9 s)

``make gate-proof-negative`` drops the upstream valid from the pixel
output's gate enable, and the proof then fails, as it must:

.. code-block:: text

   gate-proof-negative: wtrs_pix_out with tests/cases/gate_proof/pix_out_closed.sed
   gate-proof-negative: the closed gate was found not equal, as it must

The resamplers and the estimator are not proven. Alone, and inside the
frozen block (``make gate-proof-contexts``), the checker found no relation
between the registers of the two designs within 900 s and ended without an
answer (exit 2). A longer run of the estimator, with 2,400 s and six threads,
ended the same way. Their gates rest on the testbench runs and on sign-off's
own checks of the routed netlist against today's RTL.

Results
-------

Power is measured with ``make power`` on the routed database of each run,
from gate-level activity of its own netlist and its extracted wires.

.. table:: Before and after, typical corner (1.20 V, 25 C)

   ======================================  ==========  ==========  ==========
   figure                                  run 9       run 10      run 11
   ======================================  ==========  ==========  ==========
   full load, cells / total, mW            55.2 / 91.0 50.7 / 86.5 55.3 / 91.1
   idle cells against full load            14.4%       2.0%        2.0%
   half-width cells against full load      61.8%       59.8%       60.0%
   half-width total against full load      58.0%       56.6%       56.9%
   estimator share of full-load cells      13.1%       12.2%       12.2%
   flip-flops behind clock gates           95.4%       99.9%       99.9%
   core clock skew, routed, slow           0.203 ns    0.292 ns    0.229 ns
   worst setup, routed, slow               +0.273 ns   +0.227 ns   +0.089 ns
   worst hold, routed, slow / fast         +0.267 /    +0.241 /    +0.183 /
                                           +0.080 ns   +0.071 ns   +0.055 ns
   routed cells, fill left out             88,571      91,872      92,353
   ======================================  ==========  ==========  ==========

.. table:: Run 11 at the slow corner (1.08 V, 125 C)

   ======  ========  =======  ========  ==========  ==========  =========
   load    cells mW  banks    total mW  cells/full  total/full  estimator
   ======  ========  =======  ========  ==========  ==========  =========
   full    44.83     28.89    73.71     100%        100%        12.3%
   half    26.92     15.19    42.12     60.1%       57.1%       20.4%
   idle    0.93      0.62     1.56      2.1%        2.1%        12.5%
   ======  ========  =======  ========  ==========  ==========  =========

The tighter skew bound of run 11 added clock buffers, which raised the
full-load clock power from 10.5 mW to 15.0 mW. The ratios moved little. The
estimator's share stays over its budget. Its gate is open in 64% of
full-load cycles, and within an update its scheduling window alone (392
registers that shift as operations issue) takes about 1 mW.

What went unchecked
-------------------

* The gates of both resamplers and of the estimator are not proven against
  the frozen RTL.
* Runs 10 and 11 were each laid out once, on placement seed 1.
* The power figures rest on one run of each load with one seed.
