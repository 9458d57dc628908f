Integration notes
=================

``brodnica_alc`` is a hard block that handles four transponder channels. It
takes forward samples from the router on its west edge and sends predistorted
samples to the DAC interface block on its east edge. Each channel's observation
converter returns its feedback lane, with its own clock and reset, on the east
edge beside that channel's DAC outputs. The core clock, the core reset and the
scan port enter at the west end of the north edge. The processor uses four of
these blocks for its sixteen channels.

Inside, the channel partition ``alc_channel`` is hardened once and placed four
times as ``u_ch0`` to ``u_ch3``, stacked from north to south in orientation R0.
The top's own logic (configuration, deskew, adaptation engine and its two
snapshot banks) fills a strip along the north edge, and 30 um channels between
and beside the partitions carry the port buffers, the clock spine and the
chain hops. The ports and registers are specified in :doc:`interface`, and the
derivation of the floorplan and of the budgets in :doc:`specification`.

The figures in these notes come from the layout of both levels of the RTL of
record with antenna diodes at the macro edges, made by the flow of commit
``36e8710`` in a build that started empty, and signed off there (SIGNOFF
PASS at both levels, run record "Antenna diodes at the macro edges"). They
are read from the final databases of both levels, or
measured on them by the whole sign-off run of each level, by the project's own
checks and by ``make handoff``. Each figure names the target or run that gave
it. A release is cut from a clean run of ``make signoff``; no release has been
cut from this layout.

Outline
-------

The block is 1,859.52 x 3,811.5 um and the partition 1,800 x 811 um, as the
top's final database and the partition's abstract (``alc_channel.lef``) give
them. The table uses block coordinates with the origin at the south-west
corner, read from the top's final database.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - north strip
     - 0 to 1,859.52
     - 3,362.08 to 3,811.5
     - the top's logic, snapshot banks at y = 3,687.0 (R0), clock, reset
       and scan pins at the west end
   * - ``u_ch0``
     - 29.76 to 1,829.76
     - 2,551.08 to 3,362.08
     - channel 0
   * - ``u_ch1``
     - 29.76 to 1,829.76
     - 1,710.66 to 2,521.66
     - channel 1
   * - ``u_ch2``
     - 29.76 to 1,829.76
     - 869.82 to 1,680.82
     - channel 2
   * - ``u_ch3``
     - 29.76 to 1,829.76
     - 29.40 to 840.40
     - channel 3

The channels between and beside the partitions are 29.40 to 29.84 um wide,
against the specification's 30 um, and the partition's 36,311 standard cells
(antenna diodes included) and two SRAMs fill 50.5% of its 1,779.84 x 786.24 um core, against 52%
(``make check-outline``). Inside a partition both SRAMs lie along the south
edge with their pins facing north, the delay line in the west and the
coefficient table in the east.

Pins
----

Every west and east pin of the block stands level with the partition pin that
it serves, so channels 1 to 3 repeat channel 0's pins at the heights of their
own partitions (Outline). The layers, counts and positions below are read
from the final databases of both levels, and the partition's abstract gives the
same pins.

.. list-table:: Block pins (369 signal pins)
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Interface
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``
     - north
     - Metal2
     - 5
     - x = 20.16 to 58.56, in that order
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - north
     - Metal2
     - 40
     - x = 68.16 to 252.96, interleaved
   * - ``fwdN_iq``, ``fwdN_mark``
     - west
     - Metal3
     - 25 per channel
     - channel 0 at y = 3,013.08 to 3,053.40
   * - ``lane_clkN``, ``lane_rst_nN``, ``fbN_iq``, ``fbN_mark``
     - east
     - Metal3
     - 27 per channel
     - channel 0 at y = 2,739.24 to 2,794.68, the clock lowest
   * - ``dacN_iq``, ``dacN_mark``
     - east
     - Metal3
     - 29 per channel
     - channel 0 at y = 3,034.08 to 3,081.12

.. list-table:: Partition pins (437 signal pins)
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Interface
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``scan_mode``, ``scan_en``, ``core_rst_n``, ``ch_id``,
       ``scan_in``, ``scan_out``
     - north
     - Metal2
     - 13
     - x = 20.16 to 75.36
   * - ``resp_*``, ``slot_*`` (marker slot)
     - north
     - Metal2
     - 55
     - x = 150.24 to 253.92
   * - ``dn_in_*`` and ``up_out_*`` (chains)
     - north
     - Metal2
     - 57 and 82
     - x = 766.56 to 1,031.52
   * - ``dn_out_*`` and ``up_in_*`` (chains)
     - south
     - Metal2
     - 57 and 82
     - the same x as their partners on the north edge
   * - ``fwd_iq``, ``fwd_mark``
     - west
     - Metal3
     - 25
     - y = 462.00 to 502.32
   * - ``core_clk``, ``scan_clk``
     - west
     - Metal3
     - 2
     - y = 509.04 and 514.08
   * - ``lane_clk``, ``lane_rst_n``, ``fb_iq``, ``fb_mark``
     - east
     - Metal3
     - 27
     - y = 188.16 to 243.60
   * - ``dac_iq``, ``dac_mark``
     - east
     - Metal3
     - 29
     - y = 483.00 to 530.04
   * - ``dsk_*`` (deskew)
     - east
     - Metal3
     - 8
     - y = 737.52 to 761.04

