Mends at the ports and the layout of both levels
================================================

Three faults were seen at the block's ports with legal input. Each is mended
at its cause, and the block testbench has a test for each that fails on the
RTL before the mend (``f43078f``) and passes after it. Both levels were then
laid out twice from the mended RTL in a development build. The first layout
missed at sign-off; the second was built with the flow changes that those
misses called for, and is signed off at both levels (SIGNOFF PASS), with the
own checks passing but for one row of the view comparison and every hand-off
check passing.

GAIN_STEP written against a loop step
-------------------------------------

The level loop computes ``step_next`` from the step of its compare cycle and
loads it one cycle later. A ``GAIN_STEP`` write that landed in the compare cycle
set the register to the written value, and the load in the next cycle then
wrote the stale step plus one over it. ``integ_clear`` follows every
``GAIN_STEP`` write by one cycle, which is exactly the cycle in which a step
computed from the old value can load, so the channel registers now drop the
loop's load while ``integ_clear`` is high. A write one cycle earlier already
stopped the compare, and a write in the load cycle already won. The same
read-modify-write with the mode bits was open as well: a ``CTRL`` write that
left automatic mode up to three cycles before the load was still followed by
a loop step, so the load also checks ``loop_enable`` and ``manual`` again.

The other registers that a unit reads in one cycle and writes back later were
read through: the loop integrator, the step limits and setpoint, port A of the
coefficient table (the down chain carries one access every four cycles, so
the next read lands at the earliest on the write-back and sees the new word),
``LANE_ERRORS`` and ``BAD_PACKETS`` (one-cycle updates), the counters and
state of the configuration unit, the engine (it sends deltas, and the
channel adds them), and the deskew controller's join. None of them can lose a
write.

The configuration run's test writes ``GAIN_STEP`` = 50 so that it lands one
cycle before channel 0's loop compare, in that cycle and one cycle after, with
every feedback frame raising the step. Before the mend::

   ch0 GAIN_STEP write of 50 in the cycle of the loop's compare: frame 316 runs at step 57, expected 50, the written value winning over the loop step
   ch0 GAIN_STEP reads 61 after a write of 50 that met a loop step, expected 54 or 55

After it each case gives 50, then 51 at the next frame. The test finds the
compare cycle from ``LOOP_DELAY`` and two pipeline constants of this RTL
(``WRITE_LANDING`` and ``COMPARE_LATENCY``), which the specification does not
fix and no port shows. A change to either pipeline must be followed in the
bench, or the test no longer meets the compare.

Elastic buffer at read delay 0 under phase drift
------------------------------------------------

The read side started on the first word that the synchronized write pointer
showed and judged ``empty`` on the same pointer. At read delay 0 no visible
word was ahead of the reader, so a lane phase drifting across a core edge,
which adds a cycle of synchronizer latency, emptied the buffer. The read side
now starts when two words are visible (``rd_ahead``), which keeps one visible
word ahead at every delay, also for a lane that rejoins at delay 0. Read
delays and ``DSK_DELAY`` are unchanged. The feedback path, and with it the
measured loop delay T, is one cycle longer, and a lane becomes live one cycle
later.

The deskew run's test starts lane 1 4 ps before a core edge and drifts it
0.11 ps a cycle, so that it crosses the edge about 36 cycles after release at
delay 0, and then rejoins lane 1 at delay 0 across the next edge. The bench
now runs at 1 fs resolution. Before the mend::

   read ch1 LANE_ERRORS after lane 1 crossed a core edge at read delay 0 (280b) = 0001, expected 0000
   read DSK_DELAY with every marker in one cycle and lane 1 drifting (0003) = 2212, expected 1111

