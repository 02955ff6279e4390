Release 1.1
===========

Release 1.1 keeps the layout of run 11, the frozen outline and the limits. The
RTL is that of release 1.0. The testbench gains one step in the core-reset
run, and the unit gates of both resamplers and of the estimator get a proof
that decides them.

Mutant 31 at the ports
----------------------

The reason that release 1.0 gave for mutant 31 ("the register is loaded
before any use") was wrong. In ``wtrs_is_resampler``, ``line_window`` is a
sticky flag over the groups of one output line:

.. code-block:: systemverilog

   line_window <= (line_window | read_window) & !meta_eol;

It takes its own old value, so without its reset a flag raised by an
out-of-window group of a line that a core reset cuts is carried into the
first line after the reset. The core-reset run never showed this, because at
each of its resets the in-scan resampler was on a line inside the window.

The core-reset run (``+test=core_reset``) now ends with one more step before
its short-release case. A swath of six lines of 48 groups is measured at an
in-scan offset of about five lines, so every output line leaves the window.
The step waits at the pixel output until six of the 48 groups of the
swath's second output line are out, checks that the model flags that line,
and then asserts the core reset. With the sink always ready, the
resampler's sixteen credits keep its reads well short of the line's last
group. After the release and START, a swath inside the window runs and
drains. The model's window count must not move, and STATUS, the line counts,
FLAG_LINE and the records read back over AHB are compared with the model.
The monitor compares the end-of-line and end-of-swath markers of every beat.
The bench keeps its twelve runs.

The step was run first on a copy of the RTL with the patch of
``tests/cases/mutants/line_window_reset.patch`` applied, where it fails:

.. code-block:: text

   ERROR [61153100, core cycle 7644] restart after a core reset in an out-of-window line: STATUS 13, expected 11
   1 errors in core_reset
   BENCH FAIL

Only the WINDOW bit of STATUS differs. FLAG_LINE agrees with the model,
because the carried flag lands on output line 0 and FLAG_LINE is 0 after the
reset anyway. On the design the run passes in 0.23 s (0.17 s before), and
``make bench-all`` passes all twelve runs in 5.5 s after the build.

The other survivors
-------------------

The reasons for mutants 15, 23, 27, 28 and 111 were read again against the
RTL, looking for registers that take their own old value, for paths through
a swath boundary or a reset of either domain, and for a stall that could
move the divide's operand read off its bypass. Each patched copy was also
built and run through all twelve runs with the new step, and every run
passed on every copy. No case was found that shows any of them, so no other
step was added. Each reason rests on the following.

.. table:: What each remaining reason rests on

   ===  ======================================================================
   no.  argument, with the RTL lines it rests on
   ===  ======================================================================
   15   Only the divide reads ``S`` (``wtrs_est_pkg.sv`` line 110), through
        ``stored()`` (``wtrs_kf_regfile.sv`` lines 95 to 100), which takes the
        write-back value when the result is valid for that word. The MAC wakes
        the divide a cycle before the write (``wtrs_kf_mac.sv`` lines 81, 159
        and 162). Nothing outside the program moves the schedule: a line
        starts only from a drained sequencer (``wtrs_kf_sequencer.sv`` line
        101, ``wtrs_estimator.sv`` line 354), the MAC never stalls, the divider
        always takes its set-up and 12 steps (``wtrs_kf_divider.sv`` lines 44
        to 46 and 71 to 77), and the store grants the estimator in the cycle
        of its request (``wtrs_traj_store.sv`` line 51). A probe copy of the
        RTL, not kept, counted 3,957 divides over the twelve runs and the
        random run at seeds 2 to 12, and every one took ``S`` from the bypass,
        at the same cycles from line start in every line of a kind.
   23   ``read_base`` is used only to form the row offset
        (``wtrs_line_buffer.sv`` line 61). Bases of +127 and +95 give offsets
        of 126 to 129 and 94 to 97, which both clamp to +3 and raise the
        window flag (lines 62 to 70). No register on the path takes its own
        value.
   27   ``divided_q`` reaches only the record's write data
        (``wtrs_estimator.sv`` line 475). The store samples it in the grant
        cycle and the bank writes that sample one edge later
        (``wtrs_traj_store.sv`` lines 58, 126, 127 and 146 to 155), before the
        mutant's clear takes effect, also under GATE_FORCE. The divide flag is
        never raised while idle, because the update ends only with the divider
        at rest.
   28   The mutant gives the lower of the last row and +3. The start test
        compares with +3 (``wtrs_is_resampler.sv`` line 332), where 3 and any
        value from 4 to 7 both fail, and ``read_high`` is applied only after
        the window clamp (``wtrs_line_buffer.sv`` lines 73 and 74), where no
        offset exceeds +3.
   111  While the block runs, the estimator's gate stays open, as GATE_FORCE
        would hold it. The unit-gate proof below shows that no register of the
        estimator changes while its gate enable is low, so the extra edges
        change nothing. The hold proof run on the mutant itself decides it
        the same way. In reset every control register clears without a
        clock, and every data register is behind a register-group gate whose
        enable is low in reset in the design too.
   ===  ======================================================================

Mutants check
-------------

``signoff run --only mutants`` with its own ``--out`` on commit ``5f67fa6``
took 126 s:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   note: all: 86.7% by the design's own bench alone, which is what binds at a release
   31,all,caught,test=core_reset,rtl/wtrs_is_resampler.sv:534: u_is_resampler.line_window is never reset

.. table:: Mutants caught by the main bench

   ===================  ================  ================
   draw                 release 1.0       this run
   ===================  ================  ================
   all modules          25 of 30 (83.3%)  26 of 30 (86.7%)
   control logic        19 of 20 (95%)    19 of 20 (95%)
   ===================  ================  ================

The survivors are 15, 23, 27 and 28 over all modules and 111 in control
logic. That run failed only on the pending row ``wainscot_trs:mutants``,
which then had nothing failing under it, and the row was removed. The proof
case of mutant 31 in ``tests/cases/mutants/cases.txt`` now expects the two
designs to differ.

Unit-gate proofs
----------------

Release 1.0 left the unit gates of both resamplers and of the estimator
unproven, because the equivalence checker gave no answer within 900 s
against the frozen RTL of commit ``2563088``. The gated RTL differs from the
frozen one only where a unit gate is closed, so the proof is split into two
facts for each unit:

1. Hold. While the unit gate is closed and ``scan_en`` is low, no register
   behind it would take a new value on a free clock edge.
2. Equivalence. The present RTL with the unit gate taken as a wire equals the
   frozen RTL of the unit.

``make gate-hold-proof`` builds both models in Yosys (``formal/``), with
every gate turned into the enable of its registers, and proves the hold by
ABC's PDR and again by k-induction with Yices at depth 4, and the equivalence
by Yosys's equivalence passes over wires paired by name. The unit's inputs
and ``gate_force`` are free in every cycle, the reset is asserted in the
first cycle, and registers without reset start at any value. The budget is
900 s of wall time for each unit, two units side by side. A time-out or an
undecided step fails the target. On commit ``03e3e3a`` it took 71 s:

.. code-block:: text

   gate-hold-proof: wtrs_is_resampler PROVEN (24 s)
   gate-hold-proof: wtrs_xs_resampler PROVEN (26 s)
   gate-hold-proof: wtrs_estimator equivalence PASS (5153 pairs proven, 280 registers paired, 21 s)
   gate-hold-proof: wtrs_estimator PROVEN (47 s)
   gate-hold-proof: PASS, 3 units proven

.. table:: Unit-gate proofs, commit 03e3e3a

   ======================  ====================  ======  ===========  ===========  =====
   unit                    registers (bits)      PDR     k-induction  equivalence  total
   ======================  ====================  ======  ===========  ===========  =====
   ``wtrs_is_resampler``   125 (2,307)           6 s     6 s          3,560 pairs  24 s
   ``wtrs_xs_resampler``   66 (1,507)            6 s     4 s          2,881 pairs  26 s
   ``wtrs_estimator``      280 (3,751)           9 s     5 s          5,153 pairs  47 s
   ======================  ====================  ======  ===========  ===========  =====

No invariant had to be added. The hold holds in every state and not only in
those reached from reset, since ``unit_active`` names each register's own
load condition and takes the next value of the written flags. A one-cycle
check from a free start state, run by hand without the reset assumption,
passes on all three units. The equivalence checker's lack of an answer
therefore has another cause, which was not looked into.

``make gate-hold-proof-negative`` removes ``flag_window`` from the enable of
``wtrs_is_resampler``. PDR finds a trace in which the last word of a window
line leaves the output FIFO and the gate closes while the one-cycle flag is
set (``failed assertion wtrs_is_resampler.\hold.flag_window at flag_window
step 11``, 48 s), and the target passes only on that counterexample. The
equivalence step was seen to fail once, by hand, on a copy in which
``flag_window`` loads without ``out_window``.

``make gate-hold-proof-mutant`` runs the hold proof on mutant 111, the
estimator gate's reset term inverted. The proof decides it in 26 s, and the
hold holds: out of reset the gate never closes, and in reset every register
with an asynchronous reset clears without a clock while no register without
reset has a load pending. In this model the mutant behaves as the design.
What differs is the gate cell's own state in reset, which the model leaves
out. Mutant 111 still counts as a survivor at sign-off.

The proofs hold ``scan_en`` low, model the latch-based gate as an enable
sampled at the rising edge, and compare RTL with RTL. The netlist is held to
the RTL by the sign-off equivalence check and ``make equivalence``. The
proof of mutant 31 at the top ports (``make mutant-proofs
MUTANT_ONLY=line_window_reset``, now expected to differ) still ended without
an answer, exit 2 after 819 s, although the testbench shows the difference.

Hold margin
-----------

Sign-off hold slack of release 1.0 was +0.026 ns, at the fast corner. The
ten worst hold endpoints of every mode and corner in that whole sign-off run
are the same paths, all register-to-register on ``core_clk`` in the AHB
core's configuration copy, from ``holding_q`` to ``words_q`` (the data pin,
or the scan input where the chain runs from one to the other):