Routing layers and blockages
----------------------------

The partition routes its signals and clocks on Metal2 to Metal4, over the
Metal1 of its cells and rails. Its grid uses Metal5 straps over its two SRAMs
and TopMetal1 straps across the whole partition. The top routes signals and
clocks on Metal2 to Metal5 in the strip and the channels, and its grid uses
TopMetal1 and TopMetal2, with Metal5 straps over the snapshot banks.

The partition's abstract blocks Metal1 to TopMetal1 over its whole outline and
leaves TopMetal2 to the level above, where the top's supply straps cross it.
The block's abstract (``make handoff``) blocks Metal1 to TopMetal2 over its
whole outline apart from a strip 3.15 um high along the south edge, which it
leaves open (``make handoff``, ``lef_blockages`` line of the abstract check).
The chip can therefore route nothing over the block, and its wires
reach the block's pins only at the edges.

Antennas
--------

Each input pin of the block and of the partition has an antenna diode
(``sg13g2_antennanp``, 2.0154 um2 of diffusion by its LEF, 1.08 fF) inside the
level near the pin, and each gate that the pin's net drives has one beside
it. So do the SRAMs' inputs, and at the top the gates that the partitions'
outputs drive (``flow/diodes.tcl``; counts in the run record "Antenna diodes
at the macro edges"). Of the partition's 242 gates on its input nets, 16
have their diode more than 4 um away; the farthest are twelve hold buffers on
chain inputs, up to 42.1 um, where the rows around them are full. At the top,
9 of 477 such gates do, the farthest 9.0 um.

The hand-off abstract states no antenna values (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``) on the block's pins, so a chip-level ``check_antennas``
sees the chip's wire to a pin as joined to no gate. Counted in the GDS with
the partitions' and SRAMs' metal and gates, and with a diffusion counted only
at the layers that join it to the gate (``make antenna-gds``), both levels'
final GDS have no gate over the technology LEF's cumulative ratio of 200. The
chip's own wire to a pin was not part of that count.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at a nominal 1.2 V. The
SRAMs' array supplies are tied to ``VDD`` inside. The block's supply pins are
its TopMetal2 straps, which run east to west across the whole block and every
partition.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - Net
     - Pins
     - Shapes
   * - block
     - ``VDD``, ``VSS``
     - 55 each
     - horizontal TopMetal2 straps 2.2 um wide, from x = 4.8 to 1,854.72 um,
       in VDD and VSS pairs 6.2 um apart, one pair every 70.05 um
   * - partition
     - ``VDD``, ``VSS``
     - 23 and 24
     - vertical TopMetal1 straps 2.2 um wide over nearly the whole height,
       alternating VDD and VSS every 37.8 um

The kit has no layer above TopMetal2 from which to drop vias onto the straps,
so the chip's grid joins them at their west and east ends, 4.8 um inside the
outline. The top's grid feeds the partitions by TopMetal2 to TopMetal1 vias
onto their straps, and it carries its own rows on TopMetal1 pairs in the side
channels and the strip, with a TopMetal2 pair in the middle of each channel
between partitions.

The static IR-drop limit is 3% per rail. A partition's drop from its TopMetal1
pins adds to the top's drop from the block's pins to those straps, so the
limit is shared out as 1.5% in the partition and 1.5% in the top. Both shares
count from the block's TopMetal2 pins, and the chip's own drop up to those pins
comes on top.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Level
     - Share
     - Measured
     - Run
   * - ``alc_channel``
     - 1.5%
     - VDD 0.07% (0.85 mV), VSS 0.06% (0.76 mV)
     - partition's whole sign-off run
   * - ``brodnica_alc``
     - 1.5%
     - VDD 0.37% (4.44 mV), VSS 0.09% (1.10 mV)
     - top's whole sign-off run

Both levels are well inside their shares, and even added at one point the
partition's drop and the top's drop come to 0.44% against the block's 3%.
The top's run counts each partition copy with the 36.38 mW of the
partition's own run (the run's note). During the workload run of the
testbench the partition's sign-off run gives 36.38 mW in each partition, and
the top's run gives 163.32 mW for the block, of which 17.78 mW in the top's
own cells.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Pin
     - Source
     - Frequency
     - Timed as
   * - ``core_clk``
     - the chip's clock pad
     - 133.33 MHz
     - the master clock
   * - ``lane_clk0`` to ``lane_clk3``
     - the channel's observation converter
     - 133.33 MHz
     - asynchronous to the core and to each other
   * - ``scan_clk``
     - the tester
     - 25 MHz
     - scan shift only

There are no divided or generated clocks, and no clock leaves the block. Each
level puts ``scan_clk`` onto its functional clocks through a clock mux while
``scan_mode`` is high.

Clock latency
~~~~~~~~~~~~~

