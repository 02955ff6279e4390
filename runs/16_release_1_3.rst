Release 1.3
===========

Release 1.3 is commit ``3f4c8b3``, tagged ``v1.3``: release 1.2's function
on a new layout from RTL, with the cross-scan window's low gate (RTL freeze
``e6efe37``) and 80 groups of spare cells. Its layout is run 17 of
*Power recovery of release 1.3*, which a clean checkout rebuilt with the
same figures (47.905 mW of cells at the typical corner, 38.860 mW at the
slow one).

Runs from a clean checkout
--------------------------

The checkout of ``3f4c8b3`` sat beside the locked files, which were copied
in with rsync and left ``git status`` clean. ``build/`` was empty, and every
command ran with an empty home and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set.

.. table:: Verdicts of release 1.3

   ==============================================  ==========================================  ==========
   run                                             verdict                                     time
   ==============================================  ==========================================  ==========
   ``make signoff``, whole sign-off run            SIGNOFF PASS, 30 checks passed, ``record``  66 min
                                                   within 2% of run 17's figures               with the
                                                                                               own checks
   ``make signoff``, own checks                    13 of 13 passed
   ``signoff run ... --release`` (own ``--out``)   SIGNOFF PASS, 30 checks passed              19 min
   CI (``.ci/run``) on a clean clone               31 of 31 steps passed                       16 min
   ==============================================  ==========================================  ==========

The not-applicable checks are frozen, rebuilt, levels and faults: the
configuration freezes nothing, the hand-off views stay build products, the
block is flat, and no fault of its own is listed. Excerpts of the reports
are in ``runs/reports/signoff_whole_v1.3.txt``,
``runs/reports/own_checks_v1.3.txt`` and
``runs/reports/signoff_release_v1.3.txt``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 265 s
   PASS  power        4 of 4 items passed, 603 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wainscot_trs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The survivors of the main bench are mutants 15, 23, 27 and 28 over all
modules and 111 in control logic, the same as in release 1.2, and 26 of 30
and 19 of 20 are caught. The own checks list the global-route overflow (2
tracks) and the estimator's share (13.1% typical, 13.3% slow) as the rows
of ``signoff/pending``, and judge every other figure as met.

What was not run
----------------

The hand-off views are build products and were checked by ``make views``
(part of the own checks), not compared with committed copies. Metal fill
was not made, so the DRC deck's density rules were not checked.
