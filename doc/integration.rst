WAINSCOT-TRS integration notes
==============================

``wainscot_trs`` is delivered as a hardened flat block of 2776 x 1735 um on
IHP SG13G2, with its signal pins on the south and west edges and its supply
pins on TopMetal1. This page tells you how to place the block in the chip,
what the chip must provide around it and how the hand-off views are built
and used. The ports and registers are specified in *WAINSCOT-TRS interface*,
and the floorplan in *WAINSCOT-TRS floorplan*. Figures are those of the
routed layout of run 41 (the layout of commit ``c2959a4``, release 1.5).

Pins
----

The pixel ports face the image crossbar on the south edge. They are Metal2
pins of 0.2 x 0.72 um at a pitch of 17.76 um, spread under the bank columns. Each
lane's 16 input bits are followed by its 16 output bits, and the handshake
and marker pins sit between lanes 1 and 2, so the crossbar must route the
lanes in the same order. Offsets are the pin centres from the block's
south-west corner.

.. table:: South pins, west to east

   ====================  =======
   pin                   x (um)
   ====================  =======
   ``pix_in_data[0]``    340.32
   ``pix_in_data[1]``    358.08
   ``pix_in_data[2]``    375.84
   ``pix_in_data[3]``    393.60
   ``pix_in_data[4]``    411.36
   ``pix_in_data[5]``    429.12
   ``pix_in_data[6]``    446.88
   ``pix_in_data[7]``    464.64
   ``pix_in_data[8]``    482.40
   ``pix_in_data[9]``    500.16
   ``pix_in_data[10]``   517.92
   ``pix_in_data[11]``   535.68
   ``pix_in_data[12]``   553.44
   ``pix_in_data[13]``   571.20
   ``pix_in_data[14]``   588.96
   ``pix_in_data[15]``   606.72
   ``pix_out_data[0]``   624.48
   ``pix_out_data[1]``   642.24
   ``pix_out_data[2]``   660.00
   ``pix_out_data[3]``   677.76
   ``pix_out_data[4]``   695.52
   ``pix_out_data[5]``   713.28
   ``pix_out_data[6]``   731.04
   ``pix_out_data[7]``   748.80
   ``pix_out_data[8]``   766.56
   ``pix_out_data[9]``   784.32
   ``pix_out_data[10]``  802.08
   ``pix_out_data[11]``  819.84
   ``pix_out_data[12]``  837.60
   ``pix_out_data[13]``  855.36
   ``pix_out_data[14]``  873.12
   ``pix_out_data[15]``  890.88
   ``pix_in_data[16]``   908.64
   ``pix_in_data[17]``   926.40
   ``pix_in_data[18]``   944.16
   ``pix_in_data[19]``   961.92
   ``pix_in_data[20]``   979.68
   ``pix_in_data[21]``   997.44
   ``pix_in_data[22]``   1015.20
   ``pix_in_data[23]``   1032.96
   ``pix_in_data[24]``   1050.72
   ``pix_in_data[25]``   1068.48
   ``pix_in_data[26]``   1086.24
   ``pix_in_data[27]``   1104.00
   ``pix_in_data[28]``   1121.76
   ``pix_in_data[29]``   1139.52
   ``pix_in_data[30]``   1157.28
   ``pix_in_data[31]``   1175.04
   ``pix_out_data[16]``  1192.80
   ``pix_out_data[17]``  1210.56
   ``pix_out_data[18]``  1228.32
   ``pix_out_data[19]``  1246.08
   ``pix_out_data[20]``  1263.84
   ``pix_out_data[21]``  1281.60
   ``pix_out_data[22]``  1299.36
   ``pix_out_data[23]``  1317.12
   ``pix_out_data[24]``  1334.88
   ``pix_out_data[25]``  1352.64
   ``pix_out_data[26]``  1370.40
   ``pix_out_data[27]``  1388.16
   ``pix_out_data[28]``  1405.92
   ``pix_out_data[29]``  1423.68
   ``pix_out_data[30]``  1441.44
   ``pix_out_data[31]``  1459.20
   ``pix_in_valid``      1476.96
   ``pix_in_eol``        1494.72
   ``pix_in_eos``        1512.48
   ``pix_in_ready``      1530.24
   ``pix_out_valid``     1548.00
   ``pix_out_eol``       1565.76
   ``pix_out_eos``       1583.52
   ``pix_out_ready``     1601.28
   ``pix_in_data[32]``   1619.04
   ``pix_in_data[33]``   1636.80
   ``pix_in_data[34]``   1654.56
   ``pix_in_data[35]``   1672.32
   ``pix_in_data[36]``   1690.08
   ``pix_in_data[37]``   1707.84
   ``pix_in_data[38]``   1725.60
   ``pix_in_data[39]``   1743.36
   ``pix_in_data[40]``   1761.12
   ``pix_in_data[41]``   1778.88
   ``pix_in_data[42]``   1796.64
   ``pix_in_data[43]``   1814.40
   ``pix_in_data[44]``   1832.16
   ``pix_in_data[45]``   1849.92
   ``pix_in_data[46]``   1867.68
   ``pix_in_data[47]``   1885.44
   ``pix_out_data[32]``  1903.20
   ``pix_out_data[33]``  1920.96
   ``pix_out_data[34]``  1938.72
   ``pix_out_data[35]``  1956.48
   ``pix_out_data[36]``  1974.24
   ``pix_out_data[37]``  1992.00
   ``pix_out_data[38]``  2009.76
   ``pix_out_data[39]``  2027.52
   ``pix_out_data[40]``  2045.28
   ``pix_out_data[41]``  2063.04
   ``pix_out_data[42]``  2080.80
   ``pix_out_data[43]``  2098.56
   ``pix_out_data[44]``  2116.32
   ``pix_out_data[45]``  2134.08
   ``pix_out_data[46]``  2151.84
   ``pix_out_data[47]``  2169.60
   ``pix_in_data[48]``   2187.36
   ``pix_in_data[49]``   2205.12
   ``pix_in_data[50]``   2222.88
   ``pix_in_data[51]``   2240.64
   ``pix_in_data[52]``   2258.40
   ``pix_in_data[53]``   2276.16
   ``pix_in_data[54]``   2293.92
   ``pix_in_data[55]``   2311.68
   ``pix_in_data[56]``   2329.44
   ``pix_in_data[57]``   2347.20
   ``pix_in_data[58]``   2364.96
   ``pix_in_data[59]``   2382.72
   ``pix_in_data[60]``   2400.48
   ``pix_in_data[61]``   2418.24
   ``pix_in_data[62]``   2436.00
   ``pix_in_data[63]``   2453.76
   ``pix_out_data[48]``  2471.52
   ``pix_out_data[49]``  2489.28
   ``pix_out_data[50]``  2507.04
   ``pix_out_data[51]``  2524.80
   ``pix_out_data[52]``  2542.56
   ``pix_out_data[53]``  2560.32
   ``pix_out_data[54]``  2578.08
   ``pix_out_data[55]``  2595.84
   ``pix_out_data[56]``  2613.60
   ``pix_out_data[57]``  2631.36
   ``pix_out_data[58]``  2649.12
   ``pix_out_data[59]``  2666.88
   ``pix_out_data[60]``  2684.64
   ``pix_out_data[61]``  2702.40
   ``pix_out_data[62]``  2720.16
   ``pix_out_data[63]``  2737.92
   ====================  =======

