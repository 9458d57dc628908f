The partition's clock pin load and the views comparison
=======================================================

The record "Hand-off views that chip integration can time against" left three
checks failing: ``make compare-views`` on seven rows at the slow corner, the
hand-off's ``clock_arcs`` on ``core_clk`` at the slow and typical corners, and
flat shift hold at ``scan_out[18]`` at the fast corner. This record covers the
changes made for them, the clean ``make signoff`` of ``186d355`` that checks
them, and ``make own-checks`` and ``make handoff-check`` run again on that
build with the code of ``1b5ff08``, which corrects flat timing's parasitics.
Every figure comes from the clean run unless a row names another.

The ``core_clk`` pin's load
---------------------------

Behind the partition's ``core_clk`` pin lie about 945 um of wire to the clock
mux, 0.206 pF at the slow corner, and the Liberty pin gave the top that whole
capacitance as one load. A session on the partition's final database measured
the mean ``core_clk`` arrival at its 2,710 registers at the slow corner with
an ideal transition on the pin and with ``sg13g2_buf_16``, the top's tap
buffer, driving the pin through the wire. Combined with the kit's tables for
``sg13g2_buf_16`` at a 0.15 ns input transition, the lumped 0.206 pF put the
registers' clock 33.8 ps (rise) and 31.3 ps (fall) later than the wire does,
which is the size of the misses that the views comparison and ``clock_arcs``
had found. On the first build of this session, the top's delay calculation for
``spine_tap_u_ch1_1`` in flat timing gave the tap buffer an effective
capacitance of 0.088 pF for the whole net of 0.209 pF.

The views session (``flow/abstract.tcl``) now takes those two measurements
for ``core_clk`` at every corner, and ``flow/view_tables.py`` gives the pin the
rise and fall capacitance at which the tap buffer's delay into a lumped load,
with the arrival at the transition that it then makes, equals the arrival
through the wire. The views logs of this run give:

.. list-table:: ``core_clk`` pin capacitance in the functional views (pF)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Net, as written
     - Rise
     - Fall
   * - slow
     - 0.2063
     - 0.1333
     - 0.1318
   * - typical
     - 0.1847
     - 0.1088
     - 0.1080
   * - fast
     - 0.1632
     - 0.0921
     - 0.0912

The shift views keep the net's capacitance on ``core_clk``, which clocks no
register there. ``view_tables.py`` also sorts the timing groups under each
pin, which ``write_timing_model`` orders differently from one session to the
next, so that the views of a scratch session from the same database and the
views of this run were the same files byte for byte.

Reference registers of the views comparison
--------------------------------------------

The top's port budgets count from the mean clock arrival at the top's
registers; sign-off leaves the partitions out of that mean, since it sees
them as macros. Flat timing sees the partitions' registers, and its mean lies
at another register, so the comparison's output rows also measured that
move (0.06 ns of required time for ``dac0_iq[12]`` in the earlier record).
Both sides of ``make compare-views`` now read the top's functional
constraints with each reference register written out as the top alone on the
views takes it at that corner (``scripts/handoff_write_sdc.tcl``, one corner
loaded). At this run's layout that is ``u_adapt/acc_q[23]`` at the slow corner
and ``u_adapt/mem1_q[4]`` at the fast corner, the registers that the top's
whole run took too.

Flat timing keeps the project's constraints and the mean over every register.
A trial that gave it the top's own references showed why: in shift mode the
top's whole run reads the functional views, which carry no ``scan_clk`` arcs,
and its slack list at the slow corner holds no endpoint at a partition pin.
Flat timing is therefore the only check of the top's inputs into the
partitions while shifting. Timed flat from the top's own reference
(``u_adapt/acc_q[23]``, 3.289 ns), whose ``scan_clk`` comes up to 1.14 ns
before the partitions' registers (4.430 ns for the latest, ``make
clock-insertion``), ``fwd3_iq[0]`` into ``u_ch3/in_iq[0]`` misses its
0.4 ns hold budget by 0.280 ns at the slow corner (a session on this run's
layout with the written shift constraints; the fast corner gives +0.055 ns).
This is listed under Not run or not closed.

