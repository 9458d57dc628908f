Functional ECO of the top: the gain estimate rounded to nearest
===============================================================

With a linear amplifier the adapted cubic coefficient of release 1.2 settles
slightly negative, because the adaptation engine divides its loop gain
estimate g toward zero. This record covers the change of that division to
rounding, first in the reference model and then as a functional ECO on
release 1.2's routed top: the patches, the ECO script, its timing on
extracted parasitics, the ECO'd top's own sign-off configuration, and two
findings from the release 1.2 records. The partition and its views did not
change. The figures come from the development build of commit ``6712fe4`` and
the working tree after it, whose layouts the text names. The clean run of
release 1.3 repeated them, with the same routed layout (run record
"Release 1.3").

The model first
---------------

``model/alc_model.py`` now divides g with ``div_nearest`` (ties away from
zero), and release 1.2's engine stays selectable with ``gain_division=div``.
``model/bias_study.py`` settles the coefficient with a linear amplifier over
twelve loop phases and two seeds, for g divided toward zero, rounded, and
rounded with eight more fraction bits (``python3 model/bias_study.py 6``):

.. list-table:: Settled coefficient, mean of updates 50 to 150 (coefficient units)
   :header-rows: 1
   :widths: 10 18 22 12 12 12 14

   * - Level
     - g
     - Bias (mean)
     - abs(bias)
     - rms
     - Largest
     - Cubic term (rms)
   * - -6 dBFS
     - toward zero
     - -26.1 + 1.7j
     - 26.1
     - 27.8
     - 31.3
     - -77.7 dBc
   * - -6 dBFS
     - nearest
     - -7.3 + 10.0j
     - 12.3
     - 13.1
     - 16.3
     - -84.2 dBc
   * - -6 dBFS
     - finer
     - -7.1 + 10.2j
     - 12.5
     - 13.0
     - 15.1
     - -84.3 dBc
   * - -12 dBFS
     - toward zero
     - -89.9 - 5.9j
     - 90.1
     - 104.2
     - 122.4
     - -78.2 dBc
   * - -12 dBFS
     - nearest
     - 42.4 + 18.9j
     - 46.4
     - 55.4
     - 79.1
     - -83.7 dBc
   * - -12 dBFS
     - finer
     - 40.8 + 24.9j
     - 47.8
     - 57.8
     - 84.0
     - -83.3 dBc
   * - -15 dBFS
     - toward zero
     - -252.7 + 0.4j
     - 252.7
     - 282.3
     - 333.0
     - -75.6 dBc
   * - -15 dBFS
     - nearest
     - 36.7 + 34.3j
     - 50.3
     - 114.0
     - 172.6
     - -83.4 dBc
   * - -15 dBFS
     - finer
     - 31.7 + 47.5j
     - 57.1
     - 119.5
     - 191.6
     - -83.0 dBc
   * - -18 dBFS
     - toward zero
     - -496.1 - 117.0j
     - 509.7
     - 632.9
     - 813.1
     - -74.5 dBc
   * - -18 dBFS
     - nearest
     - 139.6 - 64.1j
     - 153.6
     - 352.3
     - 570.0
     - -79.6 dBc
   * - -18 dBFS
     - finer
     - 146.0 - 49.2j
     - 154.1
     - 341.6
     - 565.8
     - -79.9 dBc

Rounding removes the bias along the negative real axis: its magnitude falls
by 53%, 49%, 80% and 70% at the four levels. The rest is not g's doing,
because carrying g with eight more fraction bits leaves the same figures. So
the ECO changes the division of g alone, and e keeps rounding toward zero
(dividing e to nearest as well moved none of the figures by more than the
seeds do, in a trial that is not kept). The model's new tests settle the
coefficient at six of these phases with seed 1 and bound it: the largest
settled abs(c) with g rounded is 14.5, 69.7, 172.6 and 308.7 at -6, -12, -15
and -18 dBFS against bounds of 20, 100, 250 and 450, and its cubic term at
most -79.8 dBc against a bound of -79 dBc, which g divided toward zero breaks
at every level (-77.3 to -73.4 dBc). The cubic amplifier's convergence tests
pass at their tolerances. 103 tests pass (``make ci-model``).

