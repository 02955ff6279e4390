Timing study: release 1.4's routed database at 7.5 ns
=====================================================

Before any change for the 133 MHz grade, the routed database of release 1.4
was timed at a core period of 7.5 ns, with every other constraint as it is:
extracted wires (the kit's extraction rules), propagated clocks, 5% OCV,
0.24 ns of setup and 0.05 ns of hold uncertainty, setup at the slow corner
and hold at the fast one, in the functional and the scan shift mode. This
study decides what is changed in the RTL and what in the layout.

How it was run
--------------

The database is release 1.4's: a checkout of tag ``v1.4`` (ec172e1) with
an empty ``build/`` and ``make eco2``, whose ``final.def`` equals that of
run 20 byte for byte (MD5 9f14073b0ad9d3a7b1b8493f6a04b1fa). From the main
line, ``make timing-study STUDY_DB=<that build>/eco/eco2/pnr/final.odb``
times it (``flow/timing_study.tcl``) and sorts every failing endpoint's
worst path into the classes of ``scripts/timing_classes.py``: the first
rule that matches names the class, and a path that no rule names is kept
in the class ``other`` and printed in full. ``make
timing-classes-negative`` shows the table failing on an end that it cannot
read and on one that does not fail. The excerpts are
``runs/reports/study_v1.4_at_7p5_classes.txt`` and
``runs/reports/study_v1.4_at_7p5_paths.txt``.

Result
------

566 endpoints fail setup at the slow corner, worst -0.304 ns, total
-48.878 ns. Hold passes at the fast corner (+0.062 ns, as at 8.0 ns), and
the shift mode passes both (setup +17.081 ns).

.. table:: Failing setup endpoints by class, slow corner, 7.5 ns

   ===================  =====  ========  ========  =====================================================
   class                count  worst ns  total ns  paths
   ===================  =====  ========  ========  =====================================================
   line-buffer capture  511    -0.277    -45.206   bank ``A_DOUT`` into its capture register, all 8 banks
   resampler kernel     24     -0.304    -2.793    ``rows``, ``weights`` and ``taps`` of both resamplers
                                                   into the kernel lanes' pair registers
   multiply-accumulate  17     -0.137    -0.550    MAC control and operands into ``result_q`` and the
                                                   partial products; 4 of them from the sequencer's
                                                   entries
   divider              12     -0.043    -0.269    ``divisor_q`` into ``remainder_q``; 4 from the
                                                   sequencer's entries
   port                 1      -0.017    -0.017    ``pix_out_ready`` into ``out_line_count``
   other                1      -0.042    -0.042    ``u_pix_in.line_number[0]`` into ``start_allowed``
   trajectory-store     0      (+0.037)  0         worst passing path
   capture
   bank inputs          0      (+2.588)  0         worst passing path, line-buffer banks (trajectory
                                                   store +5.203)
   register file read   0      --        0
   sequencer            0      --        0         issue and wake-up; its operand paths end in the MAC
                                                   and the divider, where they are counted
   clock-gate enables   0      --        0
   crossings            0      --        0
   ===================  =====  ========  ========  =====================================================

Hold at the banks' inputs is +0.113 ns (line buffer) and +0.106 ns
(trajectory store) at the fast corner.

The three worst classes, stage by stage
---------------------------------------

*Resampler kernel*, -0.304 ns, ``u_is_resampler.rows[114]`` to
``u_is_resampler.u_kernel.lanes[3].u_lane.low_pair[20]``. The launching
register's clock arrives at 2.422 ns and the capturing one's at 2.117 ns,
so 0.305 ns of the period goes to clock skew (0.155 ns comes back as
reconvergence pessimism). The register's output reaches a ``buf_2``
(``rebuffer15577``) that drives 0.279 pF with a 0.887 ns slew and takes
0.803 ns, a long wire from the row registers to the lanes; the remaining 27
stages take 0.06 to 0.36 ns each. Both the wire and the skew are the
layout's: a placement that keeps the row registers near the lanes, a
stronger driver and a tree that does not clock the launch late close it.

*Line-buffer capture*, -0.277 ns, bank 5's ``A_DOUT[61]`` to
``u_line_buffer.bank[5].capture[61]``. The bank's clock arrives at
2.485 ns and the capture register's at 2.134 ns: the bank is clocked
0.35 ns after its capture register. The read takes 6.828 ns, two inverters
0.109 ns, and the register needs 0.317 ns of setup. The register already
sits at the pins, so the RTL cannot shorten the path; clocking the bank
0.3 ns ahead of its capture registers, as the plan asks (review T1), turns
the 0.35 ns deficit into a 0.3 ns credit, about +0.37 ns on this path. The
bank inputs' worst setup slack, +2.588 ns, pays for it.

*Multiply-accumulate*, -0.137 ns, ``u_estimator.u_mac.control3_q[12]`` to
``u_estimator.u_mac.result_q[23]``. One ``nand2_1`` (``_089026_``) drives
0.103 pF with a 0.955 ns slew and takes 0.889 ns; launch 2.451 ns against
capture 2.129 ns. The other 26 stages take 0.08 to 0.48 ns. Sizing that
gate and the skew close it; the accumulate stays a single-cycle loop.

Decision
--------

No path of the study needs the RTL. The line-buffer capture class is the
clock tree's (the designed bank offset), and every other failing class
fails by less than the clock skew that its own path carries, through a
weak driver on a long or heavily loaded net: placement, sizing and the
tree close them. The trajectory-store banks' capture paths pass at
+0.037 ns and are judged again on the new layout. The sequencer's issue
logic, its window and the dependent loops are not changed, so release 1.5
has no change of architecture and no review of one.
