Interface
=========

From outside, ``brodnica_alc`` has four forward streams in, four DAC streams
out, four feedback lanes with their own clocks and resets, and a scan port.
Inside, each channel partition ``alc_channel`` talks to the top through two
chains and a few point-to-point signals. This page gives what is seen at both
boundaries and at the registers, fully enough to verify from. The arithmetic of
the forward path, the level loop, the detector and the adaptation engine is
given in :doc:`datapath`.

A cycle is one period of ``core_clk`` (7.5 ns) unless a lane clock is named. On
the forward and DAC streams a sample, a slot and a cycle are the same thing,
because throughput is one complex sample per channel per cycle with no stalls.

Block ports
-----------

Complex words are packed as ``{I, Q}`` with I in the upper half. Every sample
field is two's complement.

==================================  =====  =====  ===============  ======================================================
Port                                Dir    Width  Clock            Function
==================================  =====  =====  ===============  ======================================================
``core_clk``                        in     1                       core clock, 133.33 MHz
``scan_clk``                        in     1                       scan shift clock, 25 MHz
``core_rst_n``                      in     1      asynchronous     core reset, active low
``scan_mode``                       in     1      static           selects ``scan_clk`` and bypasses reset synchronizers
``scan_en``                         in     1      ``scan_clk``     shift enable
``scan_in[19:0]``                   in     20     ``scan_clk``     chain inputs, index 4c+k is chain k of channel c
``scan_out[19:0]``                  out    20     ``scan_clk``     chain outputs
``fwd0_iq`` .. ``fwd3_iq``          in     24     ``core_clk``     forward sample {I[11:0], Q[11:0]}
``fwd0_mark`` .. ``fwd3_mark``      in     1      ``core_clk``     forward frame marker
``dac0_iq`` .. ``dac3_iq``          out    28     ``core_clk``     predistorted sample {I[13:0], Q[13:0]}
``dac0_mark`` .. ``dac3_mark``      out    1      ``core_clk``     output marker slot
``lane_clk0`` .. ``lane_clk3``      in     1                       feedback lane clocks, 133.33 MHz
``lane_rst_n0`` .. ``lane_rst_n3``  in     1      asynchronous     lane resets, active low
``fb0_iq`` .. ``fb3_iq``            in     24     ``lane_clkN``    feedback sample {I[11:0], Q[11:0]}
``fb0_mark`` .. ``fb3_mark``        in     1      ``lane_clkN``    feedback frame marker
==================================  =====  =====  ===============  ======================================================

Frames and marker slots
-----------------------

Every stream is divided into frames of 256 slots. The marker is high in slot 0
of each frame and low in the other 255. The forward and feedback streams must
carry a marker every 256 slots. The block does not check the spacing, and other
spacings are not supported.

The forward marker slot carries a 24-bit control word, not a sample, and all
arithmetic treats its word as zero. On channel 0 the word is a configuration
packet word (see Configuration packets below). On channels 1 to 3 it is
ignored.

The DAC marker slot carries a 28-bit word. On channel 0 this is a read response
when one is pending, and otherwise the channel's status word. On channels 1 to 3
it is always the status word.

=========  ===================  ===============================================
Bits       Status word          Read response
=========  ===================  ===============================================
[27]       0                    1
[26:24]    0                    0
[23:16]    gain step of the     [23] 0, [22:16] tag of the request
           frame that this
           marker slot opens
[15:5]     0                    data [15:5]
[4]        delay fault          data [4]
[3]        clear busy           data [3]
[2]        frozen               data [2]
[1]        aligned              data [1]
[0]        lane live            data [0]
=========  ===================  ===============================================

The status bits are those of the channel's ``STATUS`` register.

Forward path timing
-------------------

The forward latency is 11 cycles in every configuration. A sample that is
sampled on ``fwdN_iq`` at rising edge k of ``core_clk`` is driven on ``dacN_iq``
from rising edge k+10, so a receiver samples it at edge k+11. ``dacN_mark``
follows ``fwdN_mark`` with the same latency. Disabling the canceller, freezing
the loop or changing the gain step changes values only.

Configuration packets
---------------------