The patches
-----------

``eco/gain_rounding.patch`` gives the restoring divider an 18th step, so the
quotient register ends with the half bit, and forms the signed result from
one increment that starts at registers alone: the magnitude is XORed with the
sign, incremented once, and the sum or its input is taken by whether the sign
and the half bit (for g only) differ. The patch also makes the bench's model
of the engine round g. ``eco/low_level_bench.patch`` ends the adaptation run
with channel 1 behind a linear lane at 50 degrees and -9 dBFS: after about 40
updates to settle, it averages the coefficient over 48 reads (about 120
updates) and fails above 32, the model's bound at that level (the model gives
0 to 29.5 for g rounded and 38.0 to 64.1 for g toward zero over 96 seeds at
these settings). In that part the channel's DAC samples are not compared,
since an update moves them by one step at most, and the coefficient reads are
checked instead. The patch also takes the count of updates that reached the
DAC before the ``ADAPT_STAT`` read in the workload run: the patched engine's
20th update landed between the read's request and its response, which failed
the count by one.

``make test-patched-bench`` applies the bench patch alone to the released RTL
and its bench model. The adaptation run fails there and every other run
passes::

    FIGURE low_level_coefficient 43.3
    ERROR t=1603507.500 ns edge 213799: ch1 mean coefficient 43.3 behind a linear amplifier at -9 dBFS, the model's bound is 32

On the patched copy the figure is 13.4, against the bound of 32, in the ECO'd
top's whole run.

The ECO
-------

``make functional-eco`` synthesizes the patched copy as the flow variant
``eco`` and compares the two RTL versions of ``alc_adapt`` register by
register (``eco/cone.py``): ``count_q``, ``gain_i_q``, ``gain_q_q``,
``error_i_q`` and ``error_q_q`` differ, 70 flops. Their cones in the patched
netlist hold 403 cells up to 97 register outputs and no port. No flop is
added, so the scan chains stay as released.