A trap came with the written constraints. Flat timing reads the parasitics,
the constraints and the parasitics again, because ``at_mean_arrival`` times
the design while the constraints are read. With written constraints nothing
is timed between the two readings, and the partitions' parasitics were then
annotated twice: an internal path of ``u_ch0`` read -4.616 ns of setup
against +0.076 ns. Such constraints are now read ahead of a single reading.
``flat_timing.tcl`` and ``compare_views.tcl`` fail on constraints that cannot
be read, each seen in ``make test-flat-timing`` and ``make
test-compare-views`` on the first build of this session.

The scan outputs' test-mode budget
----------------------------------

Flat timing had read ``scan_out[18]`` 3 ps short of hold at the fast corner,
because its ``scan_clk`` reference was a partition register 0.13 ns after the
launching ``u_adapt/rem_q[32]``. The top's test-mode constraints
(``flow/brodnica_alc/test.sdc``) now give the scan outputs a hold budget of
0.85 ns in place of 0.7 ns for the repair after the clock tree, as the scan
inputs got theirs. The top was built again from its floorplan, since the
views' content also changed.

make signoff from a clean checkout of ``186d355``
-------------------------------------------------

A fresh clone with no ``build/`` ran ``make signoff SIGNOFF_JOBS=12`` in 115
minutes (``real 115m18.590s``) and exited 2::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    compare_views: 1 of 47 rows outside the tolerance (optimistic 0.030, pessimistic 0.200 ns)

``signoff run --only lock`` in the project's checkout passed at both levels.
Every other own check passed, and all 17 hand-off checks passed.

.. list-table:: The three checks of the earlier record and this run
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Clean run of ``c87d4cc``
     - This run
   * - views against flat, rows outside 30 / 200 ps
     - 7 of 53, up to +0.053 ns at slow
     - 1 of 47: +0.057 ns at slow
   * - block Liberty ``core_clk`` arcs against flat insertion
     - 31 ps at slow, 20.4 ps at typical
     - within 7 ps at every corner
   * - flat timing, shift hold at the fast corner
     - -0.003 ns
     - +0.055 ns

