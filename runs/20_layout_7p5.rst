Release 1.5: the 7.5 ns layout
==============================

The 133 MHz grade's layout is built at 7.5 ns from its first run, with the
floorplan, grid, spare cells and scan of release 1.3 and the RTL of the
main line (ECO 2 taken in, no other change; see *Timing study: release
1.4's routed database at 7.5 ns*). Each run below was judged at placement,
global route and the clock tree before it was routed, and each change
names the path class of the study that it serves. Runs 23 to 34, 36 and
37 were made in a working checkout between commits 9b5b7a3 and 94c86eb,
with the changes named in each row; run 35 is commit 64b307d's flow and
rebuilds run 30 byte for byte (``final.def`` MD5
71154d46cf8c6ac8729117c81fbce2dd), and run 38 is commit 94c86eb's and
rebuilds run 37 byte for byte (MD5 fa7c1d834cf093a768d0a4235664ab0d). Run
38 is the layout of release 1.5 so far; a clean clone of 64b307d rebuilt run
35 byte for byte in CI.
Setup and hold are the flow's, on extracted wires at the slow corner (hold
at the fast corner), unless sign-off is named.

Runs
----

.. list-table:: Layout runs at 7.5 ns
   :header-rows: 1

   * - run
     - change, and the class it serves
     - setup ns (TNS)
     - hold ns
     - result
   * - 23
     - line-buffer banks taken off the tree and clocked from their ungated
       tap through a buffer each and delay buffers (line-buffer capture)
     - +0.031 after the tree
     - +0.176
     - stopped after the tree: the tap net drove 10 loads, over the kit's
       fanout limit of 8
   * - 24
     - one root buffer at the tap takes all banks (line-buffer capture)
     - -0.097 (-0.242)
     - +0.051
     - routed, 0 DRC; line-buffer capture closed (+0.354 ns); resampler
       kernel and estimator operand paths fail
   * - 25
     - the banks' new nets marked as clock nets, delay topped up after
       legalization
     - -0.134 (-1.330)
     - +0.051
     - offsets -0.25 to -0.34 ns; trajectory-store capture -0.130 ns
   * - 26
     - trajectory-store banks offset too (trajectory-store capture); setup
       margin 0.1 ns in the repairs after the tree and route (resampler
       kernel, multiply-accumulate, divider)
     - -0.009
     - +0.058
     - one miss: ``ifm_valid`` to the estimator's unit gate enable (clock-gate
       enable, port)
   * - 27
     - timing ECO stage on the routed database (flow/timing_eco.tcl)
     - -0.006
     - +0.058
     - 77 cells resized or added, 185 nets rerouted, 0 DRC; the gate enable
       still fails
   * - 28
     - the same ECO with pin swaps
     - -0.006
     - +0.058
     - no gain: the path's gates are sized already
   * - 29
     - a delay buffer on the estimator unit gate's clock input
       (flow/gate_skew.tcl, clock-gate enable)
     - +0.060
     - +0.062
     - routed utilization 63.0%, over its 62% target by more than a point;
       sign-off's slack check found the lockup latch into the fabric domain
       at -0.721 ns in the functional mode
   * - 30
     - setup margin 0.05 ns (area); the lockup latch bounded to the fabric
       period in the functional mode (crossings)
     - +0.040
     - +0.053 (shift), +0.067
     - utilization 62.9%; sign-off slack +0.016 ns / hold +0.081 ns at
       133 MHz, +0.516 / +0.081 ns at 125 MHz; kept
   * - 31
     - placement density 0.50 in place of 0.55 (overflow)
     - +0.030
     - +0.065
     - global-route overflow 8 tracks (9 in run 30), area 2,893,595 um2
   * - 32
     - no gate delay, remapping in the timing ECO (clock-gate enable)
     - -0.039
     - +0.073
     - the gate enable still fails
   * - 33
     - each buffer size on the gate's clock input
     - --
     - --
     - every size adds 0.118 to 0.144 ns; stopped in route
   * - 34
     - density 0.50 with a gate delay only below zero slack
     - -0.050 after the ECO
     - --
     - the route came out at -0.547 ns (TNS -8.1), and the ECO changed 2,722
       cells; rejected
   * - 35
     - run 30 from commit 64b307d
     - +0.040
     - +0.053 (shift), +0.067
     - identical to run 30; the layout of this record
   * - 36
     - inverters driving the sink clusters (clock-tree power)
     - -0.038
     - +0.064
     - clock tree 13.31 mW against 13.77 mW (full load, typical), tree 0.4 ns
       longer, which the gate enable paid; rejected
   * - 37
     - the tree's leaves aim at an eased slew, -load_ratio 0.9 (clock-tree
       power)
     - +0.010
     - +0.003
     - clock tree 11.47 mW, standard cells 51.13 mW typical and 41.47 mW
       slow (targets 53.0 and 43.0 met); sign-off slack +0.061 ns, hold
       +0.040 ns at 133 MHz; the builder chose inverter leaves again
   * - 38
     - run 37 from commit 94c86eb
     - +0.010
     - +0.003
     - identical to run 37; the layout of release 1.5 so far