.. list-table:: Size and reach of the ECO (``5_eco_function.txt`` and sign-off's ``frozen`` figures)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - cells in the copied cones
     - 403
   * - fanout buffers of the cones' repair on placement estimates
     - 14
   * - antenna diodes
     - 1
   * - cells added
     - 418
   * - cells removed (old cones, their fanout buffers)
     - 247
   * - cells resized in the timing rounds (all of them new)
     - 10
   * - nets routed again by the ECO script
     - 558
   * - sign-off ``frozen``: added, removed, resized, moved
     - 417, 247, 0, 0
   * - sign-off ``frozen``: nets rerouted
     - 1,053

Sign-off counts one cell fewer than the ECO's report, which lists the antenna
diode among the added cells, and counts every net whose wires differ, the
neighbours that the router moved included.

The new cells start at the mean place of the cells they connect and are
legalized with every other cell locked (largest move 54 um). The engine's
region before and after, with the removed cells in blue and the added ones in
red (``make patched-picture``):

.. image:: ../doc/figures/brodnica_alc-eco-before.png
.. image:: ../doc/figures/brodnica_alc-eco-after.png

Timing on extracted parasitics
------------------------------

The first ECO copied the cones as synthesized and gave them to the release's
ECO stage. Func setup read -2.036 ns at the slow corner on 64 endpoints of
``gain_*_q`` and ``error_*_q``, and resizing brought it to -0.831 ns. The
patch then formed -(q + h) as ~q + !h in one increment, and the script
repaired the cones on placement estimates (14 fanout buffers) before routing.
Extracted, setup read -0.615 ns, the release's ECO stage resized 16 cells and
read +0.059 ns, but sign-off found -0.169 ns at ``error_q_q[10]`` and an
antenna miss (ratio 432 on Metal2) on ``net3891``. That net's buffer came from
the ECO stage's design repair, which fixed a fanout on a net that the ECO had
not touched. The path showed the cause in the RTL: the half bit's carry came
from the operation's decode, 1.3 ns into the cycle, and then rippled through
all 16 bits. The patch now increments from registers alone and lets the
decode pick at the end, and ``eco/repair.tcl`` replaced the ECO stage on the
variant: it only resizes, times both modes, and stops on a hold, slew or
capacitance miss.

.. list-table:: Func setup of the ECO'd top, slow corner (ns)
   :header-rows: 1
   :widths: 55 45

   * - Step (``eco/repair.tcl`` logs, then sign-off)
     - Worst slack
   * - shift, both corners: setup / hold
     - +18.835 / +0.094, nothing to repair
   * - func, first extraction
     - -0.711 at ``gain_i_q[14]``, 9 cells resized
   * - func, second extraction
     - -0.004, 1 cell resized
   * - sign-off, func setup / hold
     - +0.084 / +0.094

The repair on placement estimates read the cones as meeting a 0.3 ns margin
(+0.517 ns at ``gain_i_q[14]`` in its own session), so ``repair_timing``
changed nothing there, and the first extraction read them 0.711 ns short.
An analysis session of an earlier draft of this record gave the ``gain_i_q``
endpoints +3.530 ns on placement estimates. That figure was wrong: the
session never set the wire RC, and ``estimate_parasitics`` warned EST-0018
(wire capacitance zero). ``eco/function.tcl`` does get the platform's wire RC
from ``load_design``, and with it the routed database ``5_4_eco_shift.odb``
reads +0.481 ns at ``gain_i_q[14]`` against -0.711 ns extracted. The sessions
of this analysis and their scripts are not part of the repository.

.. list-table:: ``op_q[0]`` to ``gain_i_q[14]``, func, slow, same start (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Component
     - Placement estimate
     - Extracted
     - Slack change
   * - Launch clock
     - 4.188
     - 3.984
     - +0.204
   * - Data path, cell delays (24 stages)
     - 6.203
     - 7.329
     - -1.126
   * - Data path, wire delays
     - 0.036
     - 0.057
     - -0.021
   * - Capture clock, less the period
     - 3.784
     - 3.563
     - -0.221
   * - Clock reconvergence pessimism removed
     - 0.279
     - 0.251
     - -0.028
   * - Setup time
     - 0.404
     - 0.406
     - -0.002
   * - Slack
     - +0.481
     - -0.711
     - -1.192

The gap is wire capacitance. Every cell stage on the path is slower once
extracted, because its load is larger: the path's 24 nets carry 326.6 fF on
the estimate and 430.7 fF extracted. Over the 515 nets that touch a new cell
the ratio is 1.28, against 1.14 on the rest of the top. It is the product of
three factors. The slow corner's parasitics carry 1.12 times the nominal
capacitance (``flow/eco_extract.tcl``, as sign-off reads them), which the
estimate never applies. The new nets run 5% longer than their Steiner
estimate. They also carry 9% more capacitance per micron (0.188 against
0.173 fF/um), since 55% of their length lies on Metal4 and Metal5, against 32%
for the rest, routed among the finished wiring. The cones feel it more than
the rest of the top, because their cells were placed into the free sites that
the locked layout left: the median pin spread of their nets is 56 um, against
12 um elsewhere, and their paths are dominated by wire load. Routing detours,
wire resistance and the clock are not the cause. The clock's net effect on
this path is 0.045 ns.

Two changes to the repair on estimates were tried on copies of the scripts
(same inputs, 4 threads, whose unchanged copy repeats the build's result
exactly). A placement estimate with 1.28 times the signal capacitance read
the first extraction at -0.316 ns, but took 460 cells, over the goal of 450,
because it loads every held net too. Splitting the step into two sessions, so
that the second reads every net's global route from the stored guides with
the route layers' capacitance at 1.12 times, read -0.094 ns at the first
extraction with 431 cells added. That second session's incremental global
route stopped with GRT-0183 (heap underflow), and a plain ``global_route`` of
the 569 unrouted nets replaced it. Neither change went into ``eco/function.tcl``,
whose result this release keeps. The resize rounds of ``eco/repair.tcl`` on
extracted parasitics close the gap either way.

The ECO'd top's sign-off
------------------------

``signoff run signoff/brodnica_alc_eco.toml -j 8 --record`` on the
development build said SIGNOFF PASS, 31 checks passing, with ``rebuilt``,
``faults`` and ``record`` not applicable. Its ``levels`` item read the
partition's report of the release build, whose partition GDS was copied into
the development build: the partition's GDS there had been written again with
new dates in an earlier session, so its hash no longer matched its own run,
and the first whole run of the ECO'd top stopped on ``lvs``
(``inside/alc_channel: nothing shows that this macro is clean``).

.. list-table:: The ECO'd top against release 1.2's top (whole runs)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - ECO'd top
   * - setup, func slow (ns)
     - +0.297
     - +0.084 (``gain_*_q``, ``error_*_q``)
   * - hold, fast (ns)
     - +0.094
     - +0.094
   * - equivalence with the synthesized netlist
     - pass
     - pass (the patched netlist)
   * - ``frozen`` against release 1.2's routed top
     - none
     - pass (ports, pins, pin order, outline, placement)
   * - goals: cells added, low-level coefficient
     - none
     - 417 of at most 450; 13.4 of at most 32
   * - power, workload (mW)
     - 214.1
     - 214.1
   * - IR drop, VDD
     - 0.71% (8.5 mV)
     - 0.72% (8.66 mV), at ``partition_out_buffer_4``
   * - coverage, lines and branches
     - 99.7%, 99.4%
     - 99.72%, 99.56%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - bench runs together (s)
     - 31.1
     - 42.3
   * - DRC, LVS, antenna
     - clean
     - clean

The own checks (``make -k own-checks CHECK=1``) read the ECO'd top and
passed: flat func setup +0.076 ns and hold +0.094 ns, shift hold +0.211 ns
(slow) and +0.055 ns (fast), the 1,330 boundary nets within their limits,
compare-views within the tolerance on all 145 rows (-0.007 to +0.015 ns in
func), the Gray buses at 2.387 ns and 0.592 ns of spread (slow), 20 of 20 top
scan chains flushed, since the ECO adds no flop, and 9 of 9 control outputs
known after reset. Core clock insertion and skew read 4.014 ns and 0.431 ns
at slow, against 4.006 and 0.422 ns on release 1.2's top, with the clock tree
unchanged; the new wires near the gated branch were not analysed as the cause.

``make handoff`` now writes the hand-off from the ECO'd top, and all 20
hand-off checks passed on it. The block timed on the hand-off's own files
reads func setup +0.084 ns (slow) and hold +0.094 ns (fast), and shift hold at
the partition pins +0.346 ns (slow) and +0.407 ns (fast). The first hand-off
run failed its ``gds`` check: the check took the signed-off GDS from the
release top's configuration, which no longer holds the partition's
``[[macro]]`` since the shared settings moved to a file of their own. The check
now takes the top's configuration as an argument and follows its includes.

Findings from the release 1.2 records
-------------------------------------

The routed and assembled pictures in the README predated release 1.2's top
layout. They were made again from the release build of ``cb65105`` with the
pictures target's commands, run by hand so that the release build was only
read. The scan clock spine and the output buffers are one or two pixels wide
at that scale, and most of the change is in the strip, where the top's cells
now fill its north-west corner further. The picture script left every kit cell
empty, since their LEF macros carry a FOREIGN line, so the routed pictures
showed wires alone. It now asks for the LEF geometry, and both levels' routed
pictures were drawn again with it from the release build's final DEFs. The
placed pictures were not drawn again.

The core clock skew at the slow corner rose from 0.345 ns (release 1.1) to
0.422 ns (release 1.2). Its cause is a third delay buffer ahead of the
adaptation engine's clock gate (``spine_gate_delay_0_2``, 0.136 ns), which
delays 2,056 of the top's 2,710 core clock sinks. The figures come from
analysis sessions in ``sta`` on the release build, set up as
``make clock-insertion`` sets up its own (both levels flat, each corner's
extracted parasitics, the 5% derate), and for release 1.1 on its hand-off
netlist and parasitics; the scripts of those sessions are not part of the
repository.

.. list-table:: Core clock at the slow corner, flat (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - Release 1.1
     - Release 1.2
   * - clock mux output
     - 1.380
     - 1.385
   * - middle of the partitions' sinks
     - 3.700
     - 3.710
   * - clock gate input
     - 1.936
     - 2.090
   * - top, free sinks (654)
     - 3.672 to 3.895
     - 3.750 to 3.927
   * - top, gated sinks (2,056)
     - 3.738 to 3.839
     - 3.779 to 4.006
   * - delay buffers ahead of the gate
     - 2
     - 3

The spine's loop balances the gated sinks against the free ones on the middle
of the earliest and the latest arrival. After two buffers the clock tree
stage read the gated middle 0.091 ns early against its 0.06 ns, set by three
gated registers 0.13 to 0.15 ns ahead of the rest (``u_adapt/corr_pp3_q[8]``,
``mem1_q[17]``, ``corr_lo_q[3]``), while the group's median was only about
0.04 ns early. With the third buffer bypassed in the release 1.2 session, the
skew reads 0.343 ns. The estimate's clock wires also count 2.49 ohm/um where
extraction gives about 0.63 on the Metal2 spine (262 ohm over 413 um on
``spine_root_1_clk``), which moves the partitions' side 0.344 ns and the top's
side 0.218 ns earlier after extraction. Ruled out: the ``scan_clk`` spine
(0.233 pF of coupling to the core spine, the partitions' middle moved by
0.010 ns), the output buffers (the clock mux output moved by 0.005 ns), and
routing detours (no clock net longer than its global route). The ECO keeps
the clock tree as released, so the finding stays open.

Tests and CI
------------

The ECO repeats exactly: ``eco/function.tcl`` and the three timing sessions,
run a second time on the same inputs at 8 threads into a scratch flow variant,
gave the same log figures (403 cells, 247 removed, 558 nets; -0.711 ns with 9
cells resized, then -0.004 ns with 1) and a routed DEF identical to the first,
line for line apart from its date.

``make test-handoff`` and ``make test-timing-scripts`` passed on the ECO'd
top's hand-off and timing files: every hand-off check and every own timing
check failed on its bad case. The committed ``[frozen]`` list was seen to be
refused when one removed cell is left out of it, and ``eco/cone.py`` stops
when the two RTL versions do not differ (``cone: no register of the two RTL
versions differs``). CI (``.ci/run``, with the ECO's lock, design and bench
run) passed on a clean clone of ``c372030`` in 13 min 50 s at
nice 10, beside the hand-off tests. The first CI attempt, on a clean clone of
``1625589``, stopped at once in ``ci-eco-bench``, because ``eco/eco.mk`` was
included after the rule that names its folder.

Not done
--------

- The clean run with the ECO is in the release 1.3 record, not here.
- The estimate's optimism on the new cones is explained (wire capacitance,
  above), and ``eco/function.tcl`` still repairs on the placement estimate.
- ``eco/repair.tcl``'s stop on a hold, slew or capacitance miss was first
  seen on a bad input in the release 1.3 record.
- The lock-and-legalise step of ``eco/repair.tcl`` repeats that of the
  release's ECO stage, whose script stays as released.
- The bench's low-level part checks channel 1's coefficient reads, not its
  DAC samples, and a read passes once it is a sum of the pending updates,
  which with about 12 pending updates accepts almost any value.