The core clock runs from its north pin along a spine of equal branches down the
west channel to a tap beside each partition's clock pin. The partitions' trees
start there. At the top, the registers behind each clock gate are delayed at the
gate's clock input until their median arrival meets the median of the free
registers, and the top's own tree is then delayed at the clock mux until the
middle of its sinks meets the middle of the partitions' sinks at the slow
corner, as the clock tree stage estimates them. On the routed top, the sinks
of a net whose clock slew passes 0.19 ns at the slow corner are put behind a
buffer placed among them (``flow/eco_clock.tcl``); in this layout that took
one buffer for two channel registers, and the top's worst clock slew is then
110.0 ps at the typical corner against 150 ps (top's whole sign-off run).
Each lane clock is a short tree from its east pin into the partition of its
channel.

The figures below are late rising arrivals from the block pin with the
constraints' 5% derate, at every flop and SRAM clock pin (``make
clock-insertion``). The target reads each level's final database extracted
at the corner of the session, as sign-off does. The slow corner is 1.08 V and
125 C, the fast corner 1.32 V and -40 C. The lane rows span all four lanes, and
their skew is that within one lane. ``scan_clk`` is measured in shift mode,
where it clocks every flop of both levels. The target also prints early and
late, rising and falling arrivals for each clock, at the typical corner too,
which the block's clock-tree arcs are checked against (Hand-off views).

.. list-table:: Clock arrival from the block pins (ns)
   :header-rows: 1
   :widths: 22 22 22 20 14

   * - Pin
     - Slow, earliest to latest (skew)
     - Fast, earliest to latest (skew)
     - Sinks
     - Limits
   * - ``core_clk``
     - 4.156 to 4.699 (0.543)
     - 1.733 to 1.933 (0.200)
     - 13,616, of which 2,712 in the top and 2,726 in each partition
     - 5.1, skew 0.7
   * - ``lane_clk0`` to ``lane_clk3``
     - 1.301 to 1.529 (0.225)
     - 0.514 to 0.602 (0.086)
     - 449 each
     - 2.0, skew 0.5
   * - ``scan_clk``, shift mode
     - 4.778 to 5.831 (1.053)
     - 1.970 to 2.405 (0.435)
     - 15,412, of which 2,712 in the top and 3,175 in each partition
     - none

Every session of ``make clock-insertion`` is within its limits, the core
clock at the typical corner included (2.608 to 2.905 ns, skew 0.297 ns).

.. list-table:: Parts of the core and lane trees (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Slow
     - Fast
   * - top's own sinks, from ``core_clk``
     - 4.214 to 4.699
     - 1.733 to 1.928
   * - partitions' sinks, from ``core_clk``
     - 4.156 to 4.607
     - 1.744 to 1.933
   * - inside a partition, from its ``core_clk`` pin
     - 2.517 to 2.961 (middle 2.739)
     - 1.021 to 1.204 (middle 1.112)
   * - inside a partition, from its ``lane_clk`` pin
     - 1.119 to 1.344 (middle 1.231)
     - 0.460 to 0.546 (middle 0.503)
   * - block pin to partition pin, core clock
     - 1.64 (``u_ch1``, ``u_ch3``) to 1.65 (``u_ch0``)
     - 0.72 to 0.73
   * - block pin to partition pin, lane clock
     - 0.18 to 0.19
     - 0.05 to 0.06

The partition's internal latency comes from its final views
(``alc_channel_slow_latency.tcl`` and ``alc_channel_fast_latency.tcl``, the
files that the top's spine was balanced against). These were written on each
corner's own SPEF, with 1.12 (slow) and 0.88 (fast) times the nominal
capacitance, as are the block figures, and like them they carry the 5% late
derate. They count every flop and SRAM clock pin that the clock reaches, 2,726
for ``core_clk`` and 449 for ``lane_clk``. The last two rows are the
differences between the block's and the partition's figures, so they hold the
top's part of the tree. After routing, the middle of the partitions' sinks
lies 0.075 ns before the middle of the top's own sinks at the slow corner
(4.382 against 4.457 ns), and 0.008 ns after it at the fast corner. At the
slow corner the top's latest sink (``resp_word_q[25]``) comes 0.092 ns after
the partitions' latest, so the block's skew there runs from the partitions'
earliest sink (``u_ch3/u_regs/clear_busy``) to the top's latest. At the fast
corner the block's latest sink is a partition's (``u_ch0/u_regs/setpoint[4]``,
1.933 ns); the top's latest there is ``dsk_apply_q[0]``, one of two channel
registers beside ``u_ch0``'s pins that the top's clock ECO stage
(``flow/eco_clock.tcl``) put behind a buffer of their own to meet the clock
slew limit. The partition's own tree spreads its core sinks over 0.444 ns at
the slow corner, from ``u_regs/clear_busy`` (earliest) to
``u_regs/setpoint[4]`` (latest), and the four copies' taps differ by 0.007
ns. In the partition's clock tree stage each
gated group is delayed at its gate's clock input until its median arrival
meets the median of the free registers (``flow/clock_gates.tcl``): 34 delay
buffers ahead of 12 of its 28 gates bring the gated medians from 2.525 to
3.277 ns to 3.291 to 3.419 ns against the free registers' 3.347 ns, on
placement parasitics at the slow corner. The other 16 gates are the elastic
buffer's entries on the lane clock, which has no gated group to balance.

In the top's clock tree stage, on placement parasitics at the slow corner, the
adaptation engine's 2,056 gated registers take three delay buffers ahead of
their gate, which bring their median from 3.104 to 3.505 ns against 3.549 ns
for the 293 free registers, inside the 0.06 ns window; each buffer moves it
about 0.13 ns, so the balance can also step over the window. The gated groups
of the configuration unit (215 registers) and of the deskew controller (148
registers) take one each, which move their medians from 3.471 to 3.601 ns and
from 3.458 to 3.598 ns. Six delay buffers ahead of the clock mux then leave
the middle of the top's sinks 0.002 ns before the middle of the partitions'
sinks (``clock gates:`` and ``spine:`` lines of the top's clock tree stage
log). After routing the top's sinks came out later against the partitions'
than that estimate (above).

``scan_clk`` runs from its north pin along a spine of its own, laid as the
core clock's 5 um north of it, to the partitions' ``scan_clk`` pins, and from
the same root to the clock mux's scan input, where the clock tree stage adds
delay buffers until the mean arrival of the top's own registers meets the mean
arrival of the partitions' registers at the slow corner (:doc:`specification`,
Clock trees). In this layout it takes 14 buffers, which leave the top's mean
0.061 ns before the partitions' on placement parasitics (``scan clock:`` lines
of the same log; a fifteenth would have put it 0.070 ns after them).
The shift budgets count from a register nearest the mean of the top's
registers, and the partition's own shift budgets from the mean of its
registers, so the two means must meet. The table gives the offset of each
partition copy's mean from the top's mean after routing (``make
clock-insertion``, shift sessions, ``offset`` lines).

