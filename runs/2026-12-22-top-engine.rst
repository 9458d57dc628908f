Top placement after the engine's second pipelining
==================================================

The adaptation engine was pipelined twice to bring the top's placed setup
within 5% of the period. The first pass (registered operands, partial products,
split accumulators) took the top from -4.16 to -2.18 ns. The second pass split
the correlation and moment products into six registered pieces and registered
the divisor. Its stand-alone estimate improved from +1.24 to +1.64 ns, but the
top placed from a clean checkout at 8dac2e4 came out worse::

    worst slack max -4.44
    tns max -557.89
    Startpoint: u_adapt/moment_row1_q[1]$_DFF_PN0_
    Endpoint: u_adapt/moment_lo_q[20]$_DFF_PN0_
       2    0.021    0.349    0.297    4.993 ^ u_adapt/_23839_/Y (sg13g2_nand3_1)
       1    0.006    0.064    0.231    5.224 ^ u_adapt/rebuffer3943/X (sg13g2_buf_1)
       ...  (40 more rebuffer cells of about 0.11 ns each)
                                    -4.444   slack (VIOLATED)

The logic of the path ends at about 5.2 ns, inside the period. The rest is a
string of 40 ``rebuffer`` cells that setup repair built on the path. The same
path shows a ``sg13g2_nand2_2`` driving 0.161 pF, so the engine's cells are
spread far apart in the strip. Global placement reported 84% of tiles
overflowed at the top.

We tried removing the 184 rebuffer cells on the placed database and repairing
again without buffering. Worst slack went to -9.64 and then -9.48 ns, so those
buffers also carry long wires, and a repair without them is worse. The
experiment was a script on a copy of the database and is not part of the flow.
Removing only the strings, the rebuffer cells that another rebuffer cell drives,
and repairing again without buffering, gave -3.48 ns and cut the total negative
slack by two thirds. That step is a candidate for the flow after setup repair at
the top. It has not been tried on the partition.

.. list-table::
   :header-rows: 1

   * - Top run
     - WNS (ns)
     - TNS (ns)
   * - first engine pipelining
     - -2.18
     - -23.44
   * - second engine pipelining
     - -4.44
     - -557.89
   * - all 184 rebuffer cells removed, repaired without buffering
     - -9.48
     - -459.75
   * - only the 97 rebuffer cells driven by another one removed, repaired
       without buffering
     - -3.48
     - -178.21

Not done yet: a placement region that keeps the engine's cells together beside
the snapshot banks, and a look at why the top's global placement overflows.
The partition's placement is unchanged at -0.06 ns.