Packets are carried one word per frame in the marker slot of ``fwd0_iq``. Each
packet has three words, and the type field [23:22] of every word says which one
it is.

====  ========  ================================================================
Type  Word      Fields
====  ========  ================================================================
00    idle      ignored
01    header    [21] write (1) or read (0), [20:14] tag, [13:0] register address
10    data      [21:16] ignored, [15:0] write data (sent as 0 for a read)
11    check     [21:16] ignored, [15:0] CRC
====  ========  ================================================================

The CRC is CRC-16-CCITT with polynomial 0x1021 and initial value 0xFFFF. It is
shifted most significant bit first over the 24 bits of the header word and then
the 24 bits of the data word, with no reflection and no final XOR.

A packet is accepted when a header, a data word and a check word with the right
CRC arrive in three consecutive marker slots, and the parser then issues the
access. Every other sequence discards the packet in progress and increments
``BAD_PACKETS`` once.

=====================  ===============  =========================================
State                  Word received    Outcome
=====================  ===============  =========================================
waiting for header     idle             nothing
waiting for header     header           packet starts
waiting for header     data or check    bad packet
waiting for data       data             continues
waiting for data       header           bad packet, and a new packet starts
waiting for data       idle or check    bad packet
waiting for check      check, CRC good  access issued
waiting for check      check, CRC bad   bad packet
waiting for check      header           bad packet, and a new packet starts
waiting for check      idle or data     bad packet
=====================  ===============  =========================================

A read returns one response word in a later DAC marker slot of channel 0. A
write returns nothing. The unit handles one access at a time. If a packet is
accepted while the previous read's response has not yet been sent, its access
waits until that response has left in a marker slot, and is issued then. At the
normal spacing of one marker every 256 cycles, a response always leaves before
the next packet can complete.

A coefficient write lands at a fixed point after its check word when no
response is waiting and the adaptation engine sends no update in the same
frame. If the check word is sampled on ``fwd0_iq`` at edge k, every sample of
channel c that is sampled on ``fwdc_iq`` at edge k+6+2c or later uses the new
value, and every earlier sample uses the old one. The two cycles per channel
are those of the down chain. The canceller uses the coefficient of the step in
use for every sample, so a write to that step lands at a fixed sample (write
first). The canceller's coefficient register takes the written word in the
cycle in which a read of the table issued with the write would have returned
it. With channel 0 on step s, a write to step s whose check word is sampled at
edge k therefore changes ``dac0_iq`` first in the word that a receiver samples
at edge k+17.

Register map
------------

Addresses are 14 bits, and bit 13 selects the channel space.

==============  ====================================================================
Address         Space
==============  ====================================================================
0x0000-0x1FFF   block registers, selected by address[3:0]        
0x2000-0x3FFF   channel c = address[12:11], local address = address[9:0], bit 10 ignored
==============  ====================================================================