.. table:: Ten worst hold slacks, ns, whole sign-off run of release 1.0

   =====  ======================  =====================================================
   mode   corner                  worst ten
   =====  ======================  =====================================================
   func   fast (1.32 V, -40 C)    0.026 0.026 0.031 0.032 0.032 0.032 0.033 0.033 0.033 0.035
   shift  fast                    0.026 0.026 0.031 0.032 0.032 0.032 0.033 0.033 0.033 0.035
   func   typical (1.20 V, 25 C)  0.091 0.097 0.105 0.108 0.109 0.109 0.110 0.111 0.111 0.112
   func   slow (1.08 V, 125 C)    0.218 0.224 0.248 0.248 0.251 0.251 0.252 0.254 0.256 0.258
   =====  ======================  =====================================================

The shift mode reads the same to 0.1 ps at the typical and slow corners too.
The worst port path is an AHB write-data input into a fabric register
(+0.103 ns, fabric clock), the worst macro path a line-buffer bank's data
input (+0.089 ns), and the worst output hold ``ahb_hrdata`` (+0.174 ns).

Each of these paths is one clock-to-output delay with no logic after it. The
launch flop sits behind the core's holding gate and the capture flop behind
its words gate, two sibling register-group gates under the AHB core's unit
gate, each with a tree of its own. At the fast corner the capture clock
arrives 0.212 ns after the launch clock, 0.153 ns after the common-path
pessimism is taken back, against a data delay of 0.134 ns and the hold
uncertainty of 0.05 ns:

