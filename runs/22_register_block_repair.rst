Release 1.5: the register block repair
======================================

Simulation of commit bd02b1b against the specification and the interface
showed six defects in the register block's clock-domain crossings, its
configuration transfer and the ``FLAG_LINE`` clear. They are mended in the
RTL (commit 058229a), each with a testbench case that fails on bd02b1b, and
the block is laid out again at 7.5 ns with the floorplan, grid, spares, scan
and flow of run 38.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause on bd02b1b
     - repair
     - test, and its failure on bd02b1b
   * - configuration write during a core reset holds the bus
     - the fabric sent on the core's request, which a core in reset never
       acknowledges, and a write waited for the request to fall
     - no transfer to a core seen in reset; one in flight is withdrawn and
       sent again afterwards; ``XFER`` bit 0 reads the core's request too
     - core_reset run: the ``X_INIT_0`` write held the bus for the whole
       reset (at most 4 wait states allowed)
   * - back-to-back short swaths starve the transfer
     - acceptance waited for no swath start in the input buffer, and the
       buffer took the next swath's start before the waiting one left
     - while a captured transfer waits, the port takes no group that starts
       a swath (``pix_in_ready`` low at the boundary)
     - config run: ``XFER`` bit 0 still set 3,005 cycles and 12 swath
       starts after the write (taken after 485 cycles, 1 swath start, now)
   * - after a fabric reset the handshakes are out of step
     - the fabric's acknowledge synchronizers reset low and it raised a new
       request at once, so the cut request's acknowledge or a late store
       answer was taken for the new one
     - the core reports a busy level (request seen, capture or answer in
       flight); the fabric synchronizes it with a reset value of 1 and raises
       no request before it falls; a record read cut by the reset ends without
       an acknowledge
     - crossings run at 9.0 ns: the swath after the reset ran with
       ``X_INIT_2`` = 0xFFE04838 at 14 of 201 reset points; at 32 ns a STATUS
       read returned the cut TRAJ word (0x00002472) at 18 points
   * - a fabric reset in a record read can lock the core's read side
     - the reset cleared ``target_q``, which the core decoded in several
       registers while its synchronized request was still high
     - the address crosses in ``read_addr_q``, loaded only when the request
       rises and never reset; the core takes it into ``read_word_q`` in the
       first cycle of its synchronized request and decodes only that copy
     - sign-off's crossing check with the read-address waiver stating only
       what holds (``tests/cases/crossings/read_address.toml``): 111 unlisted
       crossings from ``target_q`` into ``read_ack_q``, ``read_data_q``,
       ``reading_q`` and ``store_req_q``
       (``runs/reports/crossings_read_address_bd02b1b.txt``)
   * - a core reset while an answer crosses gives OKAY with zero
     - the core reset cleared ``read_data_q`` while the fabric still saw the
       acknowledge
     - ``read_data_q`` has no reset; the core comes alive only after it has
       seen both requests low, so a read that waits across its reset fails
     - core_reset run: OKAY with 0 at 20 reset points from 100 to 138 ns
   * - START clears a flag that the read did not return
     - ``START`` cleared ``WINDOW`` and ``FLAG_LINE`` several cycles after
       the read
     - a ``FLAG_LINE`` read that returns bit 31 clears them; ``START`` clears
       only ``SHIFT``, ``DIVIDE`` and ``COR_DISCARD``
     - window run: 7 of 10 read points lost the first flagged line

The crossing waivers and the functional constraints name the new registers,
with reasons that hold under a reset of either domain. The unit-gate proofs
take the repair as a third patch of their reference
(``tests/cases/gate_proof/frozen_eco3.patch``). Its first form left the pixel
input's ready on a closed unit gate when a transfer was captured, and the
proof of ``wtrs_pix_in`` failed on it (not equivalent); ``wtrs_ahb_core``'s
proof was undecided until ``reading_q`` joined its gate's enable. Both
terms are in the RTL of commit 058229a, and all six unit proofs pass.

Layout
------

.. list-table:: Layout runs of the repaired RTL at 7.5 ns
   :header-rows: 1

   * - run
     - change
     - setup ns (flow)
     - hold ns (flow, fast)
     - result
   * - 39
     - netlist before the two gate terms
     - +0.004
     - +0.008
     - routed, 0 DRC; superseded by the gate terms
   * - 40
     - RTL of 058229a
     - +0.025
     - +0.034
     - sign-off slack at 7.5 ns failed one path by -0.028 ns
   * - 41
     - timing ECO aims 0.15 ns beyond the target (was 0.05)
     - +0.026
     - +0.034
     - sign-off slack +0.015 ns at 7.5 ns, +0.515 ns at 8.0 ns

On run 40 sign-off read ``u_pix_in.swath_pos[1]`` to
``u_xs_resampler.line_cross[7]`` at -0.028 ns where the flow read
+0.079 ns. The path drives 64 to 174 fF from ``inv_1``, ``nand2_1`` and
``nor3_1`` cells with slews of 0.7 to 1.3 ns, and sign-off's slow corner
takes 12% more wire capacitance than the flow's extraction, which such
slews turn into 0.11 ns. The timing ECO on the routed database
(``flow/timing_eco.tcl``) now aims 0.15 ns beyond the target, so it sizes the
paths that the flow reads within 0.15 ns (seven endpoints on run 40); it
resized six cells. Run 41 (``final.def`` MD5
afd90946a34e0a21ce3b598058522a8b) is the same database as the trial run of
that change, and the layout of release 1.5.

.. list-table:: Run 38 against run 41
   :header-rows: 1

   * - figure
     - run 38
     - run 41
   * - sign-off setup at 7.5 / 8.0 ns
     - +0.061 / +0.561 ns
     - +0.015 / +0.515 ns
   * - sign-off hold
     - +0.040 ns
     - +0.072 ns
   * - global-route overflow (final)
     - 9 tracks
     - 1 track
   * - setup on ideal clocks, placement / global route
     - -0.240 / -0.140 ns
     - -0.29 / +0.02 ns
   * - flip-flop skew, built tree / routed
     - 0.233 / 0.389 ns
     - 0.272 / 0.363 ns
   * - bank offsets on the routed layout
     - -0.305 to -0.444 ns
     - -0.289 to -0.394 ns
   * - standard cells at full load, 133 MHz typical / slow
     - 51.13 / 41.47 mW
     - 51.61 / 41.84 mW
   * - standard cells at full load, 125 MHz typical / slow
     - 47.93 / 38.88 mW
     - 48.39 / 39.23 mW
   * - estimator share, typical / slow
     - 13.2% / 13.3%
     - 12.6% / 12.8%

Excerpts are in ``runs/reports/signoff_partial_run40_41.txt``,
``skew_run41.txt`` and ``power_run41.txt``.

Left open
---------

The routed flip-flop skew (0.363 ns), the overflow of one track beside the
estimator register file, placement setup on ideal clocks, the estimator's
power share and the view timing check (``pix_in_valid`` hold 0.055 ns
tighter, ``scan_in[7]`` setup 0.063 ns tighter and hold 0.056 ns looser)
stay in ``signoff/pending``. The metal-only trial ECO names run 38's cells,
so it left CI and runs at commit bd02b1b. The fabric-reset case that returns
a cut record read's word shows in simulation only with the core slower
than the fabric (32 ns against 20 ns), so it runs as an extra bench and in
CI and not among the design's twelve runs.
