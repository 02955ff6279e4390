Release 1.4
===========

Release 1.4 is the layout of release 1.3 with ECO 2 made in metal alone
(*ECO 2, FLAG_LINE bit 31 reads WINDOW, in metal alone*). This record holds
the runs from a clean checkout of the release commit beside the locked
files, with ``build/`` empty and an empty home: ``make signoff``, then the
release run of each configuration with its own ``--out``.