The occupancy budget was derived again. As the write side counts them, the
buffer holds 4 + d words at read delay d before the mend and 5 + d after it.
A lane edge inside a first stage's setup window adds one and one word of
drift another. Lane offsets of up to 6 samples need delays of at most 8, so
the peak stays at 15 of the 16 entries. At the delays of 9 and 10 that the
range allows beyond the requirement, the two together reach 16, and a word is
dropped and counted. A simulation of ``alc_lane_rx`` alone with the drift of
the test gave, in words:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Before the mend
     - After the mend
   * - delay 0, edge 6 ps ahead, drifting later
     - underflow
     - no error
   * - delay 10, steady
     - 14
     - 15
   * - delay 10, one word of drift toward earlier edges
     - 15
     - 16, word dropped
   * - delay 9, one word of drift toward earlier edges
     - 14
     - 15

The specification and the interface state the limit. ``MAX_READ_DELAY`` stays
at 10, because lowering it would change what the ports show for wider offsets
and the lanes run's delays of up to 10.

Aligned without live
--------------------

The status word and ``STATUS`` reported the top's aligned bit, which falls
about five cycles after ``lane_live``, and ``DSK_CTRL[7:4]`` fell one cycle
after ``DSK_CTRL[3:0]``. The channel now reports aligned AND live, and
``DSK_CTRL[7:4]`` takes the top's ``lane_ok``, built from the same live bits
as ``DSK_CTRL[3:0]``. The reset run's test resets lanes 3 to 8 cycles before a
forward marker, and every status word, ``STATUS`` read and ``DSK_CTRL`` read
of every run is now checked never to show a lane aligned and not live.
Before the mend::

   ch3 frame 96 status word 0e00002 reports the lane aligned but not live, lane reset 3 cycles before the marker
   ch0 STATUS reads 0002, aligned but not live
   DSK_CTRL reads 1010, lanes 0001 aligned but not live

The clock_loss run now expects exactly one ``LANE_ERRORS`` count for a lane
clock that stops, where it checked only for a count. A copy of the RTL that
counts every empty cycle fails it (``ch0 LANE_ERRORS 3196 after its buffer ran
empty once, expected 1``).

Low-level coefficient on other traffic
--------------------------------------

The adaptation run's low-level figure is the result on one traffic
realization. The bench's adaptation run alone, built on ``f43078f`` and run
with ``+seed=1`` to ``+seed=9``, read 13.4, 3.2, 4.3, 2.4, 7.8, 9.5, 23.7,
13.4 and 5.8. The model's test of the same conditions prints 11.4, 9.9, 6.9,
18.2, 6.9, 5.7, 15.5 and 9.4 for its eight seeds.

Gray-bus spread
---------------

The Gray-bus check now takes each pointer's spread from the earliest early
arrival (minimum path, early derate, both transitions) to the latest late
arrival (maximum path, late derate, both transitions). The minimum paths need
the constraints' hold exceptions on the first stages lifted inside the check's
own session, which reads arrivals only. A case with a direct minimum path
beside a delayed bit, built on an earlier routed partition, failed the new
check with a spread of 2.338 ns while its late arrivals lay within 0.591 ns,
and the old check passed it. On this layout's partition ``make test-gray-bus
test-gray-bus-early test-gray-report`` passes: the case fails the check with a
spread of 2.335 ns and late arrivals within 0.265 ns, and the report fails on
an early arrival moved 1.2 ns before the latest late one. The early and late
derates also apply to the clock path that the bits' launch registers share,
and the check keeps that part in the spread.

First layout: the partition
---------------------------

The first layout of both levels used the flow of ``43639b9``. The partition
was built from synthesis on the mended RTL with the release flow at 8
threads. Its global route ended at -0.511 ns of setup against the
repair's 0.1 ns margin (``u_cubic/cubic_q[8]``) and -0.108 ns of hold
against 0.05 ns, and the ECO sessions on extracted parasitics then repaired
it: the shift session to +0.050 ns of hold, and the first func session from
-1.195 ns to +0.052 ns of setup.

The second func session stopped in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs/_2263_/Y' and net 'u_regs/_0565_' at grid (738000, 334800): found route to 1 pins, expected 3

