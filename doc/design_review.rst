Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. A second set of cases was found later by reading
the plan against the requirements. Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers it.
Test names are runs of the testbench (``+test=NAME``) unless a flow stage is
named.

.. table:: Review findings

   ====  ===========================================  ========  ==========================================  =====================
   id    failing case                                 severity  fix                                         covered by
   ====  ===========================================  ========  ==========================================  =====================
   R1    A swath of 100 lines ends with lines 96 to   serious   A line count that keeps running across      ``swaths``
         99 in banks 0 to 3. The next swath's line 0             swaths chooses bank, address, flow control
         numbered from zero went to bank 0 while                 and record. The flush emits four lines or
         output 97 still read it, and a 3-line swath             the swath's length if shorter.
         flushed four output lines.
   R2    Line 0 of a swath waited for record -2,      serious   The first two lines of a swath take the     ``swaths``
         which no update writes, so the input                    initial cross-scan offset and never wait.
         stalled for ever.                                       The filter restarts at each swath start.
   R3    A core reset after word 1 of an              serious   Each word carries its index in bits 31:30,  ``core_reset``
         interferometer message left every later                 and the receiver drops words until index 0.
         triplet one word out of step.
   R4    A transfer in the first cycle after the      serious   ``fabric_rst_n`` is used directly, with     ``fabric_reset``
         fabric reset met a slave still in reset                 its recovery and removal timed.
         and was lost.
   R5    A mid-swath register write reached the       serious   The core takes configuration only at a      ``config``
         core at an unknowable line, and a zero                  swath start. Noise terms reset to non-zero
         noise term divided by zero.                             values, and the divider saturates and
                                                                 flags ``S <= 0``.
   R6    With the estimator busy every line, the      serious   Design budgets of 8% idle and 12%           power at three loads
         half-width load came to 0.67 of full load.              estimator share, operands held unless an    on the placed
                                                                 operation issues, and a correlation         database
                                                                 message every line in each power run.
   R7    The trajectory store, 297.56 um tall,        serious   The store sits at x 491 to 1276, y 893 to   floorplan stage and
         did not fit row C (191.34 um).                          1190, and the south band drops to y 890     its check
                                                                 under it.
   R8    About 336 north-south nets were planned on   serious   The crossing runs on TopMetal1 and the      global route
         Metal5, which is horizontal in the kit.                 gaps. TopMetal1 straps leave at least 450
                                                                 tracks free over the banks.
   R9    Rounding after the accumulate gave 0 where   serious   Each product is rounded half-up and         model check,
         per-product rounding gives -1 LSB.                      saturated before it is added.               ``rounding``
   R10   Bank setup (0.97 ns) and hold (1.38 ns)      minor     The plan uses these figures.                placed timing
         were understated.
   R11   Three lanes gave 405.3 cycles a line.        minor     A group takes ``ceil(4/LANES)`` cycles.     not testable at
                                                                                                             ``LANES = 4``
   ====  ===========================================  ========  ==========================================  =====================

.. table:: Second review

   ====  ===========================================  ========  ==========================================  =====================
   id    failing case                                 severity  fix                                         covered by
   ====  ===========================================  ========  ==========================================  =====================
   S1    A core reset in mid-line paired every        serious   After a core reset the inputs stay not      ``core_reset``
         later line with the next line's                         ready until software sets ``START``. The
         interferometer message.                                 senders restart at a swath's first line.
   S2    The first swath after a core reset ran       serious   The core asks for the configuration after   ``core_reset``
         with reset values, since the programmed                 its reset and runs only once a transfer
         configuration arrived later.                            with ``START`` has been accepted.
   S3    Output lines at a swath's end read stale     serious   Output line ``m`` waits until record ``m``  ``correlation``
         records when measurements came late.                    is written.
   S4    A configuration taken at a swath start       serious   The swath copy is captured at the first     ``config``
         changed the last updates of the previous                group and taken by the estimator when it
         swath's last line.                                      starts the swath's first update.
   S5    A correlation message used a record of the   serious   A message is used only if its reference     ``correlation``
         previous swath or one overwritten 256                   lies in the current swath before the line
         lines ago.                                              and the record carries that line number.
   S6    A fabric reset during a transfer left a      serious   The core accepts a captured configuration   ``fabric_reset``
         mixed configuration in the core.                        only if the request stays high for four
                                                                 more core cycles.
   ====  ===========================================  ========  ==========================================  =====================
