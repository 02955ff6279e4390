WAINSCOT-TRS specification
==========================

WAINSCOT-TRS takes one 1024-pixel sensor tap of a TDI inspection tool, estimates
the stage trajectory with a four-state Kalman filter, and resamples every line
onto the ideal grid, first across the line and then across lines. It sits
between flat-field correction and defect detection and reaches both through the
image crossbar south of it. It is hardened flat on IHP SG13G2 as the level
``wainscot_trs`` in two speed grades on one layout, 133 MHz and 125 MHz,
with eight line-buffer banks and two trajectory-store banks.

This document is the specification from which the RTL, the reference model and
the testbench are written. What is seen at the ports and registers is given in
*WAINSCOT-TRS interface*. The review findings and the tests that cover them are in
*Design review*.

Data flow
---------

Pixels enter at the south edge four at a time. The cross-scan resampler shifts
each line by its estimated cross-scan offset and writes it into the line
buffer. The in-scan resampler reads four lines around the estimated in-scan
position of each group, interpolates across them and sends the result out at
the south edge. The estimator runs beside this path. It takes the
interferometer and correlation streams, runs one filter update per line and
writes one record per line into the trajectory store, from which both
resamplers read.

.. table:: Units

   =========================  ==========================================================
   module                     function
   =========================  ==========================================================
   ``wtrs_pix_in``            input registers, skid buffer, line and swath counting,
                              line-start flow control
   ``wtrs_xs_resampler``      4-tap kernel across the line, edge clamp, shift clamp,
                              writes to the line buffer
   ``wtrs_line_buffer``       eight 512x64 banks, read addressing, capture registers,
                              row crossbar, window check
   ``wtrs_is_resampler``      phase per group from in-scan offset and yaw, 4-tap kernel
                              across four lines, rounding and clamp
   ``wtrs_pix_out``           skid buffer and output registers
   ``wtrs_estimator``         measurement framing and FIFOs, filter control, records;
                              contains ``wtrs_kf_sequencer``, ``wtrs_kf_mac``,
                              ``wtrs_kf_divider`` and ``wtrs_kf_regfile``
   ``wtrs_traj_store``        two 256x64 banks as one 128-bit record per line,
                              arbitration of four requesters
   ``wtrs_ahb_regs``          AHB-Lite registers in the fabric domain, configuration
                              transfer and read-back across the clock domains
   =========================  ==========================================================

The kit's cells and macros appear only inside ``wtrs_sram_512x64``,
``wtrs_sram_256x64``, ``wtrs_clock_gate``, ``wtrs_sync`` and
``wtrs_reset_sync``.

Number formats
--------------

Pixels are 16-bit unsigned. State, covariance, noise terms and measurements are
32-bit two's complement Q16.16, so the value of a word ``v`` is ``v / 65536``.
The in-scan offset is in lines, the in-scan velocity in lines per line, the
cross-scan offset in pixels, and the yaw is the in-scan displacement, in lines,
across 1024 pixels.

Two rounding rules are used throughout:

* ``sat32(v)`` limits an integer to the range -2^31 to 2^31-1.
* ``rnd(p)`` takes a 64-bit product of two Q16.16 words to Q16.16 by rounding
  half-up and saturating: ``rnd(p) = sat32(floor((p + 2^15) / 2^16))``.

Note that half-up rounds towards plus infinity, so ``rnd`` of a product of
exactly half an LSB is 1 and ``rnd`` of minus half an LSB is 0.

Measurement streams
-------------------

Every measurement word carries its index within its message in bits 31:30 and
a 30-bit two's complement payload in bits 29:0. The payload is sign-extended to
a Q16.16 word (so it is Q14.16), except for the reference line, whose bits 23:0
are taken as a line number.

.. table:: Measurement messages

   ======  ==========================  ==================================
   index   interferometer word         correlation word
   ======  ==========================  ==================================
   0       in-scan offset (lines)      reference line number (bits 23:0)
   1       cross-scan offset (pixels)  in-scan shift (lines)
   2       yaw (lines)                 cross-scan shift (pixels)
   ======  ==========================  ==================================

