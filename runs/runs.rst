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
   * - 22
     - timing study of release 1.4's routed database at 7.5 ns
     - 9b5b7a3
     - study (extracted)
     - -0.304
     - -48.88
     - +0.062
     - --
     - --
     - 2,891,376
     - *Timing study: release 1.4's routed database at 7.5 ns*
   * - 23
     - 7.5 ns layout, banks clocked from their tap with a buffer each
     - 9b5b7a3 + working tree
     - clock tree
     - +0.031
     - 0.00
     - +0.176
     - 9
     - --
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 24
     - root buffer at the tap
     - working tree
     - GDS
     - -0.097
     - -0.24
     - +0.051
     - 9
     - 0
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 25
     - bank clock nets marked, delay topped up after legalization
     - working tree
     - GDS
     - -0.134
     - -1.33
     - +0.051
     - 9
     - 0
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 26
     - trajectory-store offset, setup margin 0.1 ns
     - working tree
     - GDS
     - -0.009
     - -0.01
     - +0.058
     - 9
     - 0
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 27
     - timing ECO stage
     - working tree
     - GDS
     - -0.006
     - -0.01
     - +0.058
     - 9
     - 0
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 28
     - timing ECO with pin swaps
     - working tree
     - GDS
     - -0.006
     - -0.01
     - +0.058
     - 9
     - 0
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 29
     - later clock at the estimator's unit gate
     - working tree
     - GDS, sign-off slack
     - +0.060
     - 0.00
     - +0.062
     - 9
     - 0
     - 2,912,329
     - *Release 1.5: the 7.5 ns layout*
   * - 30
     - setup margin 0.05 ns, lockup latch bounded
     - working tree
     - GDS, sign-off slack of both grades
     - +0.040
     - 0.00
     - +0.053
     - 9
     - 0
     - 2,909,582
     - *Release 1.5: the 7.5 ns layout*
   * - 31
     - placement density 0.50
     - working tree
     - GDS
     - +0.030
     - 0.00
     - +0.065
     - 8
     - 0
     - 2,893,595
     - *Release 1.5: the 7.5 ns layout*
   * - 32
     - no gate delay, remapping in the timing ECO
     - working tree
     - GDS
     - -0.039
     - -0.04
     - +0.053
     - 9
     - 0
     - 2,908,557
     - *Release 1.5: the 7.5 ns layout*
   * - 33
     - buffer sizes on the gate's clock
     - working tree
     - global route
     - --
     - --
     - --
     - 9
     - --
     - --
     - *Release 1.5: the 7.5 ns layout*
   * - 34
     - density 0.50, gate delay only below zero
     - working tree
     - GDS
     - -0.050
     - --
     - --
     - 8
     - 0
     - 2,919,951
     - *Release 1.5: the 7.5 ns layout*
   * - 35
     - run 30 from the committed flow
     - 64b307d
     - GDS, sign-off slack of both grades, own checks
     - +0.040
     - 0.00
     - +0.053
     - 9
     - 0
     - 2,909,582
     - *Release 1.5: the 7.5 ns layout*
   * - 36
     - inverters driving the sink clusters
     - working tree
     - GDS, power
     - -0.038
     - -0.04
     - +0.064
     - 9
     - 0
     - 2,932,169
     - *Release 1.5: the 7.5 ns layout*
   * - 37
     - tree leaves aim at an eased slew (-load_ratio 0.9)
     - working tree
     - GDS, power, sign-off slack (133 MHz)
     - +0.010
     - 0.00
     - +0.003
     - 9
     - 0
     - 2,898,211
     - *Release 1.5: the 7.5 ns layout*
   * - 38
     - run 37 from the committed flow
     - 94c86eb
     - GDS, whole sign-off runs of both grades, own checks
     - +0.010
     - 0.00
     - +0.003
     - 9
     - 0
     - 2,898,211
     - *Release 1.5: the 7.5 ns layout*, *Release 1.5: sign-off of run 38*
   * - 39
     - repaired register block, before its unit gates' new terms
     - working tree
     - GDS
     - +0.004
     - 0.00
     - +0.008
     - 1
     - 0
     - --
     - *Release 1.5: the register block repair*
   * - 40
     - repaired register block
     - 058229a
     - GDS, sign-off slack (133 MHz) failed
     - +0.025
     - 0.00
     - +0.034
     - 1
     - 0
     - 2,895,377
     - *Release 1.5: the register block repair*
   * - 41
     - timing ECO aims 0.15 ns beyond the target
     - c2959a4
     - GDS, whole sign-off runs of both grades, own checks
     - +0.026
     - 0.00
     - +0.034
     - 1
     - 0
     - 2,895,360
     - *Release 1.5: the register block repair*, *Release 1.5: the release runs*
