Hand-off views that chip integration can time against
=====================================================

Release 1.0 handed off views that read optimistic against flat timing and a
block Liberty whose clock arcs left out the partitions' trees. This record
covers the new partition views, the block's clock arcs, the shift-mode views
and the hand-off SDC. The partition's layout is that of release 1.0. The top
was built again on the new views from its floorplan, in the project's
checkout with the code of ``c87d4cc``, and every figure below comes from that
build unless a row names release 1.0 (``make signoff`` from a clean checkout
of ``1bd9af9``). The clean ``make signoff`` of that commit is recorded in the
last section.

Partition views
---------------

Two faults made the views optimistic. ``write_timing_model`` leaves the
derates out of every arc. The top derates the views' delay arcs itself, which
is right for a clock-to-output arc, but it does not derate setup and hold
arcs, so those carried no derate at all. On the inputs that is about 5% of the
partition's own clock latency and data path, 0.1 to 0.15 ns at the slow
corner. The setup and hold arcs were also scalars at an ideal transition,
while the top drives some pins with up to 1.14 ns (``u_ch1/dsk_delay[3]``,
slow) and the clock pins with 0.04 to 0.53 ns.

The views session now writes fifteen models a corner, over three clock and
five data transitions, and ``flow/view_tables.py`` merges them into tables.
It measures the setup and hold arcs itself with the derates, from the slack
at each input with a zero input delay on one clock at a time and paths to the
other clock cut. Without the derates those figures equal
``write_timing_model``'s to 0.01 ps at all 917 check arcs of both corners (a
scratch copy of the script with ``unset_timing_derate``), which shows that the
method is the model's own. The derates move them by up to 0.37 ns at the slow
corner.

One trap cost a top rebuild. With the latency file written in the same session
ahead of the models, the models' clock-to-output arcs came out up to 0.11 ns
longer (for example ``up_out_cap_ref[23]`` at slow), and the top on those views
read 0.1 ns pessimistic for output setup and optimistic for output hold.
``sta::delays_invalid`` before each model did not change that. The latency now
has a session of its own, its file is byte for byte the one of release 1.0,
and the models equal those of a session that times nothing before them.

``make compare-views`` now fails a row whose views are optimistic by more than
30 ps or pessimistic by more than 200 ps. The table gives the difference of
largest size in each group, views less flat in ns, so a positive figure is
optimistic.

.. list-table:: Views less flat, release 1.0 against these views (ns)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Ports
     - Setup slow, 1.0
     - Setup slow, now
     - Hold slow, 1.0
     - Hold slow, now
     - Setup fast, 1.0
     - Setup fast, now
     - Hold fast, 1.0
     - Hold fast, now
   * - ``fwd_*`` in
     - +0.158
     - -0.036
     - +0.154
     - +0.035
     - +0.073
     - -0.007
     - +0.055
     - +0.007
   * - ``fb_*`` in
     - +0.091
     - +0.001
     - +0.155
     - +0.004
     - +0.037
     - +0.003
     - +0.051
     - -0.000
   * - ``resp_*`` in
     - +0.511
     - +0.032
     - +0.131
     - -0.028
     - +0.164
     - +0.010
     - +0.061
     - -0.008
   * - ``dn_in_*`` in
     - +0.223
     - -0.063
     - +0.123
     - -0.027
     - +0.107
     - -0.019
     - +0.059
     - -0.008
   * - ``up_in_*`` in
     - +0.270
     - -0.014
     - +0.111
     - +0.009
     - +0.108
     - -0.003
     - +0.059
     - +0.004
   * - ``dsk_*`` in
     - +0.297
     - +0.032
     - +0.101
     - -0.026
     - +0.124
     - +0.009
     - +0.053
     - -0.009
   * - ``dac_*`` out
     - +0.082
     - +0.038
     - -0.075
     - -0.036
     - +0.015
     - +0.006
     - -0.012
     - -0.004
   * - ``slot_*`` out
     - +0.024
     - -0.023
     - -0.016
     - +0.026
     - +0.008
     - -0.005
     - -0.003
     - +0.009
   * - ``dn_out_*`` out
     - +0.223
     - -0.063
     - +0.143
     - +0.053
     - +0.107
     - -0.019
     - +0.069
     - +0.017
   * - ``up_out_*`` out
     - +0.270
     - -0.014
     - -0.008
     - +0.034
     - +0.108
     - -0.003
     - +0.002
     - +0.013
   * - ``dsk_*`` out
     - +0.034
     - +0.012
     - -0.016
     - +0.026
     - +0.017
     - -0.006
     - -0.002
     - +0.009