Each stream has its own framing. The receiver keeps the index it expects next,
which is 0 after a core reset. A word whose index is the expected one is taken
into the message, and the message is complete when word 2 is taken. A word with
index 0 that was not expected drops the partial message and starts a new one. A
word with any other unexpected index, 3 included, drops the partial message and
is itself dropped, and the receiver then expects index 0. Dropped words are
still accepted at the port.

The n-th complete interferometer message after a core reset (counting from 0)
belongs to line n. Each correlation message gets a tag when it completes: the
number of interferometer messages completed in earlier cycles. A correlation
message with tag k is applied in the update of line k if no earlier correlation
message was applied there, otherwise in the first later line that has none. So
a line applies at most one correlation message, and a second one that arrives
in the same line waits for the next line.

The interferometer FIFO holds four complete messages and the correlation FIFO
four. A stream's ready falls one cycle after its FIFO fills, so it takes one
word beyond four complete messages, framed as usual, and then stays low until a
message is used. Ready is also low while the core is not running (see
`Resets`_).

Lines, swaths and line numbers
------------------------------

A pixel group is four 16-bit pixels, pixel ``i`` in bits ``16i+15:16i``. ``eol``
marks the last group of a line and ``eos`` the last group of a swath. A group
with ``eos`` ends its line too, whatever its ``eol``. The 256th group of a line
ends it whether or not it is marked. Every line of a swath must have the same
length, from 1 to 256 groups; a half-width line has 128.

Lines are numbered by a 24-bit count that starts at 0 after a core reset and
keeps running across swaths. It chooses the line-buffer bank and address, the
flow-control rules and the record. Comparisons of line numbers are made modulo
2^24. The first line after a core reset, and every line that follows a group
with ``eos``, starts a swath.

Configuration for a swath
-------------------------

The core holds the configuration last received from the fabric domain
(*WAINSCOT-TRS interface* gives the registers and the transfer). A swath takes the
configuration that the core holds when the swath's first group is accepted at
the port. The group may wait in the input buffer before it is handed on, so
while a swath's first group waits there, the core holds back the acceptance
of a new transfer, and the copy taken at the hand-over is still that
configuration.

In turn, while the core holds a captured transfer that waits for acceptance,
the port takes no group that would start a new swath, and ``pix_in_ready``
stays low at the swath boundary. Only a swath start offered in the cycle of
the capture can still be taken. The swath starts already taken are handed on
as usual, and the transfer is accepted once they have started. A transfer is
therefore accepted within the time that the swaths already waiting take to
start, also when short swaths follow back to back.

The cross-scan resampler uses the copy's initial cross-scan offset at once. The
estimator switches to the copy when it starts the swath's first update. A
further swath start is held back while a copy is still waiting for the
estimator. A register write or a fabric reset in mid-swath therefore takes
effect exactly at the next swath that starts after the transfer has completed.

Estimator
---------

The state is ``x = (x0, x1, x2, x3)``: in-scan offset, in-scan velocity,
cross-scan offset and yaw. The covariance is symmetric and held as its ten
upper words ``Pik`` with ``i <= k``. ``Pki`` means ``Pik``.

Each line runs one update. The first line of a swath starts from the initial
state of the swath's configuration (``x = X_INIT``, ``Pii = P_INIT_i``, off-
diagonal words 0) and has no time update. Every other line starts with the time
update. Then follow the three interferometer updates of the line's message, and
the two correlation updates if a correlation message is applied. At the end the
line's record is written.

An update starts only after the line's first group has been accepted and the
line's interferometer message is complete, and after the previous line's record
has been written.

Time update
~~~~~~~~~~~

The constant-velocity model with ``Q = diag(Q0, Q1, Q2, Q3)`` gives, with every
sum saturated by ``sat32``::

   x0'  = x0 + x1
   P01' = P01 + P11
   P00' = ((P00 + P01) + P01') + Q0
   P11' = P11 + Q1
   P02' = P02 + P12
   P03' = P03 + P13
   P22' = P22 + Q2
   P33' = P33 + Q3

The other words are unchanged. The parentheses give the order of the saturating
additions.

Scalar update
~~~~~~~~~~~~~

Every measurement observes one state ``j`` directly, with noise term ``R``.
Every word on the right-hand side is the value before this scalar update::

   S   = sat32(Pjj + R)
   inv = recip(S)
   y   = sat32(z - xj)
   Ki  = rnd(Pij * inv)                      for i = 0..3
   xi' = sat32(xi + rnd(Ki * y))             for i = 0..3
   Pik' = sat32(Pik - rnd(Ki * Pjk))         for 0 <= i <= k <= 3

