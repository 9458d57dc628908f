Coefficient write landing, own checks at each corner, and the bench's compile
============================================================================

The layouts are those of the release build (``make signoff`` from a clean
checkout of ``c270af1``). No flow input changed here, so the sign-off runs and
own checks below were repeated on that build's databases, from checkouts of the
commits they name.

Write-first forwarding at the ports
-----------------------------------

The partition's mutants stood at 25 of 30 against 26. One survivor was
``u_cubic.forward`` stuck at 0, which turns the coefficient table's write-first
forwarding off. The canceller reads the step in use for every sample, so a
write to that step always meets a read of it, and without the forwarding the
colliding sample gets the old value. The bench saw the landing point of such a
write on every channel, but it could only compare the channels with each other,
because the interface gave the outcome of the collision (write first) and not
the cycle at which it happens. The mutant moves all four copies by one cycle,
so that comparison passed.

The interface notes now give the landing point under Configuration packets. A
coefficient write whose check word is sampled on ``fwd0_iq`` at edge k is used
by channel c's forward samples from edge k+6+2c on, and first shows at
``dacc_iq`` in the word that a receiver samples at edge k+17+2c.
``check_write_first`` in the bench holds every channel to that point. On a
scratch copy of the RTL with ``forward`` held at 0, the ``coefficients`` run
failed on all four channels, while the old relative check alone still passed::

    ERROR ... ch0: write to step 224 in use shows 18 cycles after its check word
          and the old value last at 17, specified 17 and 16
    ...
    SUMMARY test coefficients seed 1: 290355 cycles, 1161408 checks, 4 errors, 24 responses
    BENCH FAIL

The partition's whole run at ``0342cee`` then caught the mutant and reached 26
of 30. That run failed only on the pending list, whose row for the mutants no
longer had anything under it::

    FAIL  mutants      2 of 3 items passed, 3320 s
            fail pending/*: nothing fails under the pending row alc_channel:mutants: remove the row

The run was stopped in its DRC, the row and the top's ``levels`` row were
removed (``6055ece``), and ``make signoff`` was started again. The four
survivors left are the three registers without a reset (each loaded from reset
registers while its domain's reset synchronizer still holds it) and
``backlog_change[4]`` stuck at 0 on the backlog's stall branch.

Own timing checks at each corner
--------------------------------

Flat timing, clock insertion, the Gray-bus sessions and the views comparison
read each level's final SPEF, which holds the nominal extraction, at both
corners. Sign-off, the partition's views and the hand-off read 1.12 and 0.88
times that capacitance. ``scripts/timing.mk`` now extracts both final databases
with ``flow/extract_corners.tcl`` and gives each session its corner's file. The
views comparison and the Gray report accept inputs that differ between corners
and still refuse ones that differ within one. On the release build's databases
(``make flat-timing clock-insertion gray-bus compare-views`` with the timing
paths pointed at that build)::

                                  nominal (release)   own corner (1fd6e7e)
    flat func slow, setup         +0.413              +0.076
    flat func fast, hold          +0.112              +0.083
    flat shift slow, hold         +0.088              +0.044
    flat shift fast, hold         +0.024              +0.029
    core_clk slow, insertion/skew 3.795 / 0.375       3.874 / 0.348
    core_clk fast, insertion/skew 1.714 / 0.126       1.664 / 0.130
    lane_clk slow, insertion/skew 1.136 / 0.043       1.177 / 0.047
    Gray, worst bit / spread      2.374 / 0.596       2.387 / 0.592

The functional setup margin of the flat hierarchy shrank most, to 0.076 ns at
``u_ch1/u_regs/up_out_rsp_data[1]``, which is close to the partition's own
sign-off margin (+0.051 ns). Every check still passes.

The views now differ from flat timing by 0.024 to 0.511 ns for setup at the
slow corner (``u_ch0/resp_word[15]`` the largest) and 0.008 to 0.164 ns at the
fast corner, and for hold by -0.075 to +0.155 ns (slow) and -0.012 to +0.069 ns
(fast). Before, with nominal flat parasitics, the setup range was -0.199 to
+0.538 ns at the slow corner. On the partition's inputs both setup and hold now
read optimistic by 0.1 to 0.15 ns at the slow corner, which is about 5% of the
partition's own clock latency and data path. That fits the 5% derate, which
flat timing applies inside the partition and the views' arcs leave out. A
slow view written on a copy of the final database with ``set_timing_derate
-early 0.95`` and ``-late 1.05`` in its session came out the same, byte for
byte, as the release view, so ``write_timing_model`` does not carry the derate.
Whether the derate accounts for the whole difference has not been tested.

Bench compile
-------------

CI on a clean clone of ``710342f`` took 1,763 s, beside the timing runs above
and a bench run at normal priority. The flows ended after 20 minutes. The
bench's whole run (``--only lock,design,bench,coverage,mutants``) set the
length::

    PASS  bench        20 of 20 items passed, 767 s
    PASS  coverage     3 of 3 items passed, 1511 s
    PASS  mutants      2 of 2 items passed, 1761 s

Of the bench's 767 s, 11 minutes went into the C++ compile, and the coverage
build compiled again after it. Verilator had inlined every task into the main
initial block, which called all twelve runs, and the block became one C++
function in a 32 MB file (``Vbench_brodnica_alc_tb__0.cpp``, 448,848 lines).
The task that was inlined most was ``model_write`` (16,577 references).
Verilator's ``no_inline_task`` was tried on the fourteen largest tasks and
refused every one (IMPURE, since they use the bench's module variables).

Each run now starts in an initial block of its own, so each becomes a function
of its own. The largest file is 6.3 MB and the compile took 1 min 45 s on four
jobs under load. The twelve runs print the same lines as before, apart from the
file path and the wall time, and an unknown test name still fails at once. The
bench check on the partition took 200 s against 743 s. CI also runs the
coverage build as a second sign-off run beside the bench's, each with three
jobs.

Sign-off at ``6055ece``
-----------------------

The release build's checkout was brought to ``6055ece`` and ``make signoff
SIGNOFF_JOBS=12`` run there. No flow input had changed, so make rebuilt no
layout. It ran both whole runs with ``--record``, the own checks and the
hand-off, in 8,606 s, and exited 0::

    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 6098 s
    SIGNOFF PASS alc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2273 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS brodnica_alc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (``c270af1``)
     - ``6055ece``
   * - Partition mutants, own scope
     - 25 of 30, 20 of 20 control
     - 26 of 30, 20 of 20 control
   * - Block mutants
     - 26 of 30, 19 of 20 control
     - 26 of 30, 19 of 20 control
   * - Partition setup / hold
     - +0.051 / +0.041 ns
     - +0.051 / +0.041 ns
   * - Block setup / hold
     - +0.294 / +0.083 ns
     - +0.294 / +0.083 ns
   * - Bench runs together (partition run)
     - 46 s
     - 45 s
   * - Partition whole run
     - about 2.5 h (``-j 6``)
     - 1.7 h (``-j 12``)

The own checks passed as in the section above, with the same figures, and the
scan flush (20 and 4 chains), the reset check (9 of 9) and the outline check
(51.1%, channels 29.40 to 29.84 um) as in the release build. Every hand-off
check passed.

Not run or not finished
-----------------------

- ``make signoff`` was not run on a clean checkout of ``6055ece``. The
  layouts come from the clean release build of ``c270af1``, and no flow input
  has changed since.
- CI on a clean clone of ``9974273`` passed in 1,430 s at the lowest priority
  beside the sign-off runs. It has not been timed on an idle machine.
- The block's Liberty clock-path arcs and the views' difference from flat
  timing are unchanged.