The net's stored guides cover its four pins. Routing every net globally again
inside the session left the same error, so ``flow/eco.tcl`` now catches
RSZ-0074 in the setup repair and repairs again without buffer moves, as the
top's sessions always do. Sessions that do not meet the error take the same
path as before, so the first two sessions' databases stand and only the
third was run again, from ``5_5_eco_func.odb``::

   [WARNING FLW-0915] ECO func: setup repair stopped in rebuffering (RSZ-0074), repaired again without buffer moves
   final |       0 |       3 |        0 |      0 |     4 |    -0.0% |    0.039 |        0.0 |        0.0 |      1 | u_regs/lane_errors\[14\]$_DFF_PN0_/D

The partition's whole run (``signoff run signoff/alc_channel.toml -j 6
--record``, within ``make signoff``) was stopped by hand in its DRC, after
every other check had finished, so it wrote no summary, no figures and no
record. Its checks read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - FAIL: setup -0.056 ns at the slow corner, ``ch_id[0]`` to
       ``u_regs/lane_errors[14]``, 2 of 6,463 endpoints. Hold +0.026 ns
       (shift, fast).
   * - every other check but DRC
     - PASS: lock, design, size, structure, equiv, crossings, antenna,
       routing, placement, lvs, grid, parasitics, electrical, corners,
       macros, bench, coverage, rtl, power, clocks, constrained, exceptions,
       sdc, ir, gatesim, mutants
   * - drc
     - run again alone (``--only drc``), see below
   * - levels, goals, faults, record
     - not reached

The failing path starts at the static ``ch_id`` input, which the constraints
budget as a chain input with 0.5 ns of input delay, and ends at the lane
error counter behind the configuration registers' clock gate. The third ECO
session had read it at +0.039 ns, but its fallback repair kept pin swaps,
which change a net that the session then judges without wire, and the
rerouted nets and the metal fill took the rest. Flat timing, where
``ch_id`` is a tie, passes (below).

The bench's runs took 97 s in the partition's run and 103 s in the top's,
against the plan's 40 s, on a loaded machine. Of the partition's mutants
four of the whole draw survive (three registers without a reset and
``backlog_change[4]``, as before) and one control mutant, the pending list's
``pending_*`` load condition, now at ``alc_channel_regs.sv`` line 398. The
``underflow_q`` control mutant that the pending list names is now caught by
the clock_loss run's exact count. The pending list, which stays as it is,
still names the lines of the RTL before the mends.

Power on the workload at the typical corner is 36.16 mW in the partition
(the sum of the power check's instance table; goal 43.0 mW) and 17.41 mW in
the top's own cells. The top's run counts no partition power, since the
partition's run wrote no report, so the block's figure here is the sum of
the two tables, 17.41 + 4 x 36.16 = 162.1 mW (goal 192.6 mW), and the top's
IR drop (VDD 0.31%, VSS 0.10%) leaves out the partitions' currents. The
partition's IR drop is VDD 0.07% and VSS 0.06%.

First layout: clock trees
-------------------------

``make clock-insertion`` fails the core clock at the slow corner: insertion
4.492 ns against 5.1 ns, but skew 0.892 ns against 0.7 ns (typical 0.547 ns,
fast 0.365 ns). The lane clocks pass (1.553 ns, 0.229 ns at slow). The
partition's views put its own core clock sinks at 2.009 to 2.880 ns from its
pin at the slow corner, where release 1.3's tree gave 1.973 to 2.218 ns.

The cause is the clock gates. The tree builder builds each gated clock net
as a tree of its own, and with ``-dont_use_dummy_load`` it balances nothing
across a gate, so the gated groups arrive early: at the slow corner the
detector's 841 registers at a median of 2.236 ns, the level loop's at 2.323
ns, the coefficient register at 2.155 ns, while the 1,386 free registers sit
at 2.781 ns. ``-balance_levels`` changed nothing. A trial on a copy of the
placed partition delayed each gate's clock input by ``sg13g2_buf_4`` stages
until its median met the free median within 0.06 ns, as the top's spine
already does for its own gates. Thirty buffers put every group's median
within 2.74 to 2.86 ns and the partition's sinks at 2.650 to 2.902 ns at the
clock tree stage (0.25 ns). The second layout has that change in its flow.

First layout: own checks and the top
------------------------------------

The top's layout met timing in its ECO sessions without a repair (setup
+0.204 ns, hold +0.063 ns).
The top's whole run (``signoff run signoff/brodnica_alc.toml -j 8``, not
recorded) passed slack in every mode and corner (setup +0.204 ns at slow,
hold +0.063 ns at fast), electrical, IR, power, bench, coverage, gatesim,
rtl and mutants. Its clocks check failed on clock slew at the typical corner
in both modes, on three pins of a gated tree that the clock stage's upsizing
(every tree buffer over 0.15 ns of slow-corner slew) did not reach::

   FAIL  clocks       8 of 10 items passed, 443 s
           fail slew/func/typ_1p20V_25C: 182.1 ps (at most 150), u_config/started$_DFF_PN0_/CLK; 3 of 2710 pins over