``recip`` is the 24-bit truncated divide. For ``S > 0`` it gives
``min(floor(2^32 / S), 2^24 - 1)``, which is ``1/S`` in Q16.16. For ``S <= 0``
it gives ``2^24 - 1`` and raises the divide flag.

.. table:: Scalar updates

   ===========================  =====  ============  =====================
   measurement                  j      noise term    z
   ===========================  =====  ============  =====================
   interferometer word 0        0      R_IFM_IN      payload
   interferometer word 1        2      R_IFM_CROSS   payload
   interferometer word 2        3      R_IFM_YAW     payload
   correlation, in-scan         0      R_COR_IN      sat32(rec.x0 + word 1)
   correlation, cross-scan      2      R_COR_CROSS   sat32(rec.x2 + word 2)
   ===========================  =====  ============  =====================

The updates run in the order of the table.

Correlation messages
~~~~~~~~~~~~~~~~~~~~

A correlation message with reference line ``r`` is used in the update of line
``n`` only if all of these hold: the swath copy has ``COR_EN`` set, ``r`` lies in
the same swath as ``n`` and before it (from the swath's first line ``F`` to
``n - 1``), and the record stored at entry ``r mod 256`` carries line number
``r``. ``rec`` is then that record. Otherwise the message is consumed without
an update, and the line's record and the status flag show the discard (when
``COR_EN`` is clear, the message is consumed silently).

Datapath
~~~~~~~~

Every step above is one operation of a single multiply-accumulate pipeline,
``sat32(C + rnd(A * B))`` or ``sat32(C - rnd(A * B))``. A sum of two words is
taken as a product with ``ONE = 0x00010000``, which ``rnd`` returns exactly. The
divider runs beside it. The sequencer issues at most one operation a cycle from
a small window of the program and wakes a dependent operation so that it takes
its operand from the bypass no more than six cycles after its producer issued
(the wake-up and select scheme of the reference documents on instruction
scheduling). Results do not depend on the issue order: the program's result is
that of the formulas above.

The per-line budget is 24 cycles for the time update and 52 for each scalar
update, so a line with a correlation message takes at most 284 of its 320
cycles.

Records
-------

The trajectory store holds one 128-bit record per line at entry ``n mod 256``,
for the last 256 lines. Bank 0 holds bits 63:0 and bank 1 bits 127:64. A store
bank is enabled only in a cycle that reads or writes it.

.. table:: Record

   ========  ==================================================
   bits      field
   ========  ==================================================
   31:0      ``x0``, in-scan offset after the line's update
   63:32     ``x2``, cross-scan offset
   95:64     ``x3``, yaw
   119:96    line number
   120       first line of a swath
   121       correlation message applied
   122       correlation message discarded
   123       divide flag raised in this line's update
   127:124   0
   ========  ==================================================

Catmull-Rom weights
-------------------

Both resamplers use the same table of 32 phases. For phase ``k`` (``t = k/32``)
the outer weights are the Catmull-Rom kernel scaled by 1024 and rounded
half-up, which in integers is::

   w0 = floor((-k^3 +  64 k^2 - 1024 k + 32) / 64)
   w2 = floor((-3 k^3 + 128 k^2 + 1024 k + 32) / 64)
   w3 = floor((k^3 - 32 k^2 + 32) / 64)
   w1 = 1024 - w0 - w2 - w3

Every weight is a signed 12-bit value and every phase sums to exactly 1024.
Phase 0 is (0, 1024, 0, 0). Taps 0 to 3 sit at source positions ``i - 1`` to
``i + 2`` around the integer part ``i`` of the source position.

A pixel is resampled as ``clamp(floor((w0 a0 + w1 a1 + w2 a2 + w3 a3 + 512) /
1024), 0, 65535)``, which rounds half-up and clamps.

Cross-scan resampler
--------------------

Input line ``n`` is shifted by ``c``, the cross-scan offset of record ``n - 2``.
The first two lines of a swath take the swath copy's ``X_INIT_2`` instead. ``c``
is limited to plus or minus 32 pixels (``0xFFE00000`` to ``0x00200000``), and a
limited value raises the shift flag. Output pixel ``p`` of a line of ``L``
pixels interpolates at source position ``p + c``: with ``ci = floor(c)`` and
phase ``c[15:11]``, tap ``k`` takes input pixel ``clamp(p + ci - 1 + k, 0,
L - 1)``.

