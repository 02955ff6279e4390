WAINSCOT-TRS release history
============================

Each release is a commit with a tag. ``git checkout TAG`` and ``make
signoff`` rebuild a release and its sign-off from that commit, beside the
locked files, with an empty ``build/``. The lock check compares the
project with the locked files of the present main line, so at a tag that
lacks one of them the lock check fails while every other check judges the
release as it was. From release 1.5 a release is ``make signoff
SIGNOFF_FLAGS=--release``, after each configuration's figures have been
written to ``runs/signoff.csv`` by a run of its own with ``--record``.

.. table:: Releases

   =======  ===============  ==============================================  ====================================================================
   release  commit, tag      what                                            verdict
   =======  ===============  ==============================================  ====================================================================
   1.0      b5d7368, v1.0    first release layout (run 11)                   whole run SIGNOFF OPEN, release run SIGNOFF FAIL on mutants alone
   1.1      9a34c23, v1.1    release 1.0's layout, a stronger core-reset     whole run and release run SIGNOFF PASS (runs/12_release_1_1.rst)
                             run and proven unit gates
   1.2      a00bb3a, v1.2    ECO 1 on release 1.1's routed database,         both configurations and the release run SIGNOFF PASS
                             37 cells added                                  (runs/14_release_1_2.rst)
   1.3      3f4c8b3, v1.3    new layout with less power and spare cells      whole run SIGNOFF PASS (30 checks), own checks 13 of 13, release
                                                                             run SIGNOFF PASS (runs/16_release_1_3.rst)
   1.4      ec172e1, v1.4    ECO 2 in metal alone on release 1.3             ECO configuration: whole run SIGNOFF PASS (run 20, 30 checks),
                                                                             release run SIGNOFF PASS (31 checks), ECO own checks 16 of 16;
                                                                             release 1.3 configuration on the same tag: release run SIGNOFF
                                                                             PASS (runs/18_release_1_4.rst)
   1.5      e0dd12c, v1.5    133 MHz grade on a new 7.5 ns layout (run 41),  release runs of both grades SIGNOFF PASS (30 checks each), own
                             the register block repaired                     checks 14 of 15 (runs/23_release_1_5.rst)
   =======  ===============  ==============================================  ====================================================================

How each release builds
-----------------------

* 1.0 to 1.3 and 1.5: ``make signoff`` at the tag builds the layout and
  runs the whole sign-off and the own checks (1.5 with
  ``SIGNOFF_FLAGS=--release``, both grades).
* 1.2: ``make eco1`` at ``v1.2`` builds ECO 1 on release 1.1's database
  from the patches that the tag holds.
* 1.4: ``make signoff`` at ``v1.4`` builds release 1.3's layout, applies
  ECO 2's patches in ``eco/eco2/`` to a copy, makes the metal-only edit on
  the spare cells and runs the sign-off of both configurations, release
  1.3's and ECO 2's (``signoff/wainscot_trs_eco2.toml``). The first commit
  tagged ``v1.4``, bc6575a, built the ECO layout without synthesizing the
  patched copy; ec172e1 adds that step, and the tag moved to it.

Lock check at the tags
----------------------

The lock now holds the testbench's top, interface and bank watch and the
limits of both grades. At ``v1.1``, ``v1.3`` and ``v1.4`` the lock check
fails only because the 133 MHz grade's limits file did not exist there
(``signoff lock`` at each tag, with release 1.5's lock); ``v1.2`` was not
tried. Every other check of those releases is unaffected.

The RTL since the freeze
------------------------

The RTL was frozen at commit 2563088 and has changed five times since: the
unit clock gates for idle power (release 1.0), ECO 1 (release 1.2, on the
main line since release 1.3), the cross-scan window's low gate, whose
commit e6efe37 is the RTL freeze of release 1.3, ECO 2 (release 1.4, on
the main line since release 1.5), and the register block repair of release
1.5 (commit 058229a).

Release 1.5
-----------

Release 1.5 is the 133 MHz grade (7.5 ns) on a new layout, run 41, signed
off at 133 and 125 MHz. Its RTL is release 1.4's function with ECO 2 taken
in and the register block repaired (``runs/22_register_block_repair.rst``).
``runs/19_timing_study_7p5.rst`` and ``runs/20_layout_7p5.rst`` record the
timing study and the first 7.5 ns layouts, and ``runs/23_release_1_5.rst``
the release runs.
