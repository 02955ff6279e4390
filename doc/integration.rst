WAINSCOT-TRS integration notes
==============================

``wainscot_trs`` is delivered as a hardened flat block of 2776 x 1735 um on
IHP SG13G2, with its pins on the south and west edges and its supply pins on
TopMetal1. This page tells you what the hand-off views hold and what the
chip must provide around the block. The ports and registers are specified in
*WAINSCOT-TRS interface*, and the floorplan in *WAINSCOT-TRS floorplan*.

Views
-----

You build every view from a checkout with ``make views``, which runs the
whole flow first if it is out of date, and finds them in
``build/pnr/views/``. Each view is read back and its pins are compared with
the netlist's 320 ports before the target passes.

.. table:: Hand-off views

   ==============================  ===========================================================
   file                            contents
   ==============================  ===========================================================
   ``wainscot_trs.gds``            the merged layout, the kit's cells and the banks included
   ``wainscot_trs.lef``            abstract: 320 signal pins on Metal2 (south) and Metal3
                                   (west), VDD and VSS as 37 TopMetal1 straps each,
                                   obstructions on Metal1 to TopMetal1
   ``wainscot_trs_slow.lib``       timing view at the slow corner (1.08 V, 125 C)
   ``wainscot_trs_fast.lib``       timing view at the fast corner (1.32 V, -40 C)
   ``wainscot_trs.v``              routed netlist, fill cells left out
   ``wainscot_trs_pg.v``           the same with VDD and VSS ports
   ``wainscot_trs.spef``           extracted wires of the routed design
   ``wainscot_trs_func.sdc``       the functional constraints as signed off, clocks propagated
   ``wainscot_trs_shift.sdc``      the scan shift constraints as signed off
   ==============================  ===========================================================

The extraction rules of the kit hold one nominal corner, so the one SPEF
serves both timing corners. Each Liberty view is written in a session of its
own with only its corner loaded. The views time the functional mode, so
``scan_en`` and ``test_mode`` have no arcs, and neither have the eight AHB
inputs that the block never reads. The timing model leaves out exceptions
given with ``-to`` or ``-through``, so its checks can be tighter than the
block's constraints. The block's 5% derates are built into its setup and hold
checks but not into its clock-to-output or clock-tree delays.

Clocks and ports
----------------

``core_clk`` (8.0 ns) and ``fabric_clk`` (20.0 ns) enter at the west edge and
are asynchronous to each other. In the scan shift mode both ports must carry
the same 25 MHz scan clock. The trees inside the block give 1.9 to 2.1 ns of
insertion delay at the slow corner, which the Liberty views state for each
clock pin.

Every port is registered inside the block. The port budgets of the
functional mode count from the mean clock arrival at the block's registers:

.. table:: Port budgets

   ==================================  ==========================================
   ports                               budget inside the block
   ==================================  ==========================================
   ``pix_in_*``, ``pix_out_ready``     3.2 ns of input delay left to the chip
   ``pix_out_*``, ``pix_in_ready``     3.6 ns of output delay left to the chip
   ``ifm_*``, ``cor_*``                4.4 ns both ways
   ``ahb_*``                           9.0 ns both ways, on ``fabric_clk``
   other ports                         40% of the period both ways
   ==================================  ==========================================

The block was signed off with inputs driven by ``sg13g2_buf_4`` and outputs
loaded with 10 fF (pixel ports) or 20 fF. No minimum delays are given, so
every input hold check counts from zero. The views written without the
driving cell read a worst hold of +0.183 ns at the slow corner and +0.043 ns
at the fast one, against +0.267 and +0.080 ns signed off, because the slews at
the inputs are then ideal. Time the input hold at the chip with its real
slews.

Resets
------

``core_rst_n`` may be asserted at any time and is released through the
block's own synchronizer. ``fabric_rst_n`` is used directly: the chip must
release it synchronously to ``fabric_clk``, within the recovery and removal
checks that the block's constraints state. After a core reset the block
waits until software writes ``START``, and the senders of the pixel and
measurement streams must restart at a swath's first line, as the
specification's section "Resets" says.

Supply
------

VDD and VSS are vertical TopMetal1 straps 4.8 um wide over the whole core
height (37 pin shapes a net in the LEF), with a VDD strap every 78.72 um from
die x = 32.8 um and a VSS strap 39.36 um east of each. The chip's
TopMetal2 grid joins them where it crosses them. The static drop inside the
block was signed off with each net fed at the crossings of a TopMetal2 grid
with a strap of each net every 200 um (0.24%, 2.8 mV, at 90.5 mW). A sparser
grid over the block raises that figure, and the chip's own drop comes on top
of it within the 3% of each rail.

Nothing of the block's is routed above TopMetal1, and the block has no metal
fill. Fill and the density rules are left to the chip.

Scan
----

Full scan runs in eight chains of 1,429 or 1,430 flip-flops from
``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` high and ``test_mode``
high. One chain passes from ``core_clk`` to ``fabric_clk`` through a lockup
latch. The chain order is written to ``build/pnr/scan_chains.txt``, and
``make scan-shift`` shifts a pattern through every chain of the routed
netlist. In the functional mode ``scan_en`` and ``test_mode`` must be held
low.
