Read delay range
================

A lane at read delay 10 lost a word when its clock phase drifted across a core
edge toward earlier edges. The read side has started with one visible word
ahead of the reader since the mend for the underflow at read delay 0 (run record
"Mends at the ports and the layout of both levels"), so the write side counts
5 + d words at read delay d, one more than before at every delay. At delay 10
one word of drift brings the count to 16, the buffer is full when the next word
arrives, and that word is dropped. The lane's markers then leave the buffer one
cycle early, so the lane is no longer aligned, and channel 0's level loop and
adaptation stop until another acquisition.

Cause and mend
--------------

The occupancy budget, with a lane edge inside a first stage's setup window and
one word of drift, is 5 + d + 1 + 1 words, and a word is dropped at 16. Every
delay up to 8 holds, and 8 is the delay that lane offsets of up to 6 samples
need (design review DR12). Delays of 9 and 10 were accepted only for offsets
beyond the requirement, and the documents had accepted the lost word there.

The range is now 0 to 8 (``MAX_READ_DELAY``). The deskew controller reports a
lane that would need more as out of range, in an acquisition, which then
retries every frame, and when a lane joins, as it did above 10 before. The
acquisition's check had a literal 10 of its own, which now reads the package
constant as the join's check already did. The visible word ahead of a lane at
delay 0 stays. The other way to mend it, starting the read side on the first
visible word at delays of 1 and more, would lower the count by one, but delay
10 would still reach 16 with both a late synchronizer stage and a word of drift,
so the range would have had to narrow to 9 anyway.

Bench
-----

The deskew run has two new parts. In the first, lanes 1 to 3 send each marker
7 samples after lane 0, so acquisition gives ``DSK_DELAY`` = 0x1118 (lane 0 at
8, the largest delay it gives). Lane 0's clock starts 0.1 ns after a core edge
and drifts 0.11 ps a cycle toward earlier edges, crossing the edge about 909
cycles later, while channel 0's level loop runs with a setpoint well below the
frame power. Channel 0's ``LANE_ERRORS`` must stay 0, ``DSK_CTRL`` must read
0x10FF and channel 0's ``STATUS`` 0x0003, and the loop must step in at least
three frames after the crossing (seed 1: steps 219, 218, 216, 215, 213, 212).
In the second, lanes 1 to 3 are 9 and then 8 samples behind (delays 10 and 9),
the first with the same drift, and each acquisition must leave lane 0 out of
range (``DSK_CTRL`` 0x210F) and retry, until lane 0 rejoins 7 samples ahead and
the waiting acquisition completes with ``DSK_DELAY`` 0x1118. An existing step
of the run, which re-acquired after the reference lane had moved two cycles
later, needed delay 9. It now expects the earliest lane out of range until the
reference lane returns one sample earlier.

On the RTL before the range change (``MAX_READ_DELAY`` 10, with the
acquisition's check already reading it) the deskew run failed five reads::

   read DSK_CTRL while lane 3 needs read delay 9 (0002) = 10ff, expected 280f under mask 3f0f
   smallest new read delay 2, expected 1 (DSK_DELAY 9642)
   read DSK_CTRL while lane 0 needs read delay 10 (0002) = 10ff, expected 210f under mask ffff
   read ch0 LANE_ERRORS after lane 0 drifted across a core edge, out of range (200b) = 0001, expected 0000 under mask ffff
   read DSK_CTRL while lane 0 needs read delay 9 (0002) = 10ff, expected 210f under mask ffff

The fourth is the fault itself, a word dropped at delay 10. The first part
passes on that RTL as well, since delay 8 is safe there. Run once at delay 10
on that RTL, it read ``LANE_ERRORS`` 1, ``DSK_CTRL`` 0x10EF, ``STATUS`` 0x0001
and a step stuck at 220, so its checks see the fault. The simulator does not
model a synchronizer's setup window, so the bench drifts one word and does not
add the late stage.

The deskew run grew from 60,979 to 76,083 cycles, 3.38 s to 4.12 s alone on
this machine.

The lanes run had moved lanes 7 or 8 samples later, so that its full
re-acquisitions asked delays of 6 to 10 of the other lanes. Those acquisitions
now leave lanes out of range and the run failed (``DSK_CTRL`` 0x25DF against
0x10FF). Lanes 0 and 2 now move 7 samples and lanes 1 and 3 six, which puts
the latest marker at 9 and gives the other lanes delays of 7 and 8
(``DSK_DELAY`` 0x7871, 0x7818, 0x7178 and 0x1878). Every lane still takes a
change of 6 up and 6 down, and each re-acquisition reaches delay 8. With both
changes every bench run passes on the new RTL (``signoff run
signoff/brodnica_alc.toml --only design,bench``, 20 of 20 items, 146 s).

``signoff run signoff/brodnica_alc.toml --only design,bench,mutants`` on the
new RTL and bench passed mutants (2 of 2 items, 1,081 s): 47 of 52 caught, two
judged equivalent, and the same three survivors as the second layout's top run
(``moment_lo_v_q`` in the engine's busy term, ``adapt_channel_q`` without a
reset, and ``u_ch3``'s ``backlog_change[2]``).

Layout
------

Both levels were laid out with this RTL afterwards, signed off, checked and
handed off: run record "Layout of the RTL of record".