The west pins are Metal3 pins of the same size at a pitch of 8.4 um, in
groups with 25.2 um between them. The measurement streams are in the south, the scan ports and
clocks near the middle and the AHB-Lite slave in the north.

.. table:: West pins, south to north

   =============================  =======  ===========  ==========
   pins                           y (um)   last y (um)  pitch (um)
   =============================  =======  ===========  ==========
   ``ifm_data[0]`` to ``[31]``    65.10    325.50       8.40
   ``ifm_valid``                  333.90
   ``ifm_ready``                  342.30
   ``cor_data[0]`` to ``[31]``    367.50   627.90       8.40
   ``cor_valid``                  636.30
   ``cor_ready``                  644.70
   ``scan_en``                    669.90
   ``test_mode``                  678.30
   ``scan_in[0]`` to ``[7]``      686.70   745.50       8.40
   ``scan_out[0]`` to ``[7]``     753.90   812.70       8.40
   ``core_clk``                   837.90
   ``core_rst_n``                 846.30
   ``fabric_clk``                 854.70
   ``fabric_rst_n``               863.10
   ``ahb_hsel``                   888.30
   ``ahb_haddr[0]`` to ``[12]``   896.70   997.50       8.40
   ``ahb_htrans[0]`` to ``[1]``   1005.90  1014.30      8.40
   ``ahb_hwrite``                 1022.70
   ``ahb_hsize[0]`` to ``[2]``    1031.10  1047.90      8.40
   ``ahb_hburst[0]`` to ``[2]``   1056.30  1073.10      8.40
   ``ahb_hprot[0]`` to ``[3]``    1081.50  1106.70      8.40
   ``ahb_hready``                 1115.10
   ``ahb_hwdata[0]`` to ``[31]``  1123.50  1383.90      8.40
   ``ahb_hrdata[0]`` to ``[31]``  1392.30  1652.70      8.40
   ``ahb_hreadyout``              1661.10
   ``ahb_hresp``                  1669.50
   =============================  =======  ===========  ==========

