Partition port budgets
======================

The block's port budgets are fixed by the specification at the block's pins. The
channel partition ``alc_channel`` sees the same signals one channel further in,
and most of its ports face another partition or the top across a 30 um channel.
Its budgets are derived here and are written in ``constraints/alc_channel.*.sdc``
and, as limits, in ``signoff/alc_channel.toml``. Every partition input and output
is registered in the partition, so each budget below leaves the partition's own
side a short path from the pin to a register or from a register to the pin.

Budgets on ``core_clk`` count from the mean clock arrival at the partition's
registers. The feedback budget counts from the lane clock at the pin, as the
block's does.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Ports
     - Block budget
     - Partition budget
     - Difference
   * - ``fwd_iq``, ``fwd_mark`` (in)
     - 0.4 to 3.0 ns
     - 0.4 to 3.3 ns
     - west channel, 0.3 ns
   * - ``dac_iq``, ``dac_mark`` (out)
     - 3.4 ns, hold 0.5 ns
     - 3.7 ns, hold 0.5 ns
     - east channel, 0.3 ns
   * - ``fb_iq``, ``fb_mark`` (in)
     - 0.6 to 3.6 ns
     - 0.5 to 3.7 ns
     - clock and data mismatch in the east channel, 0.1 ns
   * - chains, marker slot, deskew (in)
     - none
     - -0.35 to 4.5 ns
     - share of the period
   * - ``ch_id`` (in)
     - none
     - 0 to 0.5 ns
     - tied by the top
   * - chains, marker slot, deskew (out)
     - none
     - 4.5 ns, hold 0.35 ns
     - share of the period
   * - ``scan_out`` (out)
     - none
     - 0.5 ns, no hold
     - not observed

Forward and DAC ports
~~~~~~~~~~~~~~~~~~~~~

A forward sample reaches the partition's west pin through the block's west pin,
a port buffer and about 30 um of wire in the west channel. We allow 0.3 ns for
that run at the slow corner, so the partition sees the sample at most 3.3 ns
after the clock. The run only adds delay, so the block's 0.4 ns minimum still
holds at the partition pin. The DAC outputs cross the east channel the other way,
and the same 0.3 ns comes off their budget, which leaves an output delay of
3.7 ns at the partition pin. Their hold requirement stays 0.5 ns, since the wire
in the channel only helps it.

Feedback lanes
~~~~~~~~~~~~~~

The converter launches the feedback data with its lane clock, and both run side
by side through the east channel to the partition. The top keeps the two runs
matched, and we allow 0.1 ns of mismatch in either direction, so the window of
0.6 to 3.6 ns at the block pin becomes 0.5 to 3.7 ns at the partition pin. The
lower edge matters more, because the lane capture holds only with a short lane
tree (see the specification, Clock trees).

Register-to-register hops
~~~~~~~~~~~~~~~~~~~~~~~~~

The down and up chains, the marker-slot ports and the deskew signals run from a
register in one level to a register in the next, across at most one channel. We give each side 40% of the period (3.0 ns) for its own path
between register and pin, which sets the input and output delays to 60% of the
period, 4.5 ns. The remaining 20%, 1.5 ns, covers the run across the channel
(under 0.1 ns), the skew between the partitions' trees, which may reach 0.7 ns,
and the 0.25 ns setup uncertainty. A registered port needs well under 1 ns on
its own side, so the share is generous, and it stays so if the trees end up
less balanced than planned.

For hold, the same 0.7 ns of skew is split evenly between the two sides. Each
output must hold its value 0.35 ns after its own clock (an output delay of
-0.35 ns), and each input must tolerate data that changes 0.35 ns before its own
clock (an input delay of -0.35 ns). A hop whose capturing partition is clocked
0.7 ns after the launching one is then still safe. The price is about 0.4 ns of
hold delay on each partition input at the fast corner.

``ch_id`` is tied by the top and never changes. It is budgeted as the output of
a tie cell a short run away, 0.5 ns at most, rather than given an exception. Its
compare with the chain's channel field feeds the register writes, so it is not
registered at the pin like the other inputs.

Scan ports
~~~~~~~~~~

In functional operation the scan inputs are held low, so the constraints hold
them by case analysis, and their only loads, the first scan flops' scan inputs,
are not timed. The scan outputs come from a chain's last flop, which can lie
anywhere in the partition, and nothing samples them. They keep a loose output
delay of 0.5 ns, with no hold requirement beyond the clock edge, so that every
endpoint stays timed.

Resets
~~~~~~

``core_rst_n`` and ``lane_rst_n`` are asynchronous. They carry no port budget.
Their paths to the synchronizers are bounded at 6.0 ns, the longest bound that
the specification allows, and have no hold check.

Shift mode
----------

While shifting, only the scan ports carry data, on ``scan_clk`` at 40 ns. The
scan ports get 40% of that period (16 ns) outside the partition, with the block's
0.4 ns input and 0.5 ns output hold at the ends. The other ports keep the same
16 ns so that every endpoint stays timed, and the chain ports keep their hold
split of 0.35 ns.
