WAINSCOT-TRS interface
======================

This page gives what you see at the ports and registers of ``wainscot_trs``:
every port, every register, every transfer and its outcome, and what happens
where two requests meet on one register or resource. The function behind it is
in *WAINSCOT-TRS specification*.

Ports
-----

.. table:: Ports

   ==================================  ====  ======  ======  ===============================
   port                                dir   edge    clock   meaning
   ==================================  ====  ======  ======  ===============================
   ``core_clk``                        in    west            core clock, 133 or 125 MHz
   ``fabric_clk``                      in    west            50 MHz AHB clock, asynchronous
   ``core_rst_n``                      in    west            core reset, active low
   ``fabric_rst_n``                    in    west    fabric  AHB reset, active low,
                                                             released synchronously
   ``pix_in_data[63:0]``               in    south   core    four pixels, lane i in 16i+15:16i
   ``pix_in_valid``                    in    south   core    group offered
   ``pix_in_eol``                      in    south   core    last group of a line
   ``pix_in_eos``                      in    south   core    last group of a swath
   ``pix_in_ready``                    out   south   core    group accepted when valid too
   ``pix_out_data[63:0]``              out   south   core    four resampled pixels
   ``pix_out_valid``                   out   south   core    group offered
   ``pix_out_eol``                     out   south   core    last group of a line
   ``pix_out_eos``                     out   south   core    last group of a swath
   ``pix_out_ready``                   in    south   core    sink takes the group
   ``ifm_data[31:0]``                  in    west    core    interferometer word
   ``ifm_valid``                       in    west    core    word offered
   ``ifm_ready``                       out   west    core    word accepted when valid too
   ``cor_data[31:0]``                  in    west    core    correlation word
   ``cor_valid``                       in    west    core    word offered
   ``cor_ready``                       out   west    core    word accepted when valid too
   ``ahb_h*``                          in    west    fabric  AHB-Lite slave inputs
   ``ahb_hrdata[31:0]``                out   west    fabric  read data
   ``ahb_hreadyout``                   out   west    fabric  transfer done
   ``ahb_hresp``                       out   west    fabric  1 for ERROR
   ``scan_en``                         in    west            scan shift enable
   ``test_mode``                       in    west            reset bypass for scan test
   ``scan_in[7:0]``                    in    west            scan chain inputs
   ``scan_out[7:0]``                   out   west            scan chain outputs
   ==================================  ====  ======  ======  ===============================

Every stream is valid/ready: a word or group moves in a cycle where both are
high. A sender must hold its data until then. ``scan_en`` and ``test_mode`` are
0 in the functional mode.

Pixel streams
-------------

The input accepts a group when ``pix_in_ready`` is high. Ready is low while the
core is in reset or not running, while the input buffer is full, and at a
swath boundary while the core holds a configuration transfer that waits for
acceptance. The buffer holds three groups, so at most the first three groups
of a line are taken before that line may start (see the flow-control rules of
the specification: the wait for output line ``w - 5``, for record ``n - 2``,
and for a pending swath copy). Output line ``w - 5`` counts as emitted once its
last group has been taken at the port.

The output offers every group of a line on consecutive cycles as long as
``pix_out_ready`` stays high and the line's inputs are ready, with ``eol`` on
its last group and ``eos`` on the last group of a swath's last line. When the
sink drops ready, the output holds its group, and the input is stalled at its
next line start once four lines are waiting. No group is ever lost or
repeated.

Measurement streams
-------------------

``ifm_ready`` and ``cor_ready`` are low while the core is in reset or not
running. Each falls one cycle after its stream's message FIFO fills, so the
stream takes one word beyond four complete messages, framed as usual, and then
stays low until a message is used. Words with a wrong index are accepted and
dropped as the specification's framing rule says.

Registers
---------