Both tables are generated from the abstract with
``python3 scripts/pin_table.py build/pnr/views/wainscot_trs.lef``, and
``make views`` fails if they no longer match it.

Clocks and port budgets
-----------------------

The block comes in two speed grades on one layout: ``core_clk`` at 133 MHz
(7.5 ns) or at 125 MHz (8.0 ns). Every other clock, budget, uncertainty and
load below is the same in both. The layout is built at 7.5 ns and is signed
off at each grade by its own sign-off configuration
(``signoff/wainscot_trs_133.toml`` and ``signoff/wainscot_trs.toml``). A
chip picks its grade by its constraints: the functional SDC view
``wainscot_trs_func.sdc`` times ``core_clk`` at 7.5 ns and
``wainscot_trs_func_125.sdc`` at 8.0 ns, and ``constraints/func.sdc`` reads
the period from ``CORE_PERIOD_NS`` and stops without it. The timing views
(Liberty) do not depend on the grade. The port budgets are in nanoseconds
and do not scale with the period, so at 133 MHz each port path has 0.5 ns
less inside the block.

``core_clk`` and ``fabric_clk`` (50 MHz, 20.0 ns) are asynchronous to each
other. Only the AHB-Lite slave and ``fabric_rst_n`` are
in the fabric domain. The configuration and the register read-back cross
between the domains inside the block by request and acknowledge handshakes
with two-stage synchronizers while the data stay stable, so the chip needs no
relation between the two clocks. ``fabric_clk`` may stop between AHB
transfers, and the pixel path and the estimator run on. In the scan shift
mode both clock ports must carry the same 25 MHz scan clock.

Every port is registered inside the block. The budgets count from the mean
clock arrival at the block's registers, at the slow corner with 5% derates
each way:

.. table:: Port budgets

   ==================================  ============  =============  ==============
   ports                               clock         input delay    output delay
   ==================================  ============  =============  ==============
   ``pix_in_*``, ``pix_out_ready``     core_clk      3.2 ns
   ``pix_out_*``, ``pix_in_ready``     core_clk                     3.6 ns
   ``ifm_*``, ``cor_*``                core_clk      4.4 ns         4.4 ns
   ``ahb_*``                           fabric_clk    9.0 ns         9.0 ns
   ``scan_*``, ``test_mode``,          core_clk      0.4 period     0.4 period
   ``core_rst_n``
   ``fabric_rst_n``                    fabric_clk    8.0 ns
   every port, shift mode              both, 40 ns   16.0 ns        16.0 ns
   ==================================  ============  =============  ==============