Its LVS stopped on the partition::

   ERROR lvs          11 of 12 items passed, 1206 s
           error inside/alc_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The project's own checks (``make -k -j3 PARTITION_STAGE=final CHECK=1
own-checks``) read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make clock-insertion``
     - FAIL, core clock skew 0.892 ns at slow (above); lane and scan clocks
       as in the README
   * - ``make flat-timing``
     - PASS: func setup +0.037 ns (slow), hold +0.056 ns (fast); shift hold
       +0.056 ns (fast), +0.252 ns (slow); 1,329 boundary nets within their
       limits
   * - ``make compare-views``
     - PASS: 146 rows, views less flat -0.006 to +0.015 ns
   * - ``make gray-report``
     - PASS: 20 pointers, longest bit 2.449 ns, largest spread 0.552 ns
       (slow)
   * - ``make check-outline``
     - PASS: utilization 50.1%, channels 29.40 to 29.84 um
   * - ``make scan-flush-LEVEL``, ``make reset-xcheck``
     - PASS: 4 and 20 chains; 9 of 9 outputs known
   * - ``make test-bench-division``
     - PASS: the bench fails on a copy with release 1.2's division, which
       reads 43.3

The hand-off views were not written from this layout.

First layout: not run or not finished
-------------------------------------

- The partition's whole run's DRC, summary and record (stopped), and the
  levels, goals and faults checks that follow them.
- The top's mutants, DRC and the checks after them, where they had not
  finished when this record was written, and a recorded top run.
- ``make handoff`` on this layout, and the clean run.

Second layout: flow changes
---------------------------

The second layout was built in the same development build from the clock
tree stage on (synthesis and placement were unchanged), with four changes to
the flow, each from a miss of the first layout or of this layout's own
sign-off runs:

- ``flow/clock_gates.tcl``: after the tree is built, each clock gate's clock
  input is delayed by ``sg13g2_buf_4`` stages until the median arrival of its
  registers is within 0.06 ns of the free registers' median, in the partition
  as at the top (``spine.tcl`` now calls the same procedures). In the
  partition 34 buffers went ahead of 12 of the 28 gates; the 16 gates of the
  elastic buffer's entries are on the lane clock and are reported as having
  no core clock registers behind them. At the top, 4 buffers ahead of its 3
  gates.
- ``flow/clock_leaves.tcl`` upsizes a tree buffer in rounds until its
  slow-corner output slew estimate is at most 0.15 ns: at the top the stage
  that drove ``u_config/started`` had been upsized once and was still
  estimated at 0.27 ns (0.14 pF of wire over 530 um to two registers and
  five leaf buffers). The partition took 10 upsizes in 2 rounds and the top
  85 in 4, none left over.