Input line ``n`` waits at its first group until record ``n - 2`` has been
written, except for the first two lines of a swath, which never wait. The
groups at the end of a line that need the whole line are written during the
line turnaround.

Line buffer
-----------

Input line ``n`` goes to bank ``n mod 8`` at address ``256 * ((n / 8) mod 2) +
group``, so the eight banks hold the last 16 lines. A bank is enabled only in a
cycle that reads or writes it.

In-scan resampler
-----------------

Output line ``m`` has the length of input line ``m`` and uses record ``m``. For
group ``g`` the in-scan position relative to line ``m`` is::

   d = sat32(x0 + floor((x3 * (g - 128) + 128) / 256))

in Q16.16 lines, with ``x0`` and ``x3`` from record ``m``. With ``i = floor(d)``
and phase ``d[15:11]``, tap ``k`` reads row ``m + i - 1 + k``. Each row offset
``i - 1 + k`` is first clamped to the window -3 to +3; a group where any
offset was changed raises the window flag for the line. The offset is then
clamped to the line's swath, from its first line ``F`` to its last line ``L``
(``F - m`` to ``L - m``). The pipeline never stalls for a window miss.

Output line ``m`` starts when record ``m`` has been written and line ``m + 3``
has been written completely into the line buffer, or, when ``m``'s swath ends
before ``m + 3``, its last line has. After a swath's last group the remaining
output lines, four or the swath's length if it is shorter, are emitted without
further input.

Flow control
------------

At four lanes the block moves one group a cycle, so a line of 256 groups takes
256 cycles, and the remaining 64 of the 320-cycle line period cover the
turnaround. With fewer lanes a group takes ``ceil(4/LANES)`` cycles: 1088
cycles a line at one lane and 576 at two or three.

Input line ``w`` starts only after output line ``w - 5`` has been emitted, so
output back-pressure stalls the input at a line boundary and a write never
lands in a bank that is being read. Inside a line the input accepts a group
every cycle as long as the output is not stalled.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a synchronizer
in the core domain. The synchronized reset is released at the second rising
edge of ``core_clk`` after the port's release, and the core's registers first
load at the third. The core shows itself out of reset to the fabric domain
at the fifth edge at the earliest, once it has seen both requests from the
fabric domain low for two edges. A release that is asserted again before that
fifth edge therefore leaves ``XFER`` bit 1 clear.

A core reset alone clears the pixel path, the estimator and the line count,
and stops the core: pixel and measurement inputs show ready low, the output
shows valid low, and the core asks the fabric domain for the configuration.
The core runs again only when a configuration transfer carrying ``START``
arrives, and the senders must restart at a swath's first line and its
message. A ``START`` whose transfer is still in flight when ``core_rst_n`` is
asserted can start the core as soon as the reset ends, so the senders drop
their unfinished swath before the core reset ends. The fabric registers keep
their values.

``fabric_rst_n`` is the AHB reset, released synchronously to ``fabric_clk`` by
the system. A fabric reset alone returns the registers to their reset values,
which are then sent to the core, and leaves the pixel path running. The new
values take effect at the next swath start.

The status flags and ``FLAG_LINE`` are held in the core, so a fabric reset
alone leaves them as they are (*WAINSCOT-TRS interface*, Registers, gives what
sets and clears them).

Clocks and timing budgets
-------------------------

``core_clk`` (7.5 ns in the 133 MHz grade, 8.0 ns in the 125 MHz grade)
clocks everything except the AHB registers,
which run on ``fabric_clk`` (50 MHz, 20.0 ns), asynchronous to it.
``fabric_clk`` may stop between AHB transfers, and the pixel path and the
estimator run on. In the shift mode both clock ports carry the 25 MHz scan
clock. Every budget below is at the slow corner (1.08 V, 125 C) with 5%
derates each way and the setup uncertainty subtracted. The table gives the
125 MHz grade. In the 133 MHz grade the port budgets in nanoseconds are the
same, so every core budget inside the block is 0.5 ns shorter.

