First full pass
===============

Run 6 (commit ``66ac294`` for the layout, the flow of ``eb4d06c``) took the
placed trial netlist of 73,243 cells through the clock trees, routing, fill
and the GDS on the first outline (2965 x 1853 um), and then through the whole
sign-off command in both modes at the slow, typical and fast corners.

The flow ran in about 2.5 minutes on 8 threads, synthesis included. After
the tree the worst setup slack at the slow corner was +0.328 ns with ideal
port budgets read again from the built tree, and after routing +0.363 ns on
the extracted wires. Hold was +0.118 ns at the slow corner and +0.071 ns at
the fast one, in the functional and the shift mode. The core tree's skew was
0.102 ns. Detailed routing ended with no router, antenna or wiring fault,
and the GDS was merged with the kit's cells and the banks' layouts.

A first try of the scan stitching left the constant net that synthesis had
named after ``scan_out[0]`` feeding logic after the port was stitched to its
chain, and the netlist writer took that net for the port. The stitching now
renames such a net (commit ``66ac294``).

The whole sign-off run took about 80 minutes, most of it in the DRC deck's
extra rules (4,642 s in all). Every check but three passed and failed only on
its own row in ``signoff/pending``, which still listed the checks that had
not been run before. The record check found no ``runs/signoff.csv``, since
the run was made without ``--record``. The other two:

.. code-block:: text

   OPEN  crossings    7 of 8 items passed, 185 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_ahb_regs.hrdata_q[23] (fabric_clk) to scan_out[7] (core_clk)
   OPEN  mutants      1 of 2 items passed, 278 s
           fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  drc          3 of 4 items passed, 4642 s
           fail pending/*: nothing fails under the pending row wainscot_trs:drc: remove the row
   figures: ... setup_slack_ns=0.35728 hold_slack_ns=0.070937 power_mw=90.325 ...

The crossing is the last flip-flop of chain 7, in the fabric domain, driving
its scan output, which the functional constraints time against the core
clock. It carries no data in the functional mode and is now listed as such.
Two of the six surviving mutants were caught by better tests, and one of
those tests had to go again because it reached inside the design (run 9).

.. table:: Sign-off figures of run 6

   ==========================  ===============
   figure                      value
   ==========================  ===============
   setup slack                 +0.357 ns
   hold slack                  +0.071 ns
   power, typical, workload    90.3 mW
   cell area                   1.486 mm2
   wire length                 6.03 m
   IR drop                     fed over every TopMetal1 pin shape
   DRC, LVS                    clean, density not checked
   ==========================  ===============

The run left the core at 54% utilization, against the 62% of the
specification, which led to the outline at RTL freeze. The static drop was
judged with the supply fed over the whole length of every TopMetal1 strap,
which says little, so the feed points were moved to the crossings of an
assumed TopMetal2 grid before the next run.
