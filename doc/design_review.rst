Design review
=============

The plan was reviewed against the requirements before design work started. The
review worked concrete cases through it, recomputed its budgets and kept only
faults that could be shown with a failing case. Each fault is a row below, with
the fix that the specification now contains and the run that covers it. DR10 to
DR13 are four further cases, found later by reading the plan, which the design
already answers.

The runs named here are those of the block testbench listed in
:doc:`specification` (Verification). Sign-off means the sign-off command, and
the scripts are the project's own checks listed in the same section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The engine captures channel 2, so a pair passes the stations of
       ``u_ch1`` and ``u_ch0`` in each cycle for 256 cycles. A packet reads a
       ``u_ch1`` register in that window, and the response reaches
       ``u_ch1``'s station in a cycle that already carries a pair, so one of
       the two words is lost. Moving the capture from channel 3 to channel 1 at
       the next marker overlaps in the same way, because the hop counts differ.
     - Serious
     - The up chain has separate capture and response fields, each with its
       own valid bit. The engine changes the capture channel only after the
       chain has drained, by skipping one frame.
     - capture run
   * - DR2
     - Lanes 0 to 2 are live at acquisition with markers at cycles 100, 102
       and 103, so a reference at the latest marker is cycle 103. Lane 3
       leaves reset with its marker at 105, within the allowed offset, and
       would need a delay of -2. The same happens when the reference lane is
       reset alone and its pointer resolves one cycle later on return.
     - Serious
     - Acquisition waits for all lanes in ``LANE_MASK`` and puts the
       reference one cycle after the latest marker. The reference then runs
       free, a rejoining lane is delayed to it, and a lane that cannot reach
       it is reported out of range until the next acquisition. The delay range
       is set by DR12.
     - deskew run
   * - DR3
     - A perfectly linear amplifier sits behind a loop gain of 1 at 10
       degrees. Correlating feedback less reference with the cubic term gives
       (g - 1) E|y|\ :sup:`4` + g c E|y|\ :sup:`6`, so the coefficient
       settles at a magnitude of about 0.058 over the signal power and adds
       cubic distortion near -17 dBc to an ideal amplifier. With a loop phase
       beyond 90 degrees the update diverges.
     - Serious
     - In one pass over the snapshot the engine estimates the loop gain g,
       correlates the residual f - g y with the cubic term and turns the
       correction back through conj(g), as given in :doc:`datapath`
       (Adaptation engine).
     - adaptation run and the reference model, with a complex loop gain: a
       linear amplifier keeps the coefficient near zero, a cubic one
       converges to the model's value
   * - DR4
     - Channel 0's marker slot carries a header word such as 0x5A3C01
       (I = 1443, Q = -1023). Its cubic term is about 40 times that of a
       typical sample at -12 dBFS, so this one pair dominates every
       correlation. It also enters the level loop's frame power and one
       detector transform.
     - Serious while marker words are non-zero
     - The marker slot rides the pipeline as a flag and its word never enters
       the arithmetic. The delay line stores a zero reference at address 0,
       the level loop and the detector skip the matching feedback slot, and a
       capture holds 255 useful pairs.
     - workload and adaptation runs with packet traffic on channel 0, with
       the coefficient and the gain step checked against the model
   * - DR5
     - A 32-bit coefficient read must return in the 28-bit ``dac0_iq``
       marker slot, which also needs a response flag.
     - Moderate
     - Registers are 16 bits, each coefficient is two registers, and a
       response is one slot word with a flag, a tag and 16 data bits.
     - configuration run, reading all register classes including coefficient
       entries
   * - DR6
     - ``core_rst_n`` is held low for 1,008 cycles while lane 1 streams. The
       write pointer advances by 16 (modulo 32) while the read pointer stays
       at 0, so after release the reader takes slot 0 in the very cycles in
       which the writer overwrites it. Other reset lengths leave any fill, and
       deskew then reports lanes out of range.
     - Serious
     - Each elastic buffer holds both pointers and both synchronizer pairs in
       reset while either of its domains is in reset. The feedback port
       accepts nothing during a core reset, and :doc:`interface` states the
       first lane cycle accepted after each release.
     - reset run, with a transfer in the first accepted cycle after each
       release
   * - DR7
     - Both flops of ``alc_reset_sync`` are on a chain, so a 0 shifted into
       the second clears its whole domain in mid-pattern.
     - Moderate
     - ``alc_reset_sync`` passes the port reset through while ``scan_mode`` is
       high, and the shift constraints and the shift test hold the resets
       inactive.
     - scan shift simulation through all chains, with patterns that put both
       values on each synchronizer flop
   * - DR8
     - At the fast corner a lane insertion of about 0.65 ns leaves only
       +0.06 ns of hold at the lane capture flop, while a check counted from
       the mean clock arrival reports +0.7 ns and the flow adds no delay.
     - Moderate
     - The feedback ports are timed against the lane clock at the pin, and the
       lane insertion at the capture flops stays under about 0.5 ns at the fast
       corner, or the data gets hold delay. The margin is derived in
       :doc:`specification` (Clock trees).
     - sign-off timing at the fast corner in ``func``, and the insertion-delay
       script
   * - DR9
     - I\ :sup:`2` + Q\ :sup:`2` as one tree has 24 partial-product rows
       against 16 for a 16x16 multiply. Without a full-adder cell each extra
       level costs two xor2 delays (about 0.65 ns at the slow corner), so the
       stage misses. The transport register also came after the sum, which
       already sits in the east.
     - Moderate
     - The sum of squares takes two stages (squares, then the sum truncated to
       13 bits), the transport register follows the gain multiply, and the
       latency is 11 cycles with one spare.
     - sign-off timing at the slow corner with scan, clock gates, OCV and
       uncertainty in, and the workload run's latency figure
   * - DR10
     - Channel 1 reads its reference at a fixed programmed delay. After a core
       reset, lane 1's phase has drifted across a core edge and its buffer
       starts one cycle later. Deskew acquires again and reports success, but
       each feedback sample now meets the reference of its neighbour, and the
       engine adapts on mispaired data. Adding a later lane to ``LANE_MASK``
       moves the reference by several cycles, with the same result.
     - Serious
     - Each channel records the delay-line write address at each aligned
       feedback marker and reads the reference of each feedback slot relative
       to it, offset by ``LOOP_OFFSET``. The pairing follows the marker, and
       the measured delay is reported in ``LOOP_DELAY`` with its range, as
       given in :doc:`datapath` (Loop delay).
     - deskew run, acquiring again after a core reset with a different lane
       phase and after a later lane joins the mask, with the pairs and the
       adaptation result checked against the model
   * - DR11
     - ``lane_rst_n2`` falls in a core cycle in which channel 2's level loop
       loads a new gain step. If the lane reset cleared core logic directly,
       the step register could take some new bits and some old, and the
       forward path would apply a gain that neither the loop nor the
       configuration chose. The deskew state of the lane is exposed in the
       same way.
     - Serious
     - The lane reset is synchronized into ``core_clk`` for assertion as well
       as release, and it acts as a synchronous clear of the read side and of
       the live state. The feedback frame in progress is discarded, the
       channel's level loop and adaptation hold, and the forward path runs on.
     - reset run, with the gain step, the output and the other channels
       checked through a lane reset, and the sign-off clock-domain-crossing
       check
   * - DR12
     - Lanes 0 and 3 arrive 6 samples apart. Lane 0's buffer resolves its
       start one cycle early through its synchronizer and lane 3's does not,
       so the markers leave the buffers 7 cycles apart, and a reference one
       cycle later asks 8 cycles of delay of lane 0. With a range of 0 to 7,
       deskew reports a lane out of range at an offset that the block must
       handle.
     - Serious
     - The read delay range is 0 to 8 (``MAX_READ_DELAY``), the read side
       starts when two words have crossed, and the 16 entries hold the peak
       occupancy at every delay of that range, which the offsets need, as
       derived in :doc:`specification` (Feedback path and elastic buffer,
       Deskew range).
     - deskew run at offset 6 with a random clock phase per lane, so that
       lanes resolve differently
   * - DR13
     - The engine is capturing channel 2 when ``lane_rst_n2`` goes low and
       stays low. A capture that waits for its remaining pairs never ends, the
       banks stay busy, and channels 0, 1 and 3 stop adapting as well.
     - Serious
     - A capture is discarded when any pair is unusable or the lane stops
       being live or aligned, and no capture starts on such a lane. Discarded
       captures are counted in ``ADAPT_STAT``.
     - adaptation run, holding a lane reset during a capture of its channel
       and then adapting another channel