The block was signed off with every input driven by ``sg13g2_buf_4``, outputs
loaded with 10 fF (pixel ports) or 20 fF, clock uncertainty of 0.24 ns
(``core_clk``), 0.6 ns (``fabric_clk`` and the shift mode) for setup and
0.05 ns for hold. Every minimum delay is zero, so each hold check at a port
counts from the mean arrival itself.

Resets and start-up
-------------------

``core_rst_n`` may be asserted at any time and is released through the
block's own synchronizer. The core's registers first load at the third rising
edge of ``core_clk`` after the release. ``fabric_rst_n`` is used directly, so
the chip must release it synchronously to ``fabric_clk`` within the budget
above. Both resets are active low.

After power-up you start the block as follows:

1. Release ``fabric_rst_n`` and ``core_rst_n``. The fabric domain sends its
   reset configuration to the core once it sees the core out of reset.
2. Wait until ``XFER`` bit 1 reads 1, which shows that the fabric domain has
   seen the core out of reset. This takes five core cycles and up to three
   fabric cycles. Core reads and ``START`` are answered with
   ERROR before that.
3. Write the noise terms, initial values and ``CTRL``. Each write starts a
   configuration transfer, and ``XFER`` bit 0 stays high until it is
   acknowledged.
4. Write ``CTRL`` with ``START`` set. The core runs once that transfer has
   arrived, and the configuration applies from the next swath start.

A core reset alone stops the core and clears the pixel path, the estimator
and the line count, while the fabric registers keep their values. The core
then asks the fabric domain for the configuration, and it runs again only when
a transfer carrying ``START`` arrives, so you repeat steps 2 and 4. The
senders of the pixel stream and of both measurement streams must restart at a
swath's first line and its message. A ``START`` whose transfer is still in
flight when ``core_rst_n`` is asserted can start the core as soon as the reset
ends, so the senders drop their unfinished swath before the core reset ends. A
fabric reset alone returns the registers to their reset values, which take
effect at the next swath start, and leaves the pixel path running.

Supply
------

VDD and VSS are vertical TopMetal1 straps 4.8 um wide over the core height,
35 pin shapes a net in the abstract. A VDD strap stands every 78.72 um from
die x = 32.8 um, and a VSS strap 39.36 um east of each. The chip's TopMetal2
grid joins them where it crosses them, and nothing of the block's is routed
above TopMetal1.

The static drop of the block was signed off with each net fed at the
crossings of a TopMetal2 grid with a strap of each net every 200 um, VDD from
die y = 120 um and VSS half a pitch above, which gives 280 feed points a net.
The points are listed in ``signoff/feed_points.toml``, and
``scripts/feed_points.py`` derives them from the routed DEF. On run 41 the
drop inside the block is 0.22% on VDD and 0.24% on VSS (2.68 and 2.85 mV) at
89.39 mW in the 133 MHz grade, and 0.21% and 0.22% at 83.81 mW in the
125 MHz grade (the release runs of release 1.5). Of the 3% allowed on each
rail, the chip's grid and bumps therefore have 2.76% left.
A TopMetal2 grid sparser than 200 um over the block raises the block's share,
and you must then measure it again with your own feed points.

The block has no metal fill, so fill and the density rules are left to the
chip.

Scan
----