Within a channel, local address bit 9 selects the coefficient table. Local
address ``0x200 + 2s`` holds the real part and ``0x201 + 2s`` the imaginary part
of the coefficient of gain step s. Registers are 16 bits. Unused addresses read
0 and ignore writes, and unused bits of a register read 0.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - ``ID``
     - R
     - 0xA1C4
     - block identity
   * - 0x1
     - ``LANE_MASK``
     - RW
     - 0x000F
     - [3:0] lanes that acquisition waits for
   * - 0x2
     - ``DSK_CTRL``
     - RW
     - 0x0000
     - Write: [0]=1 starts an acquisition. Read: [3:0] live, [7:4] aligned,
       [11:8] out of range, [12] acquired, [13] acquiring.
   * - 0x3
     - ``DSK_DELAY``
     - R
     - 0x0000
     - [3:0] lane 0 delay ... [15:12] lane 3 delay
   * - 0x4
     - ``ADAPT_CTRL``
     - RW
     - 0x0020
     - [0] enable, [2:1] channel, [7:4] step shift (mu)
   * - 0x5
     - ``ADAPT_STAT``
     - R
     - 0x0000
     - [7:0] updates sent, [15:8] captures abandoned after they started and
       captures with S_yy or S_6 = 0 (both wrap)
   * - 0x6
     - ``BAD_PACKETS``
     - RW
     - 0x0000
     - bad packet count, saturates at 0xFFFF
   * - 0x7
     - ``SCRATCH``
     - RW
     - 0x0000
     - no function

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000
     - [0] loop enable, [1] manual, [2] detector enable, [3] canceller enable
   * - 0x01
     - ``GAIN_STEP``
     - RW
     - 0x00E0
     - [7:0] gain step (224 is 0 dB)
   * - 0x02
     - ``STEP_MIN``
     - RW
     - 0x0000
     - [7:0] lowest step the loop may set
   * - 0x03
     - ``STEP_MAX``
     - RW
     - 0x00FF
     - [7:0] highest step the loop may set
   * - 0x04
     - ``SETPOINT``
     - RW
     - 0x1000
     - [15:0] frame power target
   * - 0x05
     - ``LOOP_THRESH``
     - RW
     - 0x0400
     - [15:0] integrator threshold for one step
   * - 0x06
     - ``LOOP_OFFSET``
     - RW
     - 0x0000
     - [7:0] converter marker offset, in samples
   * - 0x07
     - ``LOOP_DELAY``
     - R
     - 0x0000
     - [7:0] measured loop delay T, [8] delay fault
   * - 0x08
     - ``DET_THRESH``
     - RW
     - 0xFFFF
     - [15:0] bin power that freezes the loop
   * - 0x09
     - ``STATUS``
     - R
     - 0x0000
     - [0] lane live, [1] aligned, [2] frozen, [3] clear busy, [4] delay fault
   * - 0x0A
     - ``FRAME_POWER``
     - R
     - 0x0000
     - [15:0] power of the last complete feedback frame
   * - 0x0B
     - ``LANE_ERRORS``
     - RW
     - 0x0000
     - one count for each run of cycles in which the read side finds its
       buffer empty and for each run of words dropped at a full buffer,
       saturates at 0xFFFF
   * - 0x10+k
     - ``DET_BIN[k]``
     - R
     - 0x0000
     - [15:0] power of bin k in the last complete frame, k <
       ``DETECTOR_BINS``

A write of ``GAIN_STEP`` loads the step in both modes and clears the loop
integrator. In manual mode (``CTRL[1]``) only such writes change the step. In
automatic mode (``CTRL[0]`` and not ``CTRL[1]``) the level loop also moves it.
The forward path takes a new step at the next forward marker, so every sample of
a frame uses one step.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - coefficient write or update to the step in use while the canceller
       runs
     - Write first. The new value is used from the fixed sample given in
       Configuration packets, as if the canceller read the table in the
       write's cycle and the read returned the new value.
   * - configuration access and engine update to the same coefficient
     - Both use the down chain, which carries at most one access every four
       cycles. In the same cycle the engine goes first, so a configuration
       write lands last. At the ports this gives the same result as a write one
       cycle after the update, so the two cannot be told apart from outside.
   * - configuration write of ``GAIN_STEP`` and a loop step that the loop
       decided before the write landed
     - The written value wins and the loop's step is lost. The next loop
       step starts from the written value.
   * - ``CTRL`` write that leaves automatic mode and a loop step that the
       loop decided before the write landed
     - The loop's step is lost.
   * - configuration write of a counter (``BAD_PACKETS``, ``LANE_ERRORS``)
       and an increment in one cycle
     - The counter becomes the written value plus one.
   * - engine and configuration unit on the down chain
     - As above, the engine goes first, and the chain carries one access every
       four cycles.
   * - capture due while both snapshot banks are busy
     - That marker is skipped, and the engine waits for the next one.
   * - ``LOOP_OFFSET`` written in mid-frame
     - The new value takes effect at the next aligned feedback marker.
   * - ``ADAPT_CTRL`` written in mid-capture
     - The capture is discarded and the new setting is used at once. When
       the channel differs from the last one the engine ran on (channel 0
       after reset), arming waits one whole frame, so that the up chain has
       drained. Otherwise the next feedback marker can start a capture. A
       write that enables an idle engine does the same.
   * - ``LANE_MASK`` written in mid-frame
     - The new mask is used from the next acquisition only.
   * - ``CTRL[2]`` (detector) changed in mid-frame
     - The frame in progress is not judged. Judging restarts with the next
       complete frame.
   * - packet accepted while a read response is pending
     - The access waits until the response has been sent.
   * - coefficient access during the table clear after reset
     - Writes are ignored and reads return 0.