Two figures of the plan were corrected at the same time, the SRAMs' read delay
and the hold time of their address and data inputs at the slow corner. The
corrected values and their consequences are in :doc:`specification` (Delay
line and coefficient table).

The outline and the core clock structure were changed later. The partition
became 1,800 x 811 um, its ``core_clk`` pin first moved to the middle of its
north edge, and the top's core tree became a spine of equal branches down the
west channel. This change was reviewed against the requirements in the same
way, with placement-parasitic figures from the clock tree stage of both levels.
The outline, the channel widths, the chain pins and the core tree's insertion
delay and skew hold at both corners on those figures. DR14 and DR15 are the
faults that were found, and their fixes put both clock pins on the partition's
west edge, as :doc:`specification` (Floorplan, Clock trees) now gives.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - Each spine tap stands at the crossing of the west channel and drives
       about 910 um of wire east along a channel that has no rows, so no
       buffer can stand on it, to the partition's ``core_clk`` pin, which adds
       68 fF. At the clock tree stage the edge at the four pins is 0.44 ns at
       the slow corner and 0.43 ns at the typical corner, against 150 ps at
       registers' clock pins at the typical corner. The pins count as such in
       the top's timing, because the views give them clock-to-output arcs. On
       Metal5 at its extracted capacitance the same wire still gives about
       0.2 ns. The slow edge also makes the partition's tree 0.17 ns later at
       the slow corner (0.10 ns at the fast corner) than its views say, since
       they assume a sharp edge.
     - Serious
     - The partition's ``core_clk`` pin moves to its west edge, just above the
       forward samples at the logic's mid-height, with ``scan_clk`` next to it
       (DR15). Each spine tap stands in the west channel beside its
       partition's pin, so the top's last wire is a few micrometres long, and
       the partition's tree starts halfway up its west edge.
     - sign-off clock checks of the top (clock-pin slew at the typical
       corner), ``make clock-insertion`` at both corners
   * - DR15
     - In shift each partition is clocked from its ``scan_clk`` pin, which
       stayed at the west end of the north edge, while the clock mux followed
       ``core_clk`` and was placed near the partition's centre, about 450 um
       from the new pin. The shift clock now runs about 880 um along the edge
       to an input ``sg13g2_buf_1``, which drives both clock muxes with a
       1.29 ns edge. At the partition's clock tree stage the core tree's root
       sees the clock 1.75 ns later in shift than in func at the slow corner
       (0.75 ns at the fast corner), and the mean at the partition's
       registers is 3.72 ns in shift. The partition's own scan input budgets move with that mean. The
       top times the block's scan inputs from its own registers, and its
       test-mode hold repair reads views that show only the functional clock
       pins, so the 16 scan inputs of the partitions lose that margin where
       only flat timing can see it.
     - Serious
     - ``scan_clk`` is placed next to ``core_clk`` on the west edge, so that
       both inputs of the clock mux arrive by the same short route and a
       partition's registers see the same tree in shift as in func.
     - ``make flat-timing`` in ``shift`` at both corners, and the floorplan
       checker holding ``core_clk`` and ``scan_clk`` side by side

