Release 1.5: sign-off of run 38
===============================

Run 38 (commit 94c86eb's flow, *Release 1.5: the 7.5 ns layout*) was
signed off in both grades from the working checkout, with ``build/`` built
by ``make`` and no file that the runs read changed while they ran, except
``signoff/pending`` (rows of the project's own checks). These are not the
release runs: the release procedure (``make signoff`` from a clean checkout,
both release runs, ``--record`` for both configurations, the tag) has not
been run.

133 MHz grade
-------------

``signoff run signoff/wainscot_trs_133.toml --out build/signoff/full_133``,
a whole run (57 minutes, beside CI and the own checks;
``runs/reports/signoff_whole_133_run38.txt``):

.. code-block:: text

   SIGNOFF FAIL wainscot_trs_133 (not signed off): 29 passed; failed: record;
     not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=88.769 period_ns=7.5 setup_slack_ns=0.060574
     hold_slack_ns=0.040386 bench_line_cycles=320 synth_cells=73599

Every check but ``record`` passed, the goals included (``power_mw``
88.769 mW against at most 90.8 mW). ``record`` failed because
``runs/signoff.csv`` has no row for ``wainscot_trs_133`` yet: the first
``--record`` run of that configuration is to be the release run. The
functional mode's period is 7.5 ns, as review T2 asks.

125 MHz grade
-------------

``signoff run signoff/wainscot_trs.toml --record --out
build/signoff/full_125``, a whole run (about 70 minutes;
``runs/reports/signoff_whole_125_run38.txt``):

.. code-block:: text

   SIGNOFF PASS wainscot_trs: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   figures: power_mw=83.227 period_ns=8 setup_slack_ns=0.56057
     hold_slack_ns=0.040386 bench_line_cycles=320 synth_cells=73599

Every check passed, the goal included (``power_mw`` 83.227 mW against at
most 85.1 mW; release 1.4: 83.22 mW). With ``--record`` the run wrote its
16 figures to ``runs/signoff.csv`` in place of release 1.4's rows, so later
runs of this configuration are held to run 38's figures; the record was
not compared in this run. It is not the release run of release 1.5.
