Mutants at the release bar
==========================

At a release the mutants check counts the main testbench alone, and the
white-box bench with its bank watch does not count. The check was run on
commit ``74c0f64`` with ``--only mutants`` and four cores, since the sign-off
command refuses ``--release`` together with ``--only``. The RTL and the
testbench are the same at ``5330aef``. The run took 359 s, and every run of
both benches passed with no mutant on.

The record names the run that caught each mutant. A run of the main bench is
named by its plusargs alone (``test=idle``), and a run of the white-box bench
by its top and plusargs (``wainscot_trs_tb.test=idle,bank_watch``). The main
bench catches 25 of the 30 mutants drawn over all modules, which is 83.3%
against the bar of 85%, and all 20 of those in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 359 s
           note: all: set aside by rule, without proof, and redrawn: 17. Each changes
                 only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

   11,all,caught,"wainscot_trs_tb.test=idle,bank_watch","rtl/wtrs_traj_store.sv:54: 'est_req | is_req'
      stuck at 1, in the logic of u_traj_store.access"

Survivors
---------

.. table:: Survivors of the main bench

   ===  ==================  ====  =========================================  ==========================================
   no.  module              line  change                                     what it does
   ===  ==================  ====  =========================================  ==========================================
   11   wtrs_traj_store     54    ``est_req | is_req`` stuck at 1 in         both store banks read the register
                                  ``access``                                 read-back address in every cycle that no
                                                                             requester asks, and the capture
                                                                             registers reload after each such read
   15   wtrs_kf_regfile     83    bit 4 of register word 14 (``S``) stuck    the register copy of ``S`` loses bit 4
                                  at 0
   23   wtrs_is_resampler   421   bit 5 of the constant in ``base_next =     an in-scan integer part above +127 is
                                  8'h7f`` inverted                           limited to +95 instead of +127
   27   wtrs_estimator      294   ``begin_line`` stuck at 1 for              the divide flag of the last record is
                                  ``divided_q``                              cleared in the first idle cycle instead
                                                                             of at the next line start
   28   wtrs_is_resampler   302   the condition of ``high_next = 4'(k)``     the swath's last row, as seen from the
                                  stuck at 1 for ``k = 3``                   output line, is taken as +3 whenever it
                                                                             lies at +3 or beyond
   ===  ==================  ====  =========================================  ==========================================

Each survivor was held against the port sequences that *WAINSCOT-TRS
specification* and *WAINSCOT-TRS interface* allow: a reset of either domain
in mid-traffic, back-pressure on ``pix_out_ready``, ``GATE_FORCE``, status
and flags read back, swath boundaries, trajectories out of the window,
discarded correlation messages and accesses in the first cycle after a
reset. None of them shows any of
the five at a port, for these reasons:

* Mutant 11. Every reader of the store takes the read data only in the cycle
  of its own valid (the estimator's reference check, both resamplers' record
  loads and the AHB read-back). An extra read changes no entry, and the
  read in flight still reaches its capture register in the cycle of its
  valid. It shows only at the bank pins, which is why the white-box bench
  catches it.
* Mutant 15. Only the divide reads ``S``. The sequencer's schedule does not
  depend on data: an update starts only from an idle, drained filter, the
  reference read is granted at once, and both the divider and the
  multiplier take a fixed number of cycles. A divide that read the register
  copy rather than the write-back bypass in one kind of line (first of a
  swath, later, later with a correlation message) would do so in every line
  of that kind, and the bench runs all three kinds with ``S`` of either
  bit 4, and the mutant survived them all. A reset in mid-line restarts the schedule
  from an empty window.
* Mutant 23. The line buffer clamps every row offset to -3 to +3 before it
  uses it, so the bases +95 and +127 give the same rows and the same window
  flag.
* Mutant 27. The record takes ``divided_q`` only when it is written, after
  the update that cleared it at its start. A divide flag is never raised
  while the filter is idle, because an update ends only with the divider at
  rest. The difference reaches the store's write-data register under
  ``GATE_FORCE``, but the bank is not enabled then.
* Mutant 28. The row offsets are already within -3 to +3 when they are
  clamped to the swath, so a last row at +3 and one beyond it clamp alike,
  and the start test compares the same value with +3.

No test was added, since no sequence was found that a test could drive.
``make bench-all`` passes all twelve runs on the unmutated design, in 5.5 s
of run time after the build.

Proofs
------

``make mutant-proofs`` copies the RTL, applies the patch of each case in
``tests/cases/mutants/``, synthesizes the copy and runs the equivalence
checker against the unmutated RTL at the top ports, with both resets applied
and ``scan_en`` held low. The cases file gives each case's expected outcome
and the view of the two store banks. For mutants 11 and 27, which change
the store banks' pins and nothing else, both designs take the banks as plain
memory, since a macro compared at its pins would fail the proof by
construction. The line-buffer banks stay macros. The negative case inverts
the ``XFER`` term of the AHB local-read decode (mutant 108 of the control
draw), which a read shows at once. Each proof had a budget of 900 s. The
negative case and mutant 23 ran in one call of the target on four threads,
and the other four cases side by side with ``MUTANT_ONLY`` on one thread
each.

.. code-block:: text

   mutant-proof: xfer_offset_negative exit 1 after 196 s
   mutant-proofs: xfer_offset_negative differ, as expected
   mutant-proof: base_clamp_high exit 2 after 889 s
   mutant-proofs: base_clamp_high FAILED, expected equal, exit 2