Full scan runs in eight chains from ``scan_in[k]`` to ``scan_out[k]``, with
``scan_en`` and ``test_mode`` both high. Chains 0 to 2 hold 1,431 flip-flops
and chains 3 to 7 hold 1,430. Chain 7 starts in the core domain and passes
to the fabric domain after its 824th flip-flop, through the lockup latch
``scan_lockup_7`` (``sg13g2_dllrq_1``). ``scan_out[7]`` is therefore driven
from ``fabric_clk``, while every other scan port belongs to ``core_clk``. The
chain order is written to ``build/pnr/scan_chains.txt``, and
``make scan-shift`` shifts a pattern through every chain of the routed
netlist. In the functional mode ``scan_en`` and ``test_mode`` must be held
low.

Hand-off views
--------------

You build every view with ``make views`` and find them in
``build/pnr/views/``. The target depends on the routed database, so it runs
the layout flow first if the design is out of date. Every view is written
from ``build/pnr/final.odb``.

.. table:: Hand-off views

   ================================  =============================================================
   file                              contents and how it is built
   ================================  =============================================================
   ``wainscot_trs.gds``              the merged layout, copied from the flow's GDS
   ``wainscot_trs.lef``              abstract with the signal pins, VDD and VSS on TopMetal1 and
                                     obstructions on Metal1 to TopMetal1, written by the router
   ``wainscot_trs_slow.lib``         timing view of the functional mode at the slow corner
                                     (1.08 V, 125 C)
   ``wainscot_trs_fast.lib``         the same at the fast corner (1.32 V, -40 C)
   ``wainscot_trs_shift_slow.lib``   timing view of the scan shift mode at the slow corner
   ``wainscot_trs_shift_fast.lib``   the same at the fast corner
   ``wainscot_trs.v``                routed netlist, fill and decap cells left out
   ``wainscot_trs_pg.v``             the same with VDD and VSS ports
   ``wainscot_trs.spef``             extracted wires of the routed design, with couplings
   ``wainscot_trs_func.sdc``         the functional constraints of the 133 MHz grade (7.5 ns) as
                                     signed off, clocks propagated
   ``wainscot_trs_func_125.sdc``     the same for the 125 MHz grade (8.0 ns)
   ``wainscot_trs_shift.sdc``        the scan shift constraints as signed off
   ================================  =============================================================

The extraction rules of the kit hold one nominal model, so the one SPEF
serves both corners. Each timing view is written in a session that loads the
kit's cells and banks of its corner alone, reads the SPEF view and the
mode's constraints without ``set_driving_cell``, and writes the block as one
cell. With both corners loaded the fast view took slow figures in places,
and with the driving cell every arc counted its delay. The views have arcs
with tables over the input and clock slews, the insertion delay of each
clock pin, and no arcs for ``scan_en`` and ``test_mode`` in the functional
mode or for the unread inputs ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``.

Timing the block from the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views give the block's own port timing when you time them as the block
was signed off. You must:

* derate the block's cell by 5% each way (``set_timing_derate -early 0.95``
  and ``-late 1.05``, on cell and net delays), because the setup and hold
  checks of the views hold the derates but their clock tree and
  clock-to-output delays do not;
* drive the inputs with the real drivers and slews, since the views were
  written with ideal input slews and hold at an input is then only right
  with the driver in front of it;
* count each port budget from the block's clock pin plus the arrival at its
  reference register, given below, and apply the exceptions of the next
  table.

.. table:: Reference arrivals behind the clock pins (flat timing, run 41)

   ==============  ===========================  ===========================
   clock           slow corner, late / early    fast corner, late / early
   ==============  ===========================  ===========================
   ``core_clk``    2.884 / 2.550 ns             1.227 / 1.077 ns
   ``fabric_clk``  2.933 / 2.592 ns             1.244 / 1.090 ns
   ==============  ===========================  ===========================

A maximum input delay is the budget plus the late arrival and a minimum one
the early arrival, and a maximum output delay is the budget less the late
arrival and a minimum one the early arrival negated. The arrivals are written
again by every ``make views`` to ``build/pnr/views/check/flat_*.txt``, in the
lines that begin with ``reference``.

