Whole sign-off run on the frozen outline
========================================

The whole sign-off command ran on the routed layout of run 9 (commit
``72f45c2`` for the layout, ``270106e`` for the configuration and the
testbench), in both modes and at the slow, typical and fast corners, with
``--record``, which wrote ``runs/signoff.csv``. It took 69 minutes on 8
cores, and the DRC deck with its extra rules ended last, at 4,111 s.

Every check passed but mutants, which stands open in ``signoff/pending``
(25 of 30 caught against 85%). The verdict is therefore SIGNOFF OPEN, and the
block is not signed off.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  crossings    9 of 9 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  electrical   19 of 19 items passed, 259 s
   PASS  slack        42 of 42 items passed, 277 s
   PASS  corners      12 of 12 items passed, 298 s
   PASS  macros       11 of 11 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  constrained  19 of 19 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 564 s
   PASS  sdc          21 of 21 items passed, 595 s
   PASS  routing      6 of 6 items passed, 851 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  power        4 of 4 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1302 s
   OPEN  mutants      1 of 2 items passed, 1372 s
   PASS  lvs          11 of 11 items passed, 1444 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 4111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   figures: bench_power_start_ns=17412 bench_power_end_ns=71172 
   bench_line_cycles=320 synth_cells=73233 die_area_um2=4.8164e+06 
   core_area_um2=4.6221e+06 cell_area_um2=1.4712e+06 wire_length_um=6.3414e+06 
   power_mw=90.513 period_ns=8 setup_slack_ns=0.349 hold_slack_ns=0.074109 
   timed_endpoints=51687 exceptions=14 excepted_endpoints=1272 max_delays_ns=28
   SIGNOFF OPEN wainscot_trs (not signed off): 28 passed; open: mutants; not 
   applicable: frozen, rebuilt, levels, faults, record

.. table:: Figures against the first whole run

   ==========================  =============  =============
   figure                      run 6          run 9
   ==========================  =============  =============
   die area                    5.494 mm2      4.816 mm2
   cell area                   1.486 mm2      1.471 mm2
   setup slack                 +0.357 ns      +0.349 ns
   hold slack                  +0.071 ns      +0.074 ns
   power, workload, typical    90.3 mW        90.5 mW
   wire length                 6.03 m         6.34 m
   static drop                 all pin        0.24% (2.8 mV)
                               shapes fed     at 280 feed
                                              points a net
   ==========================  =============  =============

Some notes of the run say what it left out. The DRC deck did not check
density, since the block has no metal fill. The RTL check rests 618 of its
37,254 compare points, bits of the filter's multiplier pipeline, on 20,000
random cycles instead of a proof. The equivalence and RTL checks compare
the functional mode with ``scan_en`` low and leave the scan outputs out,
which the scan shift simulation covers. The crossing check does not search
the shift mode, which only shifts the chains.

Second whole run
----------------

The mutant that reads the store while no requester asks can only be seen
inside the design, and the sign-off design check keeps the main bench out of
it. A white-box bench, listed as an extra bench, binds a watch into every bank
macro for the idle run and fails on any bank select while nothing is in
flight (commit ``37d51f9``). The whole command ran again on the same layout,
without ``--record``, and held its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1365 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 4084 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wainscot_trs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the first run, with the same figures. The
extra bench does not count at a release, where the mutants check would catch
25 of 30 and fail its bar of 85%.

``make signoff`` from a clean checkout of commit ``859a942`` then rebuilt the
layout to GDS with the same figures, ran the whole command (SIGNOFF PASS, 29
checks passed, the lock check not applicable there since the checkout has no
lock beside it) and passed all nine of the project's own checks, in about 80
minutes.