- ``flow/eco_last.tcl``, a stage after the three ECO sessions: a path that
  still misses setup on extracted parasitics and has a single-load net whose
  driver's slew passes 0.5 ns gets an ``sg13g2_buf_4`` beside that driver.
- ``flow/eco_scan.tcl``, a stage after that in the partition only: the lane
  clock mux's scan input is delayed until the registers on port paths are
  within 0.9 ns of their mean in shift mode, and a shift session of
  ``flow/eco.tcl`` then repairs hold.

The ECO sessions' fallback after RSZ-0074 now repairs with sizing alone
(``-skip_pin_swap -skip_buffering -skip_gate_cloning``).

Second layout: the partition
----------------------------

Clock tree stage (slow corner, placement parasitics): the gated groups moved
from medians of 2.525 to 3.277 ns to 3.291 to 3.419 ns against the free
registers' 3.347 ns. Global route ended at -0.58 ns of setup. The ECO
sessions: shift, hold -0.060 ns to +0.051 ns (60 cells); first func, setup
-1.216 ns to +0.054 ns (135 nets routed again); second func, -0.098 ns on its
extraction, RSZ-0074 on ``u_cubic/_09833_`` (driver ``u_cubic/_19049_``), and
-0.018 ns after the sizing fallback.

A whole run on that database (``make signoff``, stopped by hand once its
slack had been read) failed setup::

   FAIL  slack        35 of 36 items passed, 654 s
           fail setup/func/slow_1p08V_125C: -0.047035 ns (at least 0), u_cubic/power[3]$_DFF_PN0_/Q to u_cubic/cubic_q[12]$_DFF_PN0_/D; 1 of 6463 endpoints miss, by 0.04704 ns in all

The path's last cell, ``u_cubic/_19760_`` (``sg13g2_xnor2_1``, the kit's
only size), drove 70 fF of wire to the register at 0.92 ns of slew, and the
register's setup time was 0.54 ns with it. The repair could not rebuffer on
that path, since it stops on ``u_cubic/_09833_`` further up. Four ways round
the error were tried on a copy of the second session's input, and none
served: ``set_dont_touch`` on the net stopped the repair on a pin swap at one
of its loads (ODB-0372), ``set_dont_touch`` on its driver left the error as
it was, taking each pin off the net and putting it back within the session
left it too, and estimating every net from the global route before the
repair moved the error to ``ch_id[0]`` in the design repair. A fallback with
pin swaps and cloning kept read +0.037 ns there, through five pin swaps that
the session judges without wire, the kind that missed by 0.095 ns at
sign-off in the first layout. ``flow/eco_last.tcl`` then read -0.047 ns on
its own extraction, as sign-off had, and put one buffer on
``u_cubic/_00201_``. The next whole run (stopped by hand at the same point)
passed slack: setup +0.060 ns (func, slow, ``resp_valid`` to
``resp_valid_q``), hold +0.046 ns (shift, fast), and ``cubic_q[12]`` at
+0.495 ns. Its clocks check failed::

   FAIL  clocks       12 of 13 items passed, 1544 s
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2977 ns (at most 1.2), u_lane_rx/capture_iq_q[14]$_DFF_PN0_/CLK at 2.222, mean 3.52; 25 of 580 port registers over

In shift mode the scan clock reaches both trees through the clock muxes, and
the core tree's registers, now later by the gates' delays, moved the mean
away from the lane capture registers. ``flow/eco_scan.tcl`` traces the
registers on port paths in the netlist and finds the same 580; on its own
extraction with the late derate the worst was 1.491 ns from the mean, and six
buffers ahead of the lane mux's scan input brought it to 0.845 ns (mean 3.863
ns). The shift session after it read hold at +0.059 ns and passed the
database through.


Second layout: whole runs
-------------------------