The views leave out every exception given with ``-to`` or ``-through``, and
the bound on the raw core reset too. Exceptions between registers inside
the block need nothing from the chip. Those that reach a port are these:

.. table:: Exceptions that reach a port

   ===================================  =====================================  ==========================================
   exception in the block               what the views give                    what the chip must apply
   ===================================  =====================================  ==========================================
   ``core_rst_n`` bounded to the core   a recovery check to ``core_clk``,      ``set_max_delay`` of the core period less
   period, ignoring clock latency, no   no hold arc                            the late reference arrival,
   hold                                                                        ``-ignore_clock_latency -from core_rst_n``,
                                                                               and ``set_false_path -hold`` from it
   ``fabric_clk`` to ``scan_out[*]``    ``scan_out[7]`` from ``fabric_clk``    ``set_max_delay`` of the core period,
   bounded to the core period, no hold  against a ``core_clk`` budget          ``-ignore_clock_latency -from [get_clocks
                                                                               fabric_clk] -to scan_out[*]``, and
                                                                               ``set_false_path -hold`` with the same ends
   ``scan_in[*]`` to ``fabric_clk``     no path (no chain starts in the        ``set_max_delay 20.0 -ignore_clock_latency``
   bounded to 20.0 ns, no hold          fabric domain)                         and ``set_false_path -hold`` with the same
                                                                               ends, should a chain start there
   ``scan_en``, ``test_mode`` by case   no arcs in the functional views        the same case analysis, 0 in the
   analysis                                                                    functional mode and 1 in shift
   ===================================  =====================================  ==========================================

The shift mode has no exception.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views`` ends with two checks, and fails if either does. ``view-check``
compares the pins of the abstract, the netlist and every timing view with
the netlist's 320 ports, times the netlist view on the SPEF view, and
compares the pin tables above with the abstract. ``view-check-timing`` times
every port from the views at both corners in both modes and compares it with
the block's flat timing of the same layout:

* OpenROAD times the block flat from the netlist and SPEF views with the
  mode's constraints as signed off, and writes the worst setup and hold slack
  of every port with the reference arrivals.
* A test top (``build/pnr/views/check/top.v``) holds the block as a black box
  from the abstract and the timing view, and OpenROAD times it with the
  budgets, drivers, loads, derates and exceptions of this page.
* ``scripts/check_view_timing.py`` prints a verdict for each port, mode and
  corner. A port fails when its view slack is negative, when it is timed on
  one side alone, or when the view reads it more than 0.025 ns looser or
  more than 0.050 ns tighter than the flat timing.

Some port buffers of the AHB address and write data bits sit far from the
west edge, and their port wires carry several times the 0.02 to 0.03 pF of
most ports. The views hold each port's whole wire as pin capacitance and
its delay as part of every arc, timed from an ideal ramp at the pin, whereas
the flat timing puts the driving cell on the wire itself. The port buffer
therefore sees the data about 0.02 ns later through the views, so setup reads
tighter and hold looser. A Liberty view cannot hold the wire's resistance, so
this is a limit of the black box and not a fault of the views.

A looser view is the hazard, because it hides a miss at the top. The looser
limit of 0.025 ns is half the hold uncertainty of 0.05 ns, and a chip that
keeps 0.025 ns of hold in hand at the AHB address and write data inputs
covers it. The tighter side allows the views to take the worst register
behind a port at each slew, which is safe. ``pix_in_valid`` reads hold
tighter because the views' timer takes a shorter minimum delay for the
``sg13g2_a22oi_1`` stage on its shortest path than OpenROAD does with the same
slew and load, so its limit is 0.050 ns. ``core_rst_n`` and ``scan_out[*]``
are bounded without the clock tree, so the views may read them tighter by any
amount, but never looser.