Every register is 32 bits wide. Only 32-bit, aligned accesses (``HSIZE`` =
2, ``HADDR[1:0]`` = 0) are served. ``HBURST`` and ``HPROT`` are ignored, and
``IDLE`` and ``BUSY`` transfers get a zero-wait OKAY. Bits that the register
map does not name read 0, and writes to them have no effect.

   .. list-table:: Register map
      :header-rows: 1

      * - offset
        - name
        - access
        - reset
        - content
      * - 0x000
        - ``ID``
        - R
        - 0x57545253
        - block identifier
      * - 0x004
        - ``CTRL``
        - RW
        - 0x00000002
        - bit 0 ``START`` (write 1, reads 0), bit 1 ``COR_EN``, bit 2 ``GATE_FORCE``
      * - 0x008
        - ``STATUS``
        - R core
        - 0x00000000
        - bit 0 ``RUNNING``, bit 1 ``WINDOW``, bit 2 ``SHIFT``, bit 3 ``DIVIDE``, bit 4 ``COR_DISCARD``
      * - 0x00C
        - ``IN_LINE``
        - R core
        - 0
        - input lines started
      * - 0x010
        - ``OUT_LINE``
        - R core
        - 0
        - output lines emitted
      * - 0x014
        - ``REC_LINE``
        - R core
        - 0
        - records written
      * - 0x018
        - ``FLAG_LINE``
        - R core
        - 0
        - bit 31 ``WINDOW``, bits 23:0 the first output line flagged since ``WINDOW`` was last clear,
          0 while ``WINDOW`` is clear
      * - 0x01C
        - ``XFER``
        - R
        - 0x00000000
        - bit 0 configuration transfer pending or in flight, bit 1 core seen out of reset
      * - 0x020 to 0x02C
        - ``Q0`` to ``Q3``
        - RW
        - see below
        - process noise, Q16.16
      * - 0x030 to 0x040
        - ``R_IFM_IN``, ``R_IFM_CROSS``, ``R_IFM_YAW``, ``R_COR_IN``, ``R_COR_CROSS``
        - RW
        - see below
        - measurement noise, Q16.16
      * - 0x050 to 0x05C
        - ``X_INIT_0`` to ``X_INIT_3``
        - RW
        - 0
        - initial state, Q16.16
      * - 0x060 to 0x06C
        - ``P_INIT_0`` to ``P_INIT_3``
        - RW
        - 0x00010000
        - initial covariance diagonal, Q16.16
      * - 0x1000 to
        - ``TRAJ``
        - R core
        - undefined
        - record of entry ``(a >> 4) & 255``,
      * - 0x1FFC
        - 
        - 
        - 
        - word ``(a >> 2) & 3``

The reset values of ``Q0`` to ``Q3`` are 0x00000100, 0x00000010, 0x00000100 and
0x00000100. Every ``R`` resets to 0x00001000. None is zero, so a fresh block
never divides by zero.

``STATUS`` bits 1 to 4 are sticky, and a core reset clears them all.
``SHIFT`` is set when a cross-scan offset was limited, ``DIVIDE`` when
``S <= 0`` was seen, and ``COR_DISCARD`` when a correlation message was
discarded. A transfer carrying ``START`` clears these three when it is
accepted. A ``STATUS`` read clears nothing.

An output line with a window flag sets ``WINDOW`` and ``FLAG_LINE``. They are
set when the flagged line's last group leaves the in-scan resampler, up to two
groups before the port takes it. ``FLAG_LINE`` loads the first flagged output
line since ``WINDOW`` was last clear and keeps it while later lines are
flagged. A ``FLAG_LINE`` read that returns bit 31 set
clears ``WINDOW`` and ``FLAG_LINE`` in the core cycle that serves it. A line
flagged in that cycle or later sets them again and is reported by the next
``FLAG_LINE`` read. ``START`` does not clear them.

You read ``FLAG_LINE`` once a swath and then write ``START``. Bit 31 tells you
whether a line left the window, and bits 23:0 which line was the first, which
is where a rescan starts.

Record word ``w`` of a ``TRAJ`` entry is record bits ``32w+31:32w``. An entry
that was never written since power-up reads undefined data.

Register accesses
-----------------

Registers marked R or RW are served with zero wait states, except for the
writes in the table below that wait for a configuration transfer. ``R core`` registers are read across the clock domains: the transfer
is extended with ``HREADYOUT`` low until the core's answer arrives, which takes
a few fabric cycles (longer for ``TRAJ``, which waits for the store). The
address of a core read is held in a fabric register that loads only when the
read request rises, and a fabric reset does not change it. The core copies
the address into its own register in the first cycle of its synchronized
request and decodes only that copy.

.. list-table:: Access outcomes
   :header-rows: 1

   * - access
     - outcome
   * - read or write of a served register
     - OKAY
   * - write to ``ID``, ``STATUS``, a count, ``FLAG_LINE``, ``XFER`` or ``TRAJ``
     - ERROR, no effect
   * - access to an unmapped offset
     - ERROR, no effect
   * - ``HSIZE`` other than 2, or ``HADDR[1:0]`` not 0
     - ERROR, no effect
   * - read of an ``R core`` register while the core is in reset or not yet
       seen out of reset
     - ERROR
   * - write of ``CTRL`` with ``START`` set while the core is in reset or not
       yet seen out of reset
     - ERROR, no effect
   * - core reset while a core read is waiting
     - ERROR if the fabric domain sees the reset first, otherwise OKAY with
       the register's value at the cycle the core served the read
   * - write of ``CTRL``, a noise term or an initial value while a
       configuration transfer is in flight
     - wait states until the transfer is acknowledged, or withdrawn because
       the fabric domain sees the core in reset, then written