The partition's first whole run on the database with both ECO stages
(``signoff run signoff/alc_channel.toml -j 6 --record``, started by ``make
signoff`` at 15:06 UTC) passed every check that finished: slack, clocks (13
of 13), IR drop, power, LVS, gate-level simulation and mutants among them.
Its DRC was still in the latch-up deck when every run on the machine ended,
so it wrote no summary and no record.

The steps of ``make signoff`` were then run one by one on the same
development build, whose stamps showed every stage of both levels up to
date (the top's flow had finished in the first ``make signoff``):

1. ``make PARTITION_STAGE=final SIGNOFF_JOBS=6 signoff-alc_channel``, from
   17:31 UTC, beside steps 2 and 3;
2. ``make -k -j3 PARTITION_STAGE=final CHECK=1 own-checks``;
3. ``make PARTITION_STAGE=final handoff``, once step 2 had ended;
4. ``make PARTITION_STAGE=final SIGNOFF_JOBS=12 signoff-brodnica_alc``, once
   step 1 had passed, since the top's ``levels`` and ``lvs`` checks read the
   partition's run.

The partition's run passed, with its record written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 1460 s
    PASS  clocks       13 of 13 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 7064 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS alc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=36.359 period_ns=7.5 setup_slack_ns=0.059798 hold_slack_ns=0.058912 timed_endpoints=16097 ...

Worst setup is +0.060 ns (func, slow, ``resp_valid`` to ``resp_valid_q``)
and worst hold +0.059 ns (fast). Power on the workload is 36.36 mW at the
typical corner against the goal of 43.0 mW, IR drop VDD 0.07% and VSS
0.06%. The mutants check passed with the survivors of the first layout
(three registers without a reset, ``backlog_change[4]``, and the control
mutant at ``alc_channel_regs.sv`` line 398). The bench's runs took 107 s in
all within the run (the run's own note). The DRC took 7,064 s, most of it in
the latch-up deck (``LU.c``, ``LU.c1``), which runs flat and alone after the
other decks.

The own checks passed but for one row of the view comparison:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make clock-insertion``
     - PASS: core clock 4.150 to 4.623 ns, skew 0.474 ns at slow (limits
       5.1 and 0.7 ns; first layout 0.892 ns), 2.596 to 2.904 ns (0.308 ns)
       at typical, 1.730 to 1.939 ns (0.209 ns) at fast; lane clocks 1.545
       ns, 0.225 ns at slow; ``scan_clk`` 4.635 to 5.645 ns (1.010 ns) at
       slow, with the partitions' means 0.205 to 0.225 ns ahead of the top's
   * - ``make flat-timing``
     - PASS: func setup +0.069 ns (slow), hold +0.060 ns (fast, both
       modes), shift hold +0.052 ns (slow); 1,330 boundary nets within
       their limits, worst transition slack +1.683 ns and capacitance slack
       +0.179 pF (slow)
   * - ``make compare-views``
     - FAIL: 147 of 148 rows within the tolerance; views less flat -0.015
       to +0.030 ns. ``u_ch3/dsk_mark``, func setup at slow, reads 0.0304
       ns optimistic on the views against a limit of 0.030 ns (flat slack
       4.140 ns). The other three copies' ``dsk_mark`` read 0.029 to 0.030
       ns, and the pin reads 0.020 to 0.027 ns in the other corners and in
       shift. See below.
   * - ``make gray-report``
     - PASS: 20 pointers, longest bit 2.455 ns, largest spread 0.558 ns
       (slow)
   * - ``make check-outline``
     - PASS: utilization 50.1%, channels 29.40 to 29.84 um
   * - ``make scan-flush-LEVEL``, ``make reset-xcheck``
     - PASS: 4 and 20 chains (3,171 and 15,394 flops); 9 of 9 outputs known
   * - ``make test-bench-division``
     - PASS: the bench fails on a copy with release 1.2's division, which
       reads 43.3

The ``dsk_mark`` row, traced in the views and flat sessions of the
comparison at the slow corner: the partition drives the pin from
``wire5812`` (``sg13g2_buf_8``, placed by the design repair at x = 1,030.56
um, y = 540.54 um), 770 um west and 220 um south of the pin at the east edge,
behind a ``sg13g2_buf_1`` (``fanout3402``) at 0.81 ns of transition. In flat
timing the wire from ``wire5812`` to the top's pin buffer
(``partition_out_buffer_27``) takes 0.050 ns and the transition there is
0.172 ns; on the views the edge reaches that buffer 0.012 ns earlier with a
transition of 0.134 ns, and the buffer's delay is 0.017 ns shorter with
it. The views' clock-to-output arc, a table over the pin's load, does not
carry the transition that the partition's long wire adds at the far end.
The top's buffer beside every output pin on a net over 200 um
(specification, section Timing views) mends the top's side of such a net, not
the partition's. The row is left failing, and the fix (a buffer at the
partition's output pins, inside the partition) is for a later layout.

``make handoff`` wrote the hand-off views and every hand-off check passed:
GDS, both abstracts (the block's south strip left open is 3.15 um high),
clock arcs, SPEF annotation at three corners, SDC with all 27 exceptions
reasoned, SDC read alone (reference register ``u_adapt/mcand_q[56]`` for
the block in both modes), and timing on the hand-off's own files: func
setup +0.223 ns (slow), hold +0.070 ns (fast); shift hold +0.070 ns (fast).

The top's run (step 4, from 19:30 UTC) passed, with its record written to
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 169 s
    PASS  clocks       10 of 10 items passed, 356 s
    PASS  power        7 of 7 items passed, 486 s
    PASS  lvs          11 of 11 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 2441 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS brodnica_alc: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=163.03 period_ns=7.5 setup_slack_ns=0.2234 hold_slack_ns=0.069863 timed_endpoints=15525 ...

Worst setup is +0.223 ns (func, slow, ``u_adapt/moment_hi_cube_q`` to
``moment_a_q[2]``) and worst hold +0.070 ns (fast, both modes, at the deskew
controller's scan data inputs). The clocks check, which failed on clock slew
at ``u_config/started`` in the first layout, passes. Power on the workload is
163.03 mW at the typical corner (goal 192.6 mW): 17.59 mW in the top's own
cells and each partition copy at the 36.36 mW of the partition's run. IR drop
is VDD 0.36% (4.36 mV) and VSS 0.10% (1.22 mV), with the partitions' currents.
LVS and DRC pass with the partition as a block that its own run signed off
(DRC 2,441 s). The mutants check catches 27 of 30 and 20 of 20 control
mutants; the survivors are ``u_adapt.moment_lo_v_q`` stuck at 0 in the
engine's busy term (``alc_adapt.sv`` line 865), ``u_config.adapt_channel_q``
without a reset (``alc_config.sv`` line 314) and ``u_ch3``'s
``backlog_change[2]`` stuck at 0 (``alc_lane_rx.sv`` line 127).

Not run on this layout: the clean run of ``make signoff`` from a checkout
with an empty build, which a release needs.

Bench time
----------

The twelve bench runs were timed one after the other on this machine, at a
load of 2 to 9 beside the layout runs, each from a Verilator build with the
sign-off's bench command and flags (``-O1``): 78.1 s for the RTL and bench of
``1f46dc9`` (adaptation 17.2 s, coefficients 24.1 s, lanes 7.9 s), 79.0 s
for ``f43078f``, before the mends, and 53.8 s for release 1.3's RTL and bench
(``3ddea67``, without its ECO patches; adaptation 4.4 s over 78,131 cycles
against 217,139 now, coefficients 18.0 s). The coefficients run alone took
23.0 s at a load of 2.4, and 22.3 s with the bench's time precision at 1 ps
instead of 1 fs, so the precision that the drift test needs costs little.
