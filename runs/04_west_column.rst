Overflow in the west column
===========================

After the swath-copy fix (commit 2957ad4) the new netlist of 73,243 cells
routed with an overflow of 3 on both the first and the final global route
(run 4), where the previous netlist had none.

The congestion report showed only vertical congestion, on Metal2, Metal4 and
TopMetal1 together, at capacity 19 against usage 20, in a band of the west
column at die y 800 to 875. Of the 498 nets that cross the band, about 200
are bits of the estimator's register file (``u_regfile.g_word[*].value_q``)
and about 200 more are the leaves and trees of its three read multiplexers,
which line the band's lower edge next to the multiply-accumulate pipeline and
the divider. Each Metal1 rail also met each TopMetal1 strap through a via
stack 12 cuts wide on every row, which left 4 of the 19 vertical tracks under
each strap.

The fix (run 5, commit 1c3665f) makes those stacks 2 cuts wide. At four times
the average current density a stack carries 54 uA, so two cuts drop 2.3 mV
against the 32 mV that each rail may lose.

.. table:: Overflow, first and final route

   ========================  ==========  =========
   netlist, placement seed   run 4       run 5
   ========================  ==========  =========
   new, seed 1               3 / 3       0 / 0
   new, seed 2               5 / 5       0 / 2
   new, seed 3               3 / 3       0 / 0
   new, seed 4               --          2 / 2
   new, seed 5               --          0 / 0
   previous, seed 1          0 / 0       0 / 0
   ========================  ==========  =========

Run 5 has a worst setup slack of +0.20 ns at placement and +0.21 ns at global
route, breaks no slew, load or fanout limit, and places at 52.6% utilization.

The margin is thin: two of five seeds still end two tracks over. Partial
blockages of 30% and 40% over the band, a placement density of 0.6 and
handing the router's layer cuts to the placer all made it worse. More room
needs a change to the register file's read ports or more width in the west
column, which is open.