Resets
------

``core_rst_n`` and each ``lane_rst_nN`` assert asynchronously. Each is released
through a two-stage reset synchronizer in its own clock. While ``scan_mode`` is
high the synchronizers pass the port reset straight through.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - Every core register is cleared, the DAC ports send zero with the
       marker low, and the forward ports accept nothing. Every lane's elastic
       buffer is held in reset.
   * - ``core_rst_n`` rises before edge 1
     - Each level (the top and each channel) takes the release on edge 1 or
       edge 2 on its own, so each forward port accepts from edge 3 or edge 4.
       The first marker must come at edge 4 or later. The coefficient tables
       are cleared over the next 256 cycles, with a zero coefficient until
       then. Deskew acquires once every masked lane is live.
   * - ``lane_rst_nN`` low
     - Lane N's capture and write side are cleared at once. The core side
       sees the reset two or three cycles later through a synchronizer and
       clears the read side synchronously. The lane stops being live, its
       frame in progress is discarded, and its level loop and adaptation hold.
       The forward path runs on.
   * - ``lane_rst_nN`` (and ``core_rst_n``) rises before lane edge 1
     - ``fbN_iq`` is accepted from the third rising edge of ``lane_clkN``.
       The lane becomes live once its first two words have crossed, and it rejoins
       the deskew reference at its next marker.

Each reset must be held low for at least four cycles of every clock that it
reaches. The lane domain's reset is the AND of ``lane_rst_nN`` and ``core_rst_n``,
synchronized into ``lane_clkN``, so a core reset also stops every lane's
capture.

Deskew
------

An acquisition starts after each core reset and on each write of
``DSK_CTRL[0]``. It waits until every lane in ``LANE_MASK`` is live and then
records the cycle of each masked lane's next marker. The reference cycle R is
one cycle after the latest of them. Each lane is given a read delay of R minus
its marker cycle (1 to 8 cycles). The delay is a lane's total delay since its
read side started, as ``DSK_DELAY`` reports it. Raising it stalls the read side
for the difference, and a later acquisition that lowers it drops that many
words, so repeated acquisitions never add up. If any masked lane would need
more than 8, that lane is marked out of range and the acquisition is tried
again on the next frame. With ``LANE_MASK`` = 0 an acquisition never
completes. While one waits, every lane keeps its delay
and its alignment to the previous reference, and no lane joins until it
completes.

After acquisition the reference recurs every 256 cycles. A lane is aligned while
it is live and its last marker arrived in the reference cycle. A lane that
becomes live later (a rejoining lane, or one outside the mask) is given the
delay that puts its next marker in the reference cycle, if that delay is 0 to
8. Otherwise it is reported out of range until the next acquisition.
A live lane whose marker arrives outside the reference cycle is not aligned
until it rejoins or the next acquisition runs; it is not delayed again on its
own. The read side starts with four to five words in the buffer, one of them
visible ahead of the reader, so a lane at delay 0 keeps a visible word after one
word of phase drift. Lane offsets of up to 6 samples need delays of at most 8,
and at any delay of that range the buffer never fills, even with a lane edge in
a synchronizer's setup window and one word of drift.

Partition ports
---------------

