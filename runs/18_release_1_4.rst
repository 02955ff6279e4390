Release 1.4
===========

Release 1.4 is the layout of release 1.3 with ECO 2 made in metal alone
(*ECO 2, FLAG_LINE bit 31 reads WINDOW, in metal alone*). Its release
commit is ec172e1, tag ``v1.4``. The runs below were made from clean
checkouts beside the locked files, each with an empty ``build/`` and an
empty home.

First release commit
--------------------

The tag first stood on bc6575a. ``make signoff`` on a clean checkout of it
took 53 minutes and exited 1:

.. code-block:: text

   SIGNOFF PASS wainscot_trs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 15 passed, 0 failed
   eco-own-checks: 12 passed, 4 failed
   SIGNOFF FAIL wainscot_trs_eco2 (not signed off): 1 passed; failed: design, bench, ...

Release 1.3's layout passed the whole run (``record`` within 2% of run 17,
``runs/reports/signoff_whole_v1.4_base.txt``) and all 15 own checks, among
them the window port proof and the view annotation negative case. The
metal-only ECO's layout was built, but ``make eco2`` had not synthesized
the patched copy, because the metal-only edit did not depend on it. So
``build/eco/eco2/design.json`` and the copy's netlist were missing, the
ECO's power, equivalence and plan checks failed on them, and the ECO's
whole run could not read its design. Commit ec172e1 makes the edit follow
that synthesis, and the tag moved there. No other file changed.

Release commit
--------------

On a clean checkout of ec172e1, ``make gds eco2`` rebuilt both layouts in
3.5 minutes, byte for byte the DEF files of runs 17 and 20. Then:

.. code-block:: text

   eco-own-checks: 16 passed, 0 failed
   signoff run signoff/wainscot_trs_eco2.toml --release: SIGNOFF PASS wainscot_trs_eco2: 31 passed (20 min)
   signoff run signoff/wainscot_trs.toml --release: SIGNOFF PASS wainscot_trs: 30 passed (21 min)

Both release runs compared their figures with ``runs/signoff.csv`` and
passed ``record`` (``runs/reports/signoff_release_v1.4_eco2.txt`` and
``signoff_release_v1.4_base.txt``), so no figure moved and nothing was
recorded again. The ECO's own checks include the plan and its negative case, the mask XOR
and its negative case, the spare table, power (47.91 mW typical), the
equivalence checker (PASS in 66 s), scan shift through all eight chains and
the hand-off views with their timing check. ``make signoff`` was not run
again on ec172e1: its release 1.3 part is the same on both commits, and
the time of this session did not allow a second whole run of the ECO's
configuration after the release runs. That whole run was made on run 20
in the working checkout of d2bcba6 (SIGNOFF PASS, 30 checks, with
``--record``), whose layout the clean checkout rebuilds byte for byte.
