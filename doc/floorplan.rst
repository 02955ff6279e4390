WAINSCOT-TRS floorplan
======================

``wainscot_trs`` is laid out flat on IHP SG13G2, with its ten SRAM banks in
three rows in the north-east of the die and the logic in a west column and a
south band around them. This page gives the outline, the place of every bank,
channel and pin, the power grid and the scan chains, and what the layout flow
measured on them. You build the layout up to global route with:

.. code-block:: sh

   make floorplan place grt pictures check-floorplan

The tools and the make rules behind these targets are described in
``tools/README.rst``. Coordinates on this page are in micrometres from the
south-west corner of the core, which is inset 20 um from the die's edges,
unless they are called die coordinates.

Outline
-------

The die is 2965 x 1853 um, 1.6:1 with the long edge south, and the core is
inset by 20 um on every side, which gives a core of 2925 x 1813 um
(5.30 mm2). The outline was sized for 62% utilization with 1.9 mm2 of
standard cells and 1.39 mm2 of SRAM:

.. table:: Outline

   ==============================  ==================================
   figure                          value
   ==============================  ==================================
   line-buffer banks (8)           8 x 784.48 x 191.34 = 1.201 mm2
   trajectory-store banks (2)      2 x 784.48 x 118.78 = 0.186 mm2
   cells of the plan               1.90 mm2
   core at 62%                     (1.90 + 1.39) / 0.62 = 5.31 mm2
   core, 1.6:1 die less 2 x 20 um  2925 x 1813 um = 5.30 mm2
   ==============================  ==================================

The outline is computed again from the measured cell area at RTL freeze. Until
then the cells come to about 1.39 mm2 against the plan's 1.9, so utilization
reads near 52% rather than 62%, and the floorplan check holds it only to the
plan's window of 10 points either way.

The rows have a height of 3.78 um, so the top of the rows lies 3.48 um under
the nominal core edge. Row A stands against the top of the rows, and every
bank row therefore sits 3.48 um lower than the plan's figures. The check
allows for this.

Banks, stripes and channels
---------------------------

The banks stand in three columns of 784.48 um with 40 um gaps, starting at
x = 491. Their pins lie along one long edge on Metal2, about one every
2.25 um, so each row faces its pins into a stripe of logic.

.. table:: Regions (placed coordinates)

   ==================================  ===================  =====================  ==================================
   region                              x                    y                      contents
   ==================================  ===================  =====================  ==================================
   row A, banks 0 1 2, R0, pins south  491 to 2924.44       1618.18 to 1809.52     line buffer
   stripe AB                           491 to 2924.44       1418.18 to 1618.18     capture and address registers of
                                                                                   rows A and B, first crossbar stage
   row B, banks 3 4 5, MX, pins north  491 to 2924.44       1226.84 to 1418.18     line buffer
   channel from row B to row C         1315.48 to 2924.44   1186.84 to 1226.84     crossing, soft placement blockage
   row C, banks 6 7, R0, pins south    1315.48 to 2924.44   995.50 to 1186.84      line buffer
   store bank 0, R0, pins south        491 to 1275.48       1068.06 to 1186.84     trajectory store, low half
   store stripe                        491 to 1275.48       1008.06 to 1068.06     store registers
   store bank 1, MX, pins north        491 to 1275.48       889.28 to 1008.06      trajectory store, high half
   west column                         0 to 491             0 to 1813              estimator, AHB registers,
                                                                                   measurement inputs
   south band                          491 to 2925          0 to 985.50 (879.28    pixel input and output, both
                                                            under the store)       resamplers, row C's registers
   ==================================  ===================  =====================  ==================================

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

The trajectory store takes the slot that R7 of the design review gives it
(x 491 to 1276, y 893 to 1190 in the plan), with the 60 um store stripe
between its two banks. The south band's top drops to y 879.28 under it.

Pins
----

Every pin stands on the south or the west edge. The north and east edges have
none.

.. table:: Pins (die coordinates)

   =====  ======  =====  ========  ===================  ========================================
   edge   layer   count  pitch um  span                 order
   =====  ======  =====  ========  ===================  ========================================
   south  Metal2  136    17.76     x 529.20 to 2926.80  lanes 0 to 3 from west to east, each
                                                        lane's 16 input bits, then its 16 output
                                                        bits, with the valid, marker and ready
                                                        pins between lanes 1 and 2
   west   Metal3  184    8.40      y 124.32 to 1728.72  from south to north the interferometer,
                                                        correlation, test, clock and reset, and
                                                        AHB groups, 25.2 um between groups
   =====  ======  =====  ========  ===================  ========================================

Every port but the two clocks has a buffer of its own next to it in the
placed design. The check leaves out the eight AHB inputs that the design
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

   grid: 620 of 742 TopMetal1 tracks over the bank columns are free

Nothing is routed above TopMetal1.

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

The most crowded part of the west column is a band about 75 um tall at die
y 800 to 875, under the trajectory store's lower bank and west of it. The
estimator's register file holds its words above the band, and the leaves of
its three read multiplexers sit along its lower edge, next to the MAC and the
divider that take the read data. Every word bit runs down to three such
leaves, so the band carries about 1.6 times the vertical wires of the
column above and below it, on Metal2, Metal4 and TopMetal1. Most of the nets
that cross it are the register file's words and read-multiplexer nets. The narrow rail via stacks give the band its room. Measures that
spread the band's cells did not help, as the table below shows.

.. table:: Tries on the west column's band (new netlist, overflow of the first and final route)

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

The in-scan lanes were not placed above their own pins. Fencing each lane's
registers over its pins and the cross-scan resampler in the middle of the
south band cost 1.46 ns of setup at placement, because both resamplers share
their weight registers across the four lanes. Fencing the banks' capture
registers into the stripes before their pins overflowed the store stripe,
which is open only at its two ends.

Measured figures
----------------

The figures below come from the run of
``make floorplan place grt pictures check-floorplan`` on the netlist of
73,243 cells, with ideal clocks at the slow corner and 5% derates. The whole
run took about 45 s on 8 threads.

.. table:: Layout figures

   =========================================  =========  ============
   figure                                     placement  global route
   =========================================  =========  ============
   worst setup slack, ns                      +0.20      +0.21
   slew, load and fanout limits broken        0          0
   overflow of the first and final route                 0 and 0
   utilization of cells and banks             52.6%      52.7%
   run time of the stage, s                   23         12
   =========================================  =========  ============

The floorplan check passes on every key. Its utilization of 52.6% lies
at the lower edge of the plan's window, and the outline is left as planned
until RTL freeze. The layout picture is ``build/pnr/layout.png``, and the
congestion map, with overflowing gcells in magenta, is
``build/pnr/congestion.png``.

The overflow depends on the placer's seed, so it is measured on several.
The netlist of 73,093 cells comes from an earlier revision of the RTL.

.. table:: Overflow of the first and final route by seed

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

The margin is still thin. Routed again with one Metal4 track less in every
gcell of the west column, the placement of seed 1 overflows by 2 tracks
(by 9 with the wide stacks), and two of five seeds leave 2 tracks after
repair. On the earlier netlist with seed 2 one bank input
(``u_traj_store.bank[0]``, ``A_DIN[36]``) ends 0.03 ns over its slew
limit of 0.60 ns after global route.