Line-buffer capture (review T1)
-------------------------------

.. table:: The capture class before and after, 7.5 ns, slow corner, extracted (flow's timer, make timing-study)

   ===============================  ======================  ==================  ==================
   figure                           release 1.4 at 7.5 ns   run 35              run 38
   ===============================  ======================  ==================  ==================
   line-buffer capture, failing     511, worst -0.277 ns    0, worst +0.291 ns  0, worst +0.281 ns
   trajectory-store capture         +0.037 ns               +0.407 ns           +0.602 ns
   bank inputs, setup               +2.588 ns               +2.163 ns           +1.996 ns
   bank inputs, hold (fast)         +0.113 ns               +0.097 ns           +0.084 ns
   ===============================  ======================  ==================  ==================

The offset as built (bank clock minus its capture registers' mean arrival,
slow corner, no derates) in run 38 is -0.257 to -0.330 ns on the built tree
with placement estimates, which ``make skew`` judges against -0.30 +/-
0.10 ns and passes, and -0.305 to -0.444 ns on the routed, extracted
layout, where both trajectory-store banks (-0.444 and -0.401 ns) are past
the tolerance (run 35: -0.247 to -0.346 and -0.242 to -0.404 ns). Each
line-buffer bank is clocked from the clock input of the line buffer's unit
gate, each trajectory-store bank from the store's, through a root buffer
there, a buffer for each bank and delay buffers beside it
(``runs/reports/skew_run38.txt``).

Clock-gate enable from a port
-----------------------------

The study did not show it, but every 7.5 ns layout did: ``ifm_valid``
reaches the estimator's unit gate enable through an AND, a NOR3 and a NAND3
(0.70 ns), and the gate's clock arrives about 2 ns before the registers'
mean, from which the 4.4 ns input budget counts. Sizing, pin swaps and
remapping left it at -0.006 to -0.039 ns (runs 26 to 28 and 32). A buffer
on the gate's clock input closes it and moves the estimator's 3,727
flip-flops as much later: 0.159 ns in run 35, 0.119 ns in run 38. The
flip-flops' skew on the routed layout is 0.358 ns in run 35 and 0.389 ns in
run 38, over the 0.3 ns target (0.220 and 0.233 ns on the built trees); in
run 38 the trajectory store's flip-flops are late as well. This stays open
in ``signoff/pending`` (``clock_skew``).

Clock-tree power against run 17
-------------------------------

``make clock-tree-stats`` on the routed databases
(``runs/reports/clock_tree_stats.txt``), with the same sinks (11,443
flip-flops, 228 gates, 10 banks, 1 latch), and the trees' power at full
load and the typical corner from ``make power`` (the clock-tree column of
the breakdown by unit):

.. table:: Clock trees

   ===========================  ==================  ==================  ==================
   figure                       run 17 (8.0 ns)     run 35 (7.5 ns)     run 38 (7.5 ns)
   ===========================  ==================  ==================  ==================
   clock nets                   2,979               3,293               3,000
   routed clock wire            527 mm              584 mm              567 mm
   tree cells, area             2,749, 46,969 um2   3,063, 69,646 um2   2,770, 43,094 um2
   leaf cells                   1,191 inv_4         1,780 buf_8         1,247 inv_4
   clock-tree power             9.98 mW             13.77 mW            10.33 mW
   ===========================  ==================  ==================  ==================

In run 35 the tree builder built this netlist's leaves of ``buf_8`` cells,
aiming at the libraries' slew (92.5 ps at the registers): 0.67 mW of its
3.79 mW over run 17 is the faster clock, the rest the larger cells and 11%
more wire. Inverters forced at the clusters (run 36) saved 0.45 mW only.
With the leaves' slew aim eased by half (run 37 and 38, 139 ps), the builder
chose inverter leaves again, with 38% less cell area than run 35 and 8%
less than run 17, and 8% more wire than run 17: run 38's trees take
0.35 mW more than run 17's, less than the faster clock alone would add
(0.67 mW), so no difference over 1 mW remains to be explained.

Global-route overflow
---------------------

9 tracks after the final global route (10 after the routing stage's repairs
in run 38, 12 in run 35), at the estimator register file and at the
south-west corner of line-buffer bank 6, where the gap between bank columns
0 and 1 meets row C's pin edge; vertical tracks. Density 0.50 (run 31) left
8. Detailed routing leaves no violation. Listed in ``signoff/pending``.