.. list-table:: ``scan_clk`` offset, partition registers' mean less the top's (ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slow, ``u_ch0``
     - Slow, ``u_ch3``
     - Fast, ``u_ch0``
     - Fast, ``u_ch3``
   * - -0.071
     - -0.104
     - -0.083
     - -0.097

The forward and DAC budgets do not count from the block pin. The project's
constraints call ``at_mean_arrival core_clk``, which turns each budget into one
against the clock at a reference register, the one whose clock arrives nearest
the mean arrival of the loaded layout. The hand-off SDC names that register,
chosen on the final layout with all three corners loaded, where it lies
nearest the mean at every corner: ``u_adapt/divisor_q[36]`` for the block's
``core_clk`` and ``scan_clk`` budgets (``make handoff``, ``sdc_alone``
check). The top's sessions at one corner each take
``u_deskew/marker_q[24]`` at the slow corner and ``u_adapt/s_4_q[28]``
at the fast corner, whose clock arrives 4.221 ns (slow) and 1.726 ns (fast)
after the edge at ``core_clk`` (the ``reference`` lines of ``make
compare-views``). For example, a forward input with 3.0 ns of input delay must settle
at the block pin no more than 3.0 ns after the edge reaches that register,
which is about 7.2 ns after the edge at the block pin at the slow corner. The
register is chosen again on every layout.

The chip's tree must therefore treat the block's ``core_clk`` pin as a sink
that needs the clock about 4.2 ns (slow) and 1.7 ns (fast) early, so that the
router's and the DAC interface's registers see the edge together with the
block's reference register. Any skew left between them counts against the
budgets. A router register clocked s ns before the reference gives its forward
path s ns more for setup and s ns less for hold, and a DAC interface register
clocked s ns early does the opposite on the outputs. The lane clocks need no such
match, because the feedback budgets count from the lane clock at the block pin.
The converter's clock and data must reach the block pins together, within the
window below.

Port timing
-----------

The budgets are the same at the slow and the fast corner, and sign-off checks
them at both. Every clock carries 0.25 ns of setup and 0.05 ns of hold
uncertainty, with a 5% derate on cell and net delays. Every input is driven by
a ``sg13g2_buf_2`` and every output sees 20 fF. The partition's own budgets,
one channel further in, are derived in :doc:`budgets`.

.. list-table:: Functional mode (ns)
   :header-rows: 1
   :widths: 24 26 26 24

   * - Ports
     - Counted from
     - Setup side
     - Hold side
   * - ``fwdN_iq``, ``fwdN_mark``
     - ``core_clk``, mean arrival
     - input delay at most 3.0
     - input delay at least 0.4
   * - ``dacN_iq``, ``dacN_mark``
     - ``core_clk``, mean arrival
     - output delay 3.4
     - hold 0.5 (output delay -0.5)
   * - ``fbN_iq``, ``fbN_mark``
     - ``lane_clkN`` at the block pin
     - input delay at most 3.6
     - input delay at least 0.6
   * - ``scan_out[4c+k]``, k = 0 to 2, and ``scan_out[16]`` to
       ``scan_out[19]``
     - ``core_clk``, mean arrival
     - output delay 0.5
     - output delay 0.0
   * - ``scan_out[4c+3]``
     - ``lane_clkc`` at the block pin
     - output delay 0.5
     - output delay 0.0
   * - ``core_rst_n``, ``lane_rst_nN``
     - asynchronous
     - path to the synchronizers at most 6.0
     - no check
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - held at 0
     -
     -

The scan outputs are not observed in functional operation and keep a loose
budget only so that every endpoint is timed.

.. list-table:: Shift mode (ns)
   :header-rows: 1
   :widths: 24 26 26 24

   * - Ports
     - Counted from
     - Setup side
     - Hold side
   * - ``scan_in[19:0]``
     - ``scan_clk``, mean arrival
     - input delay at most 16.0
     - input delay at least 0.4
   * - ``scan_out[19:0]``
     - ``scan_clk``, mean arrival
     - output delay 16.0
     - hold 0.5 (output delay -0.5)
   * - ``fwd*``, ``fb*`` and ``dac*``
     - ``scan_clk``, mean arrival
     - 16.0
     - 0.4 in, 0.5 out
   * - ``scan_mode``, ``scan_en``, ``core_rst_n``, ``lane_rst_n*``
     - held at 1
     -
     -
   * - ``core_clk``, ``lane_clk*``
     - held at 0
     -
     -

Flat timing of the whole hierarchy against these budgets, with the partition's
netlist and parasitics in every copy and each budget counted from the
reference register that the top's whole run takes at that corner, gives the
worst slacks below at the partition pins that the block ports reach, in
functional mode (``make compare-views``, flat side).

.. list-table:: Worst port slack in flat timing (ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``fwd*`` in
     - 1.307
     - 0.713
     - 3.187
     - 0.431
   * - ``fb*`` in
     - 2.787
     - 0.369
     - 3.297
     - 0.486
   * - ``dac*`` out
     - 0.960
     - 1.579
     - 2.643
     - 0.378

Resets
------

``core_rst_n`` resets the core domain of every level, and ``lane_rst_nN``
resets lane N's capture side and, through a synchronizer, its read side in the
core clock. Both are active low and may be asserted at any time. Each is
released through a two-stage ``alc_reset_sync`` in its own clock, one in the
top and one in each partition for ``core_rst_n`` and one in each lane receiver
for the AND of ``lane_rst_nN`` and ``core_rst_n``. The chip needs no
synchronizer of its own, but the reset must be free of glitches and the clock
of each domain must run for a release to take effect. Each reset must be held
low for at least four cycles of every clock that it reaches. The constraints
bound each reset path at 6.0 ns to its synchronizers and give it no hold or
removal check, since a release that the first stage takes one edge early or
late only moves that level's release by a cycle, and the levels can differ by
that cycle, which the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset alone
     - What the chip sees
   * - ``core_rst_n``
     - Every DAC port sends zero with the marker low, the forward and
       feedback ports accept nothing, and every lane stops. After a release
       before edge 1 each level (the top and each channel) takes the release
       on edge 1 or edge 2 on its own, so each forward port accepts from edge
       3 or edge 4, and the first marker must come at edge 4 or later. The
       coefficient tables are cleared over 256 cycles, and deskew acquires
       once every lane in ``LANE_MASK`` is live.
   * - ``lane_rst_nN``
     - Only lane N stops. Its channel reports the lane as not live, its
       level loop and adaptation hold, and every forward path runs on with
       its fixed latency. After a release before lane edge 1, ``fbN_iq`` is
       accepted from the third rising edge of ``lane_clkN``.

The details are in :doc:`interface` (Resets). No order is needed between the
releases, because acquisition waits until every lane in ``LANE_MASK`` is live.
A lane can be reset alone at any time, for example while its converter
relocks, and a lane clock may stop in mid-frame (the testbench's clock_loss run
releases the reset both before and after the clock returns).

A typical start-up runs as follows.

#. Hold ``core_rst_n`` and all lane resets low, with ``core_clk`` running and
   ``scan_mode`` and ``scan_en`` at 0.
#. Release ``core_rst_n``. From edge 4 on, the router must send a forward marker
   every 256 samples, with idle words in channel 0's marker slot when it has
   no packet to send. For the next 256 cycles each channel shows ``STATUS[3]``
   (clear busy).
#. Release each ``lane_rst_nN`` once its converter delivers data. A lane is
   live once its first two words have crossed into the core clock, as
   ``DSK_CTRL[3:0]`` and each channel's ``STATUS[0]`` show.
#. The acquisition completes at the next markers of the lanes in
   ``LANE_MASK`` (all four after reset). ``DSK_CTRL[12]`` then reads 1 and
   ``DSK_DELAY`` gives each lane's read delay. To leave a lane out, clear its
   bit in ``LANE_MASK`` and write ``DSK_CTRL[0]`` = 1.
#. Set ``LOOP_OFFSET`` in each channel from its converter's marker offset
   (:doc:`datapath`, Loop delay). A converter that marks the sample 3 slots
   after the one that answers the forward marker needs ``LOOP_OFFSET`` = 253.
   Then check in ``LOOP_DELAY`` that the delay fault bit is clear.
#. Write ``SETPOINT``, ``LOOP_THRESH``, ``STEP_MIN``, ``STEP_MAX``,
   ``DET_THRESH`` and a starting ``GAIN_STEP``, then enable the loop, the
   detector and the canceller in ``CTRL``.
#. Enable adaptation in ``ADAPT_CTRL`` with the channel and the step shift.
   The engine adapts one channel at a time, so software moves it from channel
   to channel.

A packet takes three frames (768 cycles, about 5.8 us), so a start-up of about
a dozen packets takes less than 0.1 ms.

Configuration access
--------------------

Registers are reached through packets carried one 24-bit word per frame in the
marker slot of ``fwd0_iq``, three words to a packet. A read returns its
response in a later marker slot of ``dac0_iq``, where bit 27 tells a response
from the status word. The DAC interface block must treat the word in every
marker slot as control, not as a sample. The marker-slot words of channels 1 to
3 are ignored on the way in. The packet format, the CRC and the register map
are in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Access
     - Header
     - Data
     - Check
     - Response
   * - write 0x1800 to ``SETPOINT`` of channel 2 (address 0x3004), tag 5
     - 0x617004
     - 0x801800
     - 0xC0725F
     - none
   * - read ``LOOP_DELAY`` of channel 0 (address 0x2007), tag 9
     - 0x426007
     - 0x800000
     - 0xC09CEB
     - 0x8090025 for T = 37

Scan
----

The block has 20 scan chains. Index 4c+k is chain k of ``u_chc``, and indices
16 to 19 are the top's own chains. Chains 0 to 2 of each partition and the
top's four chains hold core-domain flops. Chain 4c+3 holds the lane-domain flops
of channel c and reaches them through that channel's lane clock mux, so it
runs on lane c's clock tree, and in functional mode ``scan_out[4c+3]`` is timed
against ``lane_clkc``. Within each domain the flops are shared out evenly over
its chains and ordered by location, in vertical stripes (60 um wide in a
partition, 120 um in the top) that run up one stripe and down the next. Each
synchronizer's first stage stands directly ahead of its second, and no chain
ends on a first stage.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Domain
     - Flops each
     - Shift clock path
   * - 4c, 4c+1, 4c+2 (c = 0 to 3)
     - core
     - 907, 907 and 908
     - ``u_chc`` core tree
   * - 4c+3
     - lane c
     - 449
     - ``u_chc`` lane tree
   * - 16 to 19
     - core (top)
     - 677, 678, 677 and 678
     - top's core tree

The lengths come from ``make scan-flush-brodnica_alc`` on the final netlists,
which shifted a pattern through all 20 chains at once, 15,394 flops in all
(and through the partition's four alone, 3,171 flops, in ``make
scan-flush-alc_channel``). Both pass. A full load takes 908 shift cycles,
about 36 us at 25 MHz.

For shift, ``scan_mode`` and ``scan_en`` are held at 1, which puts
``scan_clk`` on every flop, opens the clock gates and passes the reset ports
straight through the reset synchronizers. ``core_rst_n`` and the lane resets
must be held high during shift, because with ``scan_mode`` high a low reset
clears its domain at once. The tester holds ``core_clk`` and the lane clocks
low. The constraints cover the functional mode and shift. No capture mode is
constrained.

Hand-off views
--------------

``make handoff PARTITION_STAGE=final`` writes the views of both levels into
``build/handoff/``, one folder for each level, from the final databases and
the partition views that the top was built on (``make handoff-views`` writes
the same views from databases that are already built). ``MANIFEST.txt`` names
the source commit and databases, gives the size and SHA-256 of every file and
the result of each check on the views.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files (each level)
     - Content
   * - GDS
     - ``brodnica_alc.gds``, ``alc_channel.gds``
     - The block's GDS is the file that sign-off read, with the real layout
       of ``alc_channel`` merged into every ``u_ch*`` and the SRAM layouts
       in place.
   * - LEF
     - ``brodnica_alc.lef``, ``alc_channel.lef``
     - Abstract with outline, pins, supply straps and the blockages above.
   * - Liberty
     - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``, and for the block
       also ``brodnica_alc_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
       (shift mode)
     - Timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and
       -40 C, each written in its own OpenROAD run from the final database
       and that corner's SPEF, with zero source latency and without driving
       cells. Clock-to-output arcs count the tree from the clock pin. The
       block's clock pins carry the insertion delay, the partitions' trees
       included, as minimum and maximum clock-tree arcs, rising and falling,
       with the 5% derate. The partition's setup and hold arcs are tables
       over the data and clock pins' transitions and hold the 5% derate. Its
       ``core_clk`` pin carries the capacitance that the top's tap buffer
       sees through the pin's wire, not the wire's whole capacitance
       (:doc:`specification`, Timing views), so that file serves the block's
       own top and not a driver of another strength.
       Its delay arcs do not, and the chip derates them as its own cells
       (:doc:`specification`, Timing views). The partition's file carries
       both modes, the functional arcs on ``core_clk`` and ``lane_clk`` and
       the shift arcs on ``scan_clk``, which time the scan ports and
       ``scan_en`` as well. Each mode makes only its own clocks, and holds
       the other mode's clock pins low, so the other mode's arcs never fire.
       The block's shift files serve its shift mode only, and its
       functional files the functional mode.
   * - netlist
     - ``brodnica_alc.v``, ``alc_channel.v``
     - Gate-level Verilog after scan insertion, without fill and decap
       cells but with the antenna diodes that the SPEF names. The block's
       netlist instantiates ``alc_channel``.
   * - SPEF
     - ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``
     - Parasitics of the final database at each corner, from one extraction
       with the kit's rules and the tech LEF's via resistances. The typical
       file is the extraction itself, and the slow and fast files carry 1.12
       and 0.88 times its capacitance with the same resistance.
   * - SDC
     - ``*.func.sdc``, ``*.shift.sdc``
     - Constraints for each level and mode, written from the project's with
       each budget's reference register named (Clock latency). They source
       nothing and read in any timer with the kit's Liberty and this folder.
   * - report
     - ``reports/gray_buses.rst``
     - The Gray-bus spread report at both corners (:doc:`gray_buses`).
       Every one of the 20 pointers is within its limits. The longest
       pointer bit takes 2.455 ns against 6.0 ns, and the largest spread,
       from the earliest early to the latest late arrival, is 0.548 ns
       against 1.0 ns (``make gray-report``).

Each check of the hand-off writes its log to ``checks/``, and ``make
test-handoff`` shows each one failing on its bad case. ``clock_arcs`` holds
the block's clock-tree arcs within 20 ps of ``make clock-insertion`` at each
corner and mode, and ``sdc_alone`` reads each SDC in ``sta`` with the kit's
Liberty and the hand-off folder alone and finds every clock, budget,
exception, case analysis and derate of the project's constraints there.
``timing`` times the block in each mode at the slow and fast corners on the
hand-off's own netlist, SPEF, SDC and Liberty, as the chip reads them, and
fails on a negative slack or on a partition input that its mode leaves
untimed. Every hand-off check passes on this layout. ``timing`` reads func
setup +0.113 ns (slow) and hold +0.051 ns (fast), shift hold +0.051 ns (fast),
and at least +0.372 ns of hold at every partition input.

Known limits
------------

Views against flat timing
   ``make compare-views`` times the top on the partition's Liberty views and
   compares it with flat timing on the worst path through each group of
   partition ports, in both modes at the slow, typical and fast corners, both
   sides on each corner's own parasitics and with the budgets counted from
   the same reference registers. It fails a row whose views read optimistic
   by more than 30 ps or pessimistic by more than 200 ps. It fails one row of
   149: ``u_ch3/dsk_mark`` in func setup at the slow corner reads 0.031 ns
   optimistic (flat slack 4.313 ns). The rows hold each group's worst pin
   only; in the layout of the RTL of record, taken pin by pin, the four
   copies' ``dsk_mark`` read 0.030 to 0.033 ns optimistic there (``u_ch0``
   the most), which was not measured again here. The partition drives that pin from a
   buffer 770 um west and 220 um south of it, and the views' clock-to-output
   arc, a table over the pin's load, does not carry the transition that this
   wire adds at its far end. The table gives the range of views less flat
   over the port groups' rows, so a positive figure is optimistic.

   .. list-table:: Views less flat (ns)
      :header-rows: 1
      :widths: 16 14 35 35

      * - Mode
        - Corner
        - Setup
        - Hold
      * - func
        - slow
        - -0.008 to +0.031 (11 paths)
        - -0.027 to +0.011 (11 paths)
      * - func
        - typ
        - -0.004 to +0.027 (12 paths)
        - -0.024 to +0.007 (12 paths)
      * - func
        - fast
        - -0.005 to +0.026 (12 paths)
        - -0.018 to +0.006 (11 paths)
      * - shift
        - slow
        - -0.002 to +0.025 (13 paths)
        - -0.021 to +0.007 (13 paths)
      * - shift
        - typ
        - 0.000 to +0.021 (13 paths)
        - -0.018 to +0.003 (14 paths)
      * - shift
        - fast
        - 0.000 to +0.020 (14 paths)
        - -0.013 to +0.004 (13 paths)

Clock pin load at the tap
   The partition view's ``core_clk`` pin carries the capacitance at which the
   top's tap buffer brings the clock to the partition's registers as it does
   through the pin's wire (:doc:`specification`, Timing views), not the
   wire's whole capacitance. The top's own run therefore reads a faster
   transition at the pin than the wire gives at the partition's first cell,
   the clock mux input ``u_chN/u_core_clock_mux/u_mux/A0``, and its load
   check of the tap buffer reads less load. Flat timing checks transition and
   capacitance on every net across a partition boundary, the clock nets
   included, against the kit's Liberty and the constraints' limits, and
   passes in both modes at both corners on all 1,330 such nets (``make
   flat-timing``, ``BOUNDARY`` lines). The table gives the largest
   transition over the four copies.

   .. list-table:: ``core_clk`` transition at the partition, rise / fall (ns)
      :header-rows: 1
      :widths: 40 30 30

      * - Read
        - Slow
        - Fast
      * - flat timing, at the clock mux input (``make flat-timing``)
        - 0.153 / 0.149
        - 0.098 / 0.097
      * - the top alone on the views, at the pin (``make compare-views``)
        - 0.066 / 0.060
        - 0.024 / 0.022

Parasitics
   The hand-off gives one SPEF a corner, extracted with the kit's rules and
   scaled for the slow and fast corners. The scaling covers the capacitance
   alone, because the kit has one extraction rule set. The project's flat
   timing, clock insertion, Gray-bus and view comparison targets extract both
   levels in the same way and read each corner's own file. The timer leaves
   out the coupling capacitance of a partition's part of a net that crosses
   the partition's boundary, so those targets read the partition's file with
   each coupling capacitance grounded at its own net, as the timer does with
   the file alone. The partition's file holds 530,874 coupling capacitances,
   96.3 pF in all at the slow corner (``spef_ground_coupling`` line of the
   own checks).

Adaptation at low levels
   With a linear amplifier the coefficient settles away from zero, by an
   amount that grows about four times for each 6 dB of lower level. The
   table gives the reference model's largest settled coefficient over six
   phases of a loop gain of 0.25 (mu 2, mean of updates 50 to 150, seed 1)
   with its cubic term, as the model's tests print and bound them
   (``python3 -m pytest -q -s model``).
   The offset does not come from the division of g, since carrying g with
   eight more fraction bits gave the same figures (run record "Functional
   ECO of the top: the gain estimate rounded to nearest"). Near -33 dBFS the
   engine's S\ :sub:`6` sum starts to reach zero, and such captures are
   discarded and counted in ``ADAPT_STAT``.

   .. list-table:: Settled coefficient with a linear amplifier, largest over six phases
      :header-rows: 1
      :widths: 16 28 28 28

      * - Level
        - abs(c)
        - Cubic term
        - Bound (abs(c), cubic term)
      * - -6 dBFS
        - 14.5
        - -83.4 dBc
        - 20, -79 dBc
      * - -12 dBFS
        - 69.7
        - -81.7 dBc
        - 100, -79 dBc
      * - -15 dBFS
        - 172.6
        - -79.8 dBc
        - 250, -79 dBc
      * - -18 dBFS
        - 308.7
        - -80.8 dBc
        - 450, -79 dBc

   The bench's adaptation run reads the coefficient of channel 1 behind a
   linear amplifier at -9 dBFS, with a loop gain of 0.25 at 50 degrees, mu 0
   and complex Gaussian traffic of complex rms 2048 x 10\ :sup:`-9/20`. The
   magnitude of its mean over updates 41 to 163, starting from c = 0, must
   be at most 32. That figure is the result on the bench's traffic, not a
   bound of the design. Other traffic of the same statistics gives other
   results: the bench's run with seeds 1 to 9 read 2.4 to 23.7, and the
   model's test of these conditions gives 5.7 to 18.2 over eight seeds (run
   record "Mends at the ports and the layout of both levels"). The bench in
   the top's whole sign-off run reads 13.4. ``make test-bench-division`` runs
   the bench on a copy of the RTL that divides g toward zero, where the
   adaptation run must fail. On this commit's RTL that copy fails five of the
   bench's twelve runs, and its adaptation run reads 43.3.

Constant-envelope traffic
   Traffic of constant envelope cannot be adapted, because its cubic term
   cannot be told apart from a change of the linear gain
   (:doc:`datapath`, Adaptation engine). The coefficient then hardly
   moves.

Frames after a lane release
   The testbench does not decide whether the level loop takes or skips the
   frames that begin within two frames after a lane release (three after a
   core reset or a new acquisition), or a frame that ends less than 200
   cycles before a lane reset. It accepts either outcome there, so the
   loop's step in those frames is not held to one value by a test.

Requests that look alike at the ports
   A configuration write to a coefficient that meets an engine update of the
   same coefficient in one cycle lands last (:doc:`interface`, Requests that
   meet on one resource). At the ports this gives the same result as a write
   one cycle after the update, so the chip cannot see that the two met.
   Likewise several equal engine updates give the same DAC samples whichever
   of them landed. Software that needs the number of updates reads it from
   ``ADAPT_STAT``, and software that writes a coefficient should first stop
   adaptation on that channel.

Releases
--------

The table gives how each release divides the adaptation engine's loop gain
estimate g. Every release divides e toward zero.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Release
     - Division of g
     - Made by
   * - 1.0 (``c270af1``)
     - toward zero
     - the RTL
   * - 1.1 (``72b2d97``)
     - toward zero
     - the RTL
   * - 1.2 (``cb65105``)
     - toward zero
     - the RTL
   * - 1.3 (``3ddea67``)
     - to nearest, ties away from zero
     - a functional ECO on release 1.2's routed top
   * - 1.4 (not yet cut; the layout of these notes)
     - to nearest, ties away from zero
     - the RTL of record

Status
------

Both levels of this layout are signed off: the partition's and the top's
whole sign-off runs end in SIGNOFF PASS and are recorded (run record "Antenna
diodes at the macro edges"). The sign-off's antenna check reads the macros'
LEF only; the GDS check counts their metal and gates (Antennas).

The partition's worst setup is +0.063 ns (func, slow, ``up_in_cap_step[3]``
to ``u_regs/up_cap_step[3]``) and its worst hold +0.035 ns (shift, fast,
``up_in_cap_valid`` to ``u_regs/up_cap_valid``). It catches 26 of 30 mutants
and 19 of 20 control mutants at its own scope. The top's worst setup is
+0.113 ns (func, slow, ``u_adapt/proc_q[0]`` to ``u_adapt/s_fy_q_q[10]``) and
its worst hold +0.051 ns (fast, both modes, ``u_adapt/wr_data_q[0]`` to the
snapshot bank's ``A_DIN[0]``), on the partition views described here, and it
catches 27 of 30 mutants and 20 of 20 control mutants at the block's scope.

Of the project's own checks, the GDS antenna check passes at both levels,
and flat timing passes in both modes at both corners, with a worst setup of
+0.065 ns (func, slow) and hold of +0.051 ns (fast, both modes). Clock
insertion and skew, the Gray-bus report, both scan flushes, the reset check,
the outline check and the check of the bench against the old division pass
as well. The view comparison fails one row of 149: ``u_ch3/dsk_mark`` reads
0.031 ns optimistic on the views in func setup at the slow corner, against 30
ps (Known limits, Views against flat timing). Every hand-off check passes. The README
(Status) gives the listed limits.