A ``START`` written while ``XFER`` bit 1 reads 0 is refused, unless bit 1 rises
in the cycle after its address phase.

An ERROR takes two cycles, as AHB-Lite requires: ``HREADYOUT`` low with
``HRESP`` high, then both high. ``XFER`` bit 1 tells you when the fabric domain
sees the core out of reset: from then on core reads and ``START`` are served.
After ``core_rst_n`` rises this takes five core cycles, while no request from
the fabric domain stands, plus up to three fabric cycles. The core shows itself out of reset only once it has
seen both requests from the fabric domain low, so a read that waits across a
core reset ends in ERROR and never with 0 from the reset.

After ``fabric_rst_n`` is released, the slave answers in the very first cycle:
a write or a read there is served as usual. ``XFER`` bit 1 restarts at 0 with
the fabric reset, however, and rises again after the fabric domain's two
synchronizer cycles, so an ``R core`` read in the first cycles after the
release gets ERROR.

The fabric domain raises a new request, for a core read or a configuration
transfer, only once it has seen that the core has seen the previous request
low and has no answer in flight. After a fabric reset the reset values of the
configuration are therefore sent and taken by the core, and every core read
returns its own register, at every ratio of the two clock periods.

Configuration transfer
----------------------

Writes to ``CTRL``, the noise terms and the initial values mark the
configuration dirty. The fabric domain then sends the whole configuration
(every noise term, every initial value, ``COR_EN``, ``GATE_FORCE`` and a
pending ``START``) to the core by a request and acknowledge handshake with
two-stage synchronizers while the data stay stable. It also sends it after a
fabric reset, and whenever the core asks for it after a core reset. ``XFER``
bit 0 is high while any configuration transfer is pending or in flight,
whether a write, a fabric reset or the core's request after its reset started
it, so it also reads 1 during a core reset.

While the fabric domain sees the core in reset (``XFER`` bit 1 reads 0), it
sends no configuration. A transfer in flight is withdrawn and sent again once
the core is seen out of reset. Writes of ``CTRL`` without ``START``, the noise
terms and the initial values are therefore served with no more than a few wait
states however long ``core_rst_n`` stays low, and the values written reach the
core once it is out of reset.

The core captures the data into a holding register and accepts them only if
the request stays high for four core cycles after the capture. Otherwise, for
example when a fabric reset cuts the transfer short, the core keeps its
previous configuration and the transfer is sent again. The core also holds
back the acceptance while the first group of a swath waits in its input
buffer. While a captured transfer waits, the port takes no new swath start,
so a write can see wait states until the swaths already waiting have started,
and no longer. An accepted
configuration takes effect at the next swath start, except ``GATE_FORCE``,
which acts at once, and ``START``, which lets a stopped core run.

Trajectory store
----------------

The store serves one access a cycle. Four requesters share it, in this fixed
priority: the estimator (record writes and reference reads), the in-scan
resampler, the cross-scan resampler and the AHB read-back. A request waits
until it is granted and is never dropped. A read granted in a later cycle than
a write to the same entry returns the new record, and a read granted earlier
returns the old one. Within one cycle only one access is made, so two requests
never meet on the banks.

.. list-table:: Requests that meet
   :header-rows: 1

   * - case
     - outcome
   * - resampler reads record ``n`` while the estimator writes it
     - the resampler waits until the record is written (it waits for the
       count)
   * - AHB reads an entry the estimator writes in the same period
     - either the old or the new record, whole, by the grant order
   * - status read while a flag or count changes
     - the value at the cycle the core serves the read
   * - flagged line leaves the in-scan resampler in the core cycle that
       serves a ``FLAG_LINE`` read
     - the read does not report the line, and the next ``FLAG_LINE`` read
       does, whether or not this read cleared ``WINDOW``
   * - flag raised in the core cycle in which a transfer carrying ``START``
       is accepted
     - ``SHIFT``, ``DIVIDE`` and ``COR_DISCARD`` drop it. A flagged line sets
       ``WINDOW`` and ``FLAG_LINE`` as in any other cycle
   * - flagged line leaves the in-scan resampler while the core reset is
       asserted
     - the flag is lost, and once the core is seen out of reset, ``WINDOW``
       and ``FLAG_LINE`` read 0
   * - ``FLAG_LINE`` read as the first access after the core reset or the
       fabric reset ends
     - ERROR, as for every ``R core`` read before the core is seen out of
       reset. A fabric reset leaves ``WINDOW`` and ``FLAG_LINE`` as the core
       holds them
   * - core reset while a transfer carrying ``START`` is in flight
     - the transfer is sent again once the core is seen out of reset, and
       the core runs as soon as it is accepted
   * - two correlation messages in one line
     - the second waits for the next line
   * - measurement FIFO fills
     - ready low from the next cycle until a message is used
   * - output stalled
     - input stalls at its next line start