Release 1.0's views fail the new check on 35 of 48 rows, up to 0.511 ns
(``make compare-views`` with ``COMPARE_VIEWS`` on release 1.0's views and
databases)::

    FAIL tolerance slow resp_* in u_ch0/resp_word[15] setup: views optimistic by 0.511 ns, over 0.030
    compare_views: 35 of 48 rows outside the tolerance (optimistic 0.030, pessimistic 0.200 ns)

The new views pass every row at the fast corner and fail seven at the slow
corner, by 2 to 23 ps::

    FAIL tolerance slow fwd_* in u_ch3/fwd_iq[0] hold: views optimistic by 0.035 ns, over 0.030
    FAIL tolerance slow resp_* in u_ch0/resp_word[15] setup: views optimistic by 0.032 ns, over 0.030
    FAIL tolerance slow dsk_* in u_ch2/dsk_delay[0] setup: views optimistic by 0.032 ns, over 0.030
    FAIL tolerance slow dac_* out u_ch1/dac_iq[12] setup: views optimistic by 0.038 ns, over 0.030
    FAIL tolerance slow dn_out_* out u_ch0/dn_out_data[25] hold: views optimistic by 0.053 ns, over 0.030
    FAIL tolerance slow dn_out_* out u_ch2/dn_out_data[25] hold: views optimistic by 0.053 ns, over 0.030
    FAIL tolerance slow up_out_* out u_ch0/up_out_rsp_tag[4] hold: views optimistic by 0.034 ns, over 0.030

Two causes were found and neither is fixed. The partition's ``core_clk`` pin
has about 945 um of wire (0.21 pF at slow) to its clock mux, and a Liberty pin
gives the top one lumped capacitance. The top's tap buffer then reads 0.03 to
0.04 ns slower into the pin than in flat timing (0.23 against 0.19 ns for
``spine_tap_u_ch0_1`` at slow), which moves every partition register's clock
later on the views. Halving the pin's capacitance in a scratch copy made
14 rows fail instead, so the lumped load is not a number to tune. The output
budgets also take their reference register from the clock arrivals, and
with the partitions' registers hidden in the views the top picks another
register: for ``dac0_iq[12]`` the required time moved by 0.06 ns for that
reason alone. No guard band was added to the arcs.

The top on the new views
------------------------

The top was built again from its floorplan on the new views, with the flow
unchanged, since the views' content is an input of its placement stamp. Its
whole run's ``timing`` item (``signoff run --only timing``) passes in both
modes at all three corners.

.. list-table:: The top's worst slack in its timing item (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Top and views
     - Setup (func, slow)
     - Hold (fast)
   * - release 1.0 top on release 1.0 views
     - +0.294
     - +0.083
   * - top built on the new views
     - +0.382
     - +0.100

No margin fell below zero, so the top's flow has no new step. The 0.71 ns
transition into ``u_ch0/resp_word[15]`` that the integration notes named is
now in the views' tables (0.87 ns on the release 1.0 top at slow), and the
pin's setup reads 0.032 ns optimistic against flat.

Clock arcs of the block's Liberty
---------------------------------

The hand-off session writes the block's clock-tree arcs from the top's own
sinks and, at each partition clock pin, the pin's arrival plus the
partition's own insertion read at the pin's transition
(``alc_channel_CORNER_insertion.tcl``, rows at 0.02, 0.15, 0.5 and 1.0 ns,
early and late, rise and fall, with the derates). ``make clock-insertion``
now prints early and late, rise and fall arrivals for every clock, runs the
typical corner and measures ``scan_clk`` in shift mode. The ``clock_arcs``
hand-off check compares the two within 20 ps.

