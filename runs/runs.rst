Runs
====

Every run that decided something has a record beside this table, named in
the last column by its title. WNS and TNS are setup figures at the slow
corner with 5% derates, from the stage's own report: with ideal clocks up to
global route, and on the extracted wires once routed. Hold is the worst hold
slack of the slow and the fast corner, judged only once the trees are built.
Overflow is that of the final global route, and DRC counts the router's
violations after detailed routing. Area is the design area that the stage
reports, banks included. ``runs/signoff.csv`` holds the main figures of the
sign-off groups on run 11, written by ``signoff run --record``, and later
whole runs are held to them. ``runs/reports/`` keeps short excerpts of
reports that records cite, copied from ``build/`` (the power tables of run 11
from ``make power``).

.. list-table:: Runs
   :header-rows: 1

   * - no.
     - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2
     - record
   * - 1
     - first synthesis
     - a0f649b
     - synthesis
     - 0.00
     - 0.00
     - --
     - --
     - --
     - 2,535,783
     - *First synthesis*
   * - 2
     - first placement
     - 63920a4
     - global route
     - 0.00
     - 0.00
     - --
     - 184
     - --
     - 2,713,104
     - *First placement and global route*
   * - 3
     - crossing without overflow
     - a0a1371
     - global route
     - 0.00
     - 0.00
     - --
     - 0
     - --
     - 2,783,561
     - *Crossing without overflow*
   * - 4
     - swath copy fix, new netlist
     - 2957ad4
     - global route
     - 0.00
     - 0.00
     - --
     - 3
     - --
     - 2,783,862
     - *Overflow in the west column*
   * - 5
     - narrow rail via stacks
     - 1c3665f
     - global route
     - 0.00
     - 0.00
     - --
     - 0
     - --
     - 2,783,829
     - *Overflow in the west column*
   * - 6
     - first full pass, first outline
     - 66ac294
     - GDS, whole sign-off run
     - 0.00
     - 0.00
     - +0.071
     - 0
     - 0
     - 2,873,156
     - *First full pass*
   * - 7
     - outline at RTL freeze
     - d575610
     - GDS
     - -0.009
     - not kept
     - +0.055
     - 2
     - 0
     - 2,860,413
     - *Outline at RTL freeze*
   * - 8
     - capture regions at every bank
     - d575610 and a region script
     - clock tree, stopped
     - --
     - --
     - --
     - 72
     - --
     - --
     - *Outline at RTL freeze*
   * - 9
     - capture regions at the line buffer
     - 72f45c2
     - GDS, whole sign-off run
     - 0.00
     - 0.00
     - +0.039
     - 1
     - 0
     - 2,858,376
     - *Outline at RTL freeze*, *Whole sign-off run on the frozen outline*
   * - 10
     - unit clock gates
     - 4cc5e7f
     - GDS
     - +0.227
     - 0.00
     - +0.071
     - 1
     - 0
     - 2,863,519
     - *Unit clock gates*
   * - 11
     - skew bound 0.10 ns, port buffers kept, 30% load margin
     - ded6e53
     - GDS, whole sign-off and release runs
     - +0.089
     - 0.00
     - +0.055
     - 2
     - 0
     - 2,903,921
     - *Unit clock gates*, *Last global-route overflow*, *Release 1.0*
   * - 12
     - release 1.1, run 11's layout rebuilt
     - 9a34c23
     - GDS, whole sign-off and release runs
     - +0.089
     - 0.00
     - +0.055
     - 2
     - 0
     - 2,903,921
     - *Release 1.1*
   * - 13
     - ECO 1 on run 11's routed database
     - 7758a7e
     - ECO through fill and GDS, whole sign-off run
     - +0.089
     - 0.00
     - +0.055
     - 0
     - 0
     - 2,904,267
     - *ECO 1, FLAG_LINE follows WINDOW*
   * - 14
     - release 1.2, ECO 1 on run 11's layout, both rebuilt
     - a00bb3a
     - GDS and ECO, whole sign-off runs of both configurations, release runs
     - +0.089
     - 0.00
     - +0.055
     - 0
     - 0
     - 2,904,267
     - *Release 1.2*
   * - 15
     - release 1.2's function rebuilt from main
     - 670140c
     - GDS, power at both corners
     - +0.161
     - 0.00
     - +0.034
     - 0
     - 0
     - 2,863,868
     - *Power recovery of release 1.3*
   * - 16
     - power trials 16a to 16i on run 15
     - 670140c
     - global route to power, by trial
     - see record
     - --
     - see record
     - 0 to 3
     - --
     - --
     - *Power recovery of release 1.3*
   * - 17
     - window change and spare cells (RTL freeze of 1.3)
     - 2a4c854
     - GDS, power, whole sign-off run
     - +0.196
     - 0.00
     - +0.062
     - 2
     - 0
     - 2,891,376
     - *Power recovery of release 1.3*
   * - 18
     - release 1.3, run 17 rebuilt from a clean checkout
     - 3f4c8b3
     - GDS, whole sign-off run, own checks, release run
     - +0.196
     - 0.00
     - +0.062
     - 2
     - 0
     - 2,891,376
     - *Release 1.3*
   * - 19
     - ECO 2 trials A to D, a gate in series with a store AOI (see record)
     - working copy of 11bb393 to abbd2a8
     - ECO route, GDS, whole sign-off run (trial C)
     - -0.973 to +0.372
     - --
     - +0.062
     - --
     - 0
     - 2,891,376
     - *ECO 2, FLAG_LINE bit 31 reads WINDOW, in metal alone*
   * - 20
     - ECO 2 trial E, a copy of the AOI in five spares
     - abbd2a8
     - ECO route, GDS, whole sign-off run
     - +0.196
     - 0.00
     - +0.062
     - --
     - 0
     - 2,891,376
     - *ECO 2, FLAG_LINE bit 31 reads WINDOW, in metal alone*
   * - 21
     - release 1.4, runs 17 and 20 rebuilt from clean checkouts
     - bc6575a, ec172e1
     - GDS, whole sign-off run (1.3), own checks, both release runs
     - +0.196
     - 0.00
     - +0.062
     - 2
     - 0
     - 2,891,376
     - *Release 1.4*
