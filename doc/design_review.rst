Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. A second set of cases was found later by reading
the plan against the requirements, and a third by the release bars and the
power budgets on the frozen outline. The power plan of release 1.3 was
given with the requirements to a reviewer who had no part in it, and so was
the plan of the 133 MHz grade of release 1.5 (rows T1 to T3). Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers it.
Test names are runs of the testbench (``+test=NAME``) unless a flow stage is
named.

   .. list-table:: Review findings
      :header-rows: 1

      * - id
        - failing case
        - severity
        - fix
        - covered by
      * - R1
        - A swath of 100 lines ends with lines 96 to 99 in banks 0 to 3. The next swath's line 0 numbered from zero went to bank 0 while output 97 still read it, and a 3-line swath flushed four output lines.
        - serious
        - A line count that keeps running across swaths chooses bank, address, flow control and record. The flush emits four lines or the swath's length if shorter.
        - ``swaths``
      * - R2
        - Line 0 of a swath waited for record -2, which no update writes, so the input stalled for ever.
        - serious
        - The first two lines of a swath take the initial cross-scan offset and never wait. The filter restarts at each swath start.
        - ``swaths``
      * - R3
        - A core reset after word 1 of an interferometer message left every later triplet one word out of step.
        - serious
        - Each word carries its index in bits 31:30, and the receiver drops words until index 0.
        - ``core_reset``
      * - R4
        - A transfer in the first cycle after the fabric reset met a slave still in reset and was lost.
        - serious
        - ``fabric_rst_n`` is used directly, with its recovery and removal timed.
        - ``fabric_reset``
      * - R5
        - A mid-swath register write reached the core at an unknowable line, and a zero noise term divided by zero.
        - serious
        - The core takes configuration only at a swath start. Noise terms reset to non-zero values, and the divider saturates and flags ``S <= 0``.
        - ``config``
      * - R6
        - With the estimator busy every line, the half-width load came to 0.67 of full load.
        - serious
        - Design budgets of 8% idle and 12% estimator share, operands held unless an operation issues, and a correlation message every line in each power run.
        - ``make power`` on the routed database (run 11): half width 60.0% of full load, cells
      * - R7
        - The trajectory store, 297.56 um tall, did not fit row C (191.34 um).
        - serious
        - The store sits under row B in the west bank column (x 491 to 1276, y 893 to 1190 on the first outline, x 302 to 1086, y 772 to 1070 on the outline of RTL freeze), and the south band drops under it.
        - ``make floorplan``, ``make check-floorplan``, ``make check-routed``
      * - R8
        - About 336 north-south nets were planned on Metal5, which is horizontal in the kit.
        - serious
        - The crossing runs on TopMetal1 and the gaps. TopMetal1 straps leave at least 450 tracks free over the banks.
        - ``make grt``: no overflow on the crossing on both outlines (runs 9 and 11 leave 1 and 2 tracks at the estimator's register file, listed), detailed route with no violation
      * - R9
        - Rounding after the accumulate gave 0 where per-product rounding gives -1 LSB.
        - serious
        - Each product is rounded half-up and saturated before it is added.
        - model check, ``rounding``
      * - R10
        - Bank setup (0.97 ns) and hold (1.38 ns) were understated.
        - minor
        - The plan uses these figures.
        - placed timing, hold after the clock tree and after routing (bank input hold repaired with a 0.1 ns margin), whole sign-off runs 6 and 9
      * - R11
        - Three lanes gave 405.3 cycles a line.
        - minor
        - A group takes ``ceil(4/LANES)`` cycles.
        - not testable at ``LANES = 4``, the only value the bench builds

   .. list-table:: Second review
      :header-rows: 1

      * - id
        - failing case
        - severity
        - fix
        - covered by
      * - S1
        - A core reset in mid-line paired every later line with the next line's interferometer message.
        - serious
        - After a core reset the inputs stay not ready until software sets ``START``. The senders restart at a swath's first line.
        - ``core_reset``
      * - S2
        - The first swath after a core reset ran with reset values, since the programmed configuration arrived later.
        - serious
        - The core asks for the configuration after its reset and runs only once a transfer with ``START`` has been accepted.
        - ``core_reset``
      * - S3
        - Output lines at a swath's end read stale records when measurements came late.
        - serious
        - Output line ``m`` waits until record ``m`` is written.
        - ``correlation``
      * - S4
        - A configuration taken at a swath start changed the last updates of the previous swath's last line.
        - serious
        - The swath copy is captured at the first group and taken by the estimator when it starts the swath's first update.
        - ``config``
      * - S5
        - A correlation message used a record of the previous swath or one overwritten 256 lines ago.
        - serious
        - A message is used only if its reference lies in the current swath before the line and the record carries that line number.
        - ``correlation``
      * - S6
        - A fabric reset during a transfer left a mixed configuration in the core.
        - serious
        - The core accepts a captured configuration only if the request stays high for four more core cycles.
        - ``fabric_reset``

   .. list-table:: Closure on the frozen outline
      :header-rows: 1

      * - id
        - failing case
        - severity
        - fix
        - covered by
      * - C1
        - At a release the mutants check counts the main bench alone, which caught 25 of 30 mutants against the bar of 26. Every survivor leaves a clamped offset, an unread register copy, a flag cleared before use, a lost reset of a register loaded before use or a gate enable kept open, and none shows at a port in any legal sequence that was tried.
        - serious
        - None in the design or the draw. A run that keeps ``S`` near 1.0 so that its low bits reach the records was tried and caught none of them. Each survivor has a proof case, but the equivalence checker gives no answer within 900 s. Listed in ``signoff/pending``.
        - ``runs/08_mutants_release.rst``, ``make mutant-proofs``, the whole sign-off and release runs
      * - C2
        - Idle standard-cell power was 14.4% of full load, 0.6 points inside the limit and far over the 8% budget. The trees ran ungated down to the register-group gates and took 5.18 of the 7.94 mW, with 2.75 mW in 522 ungated control flip-flops.
        - serious
        - One clock gate at the root of each unit, open while the unit has work. Idle is 2.0% (typical) and 2.1% (slow). The estimator stays at 12.2% against its 12% budget, listed.
        - ``make power`` on run 11, ``make gate-proof-units``, ``make gate-hold-proof`` (the resamplers' and the estimator's gates, C5), every testbench run
      * - C3
        - The final global route left 1 track over the adjusted capacity in the estimator's register file.
        - minor
        - The cause is the register file's read multiplexer, a column of about 1,100 AND-OR leaves ringed by its registers. A routability-driven placement cleared it on the netlist of run 9 only, and padding the leaves cost 0.4 ns of placed setup slack. On run 11 it is 2 tracks, listed. Detailed routing leaves no violation.
        - ``make grt``, ``make check-layout``, ``runs/10_grt_overflow.rst``
      * - C4
        - The reason given for mutant 31 did not hold. ``line_window`` takes its own old value, so without its reset a window flag raised by a line that a core reset cuts is carried into the first line after the reset. The core-reset run never cut an out-of-window line.
        - serious
        - None in the design. The core-reset run now cuts an out-of-window output line after six of its groups are out and restarts inside the window. It fails on the mutated copy (STATUS 13 for 11) and passes on the design. The main bench catches 26 of 30 mutants, which meets the release bar and closes C1. The reasons for the other survivors were read again against the RTL and still stand.
        - ``core_reset``, ``signoff run --only mutants``, ``runs/12_release_1_1.rst``
      * - C5
        - The unit gates of both resamplers and of the estimator were unproven, because the equivalence checker gave no answer within 900 s.
        - serious
        - A proof in two parts for each unit: no register behind a closed unit gate would change, by PDR and k-induction, and the unit with its gate as a wire equals the frozen RTL. All three are proven in 71 s, and the proof fails on an enable that drops ``flag_window``. Mutant 111 is decided the same way.
        - ``make gate-hold-proof``, ``make gate-hold-proof-negative``, ``runs/12_release_1_1.rst``
      * - C6
        - Sign-off hold slack was +0.026 ns at the fast corner after the tighter skew bound.
        - minor
        - None. The ten worst endpoints of every mode and corner are register-to-register copies on ``core_clk`` in the AHB core, from ``holding_q`` to ``words_q``, launched and captured behind two sibling register-group gates. The margin is set by the trees and the hold uncertainty alone.
        - whole sign-off run, ``runs/12_release_1_1.rst``

   .. list-table:: ECO 1, FLAG_LINE follows WINDOW
      :header-rows: 1

      * - id
        - failing case
        - severity
        - fix
        - covered by
      * - E1
        - A swath flags output lines 2 and 10. Software reads ``FLAG_LINE`` once a swath and rescans from it, but release 1.1 gives 10, the last flagged line, and keeps it into later swaths until a core reset. No run told the first flagged line from the last.
        - serious
        - ECO 1: ``FLAG_LINE`` loads only the line that sets ``WINDOW`` and is cleared with it. Every run that sees two or more flagged lines in a swath checks ``FLAG_LINE`` against the first while ``WINDOW`` is set, and after a read that returned it, a later line or 0. Since release 1.5 a ``FLAG_LINE`` read that returns ``WINDOW`` clears both, and ``START`` leaves them.
        - ``window``, ``rounding``, the negative bench of release 1.2 (tag ``v1.2``), ``runs/13_eco1.rst``
      * - E2
        - A flagged output line ends in the core cycle in which a transfer carrying ``START`` is accepted. ``WINDOW`` drops the flag there, and release 1.1 loaded ``FLAG_LINE`` with the line, so it read a line while ``WINDOW`` was clear.
        - serious
        - ECO 1 clears ``FLAG_LINE`` in that cycle, so both read clear. The ``window`` run sweeps the ``START`` write over nine cycle offsets around the end of a flagged one-line swath. Each outcome must be both clear or both holding the line, and the outcome must turn once between two lines that ended one cycle apart, one of which met the acceptance. The ports cannot tell a flag dropped in that cycle by both registers from one kept by both. Since release 1.5 ``START`` no longer clears either, so the sweep requires every flagged line of it to be reported by a ``FLAG_LINE`` read, and a read followed by ``START`` in the next transfer must report the swath's first flagged line by that read or the next.
        - ``window``, ``runs/13_eco1.rst``, ``runs/22_register_block_repair.rst``
      * - E3
        - A flagged output line ends while the core reset is asserted.
        - minor
        - None needed. The reset clears ``WINDOW`` and ``FLAG_LINE`` and the flag is lost, in both releases. The ``core_reset`` run asserts the reset one cycle before, during and one cycle after the last group of the swath's last flagged line, and checks that both read 0 once the core is seen.
        - ``core_reset``
      * - E4
        - ``FLAG_LINE`` is read as the first access after the core reset or the fabric reset ends.
        - minor
        - None needed. The read gets ERROR, as every ``R core`` read does until the core is seen out of reset. After a fabric reset, ``WINDOW`` and ``FLAG_LINE`` keep their values.
        - ``core_reset``, ``fabric_reset``

   .. list-table:: Release 1.3, power plan
      :header-rows: 1

      * - id
        - failing case
        - severity
        - fix
        - covered by
      * - P1
        - The estimator's share rises as the other units' power falls. At run 15 it is 12.0% of the cells, and the window change alone gives 12.7%. At 49.7 mW of cells the estimator may draw 5.96 mW, and no change of the plan lowers it.
        - serious
        - None in release 1.3. Measured at 13.1% typical and 13.3% slow on run 17, with the estimator's own power unchanged at 6.3 mW. Listed in ``signoff/pending`` with the attempts of ``runs/15_power_recovery.rst``. The sequencer's scheduling window is the next candidate.
        - ``make power`` on runs 15 to 17, ``runs/15_power_recovery.rst``
      * - P2
        - The window saving of 2.8 mW is a straight share of 4.03 mW. Only a gate of its own for groups 0 to 6 saves the clock-pin power, a load enable behind the present gate saves about 0.6 mW, and the span multiplexer's inputs are not counted.
        - moderate
        - The low groups have a gate of their own (``u_window_low_gate``). Measured, the cross-scan unit fell from 15.44 to 11.63 mW and the cells by 3.55 mW at the typical corner, the span multiplexer's quieter inputs included.
        - ``make power``, run 17
      * - P3
        - The held groups take other values than the frozen RTL, so the gate proofs cannot pair the window, and a comparison at the ports needs an invariant beyond the proofs' depth. Invisibility rests on the clamp to the first pixel.
        - serious
        - The gate proofs take the change into their reference (``tests/cases/gate_hold/frozen_window.patch``), so they prove the unit gates alone. ``make window-diff`` compares the unit's ports with its earlier form over 200,000 cycles of random legal traffic with offsets from -40 to +40 pixels (763 lines below -4 pixels), and ``make window-diff-negative`` fails when the low groups never shift. No proof at the ports was made, so the equality rests on that comparison and the locked testbench (its ``shift_limit`` runs take offsets of -32 pixels).
        - ``make gate-hold-proof``, ``make window-diff``, ``make window-diff-negative``, the testbench
      * - P4
        - Mutants have no slack at the release bar (26 of 30), and a mutant that never holds the low groups changes no output.
        - moderate
        - None in the RTL. The whole sign-off run of release 1.3 judges the mutants on the changed RTL.
        - whole sign-off run, ``runs/16_release_1_3.rst``
      * - P5
        - The placer's buffers mostly serve fanout, slew and load limits, and their area counts towards the routed utilization.
        - moderate
        - Placement without them was tried (runs 16c and 16f). It lowered the cells by 0.4 mW on release 1.2's netlist but raised the clock trees by 3.1 mW on the changed one, so the placer keeps its buffering.
        - ``runs/15_power_recovery.rst``
      * - P6
        - Giving spare slack to power, laxer slew aims and tighter clusters trade margin, skew or latency.
        - serious
        - None of them is kept. The slew aims and clusters raised the clock trees' power (runs 16a and 16b), and power recovery left setup at -0.018 ns (run 16d). Run 17 keeps the tree's skew bound, the uncertainties and the hold margin, with setup +0.196 ns and hold +0.062 ns at the flow's final timing.
        - ``runs/15_power_recovery.rst``, whole sign-off run
      * - P7
        - Judging a change by power, setup and hold alone leaves out overflow, the ratios, gated share, port budgets, skew, electrical limits, IR drop, DRC and the record.
        - moderate
        - The candidate layout gets the whole sign-off run, ``make power`` and every own check before release.
        - ``make signoff``, ``runs/16_release_1_3.rst``
      * - P8
        - Nothing in the plan aims at the global-route overflow at the estimator's register file.
        - serious
        - Two attempts of this release aimed at it: placement without the placer's buffering (0 tracks on release 1.2's netlist, 2 on the changed one) and padding the register file's registers (3 tracks). It stays listed.
        - ``runs/15_power_recovery.rst``, ``make check-layout``
      * - P9
        - ``power_mw`` of run 15 is not given, so the 85.1 mW goal has no anchor and the record check will fail once the figure moves.
        - moderate
        - The goal stands in ``signoff/wainscot_trs.toml``. The release run's figure is recorded with ``--record``.
        - whole sign-off run (``goals``, ``record``)
      * - P10
        - The new gate's enable comes from ``line_cross`` through a subtraction, a shift and a comparison, and meets an early gate clock.
        - minor
        - None needed. Sign-off's slack check passes all 42 items on run 17, clock-gating checks included.
        - ``signoff run --only slack``, whole sign-off run
      * - P11
        - 51.46 mW in the text and 51.44 mW in the table, no slow-corner breakdown, no half-width figure.
        - minor
        - The text's figure includes the clock ports' nets (0.018 mW), which no unit owns. ``make power`` writes the breakdown at both corners and every ratio, and the records give both.
        - ``make power``, ``runs/15_power_recovery.rst``
      * - T1
        - The line-buffer capture path fails at 7.5 ns at equal clock arrival: a bank gives read data 6.80 ns after its clock at the slow corner with the late derate, the capture register (``sg13g2_sdfrbpq_1``) needs 0.31 to 0.33 ns of setup, and the bank's ungated clock parts from the capture registers' gated one high in the tree. Run 7's path, +0.473 ns after the bank pin at 8.0 ns, is -0.027 ns at 7.5 ns.
        - serious
        - The eight line-buffer banks are clocked about 0.3 ns ahead of their capture registers by design of the clock tree; the bank input paths take the cost; the skew script's bank balance check expects the offset (-0.30 +/- 0.10 ns); the class is judged after the clock tree is built. Built by ``flow/bank_clocks.tcl`` for the line-buffer and the trajectory-store banks, whose capture missed by 0.13 ns on an early 7.5 ns layout.
        - timing study of release 1.4's database at 7.5 ns: 511 endpoints, worst -0.277 ns (``runs/19_timing_study_7p5.rst``); run 38: no failing endpoint, worst capture +0.281 ns, offset -0.26 to -0.33 ns on the built tree and -0.31 to -0.44 ns routed, where both trajectory-store banks are past the tolerance (``runs/20_layout_7p5.rst``, ``make skew``)
      * - T2
        - One core period in the constraints and one design description cannot serve two grades: at 8.0 ns the 133 MHz configuration fails its constraint check, at 7.5 ns the 125 MHz configuration is timed and powered at 133 MHz.
        - minor
        - ``constraints/func.sdc`` reads the core period from ``CORE_PERIOD_NS``, which each configuration gives its functional mode and the flow sets in the environment, and stops without it. ``design_133.json`` is ``design.json`` with a 7.5 ns core clock, generated by ``scripts/grade_design.py`` and compared by ``make check-grade-design``.
        - ``make signoff-function`` and ``make signoff-function-133`` (lock, design and bench of each grade); the 133 MHz grade's whole sign-off run on run 38 reports ``period_ns=7.5`` and ``power_mw=88.769`` against its 90.8 mW goal, and the 125 MHz grade's whole run ``period_ns=8`` (``runs/21_signoff_7p5.rst``)
      * - T3
        - ECO 2's patches, rules, negative bench and configuration fail once the main line carries ECO 2.
        - minor
        - The RTL, model, testbench and model cases take ECO 2's three patches; the patches, the ECO 2 rules and CI steps, its negative bench and its configuration leave the main line in the same change; release 1.4 builds from its tag. CI keeps the functional trial ECO and adds a metal-only one (``tests/cases/eco_metal_trial``), both on the 7.5 ns layout.
        - CI on the change that takes ECO 2 (``make ci`` on clean clones: on db8cce3, the first commit with ECO 2 on the main line, 35 of 38 steps passed and the unit-gate proofs of the AHB units, the routed slack of the 8.0 ns layout and the spare table failed, mended before any landing; 39 of 39 on 64b307d and 46 of 46 on 0ba6b17)
