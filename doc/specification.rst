Specification
=============

``brodnica_alc`` is the automatic level control and intermodulation linearizer
for four transponder channels of a satellite payload processor. Each channel
takes 12-bit complex forward samples from the router at the 133.33 MHz core
rate, scales them by a gain that a level loop sets in 0.1 dB steps, adds a cubic
predistortion term and sends 14-bit complex samples to the DAC interface. The
amplifier output returns on a feedback lane clocked by the channel's observation
converter. That clock comes from the same reference as the core clock but
arrives at an unknown and slowly drifting phase, so each lane is retimed into
``core_clk`` by an elastic buffer. The four lanes are then deskewed to one
frame, and the aligned feedback closes the level loop and adapts the cubic
coefficient. Four blocks serve the processor's sixteen channels.

The block is built in IHP SG13G2 for a core period of 7.5 ns. Throughput is one
complex sample per channel per core cycle, with no stalls. The ports, registers,
packets and resets are specified in :doc:`interface`, and the arithmetic in
:doc:`datapath`. Both levels are laid out to GDS, and the layouts described
here are those of ``make signoff`` from a clean checkout of ``186d355``, which
release 1.1 (``72b2d97``) rebuilt unchanged. The
partition's is that of the release build (``c270af1``), and the top was built
again on the partition's views as described under Timing views. Every figure measured on a layout
names the run that made it. Both levels are signed off, and the README
(Status) lists the known limits.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 16 42

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - block top
     - ``brodnica_alc``
     - 1
     - 20,000 of its own
     - 2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (snapshot banks)
   * - channel partition
     - ``alc_channel``
     - ``u_ch0`` to ``u_ch3``
     - 30,000 each
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (delay line, coefficient
       table)

