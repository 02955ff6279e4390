WAINSCOT-TRS floorplan
======================

``wainscot_trs`` is laid out flat on IHP SG13G2, with its ten SRAM banks in
three rows in the north-east of the die and the logic in a west column and a
south band around them. This page gives the outline, the place of every bank,
channel and pin, the power grid and the scan chains, and what the layout flow
measured on them. You build the layout up to global route, check it, and go
on to the clock trees, the routed design and the GDS with:

.. code-block:: sh

   make floorplan place grt pictures check-floorplan
   make cts route finish gds check-routed skew

The tools and the make rules behind these targets are described in *Tools*,
the README of the ``tools`` folder. Coordinates on this page are in micrometres from the
south-west corner of the core, which is inset 20 um from the die's edges,
unless they are called die coordinates.

Outline
-------

The die is 2776 x 1735 um, 1.6:1 with the long edge south, and the core is
inset by 20 um on every side, which gives a core of 2736 x 1695 um
(4.64 mm2). The outline was recomputed at RTL freeze from the routed cell
area of the first full pass, as the specification derives (section "RTL
freeze and outline"). The first floorplan, sized for the plan's 1.9 mm2 of
cells, had a die of 2965 x 1853 um and placed at 52.6%.

.. table:: Outline

   ==============================  ==================================
   figure                          value
   ==============================  ==================================
   line-buffer banks (8)           8 x 784.48 x 191.34 = 1.201 mm2
   trajectory-store banks (2)      2 x 784.48 x 118.78 = 0.186 mm2
   cells at routing                1.486 mm2
   core at 62%                     (1.486 + 1.387) / 0.62 = 4.634 mm2
   core, 1.6:1 die less 2 x 20 um  2736 x 1695 um = 4.638 mm2
   ==============================  ==================================

The rows have a height of 3.78 um, so the top of the rows lies 2.66 um under
the nominal core edge, and the rows end 0.32 um short of its east edge. Row A
stands against the top of the rows, and every bank row therefore sits 2.66 um
lower than the plan's figures. The check allows up to 4 um.

Banks, stripes and channels
---------------------------

The banks stand in three columns of 784.48 um with 40 um gaps, against the
east end of the rows, so that the west column takes the rest of the width
(301.92 um, a whole number of 0.48 um sites). Their pins lie along one long
edge on Metal2, about one every 2.25 um, so each row faces its pins into a
stripe of logic.

.. table:: Regions (placed coordinates)

   ==================================  ===================  =====================  ==================================
   region                              x                    y                      contents
   ==================================  ===================  =====================  ==================================
   row A, banks 0 1 2, R0, pins south  301.92 to 2735.36    1501.00 to 1692.34     line buffer
   stripe AB                           301.92 to 2735.36    1301.00 to 1501.00     capture and address registers of
                                                                                   rows A and B, first crossbar stage
   row B, banks 3 4 5, MX, pins north  301.92 to 2735.36    1109.66 to 1301.00     line buffer
   channel from row B to row C         1126.40 to 2735.36   1069.66 to 1109.66     crossing, soft placement blockage
   row C, banks 6 7, R0, pins south    1126.40 to 2735.36   878.32 to 1069.66      line buffer
   store bank 0, R0, pins south        301.92 to 1086.40    950.88 to 1069.66      trajectory store, low half
   store stripe                        301.92 to 1086.40    890.88 to 950.88       store registers
   store bank 1, MX, pins north        301.92 to 1086.40    772.10 to 890.88       trajectory store, high half
   west column                         0 to 301.92          0 to 1695              estimator, AHB registers,
                                                                                   measurement inputs
   south band                          301.92 to 2736       0 to 868.32 (762.10    pixel input and output, both
                                                            under the store)       resamplers, row C's registers
   ==================================  ===================  =====================  ==================================

Each line-buffer bank's 64 capture registers are held in an inclusive
placement region 40 um deep in front of its pins, beyond the halo (y 1451 to
1491 under row A, 1311 to 1351 over row B and 828.32 to 868.32 under row C).
Other cells may use the regions too. The banks give read data 6.4 to 6.6 ns
after the clock, and without the regions the placer drew a sixth of row C's
capture registers across row B into stripe AB, where the paths from the
bank missed after routing (run 7 in ``runs/``). The store banks get no
region, because one region for both crowded the store stripe and global
route overflowed by 72 tracks (run 8).

Each bank keeps a halo of 10 um above and below and 20 um beside it, in which
no row is made. The 40 um gaps between the columns are routing channels for
the crossing of rows B and C, so they hold no rows at all:

* The trajectory store reaches 106 um below row C, so the halos alone left
  rows in the west half of the west gap beside it and at the store stripe's
  east end. Those rows are cut over the whole gap, from the store's lower
  halo up to row B.
* Every gap holds a TopMetal1 supply strap or stands beside one, and the
  strap drops a via stack from Metal1 to TopMetal1 on every row that it
  crosses. The rows are therefore also cut in line with each gap over the
  whole height of stripe AB and 30 um down into the south band, so that the
  crossing keeps the gap's full width until it turns.

The trajectory store takes the slot that R7 of the design review gives it,
under row B in the west bank column (x 491 to 1276, y 893 to 1190 in the
plan, x 301.92 to 1086.40 and y 772.10 to 1069.66 on the rebuilt outline),
with the 60 um store stripe between its two banks. The south band's top drops
to y 762.10 under it.

Pins
----

Every pin stands on the south or the west edge. The north and east edges have
none.

.. table:: Pins (die coordinates)

   =====  ======  =====  ========  ===================  ========================================
   edge   layer   count  pitch um  span                 order
   =====  ======  =====  ========  ===================  ========================================
   south  Metal2  136    17.76     x 340.32 to 2737.92  lanes 0 to 3 from west to east, each
                                                        lane's 16 input bits, then its 16 output
                                                        bits, with the valid, marker and ready
                                                        pins between lanes 1 and 2
   west   Metal3  184    8.40      y 65.10 to 1669.50   from south to north the interferometer,
                                                        correlation, test, clock and reset, and
                                                        AHB groups, 25.2 um between groups
   =====  ======  =====  ========  ===================  ========================================

Every port but the two clocks has a buffer of its own next to it in the
placed design, which hold repair may later turn into a delay cell. The check
leaves out the eight AHB inputs that the design
never reads (``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and ``ahb_htrans[0]``),
since they drive nothing.

Power grid
----------

The grid is made of Metal1 rails along the rows, vertical TopMetal1 straps
over the whole core, and horizontal Metal5 straps over the banks. The
TopMetal1 straps are the block's supply pins for the chip's TopMetal2 grid.

.. table:: Power grid

   =========  ============  ========  =======  ==================================
   layer      direction     width um  pitch    connects
   =========  ============  ========  =======  ==================================
   Metal1     horizontal    0.44      rows     cells' rails
   Metal5     horizontal    3.0       24 um    banks' Metal4 supply pins to
                                               TopMetal1, over the banks only
   TopMetal1  vertical      4.8       78.72    VDD and VSS 39.36 um apart, first
                                               VDD at die x = 32.8
   =========  ============  ========  =======  ==================================

Over the banks only TopMetal1 runs north and south, so it carries most of the
crossing of rows B and C (R8 of the design review). Its tracks lie on a
3.28 um pitch, and each strap is centred half-way between two tracks, so
that at 4.8 um it blocks exactly two of them. A pair of straps every 24
tracks leaves 20 of them free. The floorplan stage counts them and stops
below 450:

.. code-block:: text

   grid: 618 of 742 TopMetal1 tracks over the bank columns are free

Nothing is routed above TopMetal1.

The chip feeds the block from its TopMetal2 grid, which is taken to run east
and west above the block with a VDD strap every 200 um from die y = 120 um and
a VSS strap half a pitch above each. The static drop is judged with each net
fed only where those straps cross its own TopMetal1 straps, 280 points for
each net on the rebuilt outline. ``scripts/feed_points.py`` writes the points
from the routed DEF into ``signoff/feed_points.toml``, which the sign-off
configuration includes, and ``make check-feed-points`` fails when the
committed points no longer match the layout's straps.

Each Metal1 rail meets each TopMetal1 strap in a via stack from Via1 to
TopVia1 that is two cuts wide. A stack that fills the strap's width holds 12
cuts per layer, and its Metal2 and Metal4 pads block 11 vertical tracks of
each layer on every row under the strap. That left 4 of the 19 vertical
tracks in each gcell under a strap, about a seventh of the west column's
vertical capacity. Two cuts block two or three tracks. The drop across a
stack is derived below for a crowded spot, with four times the average power
density at a local cell density of 0.8:

.. table:: Drop across a rail via stack

   ======================================  ==============================
   figure                                  value
   ======================================  ==============================
   rail fed by one stack                   78.72 x 3.78 um = 298 um2
   cell power at full load                 85 mW over 1.39 mm2 of cells
   power at the crowded spot               4 x 0.8 x 61 nW/um2 = 196 nW/um2
   current of one stack                    58 uW at 1.08 V = 54 uA
   resistance, 2 cuts per via layer        4 x 10 + 2 (TopVia1) = 42 ohm
   drop across the stack                   2.3 mV (0.4 mV with 12 cuts)
   budget of one rail                      3% of 1.08 V = 32 mV
   ======================================  ==============================

The cut resistances (20 ohm for Via1 to Via4, 4 ohm for TopVia1) are the
technology LEF's. Each cut carries 27 uA, under a tenth of its 0.4 mA
limit, and the second cut keeps a stack connected if one cut fails.

Scan chains
-----------

Every flip-flop is swapped for its scan twin after the floorplan and the
chains are stitched by place after a first global placement. The flip-flops
of each clock are ordered along a serpentine of horizontal bands, the clock
with most flip-flops first, and the order is cut into eight chains that are
balanced to within one flip-flop. Where the chain passes from ``core_clk`` to
``fabric_clk`` a lockup latch (``sg13g2_dllrq_1``) holds the bit for half a
period. No chain ends on a synchronizer's first stage, ``scan_en`` reaches
every scan enable through a buffer tree of fanout 8 at most, and each
``scan_in`` and ``scan_out`` port has a buffer of its own. The stage writes
the order to ``build/pnr/scan_chains.txt``.

Spare cells
-----------

The layout carries 80 groups of spare cells, so that the next ECO can
connect cells by wiring alone. ``flow/spare_cells.tcl`` places them after
detailed placement, once the logic is legal. It cuts the core into 12 x 8
tiles of 228 x 211 um, counts the placed logic in each tile and shares the
groups out in proportion, so a tile over the banks gets none and the
densest tiles of the resamplers get three. Each group is put at the mean
place of its share of the tile's logic, and each of its cells takes the
free site nearest that point, found by searching the rows outward from it.
The groups end up within 40 um of their points.

The size of a group follows ECO 1, the one functional change since the RTL
freeze. It added 37 cells near one register group: 24 AND and NOR gates,
an OR4, a NOR2B, three inverters, a NOR2, a NAND3, a NAND2B and five
buffers. A group holds twelve gates and two flip-flops, so a change of
ECO 1's size reaches three groups, which the spacing of the groups puts
within about 300 um of any logic. The gates are the functions that
synthesis uses most and that ECO 1 needed, and a multiplexer and an XNOR
serve data-path fixes.

.. table:: One spare group

   ===================  =====  ==========================================
   cell                 count  use
   ===================  =====  ==========================================
   ``sg13g2_nand2_1``   2      logic
   ``sg13g2_nor2_1``    2      logic
   ``sg13g2_inv_2``     2      logic, inversion of a clear
   ``sg13g2_a21oi_1``   1      AND-OR of a load enable
   ``sg13g2_o21ai_1``   1      OR-AND
   ``sg13g2_and2_1``    1      qualifying a clear
   ``sg13g2_xnor2_1``   1      comparators, parity
   ``sg13g2_mux2_1``    1      data-path selection
   ``sg13g2_buf_2``     1      driving a net across the group's reach
   ``sg13g2_dfrbpq_1``  2      a new register bit
   ``sg13g2_tielo``     4      ties, eight inputs each
   ===================  =====  ==========================================

Every input is tied low through the group's own tie cells, eight inputs a
tie because the kit's fanout limit of 8 binds tie nets too, and the outputs
stay open. The flip-flops are plain ones without a scan input, placed
after the chains are stitched, so no chain takes them, and with the clock
and reset tied low they never switch. The cells and their tie nets are
dont-touch, so no later repair moves, resizes or removes them, and their
placement is firm. The 1,120 spare cells and 320 ties take 19,160 um2, 0.4%
of the core, and draw only leakage. They are counted in every area and power
figure.

Layout settings
---------------

The global router keeps 65% of Metal2 and half of Metal3 for the cells' pin
access, and 15% of Metal4 and Metal5. It keeps them over the rows alone: the
gaps, halos and cut mouths hold no cell, and the same cut there had left the
crossing 29 of a gap's 83 Metal2 tracks. TopMetal1 keeps all its tracks,
because a gcell holds only two of them. The router must keep its wires on the
real tracks, because its fallback onto closer tracks puts TopMetal1's in step
with the straps and loses a tenth of them.

The placer aims at a density of 0.55, which spreads the estimator's register
file, the most crowded spot once the gaps are open, while connected logic
still gathers. After global route, slew, load and fanout are repaired on the
routed wires with 20% of each limit in hand. Setup is repaired if the routes
took it, on the cells of failing paths alone and without rebuilding logic,
and the touched nets are routed again.

On the first outline, the most crowded part of the west column was a band
about 75 um tall at die y 800 to 875, under the trajectory store's lower bank
and west of it. The
estimator's register file holds its words above the band, and the leaves of
its three read multiplexers sit along its lower edge, next to the MAC and the
divider that take the read data. Every word bit runs down to three such
leaves, so the band carries about 1.6 times the vertical wires of the
column above and below it, on Metal2, Metal4 and TopMetal1. Most of the nets
that cross it are the register file's words and read-multiplexer nets. The narrow rail via stacks give the band its room. Measures that
spread the band's cells did not help, as the table below shows.

.. table:: Tries on the west column's band, first outline (overflow of the first and final route)

   ======================================================  ==================
   change                                                  seeds 1, 2, 3
   ======================================================  ==================
   none, via stacks 12 cuts wide                           3/3, 5/5, 3/3
   via stacks 4 cuts wide                                  0/1, 6/5, 1/1
   via stacks 2 cuts wide (the flow)                       0/0, 0/2, 0/0
   and a partial blockage of 40% over the band             1/1, 3/3, 2/1
   and a partial blockage of 30% over the band             2/0, 0/0, 2/2
   and a placement density of 0.6                          1/1, 2/0, 2/1
   4 cuts, placer given the router's layer cuts            10/10, 10/10, 2/2
   the same with routability-driven placement              4/8, 6/6, 4/3
   ======================================================  ==================

The placer's seed is 1 unless ``PNR_SEED`` names another. Since the stages do
not depend on the seed, give each seed a folder of its own:

.. code-block:: sh

   make floorplan place grt PNR_SEED=2 PNR_DIR=build/pnr_seed2

On the rebuilt outline the west column is 302 um wide, and the estimator's
register file spreads east into the south band. The one gcell edge that
global route leaves over its adjusted capacity lies there, at die
(518, 619), on the register file's word nets.

The in-scan lanes were not placed above their own pins. Fencing each lane's
registers over its pins and the cross-scan resampler in the middle of the
south band cost 1.46 ns of setup at placement, because both resamplers share
their weight registers across the four lanes.

Measured figures
----------------

The figures below come from run 9 in ``runs/`` (commit ``72f45c2``), the whole
flow on the rebuilt outline, with 5% derates at the slow corner. Placement and
global route are timed with ideal clocks and the routed design with its
extracted wires. The flow took about 4 minutes on 8 threads, synthesis
included.

.. table:: Layout figures

   =========================================  =========  ============  ========
   figure                                     placement  global route  routed
   =========================================  =========  ============  ========
   worst setup slack, ns                      +0.26      +0.10         +0.273
   worst hold slack, slow and fast, ns                                 +0.267,
                                                                       +0.080
   slew, load and fanout limits broken        0          0             0
   overflow of the first and final route                 0 and 1
   router, antenna and wiring faults                                   0, 0, 0
   utilization of cells and banks             60.0%      60.1%         61.8%
   run time of the stage, s                   32         9             171
   =========================================  =========  ============  ========

The floorplan check passes on every key, on the placed and on the routed
design. On the routed design it holds utilization within one point of 62%,
and it failed there on the first outline's routed design (54.4%). The layout picture is ``build/pnr/routed.png``, and the congestion
map, with overflowing gcells in magenta, is ``build/pnr/congestion.png``.
The layout figures of the first outline, run on the same netlist of 73,243
cells, are kept below, since the west column's margin was measured there.

.. table:: Overflow of the first and final route by seed, first outline

   ======================  ============================  ============================
   netlist, seed           via stacks 12 cuts wide       via stacks 2 cuts wide
   ======================  ============================  ============================
   73,243 cells, seed 1    3 and 3                       0 and 0
   73,243 cells, seed 2    5 and 5                       0 and 2
   73,243 cells, seed 3    3 and 3                       0 and 0
   73,243 cells, seed 4                                  2 and 2
   73,243 cells, seed 5                                  0 and 0
   73,093 cells, seed 1    0 and 0                       0 and 0
   73,093 cells, seed 2                                  0 and 0
   ======================  ============================  ============================

The margin is thin on both outlines. On the first, routed again with one
Metal4 track less in every gcell of the west column, the placement of seed 1
overflows by 2 tracks (by 9 with the wide stacks), and two of five seeds leave
2 tracks after repair. On the rebuilt outline the final route leaves 1 track
at the register file, which detailed routing clears.
