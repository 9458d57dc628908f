Synthesis size against the detector size
========================================

The partition was synthesized once for each ``DETECTOR_BINS`` value that the
architecture accepts, from copies of ``alc_pkg`` that differ in that value alone
(``make detector-sweep``). Synthesis is the flow's own (ABC area script,
hierarchical, no scan). ``scripts/count_cells.py`` counts the netlist, and the
buffers that ABC leaves, which the flow removes at the floorplan, and the tie
cells are counted apart. Flops are counted before the scan flops go in.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 20 22

   * - ``DETECTOR_BINS``
     - partition logic cells
     - flops
     - area without buffers (um2)
     - block total (4 partitions and top)
   * - 4
     - 29,705
     - 3,155
     - 403,931
     - 138,933
   * - 8
     - 33,568
     - 3,817
     - 464,128
     - 154,385
   * - 16
     - 41,676
     - 5,128
     - 587,985
     - 186,817

The top's own logic is the same for every value: 20,113 logic cells, 1,990
flops and 262,735 um2 without buffers. The subband detector alone goes from
6,400 cells at 4 bins to 10,600 at 8 and 19,100 at 16. The cubic canceller
(13,200 cells) and the top's adaptation engine (18,300) are the largest units.

Every value gives more than the planned 84,000 cells, and 4 bins comes nearest,
at 1.65 times the plan. The partition's locked size is 36,000 cells, which 4 and
8 bins meet and 16 does not. The top's 20,113 cells lie within its 24,000.

The counts were taken on the RTL as it stood on 2026-12-22, after the lane
receiver, detector and deskew refinements.