.. list-table:: ``core_clk`` arcs against flat insertion (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner and arc
     - Release 1.0 Liberty
     - New Liberty
     - Flat
     - New less flat
   * - fast, min rise
     - 0.610
     - 1.405
     - 1.397
     - +0.007
   * - fast, max fall
     - 0.649
     - 1.766
     - 1.752
     - +0.014
   * - typ, max fall
     -
     - 2.607
     - 2.587
     - +0.020
   * - slow, min rise
     - 1.379
     - 3.234
     - 3.207
     - +0.026
   * - slow, max fall
     - 1.449
     - 4.026
     - 3.994
     - +0.031

The release 1.0 column lies against that release's own layout, whose flat
figures differ from these by up to 0.02 ns. Every lane clock and
``scan_clk`` arc lies within 16 ps. ``core_clk`` misses
by 31 ps at slow and by 20.4 ps at typical, on the arcs whose sink is in a
partition, which is the lumped pin load above. Release 1.0's Liberty fails
all ten functional rows, for example ``core_clk`` fast min rise 0.610
against 1.384 ns and the lane clocks at 0.001 against 0.40 ns.

Shift mode and the hand-off SDC
-------------------------------

Both levels get shift-mode Liberty at the three corners
(``LEVEL_shift_CORNER.lib``), with ``scan_en`` left free so that it has arcs.
The block's shift Liberty reads the partition's shift views. ``scan_clk``
measures 4.416 ns insertion and 1.676 ns skew at slow, 2.734 ns and 1.057 ns
at typical and 1.805 ns and 0.712 ns at fast. Most of the skew lies inside
each partition (1.224 ns at slow), and the specification sets no limit.

The hand-off SDC is the project's with each ``at_mean_arrival`` written out
as its reference register, chosen on the final layout with all three corners
loaded, where the library takes the register nearest the mean at every
corner. The ``sdc_alone`` check reads each file in ``sta`` with the kit's
Liberty and the hand-off folder alone and finds every clock, budget,
exception, case analysis and derate of the project's constraints::

    alc_channel.func: the same 2 clocks, 856 port budgets on 428 ports (2 reference pins)
    brodnica_alc.func: the same 5 clocks, 682 port budgets on 341 ports

Its bad cases (a file that sources the library again, one without the DAC
hold budget, one with the reset bound dropped and another net derate, one
whose core budgets count from the lane's register, and one whose reference
names no pin) each fail for their reason in ``make test-handoff``.

make signoff from a clean checkout of ``c87d4cc``
-------------------------------------------------

A fresh clone with no ``build/`` ran ``make signoff SIGNOFF_JOBS=12`` in 136
minutes (``real 135m34.664s``) and exited 2::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    FLAT shift fast setup_wns=21.913 setup_tns=0.000 hold_wns=-0.003 hold_tns=-0.003 FAIL
    compare_views: 7 of 53 rows outside the tolerance (optimistic 0.030, pessimistic 0.200 ns)
    clock_arcs: FAIL arcs func slow core_clk: worst max fall by 0.031 ns (limit 0.020)

``signoff run --only lock`` in the project's checkout passed at both levels.
The top's layout is the one built in the project's checkout (the same DEF),
and the partition's views carry the same values, although the order of the
timing groups under a pin differs between the two runs. The partition's
figures in ``runs/signoff.csv`` are unchanged. The top's changed as below,
and every other own check passes (clock insertion, Gray buses, outline, scan
flushes, the reset check, the hand-off's other checks).

.. list-table:: The top's whole run, release 1.0 and this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - This run
   * - setup slack (func, slow)
     - +0.294
     - +0.382
   * - hold slack (fast)
     - +0.083
     - +0.100
   * - power (mW)
     - 214.0
     - 214.1
   * - flat shift hold, fast
     - +0.029
     - -0.003
   * - flat func setup, slow
     - +0.076
     - +0.076

The flat shift hold miss is at ``scan_out[18]`` from ``u_adapt/rem_q[32]``.
In flat timing the port's budget counts from ``u_ch0/u_regs/loop_thresh[3]``,
the register nearest the mean ``scan_clk`` arrival once the partitions'
registers are visible, whose clock comes 0.13 ns after the launching
register's. The top's whole run and the hand-off SDC take a top register and
give +0.118 ns. No ECO was tried.

Not run or not closed
---------------------

- ``compare-views`` fails seven rows at slow, ``clock_arcs`` fails
  ``core_clk`` at slow and typical, for the causes above, and flat shift hold
  misses by 3 ps at fast. All three stay in ``make signoff``, which therefore
  fails.
- The typical corner has no view comparison, since ``compare-views`` runs the
  slow and fast corners.
- The shift views are checked for their pins and clock arcs but not against
  flat shift timing.