On run 41 the check fails on two of the 318 ports other than the clocks.
``pix_in_valid`` reads hold 0.055 ns tighter at the slow corner (0.029 ns at
the fast one), and ``scan_in[7]`` reads setup 0.063 ns tighter and hold
0.056 ns looser at the slow corner (0.043 and 0.030 ns at the fast one), in
both modes. Every other port lies within the limits, the loosest being
``ahb_haddr[3]`` and ``ahb_haddr[5]`` in hold, 0.019 ns at the slow corner.
At ``scan_in[7]`` you must keep 0.06 ns of hold in hand beyond the views, and
at ``pix_in_valid`` you may time hold from the views as they are, since they
read it tighter. The failure stays open in the project's list of open items.

The annotation check accepts as unannotated drivers only outputs that
drive nothing, which on run 41 are the 1,120 open spare outputs. ``make view-annotation-negative`` times the
netlist view on a copy of the SPEF view that leaves out the net
``u_estimator.u_divider.quotient_q[13]``, and requires the annotation check
to fail on it after the whole view has passed. On run 41 the check lists
1,121 unannotated drivers, the 1,120 open spare outputs and
``u_estimator.u_divider.quotient_q\[13\]$_DFF_P_/Q``, and stops with "the
SPEF view leaves drivers unannotated".

``make view-check-timing-negative`` relabels the fast functional view as the
slow one and requires the check to fail on it. On run 41 it fails on 308
of 318 ports, which it reads up to 0.89 ns looser in setup and 1.43 ns
looser in hold at the slow corner. It also requires the check to fail on a file of port
slacks with a line that it cannot read (``tests/cases/views/``).

Engineering change orders
-------------------------

The flow has ECO stages for a change on the present layout. ``make eco
ECO_CASE=DIR`` applies the patches in ``DIR`` to a copy in
``build/eco/NAME/src/`` and synthesizes the copy with the base's settings.

* Without ``DIR/spares.txt`` the ECO is functional: it carries the fan-in
  cones of the changed registers (listed in ``DIR/registers.txt``) into the
  routed database with ``scripts/eco_cones.py``, places the new cells with
  every start cell locked and routes them (``flow/eco_place.tcl``,
  ``flow/eco_route.tcl``).
* With ``DIR/spares.txt`` the ECO is metal-only: ``flow/eco_spares.tcl``
  takes, for each gate that the file names, the nearest free spare of its
  cell to the cells that its nets join, lifts its inputs off the tie nets
  and connects them; ``flow/eco_metal_route.tcl`` routes the nets whose
  pins changed at or below Metal3 while every other net is held as fixed
  metal, and puts the held wires back unchanged. ``make eco-plan-report``
  writes the plan from the fan-in cone of the changed register in the
  resynthesized, start and ECO netlists, and ``make eco-mask-layers``
  compares the two GDS files layer by layer.

CI runs the functional stages with the trial case ``tests/cases/eco_trial``,
a change of known size to the logic of ``FLAG_LINE``. The ECOs of earlier
releases are listed in *WAINSCOT-TRS release history*.

Spare cells
~~~~~~~~~~~

The layout carries 80 groups of spare cells for a
metal-only ECO, each of twelve gates and two flip-flops with four tie cells
(the mix and the spacing are derived in *WAINSCOT-TRS floorplan*, Spare
cells). Their names tell the group and the function, as in
``spare_07_nand2_1_0`` (group 7, the first of its NAND2 gates), and the tie
nets are ``spare_07_low_0`` to ``spare_07_low_3``. Every input sits on a tie
net and every output is open. A metal-only ECO disconnects the inputs that
it needs from their tie net, connects them and the output to its nets, and
routes those nets again. The spare flip-flops have no scan input and belong
to no chain, and their clock and reset are tied low until an ECO connects
them to a gated clock and to the core reset. The placement stage writes
every spare cell with its master and place to ``build/pnr/spare_cells.txt``.
The table below is made from that listing (``make check-spare-table``
compares it with the placed layout).

.. include:: spare_cells.rst