The block holds 10 SRAMs. The partition is hardened once and placed four times,
and it is instantiated with no parameter override. The only sizing parameter is
``DETECTOR_BINS`` in ``alc_pkg`` (4, 8 or 16). It was set once, after the
first synthesis, to 4, the value that brings the total nearest the
requirement's estimate of 84,000 cells. The first synthesis at 4 bins counted
29,705 logic cells in the partition and 20,113 in the top, about 139,000 in
all, or 1.65 times the estimate in both levels alike (run record "Synthesis
size against the detector size"). The planned sizes above are corrected to
match, and the locked cell ceilings of 36,000 and 24,000 (before the sign-off
command's size ratio of 1.5) hold these counts.

Channel partition
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Module
     - Function
   * - lane receiver
     - ``alc_lane_rx``, ``alc_elastic``
     - captures ``fb_iq`` and ``fb_mark`` on ``lane_clk``, writes the
       16-entry elastic buffer and reads it in ``core_clk`` with the extra
       delay that the deskew controller sets
   * - delay line
     - ``alc_delay_line``
     - stores each gain-stage output with its gain step and reads it back
       for the feedback sample that answers it
   * - gain stage
     - ``alc_gain``
     - multiplies the 12-bit sample by the gain of the current step (256
       steps of 0.1 dB, table in logic)
   * - level loop
     - ``alc_level_loop``
     - measures the feedback power of each frame and moves the gain step by
       at most one step per complete feedback frame, within limits. In the
       frame in which ``CTRL[2]`` changes the step lands earlier or later
       than usual, so the forward path can then take two steps at one marker
   * - subband detector
     - ``alc_subband``
     - a ``DETECTOR_BINS``-point transform of the aligned feedback with
       per-bin power, which freezes the loop when a bin exceeds its threshold
   * - cubic canceller
     - ``alc_cubic``
     - adds the coefficient of the sample's gain step times y|y|\ :sup:`2`,
       rounds and saturates to 14 bits
   * - channel registers
     - ``alc_channel_regs``
     - chain stations, the 16-bit channel registers, port A of the
       coefficient table

Forward pipeline
~~~~~~~~~~~~~~~~

The forward path is a fixed pipeline of registers with no stall and no bypass.
Its latency at the ports is given in :doc:`interface` (Forward path timing) and
is the same in every configuration, because no configuration skips a stage. A
disabled canceller, a frozen loop or a new gain step changes a value but not the
timing. The stages below use the value names of :doc:`datapath`.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Stage
     - Work
     - Result
     - Place
   * - 1
     - input register
     - x
     - partition west edge
   * - 2, 3
     - gain multiply x g[s] and rounding
     - y
     - west, beside the delay line
   * - 4
     - transport register
     - y
     - halfway east
   * - 5
     - squares y\ :sub:`i`\ :sup:`2` and y\ :sub:`q`\ :sup:`2`
     -
     - east
   * - 6
     - sum of squares, truncated to 13 bits
     - p
     - east
   * - 7
     - y p
     - t
     - east
   * - 8, 9
     - coefficient multiply c t
     - d
     - east, above the coefficient table
   * - 10
     - sum, rounding and saturation
     - z
     - east
   * - 11
     - output register
     - ``dac_iq``
     - partition east edge
   * - 12
     - spare
     -
     -

We size each stage for about 25 gate levels at the slow corner, where a 16x16
multiply takes about one full cycle. The gain multiply, with its table lookup
and rounding, and the 16-bit coefficient multiply get two stages each. The sum
of squares gets two as well, because as one tree it is deeper than a 16x16
multiply (DR9 in :doc:`design_review`). The transport register follows the gain
multiply so that the long run from west to east starts from a register and ends
in one. The twelfth stage is kept free for retiming that placement may show to
be needed. Using it would move the latency from 11 to 12 cycles, which is still
within the limit of 12.

The gain step travels down the pipeline with its sample. The coefficient table's
port B is addressed with that step one cycle early, so that the coefficient of
that step enters the coefficient multiply with the sample. A gain step
and its coefficient therefore reach the output on the same sample.

Marker slots
~~~~~~~~~~~~

The forward marker slot carries a control word, not a sample. Its position rides
the pipeline as a flag, and its word never enters the arithmetic. The delay line
stores a zero reference in place of the marker slot's word, and the level loop
and the detector skip the matching feedback slot. A capture of 256 pairs
therefore holds 255 useful ones. DR4 in :doc:`design_review` shows what a single
configuration word would do to the correlation otherwise.

Delay line and coefficient table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are two-port 256x32 SRAMs behind ``alc_sram_2p256x32``. The delay line
writes each reference with its gain step (24 + 8 bits) on port A, at an address
that each forward marker resets to 0. Port B reads the reference that answers
the current feedback sample, at the address given in :doc:`datapath` (Loop
delay). Because the pairing follows the measured feedback marker, a new deskew
acquisition needs no new setting. The stated range of the loop delay keeps
the two port addresses apart, and the output is not used until 256 samples have
been written. Port A writes in every cycle, because the reference of every
sample must be stored before its feedback returns. Port B reads only while the
channel is the capture channel and its lane delivers a word, since only the
capture pairs use the reference.

The coefficient table holds ``{cr, ci}`` for each gain step. Port B serves the
canceller. Port A serves configuration accesses, the engine's updates and the
clear after each core reset, which takes 256 cycles. The canceller keeps the
word of the step in use in its coefficient register. Port B reads the table
when the step differs from the one last read, which can happen only at a
forward marker, in the first cycle after the canceller is enabled or the clear
ends, and once after every forward marker. That last read refreshes the
register from the table once a frame, so an upset in the register lasts one
frame at most. While the canceller is disabled the same marker reloads the
zero instead.

A port A write to the entry of the step in use is forwarded into the
coefficient register. The kit's macro would return the old word on port B if
port A wrote the same address in the same cycle, so the forwarding also builds
the write-first outcome that :doc:`interface` requires, and the forwarded word
takes precedence over the read word in the cycle that both arrive. The case is
common, because the engine always updates the entry at the channel's current
gain step. The register takes a written word two cycles after the SRAM write,
in the cycle in which a read issued with the write would have returned it. A
write therefore lands on the same sample as it would with a read in every
cycle, also when it meets a marker's read or lands one cycle before or after
it. On the workload port B of channel 0 reads 112 times in 40,500 cycles, 95
of them after markers, instead of in every cycle once the canceller is enabled.
Both SRAM wrappers raise a port's read enable only together with its macro
enable, because the macro draws clock power from a raised read enable alone.

The SRAM read path sets where the registers go. Read data leaves the macro
5.32 ns after its clock at the slow corner. Of the 7.5 ns period, 0.25 ns goes to
clock uncertainty, about 0.27 ns to the 5% derate on the macro's delay and
about 0.1 ns to the setup time of the capturing flop. That leaves about 1.5 ns
for the wire to that flop and for the clock skew between the two, so the read
data goes straight into a register beside the macro's pins, with no logic in
between. In the other direction the macro's address and data inputs need 0.7 to
1.0 ns of hold at the slow corner, so the flow gives their drivers hold delay.
Both figures come from the kit's SRAM timing models.

Feedback path and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole crossing between a lane clock and the core clock sits at the
partition's east edge, beside the lane pins. It consists of the capture
registers, the 16-entry buffer, both pointers and both synchronizer pairs. The
write pointer (5 bits, Gray code) crosses into ``core_clk`` and the read pointer
(5 bits, Gray code) into ``lane_clk``, so each lane has ten Gray bits. Each bit
is launched from a register with no logic after it and enters a two-stage
``alc_sync``. The core-side output then travels west to the delay line through
a fixed number of core-domain pipeline registers. Those registers are part of
the measured loop delay, and no crossing spans the partition.

The buffer words need no synchronizer. An entry is written once in ``lane_clk``
and then stays constant until the writer comes round to it again, and the writer
does so only after the synchronized read pointer shows that the reader has
finished with it. The core side reads an entry only after the synchronized write
pointer shows that it has been written. In the terms of [Karplus]_ (section
"Two-phase labeling for data signals") the entry is the output of a storage
element, stable from the write until the next write, and the read falls inside
that interval. The words are held to a max-delay bound no longer than the
pointers' 6.0 ns. A pointer needs at least two core edges to pass its
synchronizer, so each word has settled at least one core period before a read
can select it.

The Gray-bus budget follows from the same picture. Each pointer bit must reach
its first synchronizer stage within 6.0 ns of its launch register's clock pin,
with clock latency ignored, and the bits of one pointer must arrive within
1.0 ns of each other, at both corners. That spread is taken from the earliest
early arrival of any bit (minimum path, early derate) to the latest late
arrival (maximum path, late derate), with the launch registers' clock latency,
as [Sequential]_ takes the skew between two paths (sections "Min-Delay:
Flip-Flops" and "Skew: Flip-Flops"). Consecutive pointer values leave their
register one lane period apart, that is 7.5 ns, or 7.25 ns after uncertainty.
With a spread of at most 1.0 ns, one change has settled everywhere at least
6.25 ns before the next can arrive, so a sampling edge sees at most one bit in
motion and reads either the old or the new pointer. The 6.0 ns bound keeps a bit
within one core period, with 1.5 ns left for the first stage's setup time, the
0.25 ns uncertainty and margin. A pointer change is then caught by the first or
the second core edge after it leaves its register and is seen by the read side
two or three cycles after the write. In the terms of [Sequential]_ (section
"Max-Delay: Flip-Flops") this is a max-delay condition whose capturing edge is
not known in advance, and in those of [Karplus]_ (section "Timing Analysis")
each bit must settle within the interval before the edge that is to count. The
Gray-bus spread report gives the delay and spread of every pointer at both
corners.

The occupancy budget fixes the buffer depth. The read side starts when the
synchronized write pointer shows two words, so that one visible word stays ahead
of the reader at every read delay. Without it a lane at delay 0 would find its
buffer empty as soon as a drifting phase added a cycle of synchronizer latency.
Counted as the write side sees it, with the read pointer's own crossing, the
buffer then holds 5 + d words at read delay d. A lane edge inside a first
stage's setup window can add one, and a slow drift of the lane phase across a
core edge one more. No lane is given a delay above 8 (Deskew range below), so
the peak is 5 + 8 + 1 + 1 = 15 of the 16 entries, and no word is dropped. At a
delay of 9 the two together would reach 16, and the next word would be lost.
A drift does not move a marker relative to the reference cycle, because the
read side keeps reading one word per cycle. It changes only the occupancy.

Block top
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module (instance)
     - Function
   * - configuration
     - ``alc_config`` (``u_config``)
     - assembles packets from channel 0's forward marker-slot words, checks
       their CRC-16, issues one register access at a time on the down chain,
       returns read responses in channel 0's output marker slot and counts bad
       packets
   * - deskew controller
     - ``alc_deskew`` (``u_deskew``)
     - lands the markers of all lanes in one reference cycle and keeps the
       lanes aligned to it
   * - adaptation engine
     - ``alc_adapt`` (``u_adapt``)
     - captures 256 aligned pairs of one channel, estimates the loop gain,
       correlates the residual with the cubic term and sends a coefficient
       update for the captured gain step
   * - snapshot banks
     - ``alc_sram_1p256x64`` (``u_bank0``, ``u_bank1``)
     - ping-pong pair inside the engine, one capturing while the engine reads
       the other

The packet format, the register map and the deskew rules are in
:doc:`interface`, and the engine's arithmetic is in :doc:`datapath`.

The adaptation engine captures from a feedback marker into the idle bank and
then makes one pass over it. The other bank can take the next capture during
that pass, so a channel can be captured in each frame while the engine keeps up.
The engine uses the feedback marker flag on the pairs, not a cycle count, to
find slot 0, so the differing chain latencies of the four channels do not
matter. Its clock is gated while it has nothing to do.

The engine rounds its loop gain estimate g to nearest, with ties away from
zero, and divides the error e toward zero (:doc:`datapath`, Adaptation
engine). One restoring divider serves the four divisions of an update, in 18
steps of two cycles each, and its last step gives the half bit that rounds g.

Deskew range
~~~~~~~~~~~~

The requirement is to land all four markers in one core cycle for lane offsets
of up to 6 samples. The read side of each buffer starts after a pointer crossing
that takes two or three cycles, so two lanes can differ by one more cycle. The
reference is placed one cycle after the latest marker, to leave room for a lane
that joins later. The largest delay that acquisition can ask for is then
6 + 1 + 1 = 8 cycles, and the range is 0 to 8 (``MAX_READ_DELAY``). That is
also the largest delay at which the occupancy budget above holds with phase
drift, so the range leaves no margin for wider offsets. A lane that would need
more is reported out of range, during an acquisition and when it joins.

Chains
~~~~~~

The partitions connect to the top through two registered chains that pass
through their north and south edges, so that the 30 um channels between
partitions carry only short hops. The down chain (``dn_in_*`` on the north
edge, ``dn_out_*`` on the south edge) carries register and coefficient accesses
and coefficient updates, tagged with the target channel, which each partition
compares with its ``ch_id`` input. The top ties ``ch_id`` to the instance
number. The up chain (``up_in_*`` on the south edge, ``up_out_*`` on the north
edge) carries capture pairs and read responses in separate fields with their
own valid bits, so a response never waits for a capture. The fields and their
timing are given in :doc:`interface`.

``u_ch0``'s ``dn_in_*`` and ``up_out_*`` connect to the top. ``u_ch3`` has its
``up_in_*`` tied to zero and leaves ``dn_out_*`` open. Only ``u_ch0``'s
``slot_*`` and ``resp_*`` ports are connected, to the configuration unit. The
deskew signals ``dsk_*`` of each partition are registered in the partition and
again in the top, and run up the east channel. The path of each lane to and from
the controller thus has the same number of cycles, which the deskew measurement
relies on. The longest run, from ``u_ch3``, climbs about 2.6 mm up the east
channel to the strip and is buffered within one cycle.

Because the hop count differs between channels, pairs of the old and the new
channel could meet in the up chain when the capture channel changes. The engine
therefore changes the capture channel only after the chain has drained, by
skipping one frame.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - block port, north edge, from the chip's clock pad
     - 7.5 ns
     - datapaths, SRAMs, configuration, deskew, adaptation
   * - ``lane_clk0`` to ``lane_clk3``
     - block ports, east edge, from the converters
     - 7.5 ns
     - capture and write side of one elastic buffer each
   * - ``scan_clk``
     - block port, north edge, from the tester
     - 40 ns
     - every scan flop, in mode ``shift`` only

The lane clocks have the core clock's frequency but are timed as asynchronous to
it and to each other. Each path between two of these clocks either ends in a
two-stage synchronizer, as the Gray pointer bits do, or is a buffer word read
under the synchronized pointer. All of them carry the max-delay bound above, and
their hold checks are removed. The reset ports are bounded in the same way, at
6.0 ns to their synchronizers, and have no hold or removal check, because a
release that a synchronizer's first stage takes one edge early or late only
moves that level's release by one cycle. Each level (the top and each channel)
takes the release of ``core_rst_n`` on edge 1 or edge 2 on its own, so each
forward port accepts from edge 3 or edge 4. The first marker must come at edge
4 or later. There are no divided or generated clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 32 30

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks defined
     - Resets
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``lane_clk0`` to ``lane_clk3``
     - as driven
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` alone, functional clocks held low
     - held inactive

Each level muxes ``scan_clk`` onto its functional clocks with
``alc_clock_mux`` under ``scan_mode``. The top has one mux for its core clock,
and each partition has one for ``core_clk`` and one for ``lane_clk``, which is
why the partition has a ``scan_clk`` port. Clock gates
(``alc_clock_gate`` around ``sg13g2_slgcp_1``) stop registers in the cycles in
which they cannot load. Their test enable is ``scan_en``, so the gates are open
during shift, and every register behind a gate stays a scan flop on the chain of
its clock domain. Each enable comes from registers, and in the channel
registers also from the static ``ch_id``, through at most ten cells, which
synthesis puts at under 2 ns at the slow corner before wiring. Registers
that must return to zero in the cycle after a load, such as ``step_load`` and
``integ_clear``, stay on the free clock. A gate whose registers have a reset
value that matters is also open until the first edge after a reset, from a
register of its module (``started``, or ``clear_busy`` in the channel
registers). Two gates are exceptions: ``u_subband/u_clock_gate``, whose
``frame_q`` loads ``DET_BIN`` on the first edge after reset, and
``u_adapt/u_clock_gate``, whose ``upd_valid_q`` holds off every channel access
while it is set. In the hardware the reset acts without a clock edge, but in
simulation a reset that is low from the start reaches a register only on one,
so a simulation must release the reset with the clocks running before it first
asserts it.
The table gives the gates and the release 1.3 power on the workload of the
registers that each one clocks, per partition copy or at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 26 30 20

   * - Gate
     - Registers
     - Open when
     - Release 1.3 power
   * - ``u_subband/u_clock_gate``
     - the detector
     - ``CTRL[2]``
     - gated already
   * - ``u_adapt/u_clock_gate`` (top)
     - the engine and the snapshot banks
     - ``ADAPT_CTRL[0]``, a bank busy or a discard pulse
     - gated already
   * - ``u_cubic/u_coef_gate``
     - ``coef_r``, ``coef_i`` (32 flops)
     - a port B read two cycles earlier, a forwarded word, the first cycle of a
       zero coefficient, the third cycle after a forward marker, the first edge
       after reset
     - 0.19 mW
   * - ``u_cubic/u_read_gate``, ``u_cubic/u_port_a_gate``
     - the port B and port A read data (32 flops each)
     - a read in the cycle before, the first edge after reset
     - 0.17 and 0.19 mW
   * - ``u_cubic/u_forward_gate``
     - ``forward_word`` (32 flops)
     - a port A write to the step in use, the first edge after reset
     - 0.19 mW
   * - ``u_regs/u_config_gate``
     - ``CTRL`` to ``DET_THRESH``, ``GAIN_STEP``, ``LANE_ERRORS`` (100 flops)
     - a register write, a loop step, a lane error, ``clear_busy``
     - 0.58 mW
   * - ``u_regs/u_port_gate``
     - port A address and data, the access in flight, the clear address (58
       flops)
     - ``clear_busy``, a coefficient access, the cycle three cycles after the
       access (a write-back, or the response of a coefficient read)
     - 0.33 mW
   * - ``u_level_loop/u_clock_gate``
     - ``FRAME_POWER``, the judgement, the integrator and its compares (85
       flops)
     - from the end of a frame until the integrator's new state,
       ``integ_clear``, the first edge after reset
     - 0.43 mW
   * - ``u_gain/u_clock_gate``, ``u_marker_gate``
     - the frame's step and gain, the output marker word (24 and 28 flops)
     - the forward marker, the first edge after reset
     - 0.28 mW
   * - ``u_subband/u_bin_gate``
     - ``DET_BIN`` (52 flops)
     - ``judge_q`` while ``CTRL[2]`` is set, the first edge after reset
     - 0.17 mW
   * - ``u_delay_line/u_clock_gate``
     - the port B read data (32 flops)
     - a read in the cycle before, the first edge after reset
     - 0.19 mW
   * - ``u_lane_rx/u_buffer/g_entry[k].u_clock_gate``, 16 on ``lane_clk``
     - elastic buffer entry k (25 flops)
     - the lane cycle that writes entry k
     - 1.91 mW for all 16
   * - ``u_config/u_clock_gate`` (top)
     - parser, CRC, access, response, block registers and counters (215 flops)
     - a marker-slot word, a CRC in progress, an access or response in
       flight, a bad packet, an engine update or discard, the first edge after
       reset
     - 1.13 mW
   * - ``u_deskew/u_clock_gate`` (top)
     - the acquisition and join registers (148 flops)
     - an acquisition, or a lane marker, the first edge after reset
     - 0.86 mW

The flop counts are those of the synthesized netlist of this RTL. The power
column is the registers' own, from the per-instance power of release 1.3's
sign-off run, and leaves out their share of the leaf clock tree, which is about
4 uW more for each free-running register. In release 1.3 synthesis merged five
bits of the frame's step with ``stage_step``, so the gain stage's figure covers
47 flops. A new layout measures what the gates save.

``core_rst_n`` resets the core domain of all levels, and ``lane_rst_n0`` to
``lane_rst_n3`` reset one lane domain each. Each reset is asserted
asynchronously and released through a two-stage ``alc_reset_sync`` in its own
clock. The lane domain's synchronizer takes the AND of the lane reset and the
core reset, so that an elastic buffer is held in reset while either of its
domains is. In the other direction, each lane reset is synchronized into
``core_clk`` for assertion as well as release and clears the buffer's read side
synchronously, so that an asynchronous lane reset cannot disturb core logic in
mid-update. While ``scan_mode`` is high each ``alc_reset_sync`` passes its port
reset straight through, because both of its flops are on a chain and a 0 shifted
into the second would otherwise clear its domain in mid-pattern. What each reset
does at the ports is given in :doc:`interface` (Resets).

There are 20 scan chains. Each partition has four, of which chains 0 to 2 are in
the core domain and chain 3 is in the lane domain. Block scan index 4c+k is chain
k of channel c, and indices 16 to 19 are the top's core-domain chains. No
chain ends on a synchronizer's first stage.

Floorplan
---------

The partition outline is derived from its content at 52% utilization, counted
as cells and SRAMs over the core area. The plan started from 18,000 cells at
about 20 um\ :sup:`2` each after scan insertion, 15% more for the clock tree
and timing repair, and the two SRAMs (192,500 um\ :sup:`2`, each 702.83 x
136.97 um in the kit's abstract). That gave 606,500 / 0.52 = 1,166,000
um\ :sup:`2`, which a 1,800 x 650 um outline covered. The first synthesis gave
about 1.65 times the planned cells, so the outline was derived again in the
same way with the width kept (run record "Partition outline from the first
synthesis"). At RTL freeze the partition's cells and SRAMs took 728,500
um\ :sup:`2` in its layout. At 52% that needs a core of 1,401,000
um\ :sup:`2`, and with a pin ring of about 10 um on each side the partition is
1,800 x 811 um (1,459,800 um\ :sup:`2`). Its rows give a core of 1,779.84 x
786.24 um (1,399,381 um\ :sup:`2`), on which the freeze's cell area would be
52.1%. The smaller clock tree buffers (Clock trees) keep the routed partition
under the target. ``make check-outline`` on the fifth layouts gives 51.1%.

The block outline follows from the partition. Four partitions are stacked north
to south below a strip of 420 um for the top's logic. Channels of 29.5 um lie
below the strip, between the partitions and along the south edge, and channels
of 29.76 um on the west and east sides. They stay a little under the limit of
30 um, because placing a partition may move it by a fraction of a track to
align its pins. The block is then 1,800 + 2 x 29.76 = 1,859.52 um wide and
420 + 4 x 811 + 5 x 29.5 = 3,811.5 um high (7.09 mm\ :sup:`2`). Both outlines
are goals in the locked limits (1,460,000 and 7,090,000 um\ :sup:`2`).
``make check-outline`` on the fifth layouts measures the channels at 29.40 to
29.84 um.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size (um)
     - Contents
   * - north strip
     - 1,859.52 x 420
     - the top's logic, the two snapshot banks, the clock, reset and scan
       pins at the west end of the north edge
   * - ``u_ch0`` to ``u_ch3``
     - 1,800 x 811 each
     - one channel partition each, channel 0 to the north, all in
       orientation R0
   * - west channel
     - 29.76 wide
     - port buffers of the forward inputs, the core clock spine
   * - east channel
     - 29.76 wide
     - port buffers of the DAC outputs and lanes, the ``dsk_*`` runs
   * - channels between and below the partitions
     - 29.5 high
     - chain hops only, with cell rows only where they cross the side
       channels

Every partition's deskew wires turn into the east channel at its north end,
beside the deskew pins of ``u_ch0``. Cells there left no room for those wires
and global routing overflowed, so that stretch, from 20 um above the highest
east port of channel 0 up to the strip, is kept free of cells.

The snapshot banks (784.48 x 118.78 um each) lie side by side along the north
edge in orientation R0, with their pins facing south into the engine. They
stand 4 um apart, because the kit's rules want 3.2 um of PWell between nBuLay
regions on different nets, and together they take about 1,573 um of the strip
from its east end. That leaves about 280 um at the west end for the clock,
reset and scan pins. A placement blockage reaches 20 um west and south of the
banks. The top's own cells, about 350,000 um\ :sup:`2`, fill about 60% of the
roughly 590,000 um\ :sup:`2` left in the strip, at a placement density of 0.72
(run record "Top placement with the engine kept in the north strip"). At a
lower density they spilled down the side channels.

Inside a partition both SRAMs lie along the south edge in orientation MX, with
their pins facing north. The delay line is in the west part, where the gain
stage writes it, and the coefficient table is in the east part, under the
canceller. Together they take about 1,406 um of the 1,800 um width, and the gap
between them carries the chains straight from the north edge to the south edge.
A keep-out of 20 um holds cells clear of each SRAM's sides and pin edge. The
lane receiver sits at the east edge above the coefficient table, beside its
pins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - block north
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``, then the ``scan_in`` and ``scan_out`` pairs, all within
       about 260 um of the west end
   * - block west
     - ``fwd0_*`` to ``fwd3_*``, each level with the partition pin that it
       feeds
   * - block east
     - ``dacN_*``, ``lane_clkN``, ``lane_rst_nN`` and ``fbN_*``, each level
       with the partition pin on its net
   * - partition north
     - ``scan_mode``, ``scan_en``, ``core_rst_n``, ``ch_id`` and the
       ``scan_in`` and ``scan_out`` pairs at the west end, then ``slot_*``
       and ``resp_*``, and ``dn_in_*`` and ``up_out_*`` centred on the edge
   * - partition south
     - ``dn_out_*`` and ``up_in_*``, each at the same x as its partner on the
       north edge
   * - partition west
     - ``fwd_mark`` and ``fwd_iq`` centred on the logic's mid-height (between
       the SRAMs' keep-out and the top of the core), and ``core_clk`` and
       ``scan_clk`` side by side just above them
   * - partition east
     - from south to north: ``lane_clk`` and ``lane_rst_n`` 20 um above the
       coefficient table's keep-out, ``fb_mark`` and ``fb_iq``, ``dac_mark``
       and ``dac_iq`` at the logic's mid-height, and ``dsk_*`` 60 um below
       the top of the core

At both levels the pins on the north and south edges are on Metal2 and those on
the east and west edges on Metal3. Partitions route signals on Metal1 to
Metal4, with the router's wires on Metal2 to Metal4 and Metal1 left to the
cells' pins and rails. The top routes signals on Metal2 to Metal5, in the
channels and the north strip.

Power grid
----------

A partition's grid is the Metal1 rails of its rows and vertical TopMetal1
straps 2.2 um wide at a pitch of 75.6 um, which are the partition's supply
pins. Metal5 runs parallel to the rails and would block their via stacks, so it
carries straps only over the SRAMs. There they cross the SRAMs' upright Metal4
supplies and join the TopMetal1 straps above.

The top's grid is a mesh of TopMetal1 and TopMetal2 straps over the Metal1
rails of the strip and the side channels, each strap one of a VDD and VSS pair
4 um apart. The TopMetal1 straps stop at the partitions' blockages, so their
pitch, a 24th of the distance between the middles of the west and east
channels, puts one pair in the middle of each side channel along its whole
height. The TopMetal2 straps cross every partition, join its TopMetal1 pins
from above and are the block's supply pins. Their pitch, a twelfth of the
partition pitch, puts one pair in the middle of every channel between
partitions. The channels between and below the partitions keep cell rows only
where they cross the side channels, because rows between the partitions would
sit under short TopMetal1 stubs that the grid cannot feed (run record "Top
power grid").

Metal5 straps over the snapshot banks cross their Metal4 supplies and join
TopMetal1. The banks' grid has a halo of 20 um, except on its south side. The
core grid places no rail vias inside a macro grid's halo, and a rail that the
halo's edge only touches loses its vias as well. With 20 um all round, the top
rail of the last cell row south of the banks kept vias only at the four straps
west of them, against 25 on the rows below, and the fourth layouts dropped
2.63% on VDD there. The halo's south edge therefore stands in the middle of the
first row under the banks' placement blockage, 18.51 um from the banks on the
fifth layouts (run record "Hop-input hold, the rail south of the banks, and
the ECO stage").

The static IR drop is limited to 3% per rail for the block. A partition's drop
from its TopMetal1 pins to its cells adds to the top's drop from the block's
supply to those pins, so the limit is split as 1.5% in each partition and 1.5%
in the top (18 mV each at the nominal 1.2 V). The top's share is carried on the
two thick top metals, which also carry the current of all four partitions. The
whole sign-off runs of the fifth layouts give the partition 0.09% (1.07 mV) on
VDD and 0.08% on VSS, and the top 0.36% (4.3 mV) on VDD and 0.13% on VSS.

Clock trees
-----------

The core clock enters at the north-west pin, where one ``sg13g2_buf_16`` drives
both the spine to the partitions and the top's clock mux. The top's clock tree
stage first removes the tree that the flow built on the port and then lays the
spine from ``sg13g2_buf_16`` stages at most 450 um apart. The spine runs west
along the strip and down the middle of the west channel to a root halfway
between the clock pins of ``u_ch1`` and ``u_ch2``, about 2,000 um in five
stages. The root splits north and south to points halfway between the pins of
``u_ch0`` and ``u_ch1`` and between those of ``u_ch2`` and ``u_ch3``, about one
partition pitch (840.5 um) away in two stages, and each of those splits again
to a tap in the west channel beside one partition's pin, half a pitch away in
one stage. A partition's ``core_clk`` and ``scan_clk`` pins stand side by side
on its west edge, just above the forward samples at the logic's mid-height, so
the wire from a tap to its pin is a few micrometres long. Every partition pin
therefore sees the same stages and the same wire, and the taps need no added
delay.

Inside a partition the tree starts at that pin, halfway up the west edge. It is
built from ``sg13g2_buf_8`` and ``sg13g2_buf_4`` in clusters of at most eight
sinks, without dummy loads. The flow's default of ``sg13g2_buf_16`` for every
tree buffer, with dummy loads, had put the partition at 52.1% at the clock tree
stage, and the smaller buffers brought it to 50.7% with about the same latency
(run record "Core clock spine, clock pins on the partition's west edge, outline
of 1,800 x 811 um").

The partition's views carry its internal latency at each corner (earliest,
latest and middle sink), and the top is balanced against them at the slow
corner in two steps, with ``sg13g2_buf_4`` delay buffers. First the adaptation
engine's clock gate gets delay buffers at its clock input until its registers
and the snapshot banks meet the middle of the top's other registers, since the
tree builder does not balance a gated branch against a free one. Then the side
that is early gets one delay buffer at a time, ahead of the clock mux's
functional input for the top's own tree, or between the port's buffer and the
spine's first stage for the partitions. It stops when the middle of the top's
sinks and the middle of the partitions' sinks (pin arrival plus the views'
middle) lie within 0.04 ns or change places. One delay buffer moves a side by
about 0.13 ns at the slow corner (the balancing log in the run record "Core
clock spine, clock pins on the partition's west edge, outline of 1,800 x
811 um"). In shift the top's registers are clocked through the mux, and the
engine's gated registers through the clock gate's delay buffers as well, but no
shift clock passes the delay at the mux's functional input or the core spine.

``scan_clk`` gets a spine of its own in the same stage, laid like the core
clock's from a ``sg13g2_buf_16`` beside its north pin, which also drives the
mux's scan input, and ending at the partitions' ``scan_clk`` pins 5 um above
their ``core_clk`` pins. Without it the flow buffered ``scan_clk`` as a signal
net, which brought ``u_ch2`` and ``u_ch3`` the clock 0.45 ns after ``u_ch0``
at the slow corner. A partition's registers take ``scan_clk`` about 1 ns later
than ``core_clk`` from their pins, since its lane-domain and core-domain
registers share the shift clock behind its clock muxes. The top's shift
budgets count from the mean of its own registers and the partition's from the
mean of its registers, so the two means are brought together: at the slow
corner the mux's scan input gets one ``sg13g2_buf_4`` at a time until the
mean of the top's registers lies within 0.04 ns of the mean of the partitions'
registers (pin arrival plus the mean from the partition's shift views), or
passes it, in which case the last buffer stays only if that leaves the two
means closer. The step logs every round (``scan clock:`` lines in the clock
tree stage's log).

Two spreads balanced at their middles give a skew equal to the offset between
the middles plus half of each spread. The budget at the slow corner, with the
parts as measured on the fourth layouts (built from ``3f66f80``), is:

.. list-table::
   :header-rows: 1
   :widths: 38 14 18 30

   * - Part of the core tree
     - Budget (ns)
     - Fourth layouts (ns)
     - Where it is measured
   * - port, spine and tap to a partition pin
     - 2.0
     - 1.55 to 1.59
     - ``make clock-insertion`` less the partition's views
   * - partition pin to its flops and SRAMs, latest sink
     - 2.6
     - 2.13
     - the partition's final views
   * - margin to the 5.1 ns limit, for the 5% late derate and routing
     - 0.5
     -
     -
   * - spread inside a partition
     - 0.35
     - 0.24
     - the partition's final views
   * - spread of the top's own sinks
     - 0.3
     - 0.27
     - ``make clock-insertion``
   * - offset between the two middles
     - 0.25
     - 0.06
     - ``make clock-insertion``

The offset's budget allows for balancing that stops within one delay buffer at
the slow corner, and for an offset of the fast corner's own. The skew parts give
0.25 + (0.35 + 0.3) / 2 = 0.575 ns against the 0.7 ns limit. On the fourth
layouts the same sum gives 0.056 + (0.243 + 0.271) / 2 = 0.313 ns, and ``make
clock-insertion`` measured 0.328 ns. The parts on the fourth layouts are those
of the integration notes (Clock latency) and of the run record "Core clock
spine, clock pins on the partition's west edge, outline of 1,800 x 811 um".

At the fast corner the cells take about 45% of their slow delay, and the spine
kept about the same share there (0.74 to 0.75 ns from block pin to partition
pin on the fourth layouts), so the balance made at the slow corner holds at the
fast corner as well. The flow's hold repair at both corners covers what is
left.

``make clock-insertion`` on the release build's databases, with the checks of
``1fd6e7e`` on each corner's parasitics, measures the core clock at 3.87 ns of
insertion and 0.35 ns of skew at the slow corner, and 1.66 ns and 0.13 ns at
the fast corner, against 5.1 ns and 0.7 ns.

Each lane tree is one clock mux and a few buffers from its east pin, and it is
kept short for the hold check at the lane capture (DR8 in :doc:`design_review`).
The feedback ports are timed against the lane clock at the pin, because the
converter launches the data with that clock. At the fast corner the data changes
no earlier than 0.6 ns after the lane clock edge at the pin and reaches the
capture flop about 0.2 ns later (0.19 ns with the 5% early derate). If the lane
insertion at the capture flops is at most 0.5 ns (0.525 ns with the late
derate), the hold margin before the flop's hold time is

.. math:: 0.6 + 0.19 - 0.525 - 0.05 = 0.215\ \mathrm{ns}

where 0.05 ns is the hold uncertainty. At an insertion of 0.65 ns the margin
falls to 0.06 ns. Timed from the mean clock arrival, the same path would show
about +0.7 ns and the flow would add no delay, which is why the pin timing
matters. This is the flip-flop min-delay condition with the clock skew counted
against it ([Sequential]_, sections "Min-Delay: Flip-Flops" and "Skew:
Flip-Flops"), with the lane insertion in the role of the skew. If the insertion
cannot be held under 0.5 ns, the data gets hold delay instead. ``make
clock-insertion`` on the release build (checks of ``1fd6e7e``) measures the lane
clocks at 1.18 ns of insertion and 0.05 ns of skew at the slow corner, and
0.46 ns and 0.02 ns at the fast corner with the late derate, against 2.0 ns and
0.5 ns. The fast figure lies under the 0.525 ns assumed above.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Item
     - Budget
     - How it is met
   * - forward inputs
     - input delay 3.0 ns max, 0.4 ns min, against ``core_clk``
     - register at the partition's west edge
   * - DAC outputs
     - output delay 3.4 ns, hold 0.5 ns
     - register at the partition's east edge, with hold delay where the fast
       corner needs it
   * - feedback lanes
     - data valid 0.6 to 3.6 ns after the lane clock's rising edge at the pin
     - lane insertion at the capture flops under about 0.5 ns at the fast
       corner, or hold delay
   * - uncertainty
     - setup 0.25 ns, hold 0.05 ns, every clock, with 5% OCV
     -
   * - SRAM pins
     - read data 5.32 ns after the clock (slow), address and data hold 0.7 to
       1.0 ns (slow)
     - capture register beside the macro, hold delay on the drivers
   * - Gray buses
     - each bit at most 6.0 ns from its launch register to its first
       synchronizer stage, bit-to-bit spread at most 1.0 ns, at both corners
     - crossing kept at the partition's east edge
   * - core tree
     - insertion at most 5.1 ns from the block port to every flop and SRAM,
       skew at most 0.7 ns across partitions and top
     - equal-branch spine and balanced partition latency, budget 4.6 ns
   * - lane trees
     - insertion at most 2.0 ns, skew at most 0.5 ns
     - one mux and a few buffers
   * - partition boundary
     - every partition input and output is registered in the partition,
       apart from clocks, resets, test pins and ``ch_id``
     - the top's paths are register to register
   * - forward latency
     - at most 12 cycles port to port, the same in every configuration
     - 11 stages and one spare
   * - utilization
     - 52% in each partition, top channels at most 30 um wide
     - outline above
   * - IR drop
     - 1.5% in each partition and 1.5% in the top, 3% per rail in all
     - grids above

The port budgets of the core clock count from the mean clock arrival at the port
registers, and the lane budgets from the lane clock at the pin. The DAC output
hold is longer than a register's clock-to-output at the fast corner (about
0.2 ns in the kit's models) plus the short run to the east pin, so the flow
gives those outputs hold delay.

Repair margins
~~~~~~~~~~~~~~

Sign-off times each level with its own constraints of each mode and nothing
else. The flow repairs against the functional constraints with ``scan_en`` left
free and given a budget, so that the scan enable tree is timed and buffered.
After the clock tree it repairs hold at both corners to 0.05 ns, and then once
more in a test mode, which is the shift constraints with ``scan_en`` left free,
so that the capture paths through D and the shift paths through SI are both
repaired against ``scan_clk``. The test-mode repair works to 0.12 ns. Setup
repair after the clock tree and after global routing keeps 0.1 ns in the
partition and 0.2 ns at the top, and the top's hold repair after global routing
keeps 0.1 ns.

Where sign-off found a miss on a path that the flow had met on its estimated
parasitics, the flow's constraints give that path more budget than sign-off's.
The run records name each miss.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Ports or pins
     - Sign-off
     - Flow
   * - partition SRAM clock pins, hold uncertainty
     - 0.05 ns
     - 0.15 ns, in func and in the test mode
   * - partition ``dn_in_*`` and ``up_in_*``, data changes before the clock
     - up to 0.35 ns
     - up to 0.5 ns, in func and in the test mode
   * - partition ``dn_out_*``, ``up_out_*``, ``slot_*``, ``dsk_live``,
       ``dsk_mark``, hold
     - 0.35 ns
     - 0.45 ns
   * - partition ``dac_iq`` and ``dac_mark``, hold
     - 0.5 ns
     - 0.6 ns
   * - partition ``scan_out``, hold
     - none in func, 0.5 ns in shift
     - 0.6 ns in func, 0.85 ns in the test mode
   * - top ``scan_out``, hold
     - 0.5 ns in shift
     - 0.85 ns in the test mode
   * - top ``scan_in``, earliest change after the clock
     - 0.4 ns in shift
     - 0.25 ns in the test mode

The hop inputs need their margin because setup repair after global routing,
which reads setup about 0.6 ns worse than extraction does, took a hold delay
cell off ``dn_in_addr[2]`` again. Hold repair after global routing sees only
func, so the scan outputs carry their shift hold into func. The top's scan
inputs and outputs need their margin because flat timing takes the reference of
``scan_clk`` from every register, the partitions' included, which the top's own
repair cannot see. For ``scan_out[18]`` that reference was a partition
register whose clock came 0.13 ns after the launching top register's (run
record "Hand-off views that chip integration can time against"). The top also gives the tree's own repair a clock-path
transition target of 0.18 ns and design repair a data slew target of 1.5 ns,
and ``scan_en`` has no hold requirement in the top's flow constraints, because
it is constant in both sign-off modes.

ECO stage
~~~~~~~~~

Between detailed routing and the final database each level passes an ECO stage
that repairs the last misses of the sign-off constraints on extracted
parasitics. It runs two sessions for each mode, shift first and func last, so
that the functional setup repair has the last word. The first session extracts
with the kit's rules and writes one parasitics file with 1.12 times the
capacitance for the slow corner and one with 0.88 times for the fast corner,
since the kit's rules are nominal. The partition's views, the hand-off and the
project's flat timing, clock and Gray-bus checks read the same three files of
the final database, one for each corner, written by
``flow/extract_corners.tcl``. Flat timing reads the partition's file once for
each copy, and the timer then left out the coupling capacitance of a
partition's part of a net that crosses its boundary, so the flat checks read
a copy with each coupling capacitance grounded at its own net
(``scripts/spef_ground_coupling.py``), as the timer does with the file alone. The extraction has its own session because
in the repair's session it reorders the stored wires. Detailed routing then
stopped with DRT-1010 on wires that begin at off-track pins, and the database
lost the router's minimum-area patches (run record "Hop-input hold, the rail
south of the banks, and the ECO stage").

The second session reads the sign-off constraints of its mode and those files.
If nothing misses, it passes the database through unchanged. Otherwise it
repairs design rules, setup (in func only) and hold, the last two to 0.05 ns.
Shift has 40 ns of setup to spare, so its setup is not repaired. Only new and
resized cells move, and only the nets whose pins changed are routed again.

Functional ECO of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made the rounding of g a functional ECO on release 1.2's routed
top, with patches, scripts and a sign-off configuration of its own, while the
RTL stayed as released (run record "Functional ECO of the top: the gain
estimate rounded to nearest"). The RTL now carries the rounding. Release 1.4
builds both levels from it, and the top's final database comes from the flow
above alone. Release 1.3 can still be built from its commit ``3ddea67``. The
integration notes (Releases) list which release divides g how. The goal on
the bench's low-level coefficient (Verification) now stands in the top's own
sign-off configuration.

Timing views
~~~~~~~~~~~~

The top is built and signed off with each partition copy replaced by the
partition's Liberty view, one file for each corner, written from the final
database and that corner's parasitics by ``flow/abstract.tcl`` in a session of
its own. The shift mode's arcs come from a session of their own, written from
the shift constraints with ``scan_en`` left free so that it gets setup and hold
arcs, and ``flow/merge_views.py`` adds them to the functional view of the same
corner. Each corner therefore has one Liberty, ``alc_channel_CORNER.lib``,
which both of the top's modes read.

The arcs of one mode cannot fire in the other because each mode makes only its
own clocks. The functional arcs hang on ``core_clk`` and ``lane_clk``, which
the shift constraints hold low (the tester holds them low while it shifts),
and the shift arcs hang on ``scan_clk``, which the functional constraints hold
low. The top's ``scan_mode`` selects the same clock at every partition's clock
muxes, so a partition register never sees the other mode's clock. A
timer's check of unconstrained endpoints still lists a partition pin for its
checks against the other mode's clock, and the top's flow check after
placement therefore passes a partition pin that is held constant or has a
slack in the mode that it times.

The top's drivers present transitions of up to 1.14 ns at the partition's
data pins (half of them under 0.15 ns at the slow corner) and from 0.04 ns to
0.53 ns at its clock pins, at the slow and fast corners of the release 1.0
layout. An arc taken at one bounding
transition would therefore be far too pessimistic on most pins, so the views
carry tables instead. Setup and hold arcs are indexed by the data pin's
transition (0.02, 0.15, 0.4, 0.8 and 1.2 ns) and the clock pin's (0.02, 0.15
and 0.5 ns), and clock-to-output arcs by the clock pin's transition and the
load. ``write_timing_model`` writes one transition a run, so the session
writes fifteen models and ``flow/view_tables.py`` merges them. The clocked
arcs move by at most 15 ps with the data pins' transition, and the merge takes
them at 0.15 ns.

The top applies the 5% derates to the views' delay arcs, as to every cell,
which is right for a clock-to-output arc because its clock and data paths are
both late or both early. The top does not derate setup and hold arcs, which
combine a late data path with an early clock path, and ``write_timing_model``
leaves the derates out. The session therefore measures these arcs itself with
the derates, from the slack at each input with a zero input delay on one
clock at a time. With the derates removed, the measured arcs equal the
model's to 0.01 ps at every arc of both corners. The derates move them by up
to 0.37 ns at the slow corner. The resets' arcs stand under their 6 ns
``set_max_delay`` bound rather than a clock edge and keep the model's values.

A Liberty pin gives the top its net's whole capacitance as one load. Behind
the partition's ``core_clk`` pin lie about 945 um of wire to the clock mux,
0.206 pF at the slow corner, and the wire's resistance hides part of it from
the driver. With that capacitance the top's tap buffer (``sg13g2_buf_16``)
read slower into the pin, and at a slower transition, than it is through the
wire, and the partition's registers were clocked 0.03 ns late on the views at
the slow corner (run record "Hand-off views that chip integration can time
against"). The views session therefore measures the registers' mean arrival
twice, with the tap buffer driving the pin through the wire and at ideal
transitions on the pin, and gives the pin the rise and fall capacitance at
which the tap buffer's delay into that load, with the arrival at the
transition that it makes, equals the arrival through the wire. The
capacitance is computed afresh for every view. The other pins keep the
whole capacitance of their nets, and so does ``core_clk`` in the shift
views, where it clocks no register. The lower capacitance serves only this
delay. It lets the top's checks of the tap buffer's load and of the pin's
transition read less than the wire gives, against a load limit of 4.8 pF for
``sg13g2_buf_16`` in the kit's slow Liberty, and the partition's own sign-off
times the wire from a weaker driver.

The partition is signed off with 20 fF on each output, behind
``sg13g2_buf_2`` port buffers, and its views' clock-to-output arcs are
tables over the load up to 0.3 pF. A long top net on such an output read
faster on the views than in flat timing: ``u_ch3/dsk_mark`` drove 0.21 pF to
the strip and its setup read 0.030 ns optimistic at the slow corner. After
global placement the top therefore puts an ``sg13g2_buf_8`` 6 um outside the
partition's edge beside every output pin whose net is longer than 200 um, so
the partition's buffer drives a short stub.

``make compare-views`` times the top on the views and in flat timing and
compares the worst path through each group of partition ports in both modes
at the slow, typical and fast corners. The views may read optimistic by at most 30 ps and pessimistic by at
most 200 ps. Both sides count the top's port budgets from the reference
registers that the top alone on the views takes at that corner, as sign-off
does, so that the comparison measures the views and not the reference: in
flat timing the partitions' registers would move the mean arrival to another
register. The integration notes (Known limits) give the result.

The clock latency that the top's tree is balanced against comes from a
session of its own. A timing update ahead of ``write_timing_model`` in the
same session moved the models' clock-to-output arcs by up to 0.11 ns.

Verification
------------

A bit-accurate reference model in ``model/`` comes before the RTL. The block
testbench ``brodnica_alc_tb`` is written from this specification by someone
other than the RTL's author. It tests the partition where it stands
(``dut.u_ch0``) and has twelve runs. The plan allows them 40 s together. They
took 30.0 s in the partition's whole run of release 1.2, from a clean
checkout, and 45 s in earlier runs under a heavier load.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - workload
     - Sustained traffic on all channels, with packet traffic on channel 0.
       It prints ``FIGURE samples_per_cycle`` (the lowest channel's DAC slots
       per core cycle over the measured window, marker slots counted) and
       ``FIGURE forward_latency_cycles``, and gives the activity for power.
   * - configuration
     - packets with CRC errors and each bad sequence, reads of all register
       classes including coefficient entries, a packet while a response is
       pending
   * - deskew
     - lane offsets of 0 to 6 with a random clock phase per lane, a
       non-reference lane and then the reference lane reset alone and
       rejoining, acquisition again after a core reset with a different lane
       phase and after a later lane is added to the mask
   * - reset
     - the core reset and each lane reset alone in mid-traffic, with a
       transfer in the first cycle that each port accepts after release
   * - adaptation
     - a complex loop gain with a linear and with a cubic amplifier, engine
       updates of the step in use while the canceller runs, which reach the
       coefficient register through the write forwarding, a lane reset during
       a capture of its channel followed by adaptation of another channel,
       and a linear amplifier at -9 dBFS on channel 1 (loop gain 0.25 at 50
       degrees, mu 0, complex Gaussian traffic of complex rms
       2048 x 10\ :sup:`-9/20`), where the magnitude of the mean coefficient
       over updates 41 to 163, starting from c = 0, must be at most 32. That
       figure is the result on this traffic, not a bound of the design. An update meets a port B
       read of its step in one cycle only where it lands on the read after a
       step change, a rise of ``CTRL[3]``, the end of the clear or a forward
       marker. The run does not aim at that case.
   * - capture
     - register reads during captures, captures of different channels in
       consecutive frames
   * - detector
     - a bin over its threshold freezes the loop, detector enable changed in
       mid-frame
   * - limits
     - the gain step at ``STEP_MIN`` and ``STEP_MAX``, the loop delay at and
       outside its range
   * - bins
     - every ``DET_BIN`` of every channel read back against the datapath
       formulas, with random, tone and boundary traffic, and thresholds that
       differ in single bits
   * - coefficients
     - distinct coefficients at steps that differ in each address bit, used by
       the canceller on every channel, and both halves read back; a write to
       the step in use, which must land at the point that :doc:`interface`
       gives, on every channel
   * - lanes
     - a lane rejoining too late to be delayed, read delays of 7 to 10, a
       lane mask that leaves a lane out, acquisition while a lane outside the
       mask is held in reset
   * - clock_loss
     - a lane clock that stops in mid-frame, with the reset released before
       and after the clock returns, and the first accepted edge afterwards

The project's own scripts cover a scan shift through every chain, a short
four-state simulation in Icarus in which no control output is unknown after
reset, flat timing across the hierarchy at both corners in both modes,
insertion delay and skew, the Gray-bus spread report at both corners, partition
utilization and channel widths, and the floorplan and scan settings in CI.
Everything else is checked by the sign-off command.

Known limits
------------

The integration notes (Known limits) give the figures for each of these.

- With a linear amplifier the adapted coefficient settles away from zero by an
  offset that grows about four times for each 6 dB of lower level. At low
  levels the engine's S\ :sub:`6` sum reaches zero, and such captures are
  discarded and counted in ``ADAPT_STAT``.
- Traffic of constant envelope cannot be adapted, because its cubic term cannot
  be told apart from a change of the linear gain (:doc:`datapath`, Adaptation
  engine).
- The testbench accepts either outcome for the level loop in the frames that
  begin within two frames after a lane release (three after a core reset or a
  new acquisition), and in a frame that ends less than 200 cycles before a lane
  reset. The loop's step in those frames is not held to one value by a test.
- A configuration write that meets an engine update of the same coefficient
  lands last, and at the ports this cannot be told from a write one cycle after
  the update (:doc:`interface`, Requests that meet on one resource). Equal
  engine updates likewise give the same DAC samples whichever of them landed.
- The partition views' ``core_clk`` pin carries the capacitance that the
  top's tap buffer sees through the pin's wire (Timing views), so the top's
  own run reads a faster transition at the pin than the wire gives at the
  partition's clock mux. Flat timing checks the transition and capacitance of
  every net across a partition boundary.

References
----------

.. [Karplus] K. Karplus, *A formal model for MOS clocking disciplines*,
   Department of Computer Science, Cornell University, 1984.

.. [Sequential] S. P. Mohanty, *Sequential Circuits*, lecture in the course
   Digital CMOS VLSI Design.
