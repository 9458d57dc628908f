Release 1.2: shift mode timed across the partition boundary
============================================================

Release 1.1 timed the top's shift mode on the partition's functional views,
whose arcs hang on ``core_clk`` alone, so the top's whole run timed no shift
path into or out of a partition. Counted from the top's reference register,
``fwd3_iq[0]`` into ``u_ch3`` missed its 0.4 ns hold budget by 0.28 ns at the
slow corner, because ``scan_clk`` reached the partitions' registers up to
1.14 ns after that register. This record covers the views that carry both
modes, the scan clock spine that fixes the offset, the checks that were
extended to both modes and three corners, and release 1.2. The RTL and the
partition's layout did not change: the partition's final DEF from this
session's build is the release 1.1 build's, line for line.

One Liberty a corner for both modes
-----------------------------------

``flow/merge_views.py`` adds the shift session's 664 ``scan_clk`` arcs and the
clock attribute of ``scan_clk`` to the functional view of the same corner,
and the top reads the result as ``alc_channel_CORNER.lib``. The functional
views came out byte for byte as release 1.1's, and so did the shift views.

The top's functional constraints now hold ``scan_clk`` low, as the system
does. Without it sign-off failed the functional mode's ``constrained`` item
on the new views (``4 register clock pins have no clock: u_ch0/scan_clk, ...``
and ``1 inputs have no set_input_delay: scan_clk``). The shift constraints
keep the functional clocks low, now for the tester's reason alone, since the
functional arcs fire on no clock in that mode. ``check_setup`` in the top's
flow lists 735 partition pins whose other mode's arcs have no clock, and the
top's flow check now passes a partition pin that is constant or has a slack
in the mode.

The top's whole run now times 743 hold endpoints at partition pins in shift
mode at each corner, where release 1.1 timed none, and 727 in func, as
before (``OUT/timing/MODE/CORNER/sta.tsv`` of the release run):

.. list-table:: Worst shift hold at a partition pin, top's whole run (ns)
   :header-rows: 1
   :widths: 30 35 35

   * - Build
     - Slow
     - Fast
   * - release 1.1
     - none timed
     - none timed
   * - release 1.2
     - +0.335 at ``u_ch1/fwd_iq[0]``
     - +0.402 at ``u_ch1/fwd_iq[0]``
   * - release 1.2, ``u_ch3/fwd_iq[0]``
     - +0.375
     - +0.424

Counted from the top's reference register with release 1.1's shift views,
``fwd3_iq[0]`` into ``u_ch3`` had -0.271 ns at the slow corner. The
functional items keep their release 1.1 limits and pass on the relaid top:
setup +0.297 ns (slow), hold +0.094 ns (fast), against +0.318 and
+0.109 ns in release 1.1.

The scan clock
--------------

Before, the flow buffered ``scan_clk`` as a signal net, and the partitions'
pins saw it 0.51 to 1.00 ns after the port (slow), the southern two 0.45 ns
after the northern two. ``flow/brodnica_alc/scan_clock.tcl`` now lays a
``scan_clk`` spine like the core clock's, and then delays the clock mux's
scan input until the mean of the top's registers meets the mean of the
partitions' registers (pin arrival plus the mean from the shift views) at the
slow corner, in the clock tree stage on placement parasitics::

    scan clock: round 0, pins 1.915 1.915 1.915 1.916 ns, partition means 4.998 4.998 4.998 4.998 ns, top mean 3.493 ns
    scan clock: round 1, pins 1.917 1.917 1.918 1.918 ns, partition means 5.000 5.000 5.000 5.000 ns, top mean 3.647 ns
    ...
    scan clock: round 12, pins 1.917 1.917 1.918 1.918 ns, partition means 5.000 5.000 5.000 5.000 ns, top mean 5.083 ns
    scan clock: last buffer taken out again, 0.048 ns
    scan clock: 11 delay buffers, 0.048 ns between the partitions' mean and the top's

One ``sg13g2_buf_4`` moves the top's mean by 0.13 to 0.15 ns. The round that
crossed over left the means 0.083 ns apart, against 0.048 ns before it, so
its buffer was taken out again. The partition's registers take ``scan_clk``
about 1 ns later than ``core_clk`` from their pins (a mean of 3.14 ns inside
the partition at the slow corner, against a ``core_clk`` middle of 2.10 ns), which is why the top's scan input needs
eleven buffers where the core clock's mux input needs five.

The offset of each partition copy's registers from the top's, mean against
mean (``make clock-insertion``, shift, ``offset`` lines):