.. table:: Timing budgets

   ==================================  ==========================================
   path                                budget
   ==================================  ==========================================
   core register to register           8.0 - 0.24 = 7.76 ns, less 5% on the path
   pixel input, pixel output           4.8 ns and 4.4 ns left of the period
   measurement streams                 3.6 ns left of the period, both ways
   AHB-Lite                            11 ns left of the 20 ns period
   bank read data to capture register  7.76 - 1.05 x 6.6 = 0.83 ns for the
                                       capture register's setup and the wire
   bank inputs, hold                   1.38 ns at the slow corner and 0.64 ns at
                                       the fast one, met by delay cells
   crossings                           at most one period of the capturing clock
   ==================================  ==========================================

The block is hardened flat, so its own timing is the flat timing. Sign-off
times the whole netlist with its extracted wires at once, and no part of a
budget is held back for a level above or below.

The banks give read data 6.4 to 6.6 ns after the clock, so their data go
straight into a capture register at the bank's pins with no other load, and
every bank input comes straight from a register. Registers at the pins take
every port's budget, so no port path passes through logic.

A dependent filter operation receives its operand on the bypass no more than
six cycles after its producer issued. With the scalar update's chain (S, the
divide, the gains, the state and covariance), one update fits its 52 cycles,
and the time update fits 24.

The half-width ratio follows from the power budgets. With idle power ``i``,
the estimator's share ``e`` (the same at both loads, since every power run
carries the same measurements) and the pixel path ``1 - i - e``, which halves
with the line width, half width comes to ``i + e + (1 - i - e) / 2``. The
design budgets of 8% and 12% give 0.60, under the limit of 0.65, while the
limit of 15% idle with the same estimator share would give 0.64, so the
design budget keeps a margin for the estimator.

Clock gating and power
----------------------

Every register group sits behind a ``wtrs_clock_gate`` enabled by its valid or
write strobe, so that at least 90% of flip-flops are gated. Multiplier and
divider operands and bank inputs hold their values unless an operation issues.
The gate's test enable is ``scan_en``. ``GATE_FORCE`` opens the gates of the
pixel path and of the filter's multiplier pipeline and never changes the
function: pixel-path registers that must hold a value keep their load enable
behind the gate, and the registers that hold the filter's state, its FIFOs and
the configuration stay gated by their write strobes.

.. table:: Power budgets

   ========================================  ========================================
   figure                                    limit
   ========================================  ========================================
   idle standard-cell power                  at most 15% of full load (design 8%)
   half-width swath, cells and total         at most 65% of full load
   estimator share at full load              at most 12% at both corners
   flip-flops behind clock gates             at least 90%
   full-load standard cells, 133 MHz         53.0 mW typical, 43.0 mW slow corner
   full-load standard cells, 125 MHz         49.7 mW typical, 40.3 mW slow corner
   ``power_mw`` of a whole sign-off run      90.8 mW at 133 MHz, 85.1 mW at 125 MHz
   ========================================  ========================================

The 133 MHz grade's targets in milliwatts are the 125 MHz grade's scaled by
8.0 / 7.5, since nearly all of the power is switching. They must be met with
setup and hold positive at every corner and no global-route overflow, so no
timing or routing margin is traded for power. The spare cells draw leakage
only and are counted in every figure.

RTL freeze and outline
----------------------

The RTL is frozen. A change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and is recorded in ``runs/``.

The outline is computed from the routed design of the first full pass, whose
cells take 1,485,976 um2 (89,485 cells, fill cells left out) beside
1,387,180 um2 of banks. The die keeps 1.6:1 with the long edge south
and the 20 um core inset, and is rounded up to whole micrometres.

.. table:: Outline at RTL freeze

   ========================================  ================================
   figure                                    value
   ========================================  ================================
   cells and banks at routing                2,873,156 um2
   core at 62% utilization                   2,873,156 / 0.62 = 4,634,123 um2
   die at 1.6:1, core 20 um inside           2775.0 x 1734.4 um
   die, rounded up                           2776 x 1735 um, 4,816,360 um2
   core                                      2736 x 1695 um, 4,637,520 um2
   ========================================  ================================

The floorplan is built to this outline with the banks against the east end of
the rows, so that the west column takes what the outline leaves. The layout
figures on it are given in *WAINSCOT-TRS floorplan*.