.. code-block:: text

   Startpoint: u_ahb_regs.u_core.holding_q[400]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_ahb_regs.u_core.words_q[400]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     1.0568 ^ u_ahb_regs.u_core.holding_q[400]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1.1904 v u_ahb_regs.u_core.words_q[400]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
     1.2687 ^ u_ahb_regs.u_core.words_q[400]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     0.0500    clock uncertainty
    -0.0589    clock reconvergence pessimism
    -0.0953    library hold time
     0.0259    slack (MET)

The margin is therefore set by the trees and the uncertainty alone, and
nothing was changed.

Release runs
------------

Release 1.1 is commit ``9a34c23``, tagged ``v1.1``. Both runs below started
from a clean checkout of the tag beside the locked limits, so the lock check
compared them, with ``build/`` empty and an empty home folder.
``make signoff`` rebuilt the layout to GDS from the committed files, with the
same figures as run 11 (setup +0.089 ns and hold +0.055 ns at the flow's
report, 2 tracks of final global-route overflow, no router violation), and
took 58 minutes in all.

The whole ``signoff run`` in ``make signoff`` gave SIGNOFF PASS, with every
check passing. It took 43 minutes, the DRC deck most of it. The full summary
is in ``runs/reports/signoff_whole_v1.1.txt``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 271 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  drc          3 of 3 items passed, 2594 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wainscot_trs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks then all passed:

.. code-block:: text

   gate-proof-units: PASS, 6 units
   gate-hold-proof: PASS, 3 units proven
   view-check-timing: every port of func_slow func_fast shift_slow shift_fast matches its flat timing and meets its budget
   own-checks: 11 passed, 0 failed

.. table:: Figures against release 1.0

   ==========================  ==============  ==============
   figure                      release 1.0     release 1.1
   ==========================  ==============  ==============
   setup slack                 +0.169 ns       +0.169 ns
   hold slack                  +0.026 ns       +0.026 ns
   clock skew (sign-off)       0.283 ns        0.283 ns
   power, workload, typical    90.7 mW         90.7 mW
   static drop                 0.25% (3.0 mV)  0.25% (3.0 mV)
   lines, branches covered     98.99%, 98.08%  98.99%, 98.08%
   mutants, main bench         25 of 30        26 of 30
   control mutants             19 of 20        19 of 20
   own checks                  9 of 11         11 of 11
   ==========================  ==============  ==============

No figure of ``runs/signoff.csv`` moved, and the record check held every one
within 2%, so the file was not written again. The ten worst hold endpoints of
this run are those of the table above, to the picosecond. The RTL check still
rests 577 of its 37,269 compare points, bits of the multiply-accumulate
pipeline, on 20,000 random cycles instead of a proof, and the DRC deck did not
check density, since the block has no metal fill.

The release run, ``signoff run --release`` with its own ``--out``, ran next
in the same checkout and took 17 minutes. Every check passed, mutants at the
release bar included, and the verdict is SIGNOFF PASS, so release 1.1 is
signed off. The full summary is in ``runs/reports/signoff_release_v1.1.txt``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 272 s
   PASS  drc          3 of 3 items passed, 819 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS wainscot_trs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run left out the kit's extra DRC rules, as the sign-off command
does for a release of this size, and ran 590 rules. The whole run in
``make signoff`` ran 862, the extra rules included, and all passed there on
the same GDS.

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
``v1.1`` with an empty home folder: 24 steps passed, 0 failed, in 10 minutes.