.. list-table:: ``scan_clk`` offset, partition copy's mean less the top's (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Build
     - Slow, ``u_ch0``
     - Slow, ``u_ch3``
     - Fast, ``u_ch0``
     - Fast, ``u_ch3``
   * - release 1.1
     - +0.273
     - +0.726
     - +0.005
     - +0.221
   * - release 1.2
     - -0.005
     - -0.038
     - -0.077
     - -0.093

The pins now see ``scan_clk`` within 0.002 ns of each other at the clock tree
stage, and the partitions' registers within 0.04 ns of each other after
routing (slow). ``scan_clk`` insertion is 4.882 ns at the slow corner with a
skew of 1.265 ns, most of it the 1.224 ns inside each partition between its
lane-domain and core-domain registers.

Two findings on the way
-----------------------

The first top built this way missed setup by 0.018 ns at
``u_config/resp_word[5]`` (func, slow). Its ECO had swapped two pins on that
path and read +0.101 ns, because the swapped nets lost their extracted
parasitics and the repair timed them without wire. The top's ECO now only
resizes (``ECO_SETUP_MOVES.brodnica_alc``), which sized up two cells on the
path. The partition's ECO keeps every move and repeats its release 1.1
result.

``make compare-views`` then failed one row of 151: the setup of
``u_ch3/dsk_mark`` into the top read 0.030 ns optimistic on the views at the
slow corner. The partition's ``sg13g2_buf_2`` output buffer drove 0.21 pF of
top wire there, against the 20 fF that the partition is signed off with, and
the views' clock-to-output arcs read that load faster than flat timing. The
top now puts a ``sg13g2_buf_8`` beside every partition output whose net is
longer than 200 um at global placement (53 of them).

With the buffers at the pins the views read at most 0.015 ns optimistic
(``make compare-views``, 145 rows):

.. list-table:: Views less flat, range over the port groups (ns)
   :header-rows: 1
   :widths: 14 14 36 36

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.005 to +0.015
     - -0.007 to +0.010
   * - func
     - typ
     - -0.007 to +0.015
     - -0.006 to +0.009
   * - func
     - fast
     - -0.005 to +0.012
     - -0.003 to +0.007
   * - shift
     - slow
     - -0.001 to +0.008
     - -0.001 to +0.006
   * - shift
     - typ
     - +0.001 to +0.006
     - -0.002 to +0.003
   * - shift
     - fast
     - 0.000 to +0.006
     - -0.002 to +0.003

Release 1.1 compared func at slow and fast only (-0.007 to +0.024 ns).
``make test-compare-views`` shows the table failing on a functional and a
shift row made 0.2 ns optimistic, and on a shift group that flat timing
leaves untimed.

Boundary nets, flat
-------------------

``make flat-timing`` now also checks transition and capacitance on the 1,330
nets that cross a partition boundary, clocks included, against the kit's
Liberty and the constraints' limits. Every session passes::

    BOUNDARY func slow nets=1330 transition_worst_slack=1.565 at u_ch0/hold5468/A capacitance_worst_slack=0.151 at resp_word_q[15]$_DFF_PN0_/Q constant_drivers=204 unlimited_ports=4 PASS
    BOUNDARY func fast nets=1330 transition_worst_slack=1.966 at u_ch1/u_core_reset/_4_/A capacitance_worst_slack=0.181 at resp_word_q[15]$_DFF_PN0_/Q constant_drivers=204 unlimited_ports=4 PASS

The timer checks no capacitance at a driver that the mode holds constant,
204 of them in func and 196 in shift, and the lane clock ports get no limit
from the constraints; the check counts both on its line and checks the
transition at their nets' cell pins. ``core_clk`` reaches each partition's
clock mux at 0.185 ns rising (slow) and 0.120 ns (fast) in flat timing,
against 0.074 and 0.027 ns at the pin as the top alone reads it on the views.
``make test-flat-timing`` shows the check failing when one ``sg13g2_buf_1``
tap drives two partitions' ``core_clk`` (0.537 pF against 0.300 pF).

Flat timing, release 1.1 against release 1.2: func setup +0.076 and
+0.076 ns (slow), hold +0.109 and +0.094 ns (fast); shift hold +0.091 and
+0.211 ns (slow), +0.055 and +0.055 ns (fast).

Hand-off
--------

The hand-off's new ``timing`` check times the block on the hand-off's own
netlist, SPEF, SDC and Liberty in each mode at the slow and fast corners.
Before the new views it was run on release 1.1's hand-off folder as shipped,
which is not part of the repository::

    shift, on release 1.1's alc_channel_CORNER.lib (functional arcs only):
    FAIL input: 4 clock pins of the copies carry a clock of shift mode but lack setup or hold arcs against them ...
    FAIL input: 727 data inputs of the copies with check arcs in the model of alc_channel are not timed in shift mode ...
    shift slow, on release 1.1's alc_channel_shift_slow.lib:
    handoff_timing brodnica_alc shift slow setup_wns=18.826 hold_wns=-0.271 partition_pin_hold_wns=-0.271 at u_ch3/fwd_iq[0] FAIL

Both functional sessions passed on those files (setup +0.318 ns, hold
+0.344 ns at slow; +2.964 ns and +0.109 ns at fast). ``make test-handoff``
shows it failing on a partition Liberty whose ``scan_clk`` hold arcs on
``fwd_iq`` are 1.0 ns late (exit 1) and on one without ``scan_clk`` arcs
(exit 2).

In the release run all 20 hand-off checks passed, the four ``timing`` sessions
among them (func setup +0.297 ns at slow, shift hold at the partition pins
+0.334 ns at slow and +0.401 ns at fast).

Release run
-----------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of ``cb65105`` with an empty
``build/``: 140 minutes, exit status 0. This is release 1.2::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Every own check passed with ``CHECK=1`` (flat timing with the boundary
lines, clock insertion, the views comparison's 145 rows, Gray buses, scan
flushes, the reset check, the outline), and all 20 hand-off checks passed.
The figures above come from this run; the development build of the same
commit gave the same lines. Top: setup +0.297 ns (func, slow), hold
+0.094 ns (func and shift, fast), 214.1 mW, IR drop 0.71% on VDD at a
partition output buffer in the strip. Partition: unchanged, +0.051 and
+0.041 ns, 47.84 mW. The bench's twelve runs took 30.0 s in the partition's
run and 31.1 s in the top's. ``signoff run --only lock`` passed at both
levels in the checkout. Not run by hand: CI on these commits, and
``make test-timing-scripts`` and ``make test-handoff`` on the release build
(they passed on the development build of ``fe5c638``, before the last
top-only placement fix).
