Crossing without overflow
=========================

This run (commit a0a1371) took the global route of the crossing from 184 to
0 overflow.

The congestion map and the router's log showed three causes:

* The router restarted on closer tracks when its first rounds stalled, which
  put TopMetal1's tracks in step with the straps and cost a tenth of the
  layer. Keeping the real tracks alone took the overflow from 184 to 13.
* The TopMetal1 straps put via stacks on the rows left in the column gaps and
  beside the trajectory store, right where the crossing leaves the gaps.
  Those rows are now cut, over stripe AB and 30 um into the south band.
* The 65% Metal2 reservation for pin access also applied inside the gaps,
  which hold no cells. Metal2 and Metal3 now start whole and are cut over
  the rows alone.

Placement density went from 0.65 to 0.55, because the estimator's register
file became the tightest spot once the gaps were open. After global route,
repair clears every slew and capacitance limit on the routed wires.

.. table:: Before and after

   ================================  ==============  ==============
   figure                            run 2           run 3
   ================================  ==============  ==============
   overflow, first / final route     184             0 / 0
   worst slack, placed / routed      +0.46 / +0.14   +0.16 / +0.16
   slew / capacitance limits broken  22 / 26         0 / 0
   utilization                       51.8%           52.6%
   ================================  ==============  ==============

Fencing the resamplers' lanes above their pins cost 1.46 ns at placement,
because both resamplers' weight registers feed all four lanes, so they stay
unguided.
