Release 1.0
===========

Release 1.0 is commit ``b5d7368``, tagged ``v1.0``. It holds the unit clock
gates and the layout of run 11 on the outline fixed at RTL freeze. Both runs
below started from a clean checkout of the tag beside the locked limits, so
the lock check compared them, with ``build/`` empty and an empty home
folder. ``make signoff`` rebuilt the layout to GDS from the committed files
and gave the same figures as run 11 (setup +0.089 ns and hold +0.055 ns at
the flow's report, 2 tracks of final global-route overflow, no router
violation).

Whole sign-off run
------------------

The whole ``signoff run`` in ``make signoff`` took 66 minutes, the DRC deck
most of it. Every check passed but mutants, which stands open in
``signoff/pending``, so the verdict is SIGNOFF OPEN and the block is not
signed off. The full summary is in ``runs/reports/signoff_whole_v1.0.txt``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 406 s
   OPEN  mutants      1 of 2 items passed, 810 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 3974 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN wainscot_trs (not signed off): 29 passed; open: mutants; not applicable: frozen,
   rebuilt, levels, faults

The goals check held the die area of 4,816,360 um2 to the outline fixed at
RTL freeze, and the record check held every main figure to
``runs/signoff.csv`` within 2%.

.. table:: Figures against the last whole run

   ==========================  =============  =============
   figure                      run 9          release 1.0
   ==========================  =============  =============
   setup slack                 +0.349 ns      +0.169 ns
   hold slack                  +0.074 ns      +0.026 ns
   clock skew (sign-off)       --             0.283 ns
   power, workload, typical    90.5 mW        90.7 mW
   static drop                 0.24% (2.8 mV) 0.25% (3.0 mV)
   cell area                   1.471 mm2      1.517 mm2
   wire length                 6.34 m         6.45 m
   lines, branches covered     98.99%, 98.08% 98.99%, 98.08%
   mutants, main bench         25 of 30       25 of 30
   control mutants             --             19 of 20
   ==========================  =============  =============

The survivors are those of *Mutants at the release bar*: 15, 23, 27, 28, 31
and 111 (control). The RTL check rests 577 of its 37,269 compare points, bits
of the multiply-accumulate pipeline, on 20,000 random cycles instead of a
proof. The DRC deck did not check density, since the block has no metal
fill.

Own checks
----------

After the whole run ``make signoff`` ran the project's own checks. Nine of
eleven passed and two failed, so ``make signoff`` ended with an error, as it
must.

.. code-block:: text

   gate-proof-units: PASS, 6 units
   gate-proof-contexts: resamplers (rtl/wtrs_is_resampler.sv rtl/wtrs_xs_resampler.sv rtl/wtrs_kernel_group.sv) FAILED
   gate-proof-contexts: estimator (rtl/wtrs_estimator.sv rtl/wtrs_est_stream.sv) FAILED
   own-checks: failed: gate-proof-contexts views
   own-checks: 9 passed, 2 failed

.. table:: Own checks of release 1.0

   ======================  =======  =================================================
   check                   verdict  note
   ======================  =======  =================================================
   ``check-layout``        pass     the overflow of 2 tracks stands in the pending list
   ``check-routed``        pass
   ``check-feed-points``   pass
   ``skew``                pass     0.229 ns core, 0.121 ns fabric
   ``power``               pass     both corners, estimator over its budget
   ``reset-sim``           pass
   ``scan-shift``          pass     every chain on every seed
   ``equivalence``         pass     routed netlist against the RTL
   ``gate-proof-units``    pass     six units against the frozen RTL
   ``gate-proof-contexts`` fail     no answer within 900 s for the resamplers and
                                    the estimator
   ``views``               fail     seven AHB inputs read up to 0.018 ns looser in
                                    hold than flat timing, against 0.010 ns
   ======================  =======  =================================================

The whole ``make signoff`` took 115 minutes. The view check's failure is
explained after the release, in commits ``db9c909`` and ``f6456b0``, by the
views' model of long port wires, and its limits were set from those
measurements (see *WAINSCOT-TRS integration notes*, "Checking the views").
The failure of ``gate-proof-contexts`` is unchanged.

Release run
-----------

``signoff run signoff/wainscot_trs.toml --release --out
build/signoff/release`` ran on the same checkout and layout, after the whole
run and beside the own checks, and took 22 minutes. It applies the release
bars, under which an open item fails, and counts the main bench alone. It
gave SIGNOFF FAIL (exit 1) on mutants alone, the same 25 of 30 over all
modules, and every other check passed. The summary is in
``runs/reports/signoff_release_v1.0.txt``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 337 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  rtl          7 of 7 items passed, 1305 s
   SIGNOFF FAIL wainscot_trs (not signed off): 29 passed; failed: mutants; not applicable: frozen,
   rebuilt, levels, faults

Release 1.0 is therefore not signed off. It is released with the mutants
bar missed by one mutant, as listed in ``signoff/pending``.

CI
--

``.ci/run`` on a clean clone of ``b5d7368`` with an empty home folder ran
``make ci`` and passed all 22 steps.
