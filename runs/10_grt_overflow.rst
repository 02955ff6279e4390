Last global-route overflow
==========================

Run 9 (commit ``72f45c2``) left one track over the adjusted capacity after
the final global route, in the estimator's register file. This record finds
the cause and tries two fixes at the spot on the frozen outline, first on the
netlist of run 9 (73,243 cells) and then on the unit-gated netlist of run 11.
Neither fix holds on the gated netlist, so the overflow stays listed in
``signoff/pending``.

Cause
-----

The overflowing edge is the north edge of the gcell at die (518.4, 619.2),
on the vertical layers. After the reserves, Metal2, Metal4 and TopMetal1
give it 5, 12 and 2 tracks, and 19 nets crossed it: 11 word bits of the
register file (``u_regfile.g_word[*].value_q``, mostly bit 31 of words 16 to
20), six short nets between the gates of its read multiplexer, and two nets
of placement's timing buffers that run 500 um south through it.

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:19 usage:19 congestion:1
   	bbox = (518.4000, 619.2000) - (525.6000, 626.4000) on Layer -

The placer puts the register file's 693 registers in a ring around a column
of its read multiplexer, at die x 430 to 590 and y 290 to 660. The column
holds about 1,100 AND-OR leaves (``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``,
four or five pins each) and about 480 gates of the first tree level. Every
word bit runs into the column to a leaf of each of the three read ports, and
the upper bits enter it from the registers north and east of it, so the
wires pile up at its north end. In a 50 um square around the edge 55 of 124
cells are leaves, and the cells fill 55% of the rows, which is the placer's
target density. The rail via stacks play no part, since the edge lies
between the TopMetal1 straps at die x 505.1 and 544.5 and TopMetal1 kept a
track free there. No placement region reaches the spot.

The first global route came to 0 only in its 22nd extra round. The repair
after it added 617 buffers, 43 of them fanout buffers in the column, and the
incremental route then stopped at 1 track. The route after the clock trees
also ended 1 track over, at a horizontal edge in the middle of the column
(die 460.8, 453.6). The repair buffers tip the
balance, but the column is full before they come.

Fixes tried
-----------

The timing-driven pass of placement was made routability-driven as well. The
placer then estimates the routes and swells the cells where they run over.
On seed 1 the estimate put the worst 1% of gcells at 1.092 of the target,
and the cells that it swelled spread the top of the column. Around the edge
the cells fill 50% of the rows, 15 nets cross it, and every route ends
without overflow.

Padding the multiplexer was tried first. Its leaves and the gates they
feed, about 1,500 cells found from the register file's registers, were
given one free site on each side. Both global routes of seed 1 then ended
without overflow, but the read path into the multiply-accumulate pipeline
missed by 0.39 ns at placement, which the placed-design check does not
allow, and the routed setup slack fell to +0.022 ns. Over five seeds padding
overflowed more often than the flow, and on seed 2 the wider cluster moved
into the west column.

.. table:: Overflow of the first and final route, by seed

   ====  =============  ======================  ==================
   seed  timing-driven  and routability-driven  padded multiplexer
   ====  =============  ======================  ==================
   1     0 / 1          0 / 0                   0 / 0
   2     0 / 0          0 / 0                   3 / 1
   3     0 / 0          0 / 0                   2 / 2
   4     2 / 2          3 / 3                   1 / 1
   5     0 / 0          0 / 0                   1 / 0
   ====  =============  ======================  ==================

On seeds 2, 3 and 5 the placement and both routes came out as before. The
margin stays one or two tracks, and seed 4 leaves 3.

Results on the netlist of run 9
-------------------------------

With the routability-driven pass, the whole flow was run twice on seed 1
with 4 threads and gave the same figures both times. The placed and routed
checks passed against the pending list.

.. code-block:: text

   grt: first route, overflow 0 tracks
   grt: final route, overflow 0 tracks
   route: global route, overflow 0 tracks
   route: global route after repair, overflow 0 tracks
   finish: 0 router violations, 0 antenna violations, 0 wiring faults
   check: utilization is 61.6% of the core

.. table:: Before and after, seed 1

   =================================================  ==============  ==============
   figure                                             run 9           this run
   =================================================  ==============  ==============
   overflow, first and final route                    0 and 1         0 and 0
   overflow after the trees, before and after repair  1 and 1         0 and 0
   worst setup, placement, ns                         +0.26           +0.32
   worst setup, global route, ns                      +0.10           +0.09
   worst setup, routed, slow, ns                      +0.273          +0.359
   worst hold, routed, slow and fast, ns              +0.267, +0.080  +0.186, +0.071
   worst hold, shift mode, slow and fast, ns          +0.107, +0.039  +0.145, +0.043
   utilization, placed and routed                     60.2%, 61.8%    60.2%, 61.6%
   cells, fill left out                               88,571          88,827
   router, antenna and wiring faults                  0, 0, 0         0, 0, 0
   =================================================  ==============  ==============

On the gated netlist
--------------------

The unit clock gates of run 11 change the netlist (see
``runs/09_unit_clock_gates.rst``). On it the first and final global routes
end 2 and 1 tracks over with the routability-driven pass and without it, and
the two placements are the same to the bit, so the setting was not kept.
Run 11, with its repairs holding 30% of load in hand, ends the final route
2 tracks over, at two edges of one gcell of the register file's area, whose
nets are again mostly its word bits:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:21 usage:22 congestion:1
   	bbox = (165.6000, 777.6000) - (172.8000, 784.8000) on Layer -
   violation type: Vertical congestion
   	comment: capacity:20 usage:19 congestion:1
   	bbox = (165.6000, 784.8000) - (172.8000, 792.0000) on Layer -

Detailed routing leaves no violation, as before. A fix at the cause would
spread the read multiplexer's column without the timing cost of padding,
for example a density limit over the register file's area in placement,
which was not tried.

Not checked
-----------

On the netlist of run 9 the routes after the clock trees were run on seed 1
alone, the seeds were compared at the global-route stage only, and no
sign-off group, skew check, equivalence check, view or power figure was
taken of those layouts. The overflow entry in the pending list still
stands.
