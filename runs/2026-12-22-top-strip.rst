Top placement with the engine kept in the north strip
=====================================================

The top's placed setup had stayed between -2.2 and -4.4 ns over three runs, all
inside the adaptation engine. A count of the placed top by area showed why::

    u_adapt   strip    17,888 cells   243,614 um2
    u_adapt   channels  2,369 cells    33,307 um2
    u_deskew  channels    660 cells    11,632 um2
    u_config  channels    304 cells     5,724 um2

The top's own cells come to about 350,000 um2. The north strip beside the two
snapshot banks has about 590,000 um2 free, so at the placement density of 0.55
they cannot all fit there. Global placement pushed the rest down the 30 um side
channels, some of them 3 mm from the engine, and setup repair then strung
rebuffer cells along those wires. The routability mode made it worse. It reads
the tiles over the partitions, whose blockages fill the signal layers, as
overflowed (64% of all tiles at the start, 84% at the end) and inflates every
cell in response.

We raised the top's density to 0.72, which holds the strip at about 60%, and
turned the routability mode off at the top. The partition keeps both settings.
The strings that setup repair still builds are taken out by
``flow/rebuffer.tcl`` after detailed placement, and setup is repaired again
without buffering. The two runs found three and seven such cells.

.. list-table::
   :header-rows: 1

   * - Top run
     - WNS (ns)
     - TNS (ns)
   * - density 0.55, routability mode on (8dac2e4)
     - -4.44
     - -557.89
   * - density 0.72, routability mode off
     - +0.03
     - 0.00
   * - the same, after the engine's state assignments were rewritten as if/else
       for Icarus (no change in function)
     - 0.00
     - 0.00

The figures are the project's placed report (``flow/report_place.tcl``): the
functional mode, setup at the slow corner with ideal clocks, 5% OCV and 0.25 ns
uncertainty. The worst path now runs from the engine's operation register
``u_adapt/op_q[0]`` to the divider's remainder, 6.87 ns of logic and fanout
buffers. Hold is not judged before the clock tree (-1.65 ns here).

Not checked in this run: the flow's own setup repair still reports -1.03 ns,
on ``scan_en`` into the partitions, because the flow constraints leave scan
enable free. Sign-off times that path in mode ``shift``.
