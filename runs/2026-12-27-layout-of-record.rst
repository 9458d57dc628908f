Layout of the RTL of record
===========================

Both levels were laid out from the RTL of record: the three mends at the ports
(run record "Mends at the ports and the layout of both levels") and the read
delay range of 0 to 8 (run record "Read delay range"), with the flow of the
second layout. The RTL, constraints, flow and sign-off files are those of
``73862f9``. The run was ``make signoff SIGNOFF_JOBS=6`` on a checkout of
``73862f9`` with an empty build folder, started at 00:18 UTC on 2026-12-27.
The partition's whole run passed. The top's failed on clock slew at two
registers; a clock ECO stage was added to the top's flow (``8d72faa``), the
top's stages from that stage on were run again in the same build, and the
top's whole run, the own checks and the hand-off were then run on the result.
The top's second whole run passed. Every figure here comes from that build.

Changes against the second layout
---------------------------------

The read delay range reaches the partition only through the package constant
``MAX_READ_DELAY`` and a comment in the elastic buffer, which the partition's
logic does not read. The partition's figures came out as the second layout's: the same
flow figures at every stage that was compared (setup -0.58 ns at global
route; the ECO sessions, ``eco_last.tcl`` with one ``sg13g2_buf_4`` beside
``u_cubic/_19760_`` and ``eco_scan.tcl`` with six buffers ahead of the lane
clock mux's scan input, the lane capture registers 0.845 ns from the mean
after six rounds), the same sign-off figures, and pictures that are
byte-identical to the committed ones. The partition's database was not
compared with the second layout's, whose build is gone.

The top carries the deskew controller's new range checks. Its flow figures:

- Clock gates (``flow/clock_gates.tcl``): six ``sg13g2_buf_4`` stages ahead of
  the three gates (second layout: four). The engine's gate, with 2,056
  registers, went from a median of 3.079 ns to 3.610 ns in four stages
  against the free registers' 3.543 ns: after the third stage it was 0.063
  ns early, just outside the 0.06 ns window, and the fourth left it 0.067 ns
  late. A stage of about 0.13 ns can step over the window. The
  configuration unit's and the deskew controller's gates took one stage each
  (medians 3.473 to 3.603 ns and 3.462 to 3.602 ns). After routing, the top's
  latest sink at slow is behind the engine's gate, and the core clock's skew
  there is 0.578 ns against 0.474 ns in the second layout (below), within the
  0.7 ns limit.
- Clock buffers (``flow/clock_leaves.tcl``): 90 upsizes of 547 buffers in 4
  rounds, none still over 0.15 ns.
- ECO sessions on extracted parasitics: nothing to repair in shift (setup
  18.742 ns, hold 0.059 ns) or in either func session (setup 0.180 ns, hold
  0.095 ns); ``eco_last.tcl`` found no path below the margin.

Times on this machine, 15 cores: the partition from synthesis to its views
took 89 minutes (00:17 to 01:46 UTC, 8 threads); the top's flow took 55
minutes beside the partition's whole run (01:46 to 02:41 UTC).

The partition's whole run
-------------------------

``signoff run signoff/alc_channel.toml -j 6 --record``, started by ``make
signoff`` at 01:46 UTC beside the top's flow, passed, with its record
written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 781 s
    PASS  clocks       13 of 13 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 2901 s
    PASS  drc          3 of 3 items passed, 5942 s
    SIGNOFF PASS alc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=36.359 period_ns=7.5 setup_slack_ns=0.059798 hold_slack_ns=0.058912 timed_endpoints=16097 ...