.. list-table:: Views less flat, largest in each group (ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``fwd_*`` in
     - -0.003
     - +0.009
     - -0.005
     - +0.007
   * - ``fb_*`` in
     - +0.001
     - +0.004
     - +0.003
     - -0.000
   * - ``resp_*`` in
     - -0.001
     - +0.008
     - -0.003
     - +0.006
   * - ``dn_in_*`` in
     - -0.060
     - +0.010
     - -0.017
     - +0.005
   * - ``up_in_*`` in
     - -0.010
     - +0.013
     - -0.002
     - +0.006
   * - ``dsk_*`` in
     - -0.002
     - +0.008
     - -0.004
     - +0.005
   * - ``dac_*`` out
     - +0.008
     - -0.006
     - +0.006
     - -0.003
   * - ``slot_*`` out
     - +0.014
     - -0.007
     - +0.009
     - -0.004
   * - ``dn_out_*`` out
     - -0.060
     - +0.057
     - -0.017
     - +0.018
   * - ``up_out_*`` out
     - -0.010
     - +0.001
     - -0.002
     - -0.001
   * - ``dsk_*`` out
     - +0.024
     - -0.007
     - +0.018
     - -0.009

The row that fails is hold on the hop from ``u_ch2/dn_out_data[25]`` into
``u_ch3`` (2.945 ns on the views against 2.889 ns flat). Its driver is a delay
cell, ``sg13g2_dlygate4sd3_1``, whose delay grows by about 5.6 ns per pF of
load. On the views the hop net carries 0.0198 pF: the output pin's 0.0122 pF,
which is the partition's net behind the pin with its coupling capacitance,
the input pin's 0.0047 pF and the top's 0.0029 pF. The extracted files give
the same three parts: 0.0122 pF in the partition's file for
``dn_out_data[25]``, 0.0029 pF in the top's for the hop, and 0.0032 pF in the
partition's file for ``dn_in_data[25]``, with 0.0014 pF of load pin. Flat
timing gives the net 0.0134 pF in all (``report_net`` on
``u_ch3/dn_in_data[25]``: 0.01196 pF of wire). That is the three parts' ground
capacitance; the 0.0064 pF of coupling capacitance in the driving partition's
part is missing. Sessions that read the files one at a time and in other
orders showed the same: flat timing stitches the parts of a net that crosses
a partition's boundary but leaves out the partition part's coupling
capacitance, while on a net inside a partition (``u_ch2/net4955``, 0.01069 pF)
it counts it as the partition's own session does. So the views launch the hop
about 0.03 ns later than flat timing at the slow corner because flat timing
was short of capacitance on that net. That made the row read optimistic for
hold, and the -0.060 ns setup rows of the same hop pessimistic. Flat timing's
annotation check passed such a net, since it has parasitics. A trial that
took every output pin's capacitance out of the views made eleven rows fail,
up to 0.463 ns, so the pin's capacitance is not a figure to drop.

Flat timing's coupling capacitance
----------------------------------

``scripts/spef_ground_coupling.py`` writes a copy of the partition's file at
each corner with every coupling capacitance grounded at the node of the net
that it is listed under (546,224 entries at the slow corner), so that each
net keeps its total. Flat timing, clock insertion, the Gray-bus report and
the views comparison read that copy for the four partition copies
(``1b5ff08``). The timer then gives the hop net 0.01836 pF of wire, the sum of
its three parts, and ``u_ch2/net4955`` inside the partition keeps its
0.01069 pF. The script fails on a coupling entry whose nodes both lie outside
its net (``make test-spef-ground-coupling``).

``make -k own-checks CHECK=1`` and ``make handoff-check`` were run again in
the clone of the clean run after it was brought to ``1b5ff08``, on the same
databases, and passed; ``make test-spef-ground-coupling test-flat-timing
test-compare-views`` passed there too. The views comparison now passes every
row. Flat timing, clock insertion and the Gray-bus report printed the clean
run's summary figures again, except flat functional setup at the fast corner
(+2.952 against +2.953 ns), and every hand-off check passed::

    compare_views slow setup: views less flat from -0.003 to 0.024 ns over 11 paths
    compare_views slow hold: views less flat from -0.007 to 0.010 ns over 11 paths
    compare_views fast setup: views less flat from -0.005 to 0.018 ns over 11 paths
    compare_views fast hold: views less flat from -0.009 to 0.007 ns over 11 paths
    PASS compare_views: every row within the tolerance (optimistic 0.030, pessimistic 0.200 ns)

.. list-table:: Rows that the coupling changed (ns, views less flat)
   :header-rows: 1
   :widths: 40 30 30

   * - Row
     - Clean run of ``186d355``
     - ``1b5ff08``
   * - ``dn_out_*`` out hold, slow (``u_ch2/dn_out_data[25]``)
     - +0.057
     - +0.004
   * - ``dn_in_*`` and ``dn_out_*`` setup, slow (``dn_*_data[28]``)
     - -0.060
     - +0.005
   * - ``up_in_*`` and ``up_out_*`` setup, slow (``up_*_rsp_tag[3]``)
     - -0.010
     - +0.005
   * - ``dn_in_*`` and ``dn_out_*`` setup, fast
     - -0.017
     - +0.003
   * - ``dac_*`` out setup, slow (``u_ch1/dac_iq[12]``)
     - +0.008
     - +0.010

.. list-table:: The top's whole run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clean run of ``c87d4cc``
     - This run
   * - setup slack (func, slow)
     - +0.382
     - +0.318
   * - hold slack (fast)
     - +0.100
     - +0.109
   * - power (mW)
     - 214.1
     - 214.0
   * - flat func setup, slow
     - +0.076
     - +0.076
   * - flat shift hold, slow / fast
     - +0.084 / -0.003
     - +0.091 / +0.055
   * - ``core_clk`` insertion and skew, slow
     - 3.91 / 0.36 ns
     - 3.895 / 0.345 ns
   * - ``scan_clk`` insertion and skew, slow
     - 4.416 / 1.676 ns
     - 4.430 / 1.677 ns

The partition's figures in ``runs/signoff.csv`` are unchanged.

Not run or not closed
---------------------

- The clean ``make signoff`` of ``186d355`` exited 2 on the hop row, and no
  clean ``make signoff`` of ``1b5ff08`` has been run, so release 1.1 is not
  declared although every check passes on that build with that code.
- In shift mode the top's whole run does not time the top's inputs into the
  partitions' registers, and counted from the top's own reference register,
  as the hand-off's shift SDC counts them, those inputs miss their hold budget
  by up to 0.280 ns at the slow corner. Flat timing, which counts from the
  mean over every register, passes them.
- ``compare-views`` runs the slow and fast corners, not the typical one, and
  the shift views are not compared with flat shift timing.
