Release 1.2
===========

Release 1.2 is commit a00bb3a, tagged ``v1.2``: ECO 1 (run 13) on the routed
database of release 1.1, which ``make`` rebuilds unchanged from the frozen
RTL and scripts. It was run from a clean checkout of the commit beside the
locked limits, with ``build/`` empty and an empty home.

make signoff
------------

``make signoff`` rebuilt the layout of release 1.1, ran the whole sign-off
run of ``signoff/wainscot_trs.toml`` and the 11 own checks, then built ECO 1
(``make eco1``), ran the whole sign-off run of
``signoff/wainscot_trs_eco1.toml`` and the 13 own checks of the ECO layout.
It took 115 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS wainscot_trs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 11 passed, 0 failed
   SIGNOFF PASS wainscot_trs_eco1: 31 passed; not applicable: rebuilt, levels, faults
   eco1-own-checks: layout in build/eco1/pnr, final.odb of 2026-12-22 05:45:08
   eco1-own-checks: 13 passed, 0 failed

The ECO configuration passed its ``record`` check against the rows written
in run 13 (18 of 18 figures within 2%), and the base's run held its own 18,
so no figure moved and ``--record`` was not run again. The rebuilt ECO
matched its plan again:

.. code-block:: text

   eco: 37 cells added, 0 cells removed
   eco: 93 fillers removed
   eco: 0 start cells moved
   eco: 75 nets to route again
   PASS  frozen       6 of 6 items passed, 344 s
   PASS  goals        9 of 9 items passed, 0 s

.. table:: Main figures of the two whole runs

   ==========================  ===========  ===========
   figure                      release 1.1  release 1.2
   ==========================  ===========  ===========
   worst setup slack           +0.169 ns    +0.169 ns
   worst hold slack            +0.026 ns    +0.026 ns
   power, workload             90.668 mW    90.668 mW
   static drop                 0.25%        0.25%
   synthesized cells           73,421       73,360
   placed cells                92,343       92,380
   mutants, all / control      86.7% / 95%  86.7% / 95%
   cells added / removed       --           37 / 0
   cells resized / moved       --           0 / 0
   nets rerouted               --           131
   DRC violations              0            0
   ==========================  ===========  ===========

Excerpts: ``runs/reports/signoff_whole_v1.2_base.txt``,
``runs/reports/signoff_whole_v1.2_eco1.txt`` and
``runs/reports/own_checks_v1.2.txt``.

Release run
-----------

After ``make signoff``, ``signoff run signoff/wainscot_trs_eco1.toml
--release`` with its own ``--out`` gave SIGNOFF PASS in 18 minutes, exit 0,
with the same 31 checks passing. Its DRC check left out the kit's extra
rules, as the command does for a release of over 10,000 cells; the whole run
had run them and passed. ``signoff run signoff/wainscot_trs.toml --release``
on the same checkout, for release 1.1 as rebuilt there, gave SIGNOFF PASS in
17 minutes, exit 0, with 30 checks passing.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 342 s
   PASS  drc          3 of 3 items passed, 881 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wainscot_trs_eco1: 31 passed; not applicable: rebuilt, levels, faults

Excerpts: ``runs/reports/signoff_release_v1.2_eco1.txt`` and
``runs/reports/signoff_release_v1.2_base.txt``.

CI
--

``.ci/run`` on a clean clone of a00bb3a with an empty home passed all 30
steps in 17 minutes 45 seconds, while ``make signoff`` ran beside it. The
six ECO steps took 172 s (function sign-off of the ECO configuration), 29 s
(the patched testbench on the frozen RTL, which must fail), 12 s
(synthesis of the patched copy), 36 s (the ECO through detailed routing),
112 s (bench, placement, frozen and goals) and 67 s (equivalence of the ECO's
routed netlist with the patched RTL).

Not run or not checked
----------------------

The DRC deck's density rules are not checked, because the block has no
metal fill. The sign-off RTL check rests 590 of 37,269 compare points of the
ECO netlist on random cycles (577 on the base). The router moved 56 nets
that the ECO did not change, within the goal's bound, and the bound was set
after the first ECO run.