The RTL power changes, in which port B of the coefficient table reads only
when its word can differ and 29 clock gates stop registers that cannot load,
were reviewed in the same way against the specification and the change. No
functional fault was found. DR16 to DR19 are the rows that were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR16
     - ``verilator --lint-only`` with its default warnings stops with
       ``MULTIDRIVEN`` in the elastic buffer, because 16 processes on
       different gated clocks write slices of one packed ``entry_q``.
     - Moderate
     - Each entry has its own register in its generate block, and
       ``entry_q`` only collects the 16 words. The partition's constraint and
       crossing entry name the new registers.
     - ``verilator --lint-only`` on both levels, the early sign-off run on the
       synthesized partition
   * - DR17
     - An upset flips a bit of a channel's coefficient register while its
       step stays put. Release 1.3 reloaded the register from the table in
       every cycle. After the change the wrong coefficient stays until the
       step changes, ``CTRL[3]`` is set again or the entry is written, which
       can be many frames.
     - Serious
     - Port B also reads the step in use once after every forward marker, and
       the register loads that word, or the zero while the canceller is
       disabled. An upset lasts one frame at most, and without one the register
       takes the same value in every cycle as before.
     - every bench run for the unchanged value. The testbench injects no
       upsets, so the refresh was shown by a simulation outside it.
   * - DR18
     - :doc:`interface` and :doc:`datapath` still said that the canceller
       reads the coefficient for every sample and that its register equals the
       table word in every cycle. The gate table left out some enables and
       gave 47 and 214 flops where synthesis gives 52 and 215.
     - Low
     - Both documents describe the register and its loads as built, without
       a change at the ports. The gate table lists every enable and the
       synthesized flop counts.
     - coefficients run, for the landing point of a write to the step in use
   * - DR19
     - :doc:`specification` (Verification) said that the adaptation run covers
       an update and a canceller read of one step in one cycle. After the
       change that happens only where an update lands on one of the few port B
       reads.
     - Low
     - The run's description says what it exercises and that it does not aim
       at that case.
     - none needed
