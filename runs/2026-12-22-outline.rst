Partition outline from the first synthesis
==========================================

The plan's outline of 1,800 x 650 um assumed 18,000 cells. The first synthesis
of the partition gave about twice that, so the outline was derived again at 52%
utilization, counted as cells and macros over the core area, with the width kept
at 1,800 um to fit the block's north strip. With ``DETECTOR_BINS`` at 4:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - cells without ABC's buffers
     - 403,931
   * - scan, 3,155 flops at 14.5 um2 each
     - 45,748
   * - clock tree and repair, 15%
     - 67,452
   * - two SRAMs, 702.83 x 136.97 um each
     - 192,533
   * - total
     - 709,664
   * - core at 52%
     - 1,364,738

Over a core width of 1,779.84 um that is 767 um of core, and with the pin margins
the outline becomes 1,800 x 790 um. The rows then give a core of 1,359,015 um2.
At 8 bins the same derivation gave 866 um, and a first trial ran at 880 um. The
block outline follows as 1,859.52 x 3,727.5 um (6.93 mm2): four partitions, five
channels of just under 30 um and the north strip of 420 um.

After placement the partition holds 481,389 um2 of cells and 192,533 um2 of
SRAM, 49.6% of the core, before the clock tree and hold repair.

Placed results
--------------

Functional mode, slow corner for setup and fast for hold, with scan flops, clock
gates, 5% derates and 0.25 ns setup uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Global placement overflow
     - Area (um2)
   * - ``alc_channel``
     - -0.06
     - -0.17
     - -0.35
     - 0.100
     - 673,923
   * - ``brodnica_alc``
     - -2.18
     - -23.44
     - -1.65
     - 0.100
     - 6,225,905

The partition's worst path runs inside the cubic canceller
(``u_cubic/cubic_i[5]`` to ``u_cubic/real_low_i[19]``, -0.062 ns), within the
-0.375 ns allowed at placement. The top's worst paths run inside the adaptation
engine's correlation multiply (``u_adapt/corr_a_q[19]`` to
``u_adapt/corr_pp2_q[15]``, -2.18 ns), which needs another pipeline stage or a
faster structure. The top's reset recovery misses by 0.40 ns
(``u_core_reset/stage2_q`` to ``up_cap_ref_q[20]``), through a reset net that
crosses the block with little buffering. The top's area includes the four
partitions. Hold is not judged before the clock tree, and nothing has been
routed, so there is no DRC count.