========================  =====  =====  ======  =====================================================
Port                      Dir    Width  Edge    Function
========================  =====  =====  ======  =====================================================
``core_clk``              in     1      west    core clock
``scan_clk``              in     1      west    scan clock
``scan_mode``             in     1      north   test mode
``scan_en``               in     1      north   shift enable
``core_rst_n``            in     1      north   core reset
``scan_in[3:0]``          in     4      north   chains 0 to 2 core domain, chain 3 lane domain
``scan_out[3:0]``         out    4      north
``ch_id[1:0]``            in     2      north   channel number, tied by the top
``slot_valid``            out    1      north   forward marker seen, one cycle
``slot_word[23:0]``       out    24     north   the forward marker slot's word
``slot_taken``            out    1      north   the pending response went into this marker slot
``resp_valid``            in     1      north   a response waits for the next DAC marker slot
``resp_word[27:0]``       in     28     north   that response
``dn_in_*``               in            north   down chain from the top or the channel above
``up_out_*``              out           north   up chain toward the top
``dn_out_*``              out           south   down chain to the channel below
``up_in_*``               in            south   up chain from the channel below
``fwd_iq[23:0]``          in     24     west    forward samples
``fwd_mark``              in     1      west    forward marker
``dac_iq[27:0]``          out    28     east    predistorted samples
``dac_mark``              out    1      east    output marker slot
``lane_clk``              in     1      east    lane clock
``lane_rst_n``            in     1      east    lane reset
``fb_iq[23:0]``           in     24     east    feedback samples
``fb_mark``               in     1      east    feedback marker
``dsk_live``              out    1      east    lane read side running
``dsk_mark``              out    1      east    lane marker leaves the elastic buffer
``dsk_delay[3:0]``        in     4      east    read delay to apply
``dsk_apply``             in     1      east    apply the read delay, one cycle
``dsk_aligned``           in     1      east    the lane is aligned to the reference
========================  =====  =====  ======  =====================================================

Every partition input and output is registered in the partition, apart from
clocks, resets, test pins and ``ch_id``.

Down chain
~~~~~~~~~~

==================  =====  ============================================================
Field               Width  Function
==================  =====  ============================================================
``dn_*_valid``      1      an access is present
``dn_*_op``         2      00 register read, 01 register write, 10 coefficient update
``dn_*_ch``         2      target channel, compared with ``ch_id``
``dn_*_addr``       10     local address, or the gain step in [7:0] for an update
``dn_*_data``       32     write data in [15:0], or {real delta, imaginary delta} for an update
``dn_*_tag``        7      request tag, returned with a read response
``dn_*_cap_en``     1      capture enable (static between writes)
``dn_*_cap_ch``     2      channel that sends capture pairs (static between writes)
==================  =====  ============================================================

Each partition registers ``dn_in_*`` and passes every field to ``dn_out_*``
through one more register, so a partition adds two cycles. The partition whose
``ch_id`` equals an access's ``ch`` carries it out. A coefficient update adds
each 16-bit delta to the stored part, with saturation to 16 bits.

Up chain
~~~~~~~~

======================  =====  ========================================================
Field                   Width  Function
======================  =====  ========================================================
``up_*_cap_valid``      1      a capture pair is present and usable
``up_*_cap_mark``       1      the pair is feedback frame slot 0
``up_*_cap_ref``        24     reference {I[11:0], Q[11:0]} read from the delay line
``up_*_cap_fb``         24     aligned feedback {I[11:0], Q[11:0]}
``up_*_cap_step``       8      gain step stored with the reference
``up_*_rsp_valid``      1      a read response is present
``up_*_rsp_tag``        7      its tag
``up_*_rsp_data``       16     its data
======================  =====  ========================================================

The capture field and the response field each have their own valid bit. While
``cap_en`` is high, the partition whose ``ch_id`` equals ``cap_ch`` sends one
pair in every cycle. Its ``cap_valid`` is high only when the pair is usable,
that is when the lane is live and aligned, there is no delay fault, 256 samples
have been written to the delay line since reset, and no table clear is running. Other
partitions pass the capture field on. A partition passes the response field on
except in the cycle in which it sends its own response. Each partition adds two
cycles, as on the down chain.

Marker slot ports
~~~~~~~~~~~~~~~~~

``slot_valid`` is high for one cycle, from the edge after the forward marker
was sampled on ``fwd_mark``, with the marker slot's word on ``slot_word``. The
partition samples ``resp_valid`` and ``resp_word`` on the same edge as
``fwd_mark``. If ``resp_valid`` was high there, the response goes into the DAC
marker slot of that frame, and ``slot_taken`` is high together with
``slot_valid``. The top holds ``resp_valid`` and ``resp_word`` until it sees
``slot_taken``, and drops ``resp_valid`` in the next cycle.