Worst setup is +0.060 ns (func, slow, ``resp_valid`` to ``resp_valid_q``)
and worst hold +0.059 ns (fast, ``u_gain/out_iq[26]`` to the scan input of
``u_subband/bin_power[1]``). Power on the workload is 36.36 mW at the typical
corner against the goal of 43.0 mW, IR drop VDD 0.07% and VSS 0.06%.
Coverage is 99.68% of lines and 99.49% of branches. The mutants check
caught 26 of 30 and 19 of 20 control mutants; the survivors are three
registers without a reset (``u_delay_line.read_en``, ``u_gain.out_iq``, the
second stage of the elastic buffer's read pointer synchronizer),
``u_lane_rx.backlog_change[4]`` stuck at 0 (``alc_lane_rx.sv`` line 127) and
the control mutant at ``alc_channel_regs.sv`` line 398. The bench's runs
took 63 s in all within the run (the run's own note), and the DRC 5,942 s.

The top's whole run
-------------------

First run
~~~~~~~~~

``signoff run signoff/brodnica_alc.toml -j 6 --record``, started by ``make
signoff`` at 03:26 UTC beside its own checks, failed one check::

    FAIL  clocks       slew/func/typ_1p20V_25C : 161.8 ps (at most 150), dsk_delay_q[11]$_DFF_PN0_/CLK; 2 of 2710 pins over
    SIGNOFF FAIL brodnica_alc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The same item failed in shift mode. Every other check passed: setup +0.180
ns (func, slow, ``u_adapt/proc_q[2]`` to ``u_adapt/difference_low_q[20]``),
hold +0.055 ns (shift, fast, ``u_ch3/dac_iq[25]`` to ``dac3_iq[25]``),
163.06 mW, IR drop VDD 0.32% and VSS 0.09%, DRC 1,944 s, mutants 27 of 30
and 20 of 20 control with the survivors of the second layout's top run, and
the bench's runs 68 s in all.

The two pins over the limit are the clock pins of ``dsk_delay_q[11]`` and
``dsk_apply_q[0]``, two channel registers at x = 1,832 um beside ``u_ch0``'s
pins. Both hang directly on ``clknet_4_11__leaf_clk_regs``, a branch of the
tree driven by ``clkbuf_4_11__f_clk_regs`` (``sg13g2_buf_8``) at x = 1,316
um, y = 3,391 um, which also drives a leaf buffer 300 um east of it: about 1
mm of wire to the two registers, with four antenna diodes on it. Read in
``sta`` on the extracted parasitics at the slow corner, the two pins had
0.216 and 0.212 ns, the driver's output 0.164 ns and the leaf buffer's input
0.182 ns, and every other register and SRAM clock pin of the top at most
0.176 ns. The tree stage's slew estimate on placement parasitics, which
``flow/clock_leaves.tcl`` holds within 0.15 ns at slow, did not see this
wire. The hold slack into the two registers was at least 0.237 ns at the
fast corner, so a buffer in their clock path leaves them margin.

Clock ECO
~~~~~~~~~

``flow/eco_clock.tcl``, a stage of the top's flow after ``eco_last.tcl``:
every register and SRAM clock pin of the top is read on extracted parasitics
at the slow corner, and the sinks of one net over ``ECO_CLOCK_SLEW`` (0.19
ns, which is 0.143 ns at the typical corner by the two corners' ratio at
these pins) are moved behind one ``sg13g2_buf_4`` placed among them. The
partition's chain is unchanged, and its stages were not run again. On this
layout it found the two pins above (2,712 clock pins read) and put one
buffer on ``clknet_4_11__leaf_clk_regs``.

The stage ran in the build with ``make PARTITION_STAGE=final
final-brodnica_alc``, which redid only the top's ``eco_scan`` stage (the
extraction and ``eco_clock.tcl``, 10 minutes with routing) and its final
stage (04:10 to 04:24 UTC). The router ended with no violations and no
antenna violations.

Second run
~~~~~~~~~~

``make -k -j2 PARTITION_STAGE=final CHECK=1 SIGNOFF_JOBS=6
signoff-brodnica_alc own-checks`` from 04:24 UTC. The top's run passed, with
its record written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 392 s
    PASS  clocks       10 of 10 items passed, 842 s
    PASS  power        7 of 7 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1192 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 2213 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS brodnica_alc: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=163.07 period_ns=7.5 setup_slack_ns=0.180346 hold_slack_ns=0.054494 timed_endpoints=15535 ...

The worst clock slew at the typical corner is now 110.9 ps at
``u_adapt/divisor_q[30]``. Worst setup is +0.180 ns (func, slow,
``u_adapt/proc_q[2]`` to ``u_adapt/difference_low_q[20]``) and worst hold
+0.054 ns (shift, fast, ``u_ch3/dac_iq[25]`` to ``dac3_iq[25]``); the worst
hold inside the top is +0.090 ns (fast, both modes, ``dsk_delay_q[0]`` to the
scan input of ``dsk_apply_q[0]``, which the ECO's buffer clocks 0.15 ns
later at that corner than before, from +0.237 ns). Power on the workload is
163.07 mW at the typical corner (goal 192.6 mW): 17.64 mW in the top's own
cells and each partition copy at the 36.36 mW of the partition's run. IR drop
is VDD 0.32% (3.79 mV) and VSS 0.09% (1.09 mV). LVS and DRC pass with the
partition as a block that its own run signed off (DRC 2,213 s). The mutants
check catches 27 of 30 and 20 of 20 control mutants; the survivors are those
of the second layout's top run: ``u_adapt.moment_lo_v_q`` stuck at 0 in the
engine's busy term (``alc_adapt.sv`` line 865), ``u_config.adapt_channel_q``
without a reset (``alc_config.sv`` line 314) and ``u_ch3``'s
``backlog_change[2]`` stuck at 0 (``alc_lane_rx.sv`` line 127). The bench's
runs took 73 s in all within the run.

Own checks and hand-off
-----------------------

The own checks, the hand-off and the pictures were run on the first top as
well (02:41 to 03:19 UTC, beside the partition's run); those figures are
superseded. On the top after its clock ECO, beside its second run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make clock-insertion``
     - PASS: core clock 4.103 to 4.682 ns, skew 0.578 ns at slow (limits
       5.1 and 0.7 ns), 2.572 to 2.919 ns (0.347 ns) at typical, 1.718 to
       1.953 ns (0.236 ns) at fast. The top's registers spread 4.202 to
       4.682 ns at slow, latest ``u_adapt/acc_q[30]``, behind the engine's
       gate; at fast the latest are the two registers behind the ECO's
       buffer (1.953 ns). Each partition copy spreads 0.437 ns at slow. Lane
       clocks 1.544 ns, 0.225 ns at slow. ``scan_clk`` 4.610 to 5.642 ns
       (1.032 ns) at slow and 1.894 to 2.355 ns (0.461 ns) at fast, with
       the partitions' means 0.149 to 0.197 ns (slow) and 0.120 to 0.145 ns
       (fast) ahead of the top's
   * - ``make flat-timing``
     - PASS: func setup +0.069 ns (slow), hold +0.060 ns (fast, both
       modes), shift hold +0.165 ns (slow); 1,330 boundary nets within
       their limits, worst transition slack +1.285 ns and capacitance slack
       +0.107 pF (slow)
   * - ``make compare-views``
     - FAIL: 145 of 146 rows within the tolerance; views less flat -0.024
       to +0.0304 ns. ``u_ch3/dsk_mark``, func setup at slow, reads 0.0304
       ns optimistic (views 4.2217 ns, flat 4.1913 ns) against a limit of
       0.030 ns, as in the second layout (0.0304 ns), whose run record
       traces the cause: the partition drives the pin from a buffer 990 um
       of wire from it, and the views' clock-to-output table does not carry
       the transition that the long wire adds. Taken pin by pin, the four
       copies read 0.030 to 0.033 ns there; the check's rows hold each
       group's worst pin only. The row is left failing; the fix, a buffer at
       the partition's output pins, is not in the flow
   * - ``make gray-report``
     - PASS: 20 pointers, longest bit 2.455 ns, largest spread 0.552 ns
       (slow); 1.011 ns and 0.232 ns at fast
   * - ``make check-outline``
     - PASS: utilization 50.1%, channels 29.40 to 29.84 um
   * - ``make scan-flush-LEVEL``, ``make reset-xcheck``
     - PASS: 4 and 20 chains; 9 of 9 outputs known
   * - ``make test-bench-division``
     - PASS: the bench fails on a copy with release 1.2's division, which
       reads 43.3

``make PARTITION_STAGE=final handoff`` then wrote the hand-off views, and all
20 hand-off checks passed: GDS, the abstracts (the block's south strip left
open is 3.15 um high), clock arcs, SPEF annotation at three corners, SDC with
its exceptions reasoned, SDC read alone (reference register
``u_adapt/gain_q_q[14]`` for the block in both modes), and timing on the
hand-off's own files: func setup +0.180 ns (slow), hold +0.090 ns (fast);
shift hold +0.058 ns (fast); at least +0.318 ns of hold at every partition
input. The pictures in ``doc/figures`` and the Gray-bus report
(``doc/gray_buses.rst``) come from this build, after the clock ECO.

Not run
-------

No release is cut from this build: the top's passing database comes from a
flow that changed after the run began, and the view comparison fails one row.
A clean run of ``make signoff`` at the commit that carries the clock ECO stage
has not been made.