.. table:: Proofs at the top ports

   ===  ========================  ===========  ========  ==========  ====================
   no.  case                      store banks  expected  exit, time  outcome
   ===  ========================  ===========  ========  ==========  ====================
   11   ``store_idle_read``       memory       equal     2, 887 s    no answer in budget
   15   ``regfile_s_bit4``        macro        equal     2, 888 s    no answer in budget
   23   ``base_clamp_high``       macro        equal     2, 889 s    no answer in budget
   27   ``divided_idle_clear``    memory       equal     2, 887 s    no answer in budget
   28   ``high_next_three``       macro        equal     2, 888 s    no answer in budget
   108  ``xfer_offset_negative``  macro        differ    1, 196 s    difference found
   ===  ========================  ===========  ========  ==========  ====================

Results
-------

.. table:: Mutants caught

   ===================================  ==============  ==============
   figure                               run 9 record    this run
   ===================================  ==============  ==============
   all modules, main bench alone        25 of 30        25 of 30
                                        (83.3%)         (83.3%)
   all modules, with white-box bench    26 of 30        26 of 30
   control logic, main bench alone      --              20 of 20
   ===================================  ==============  ==============

Over all modules the main bench catches mutants 0 to 5, 8 to 10, 12 to 14,
16, 18 to 22, 24 to 26, 29 to 31 and 33. Mutants 6, 7 and 32 were proved
equivalent by the check and 17 was set aside, and all four were redrawn. In
control logic it catches 90, 91, 93, 94, 96 to 101, 103, 105 to 108 and 110
to 114, with 95, 102, 104 and 109 proved equivalent and 92 set aside. The
release bar of 26 of 30 is still missed by one mutant.

What went unchecked
-------------------

None of the five survivors is proved invisible. The equivalence checker
found the port difference of the negative case in 196 s, but for every
survivor it ended without an answer after 900 s, having found no relation
between the registers of the two designs. Each survivor leaves a register
with another value that the logic after it ignores (a clamped offset, an
unread copy of ``S``, a flag cleared early, read data that no reader takes),
which is not a pairing of registers. The reasons given above rest on reading
the RTL and on the bench runs, not on a proof.

A miter of the two designs in Yosys and ABC was tried as a stand-in on the
whole top, with the macros cut out at their pins and a start of zeros. It
reported a difference in the first frame for mutants 11 and 28, which no
state of the RTL explains, so its set-up is in doubt and none of its
results is kept.

The proofs hold ``scan_en`` low and start from both resets. A proof with the
store banks as memory says nothing about the macro's own behaviour on an
idle read.

After the unit clock gates
--------------------------

The unit clock gates of commit ``4cc5e7f`` moved the draw. The check was run
again with ``--only mutants`` on four cores (6.7 min). The main bench
catches 25 of 30 over all modules (83.3%) and 19 of 20 in control logic
(95%), and every catch came from a main-bench run. Mutant 11 is no longer
drawn, and two new survivors come with the gates:

.. table:: Survivors of the main bench on the gated RTL

   ===  ==================  ====  =========================================  ==========================================
   no.  module              line  change                                     what it does
   ===  ==================  ====  =========================================  ==========================================
   15   wtrs_kf_regfile     83    bit 4 of register word 14 (``S``) stuck    as before
                                  at 0
   23   wtrs_is_resampler   446   bit 5 of the constant in ``base_next =     as before
                                  8'h7f`` inverted
   27   wtrs_estimator      327   ``begin_line`` stuck at 1 for              as before
                                  ``divided_q``
   28   wtrs_is_resampler   327   the condition of ``high_next = 4'(k)``     as before
                                  stuck at 1 for ``k = 3``
   31   wtrs_is_resampler   534   ``line_window`` loses its reset            the register is loaded before any use
   111  wtrs_estimator      165   ``!rst_n`` inverted in the unit gate's     the estimator's gate stays open whenever
                                  enable                                     reset is not asserted, and closed in
                                                                             reset, where the registers clear
                                                                             without a clock
   ===  ==================  ====  =========================================  ==========================================

For mutant 15, a run was tried that keeps the innovation ``S`` between 0.75
and 1.25 in 396 of 397 updates, with every low nibble and both values of
bit 4, and compares every record read back over AHB with the model. It
caught none of the survivors, and no other mutant that the other runs miss.
The divide takes ``S`` from the write-back bypass, since its wake-up comes a
cycle before the result is written, and nothing else reads the register
copy. The run was not kept, because the bench may have twelve runs at most
and it added no catch.

The release bar is still missed by one mutant, and ``wainscot_trs:mutants``
stands in ``signoff/pending`` with the figure and this cause.

Release 1.1
-----------

The reason given above for mutant 31 was wrong. ``line_window`` takes its
own old value, so a flag raised by an out-of-window line that a core reset
cuts is carried into the first line after the reset. The core-reset run now
cuts such a line and catches the mutant (STATUS 13 against 11 on the mutated
copy), and the main bench catches 26 of 30 mutants over all modules (86.7%),
which meets the release bar. The reasons for 15, 23, 27 and 28 were read
again against the RTL and still stand.

Mutant 111 is decided by the hold proof of the unit gates (``make
gate-hold-proof-mutant``, 26 s): with the reset term inverted, no register
of the estimator would change while its gate is closed, so in that model the
mutant behaves as the design. It still counts as a survivor at sign-off. The
details are in *Release 1.1*.
