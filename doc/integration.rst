Integration notes
=================

``brodnica_alc`` is one hard block of about 1,860 x 3,170 um that handles four
transponder channels. It sits between the router, which sends forward samples
on its west edge, and the DAC interface block, which takes predistorted samples
on its east edge. Each channel's observation converter returns its feedback
lane, with its own clock and reset, on the east edge beside that channel's DAC
outputs. The core clock, the core reset and the scan port enter on the north
edge at the west end. The processor uses four blocks for its sixteen channels.

The ports and registers are specified in :doc:`interface`, the floorplan and
budgets in :doc:`specification`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Port
     - Source
     - Frequency
     - Notes
   * - ``core_clk``
     - the chip's clock pad
     - 133.33 MHz
     - The master clock. The forward and DAC budgets count from its mean
       arrival at the block's port registers, so the router and the DAC
       interface must be clocked from a tree that is balanced to the block's
       internal insertion delay (at most 5.1 ns, estimated at 3.5 ns).
   * - ``lane_clk0`` to ``lane_clk3``
     - the channel's observation converter
     - 133.33 MHz
     - Derived from the core clock's reference, at an unknown and drifting
       phase, and treated as asynchronous. The feedback budget counts from
       this clock at the block pin, so the lane clock must be routed together
       with its data.
   * - ``scan_clk``
     - the tester
     - 25 MHz
     - scan shift only

There are no divided or generated clocks, and no clock leaves the block.

Resets
------

``core_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3`` are active low and can be
asserted at any time. Their release is synchronized inside the block, so they
need no synchronizer outside, but the clock of the domain must be running for a
release to take effect. The resets can be released in any order, and a lane can
be reset alone at any time, for example while its converter relocks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset alone
     - What the chip sees
   * - ``core_rst_n``
     - All DAC ports send zero with the marker low, the forward and
       feedback ports accept nothing, and all lanes stop. After release the
       coefficient tables are cleared, and deskew starts an acquisition.
   * - ``lane_rst_nN``
     - Only lane N stops. Its channel reports the lane as not live, and the
       channel's level loop and adaptation hold. The forward paths of all
       channels run on with their fixed latency.

The first cycle that each port accepts after a release, and the other details,
are given in :doc:`interface` (Resets).

Start-up
--------

A typical start-up runs as follows.

#. Hold ``core_rst_n`` and all lane resets low, with ``core_clk``
   running and ``scan_mode`` and ``scan_en`` at 0.
#. Release ``core_rst_n``. The router can send forward samples from the cycle
   given in :doc:`interface` and must send a forward marker every 256 samples
   from then on, with idle words in channel 0's marker slot when it has no
   packet to send. For the next 256 cycles the coefficient tables are cleared
   and ``STATUS[3]`` (clear busy) is set in each channel.
#. Release each ``lane_rst_nN`` once its converter delivers data. A lane
   becomes live once its first word has crossed into the core clock, which
   ``DSK_CTRL[3:0]`` and each channel's ``STATUS[0]`` show.
#. The acquisition that started with the core reset completes at the next
   markers of the lanes in ``LANE_MASK``, which holds all four lanes after
   reset. ``DSK_CTRL[12]`` then reads 1, each channel's ``STATUS[1]`` shows
   that its lane is aligned, and ``DSK_DELAY`` gives each lane's read delay.
   If a lane is not used, clear its bit in ``LANE_MASK`` and write
   ``DSK_CTRL[0]`` = 1 to acquire again. A lane in ``DSK_CTRL[11:8]`` is out of
   range, which means that its marker arrives too far from the others.
#. Set ``LOOP_OFFSET`` in each channel from its converter's marker offset, as
   given in :doc:`datapath` (Loop delay). For example, a converter that marks
   the sample 3 slots after the one that answers the forward marker needs
   ``LOOP_OFFSET`` = 253. Then read ``LOOP_DELAY`` and check that the delay
   fault bit is clear.
#. Write ``SETPOINT``, ``LOOP_THRESH``, ``STEP_MIN``, ``STEP_MAX``,
   ``DET_THRESH`` and a starting ``GAIN_STEP``, and then enable the loop, the
   detector and the canceller in ``CTRL``.
#. Enable adaptation in ``ADAPT_CTRL`` with the channel and the step shift.
   The engine adapts one channel at a time, so software moves it from channel
   to channel. ``ADAPT_STAT`` counts the updates sent and the captures
   discarded.

A packet takes three frames, which is 768 cycles or about 5.8 us. The whole
sequence, with about a dozen packets, takes less than 0.1 ms.

Configuration access
--------------------

Registers are reached through packets carried in the marker slot of channel 0's
forward stream, one 24-bit word per frame and three words per packet. The
packet format, the CRC and the register map are in :doc:`interface`. A read
returns its response in a later marker slot of ``dac0_iq``, where bit 27 tells
a response from the status word. The DAC interface block must treat the word in
each marker slot as control and not as a sample. The words in the marker slots
of channels 1 to 3 are ignored on the way in.

Two example packets show the encoding.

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

Port timing
-----------

The block is timed with the budgets below, which the chip must meet outside it.
Each clock carries 0.25 ns of setup uncertainty and 0.05 ns of hold
uncertainty. Each input is assumed to be driven like a ``sg13g2_buf_2``, and each
output to see 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Ports
     - Counted from
     - Requirement outside the block
   * - ``fwd0_*`` to ``fwd3_*``
     - ``core_clk``, mean arrival at the port registers
     - Data settles no later than 3.0 ns and changes no earlier than 0.4 ns
       after the edge.
   * - ``dac0_*`` to ``dac3_*``
     - ``core_clk``, mean arrival at the port registers
     - The receiver, with its wiring, needs no more than 3.4 ns of setup and
       0.5 ns of hold.
   * - ``fb0_*`` to ``fb3_*``
     - ``lane_clkN`` at the block pin
     - Data changes no earlier than 0.6 ns and settles no later than 3.6 ns
       after the rising edge.
   * - ``core_rst_n``, ``lane_rst_n*``
     - asynchronous
     - Glitch-free. Release timing is handled inside.
   * - ``scan_mode``, ``scan_en``
     - static in ``func``
     - Both held at 0 in functional operation.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Index
4c+k is chain k of channel c, where chain 3 of each channel is in its lane
domain, and indices 16 to 19 are the top's own chains. For shift,
``scan_mode`` is held at 1, which puts ``scan_clk`` on all flops and passes the
reset ports straight through the reset synchronizers, and ``scan_en`` is held
at 1, which also opens the clock gates. Shift runs at 25 MHz. ``core_rst_n``
and the lane resets must be held high during shift, because with
``scan_mode`` high a low reset clears its domain directly. The two constrained
modes are ``func`` and ``shift``. The chain lengths are set by scan insertion
and will come with the netlist.

Hand-off views
--------------

The Makefile builds the views from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - Level
     - Content
   * - GDS
     - partition and block
     - the layout
   * - LEF
     - partition and block
     - the abstract, with outline, pins and blockages
   * - Liberty
     - block
     - the timing model, at the slow and the fast corner
   * - netlist
     - partition and block
     - the gate-level Verilog after scan insertion
   * - SPEF
     - partition and block
     - the extracted parasitics, at each corner
   * - SDC
     - block
     - the constraints, one file for each mode (``func``, ``shift``), with a
       written reason for every exception

The Gray-bus spread report at both corners goes with the views.

Status
------

None of these views has been delivered yet. The block has not been laid out or
signed off, so the sizes and delays in these notes are planning estimates.
Layout, sign-off figures and the views will follow, and the README carries the
current status.
