Partition views for the top's placement
=======================================

The top was first placed with the partition's views from ORFS's
``generate_abstract`` on the placed partition. Its worst paths all ended in a
partition, for example::

    Startpoint: scan_in[14] (input port clocked by core_clk)
    Endpoint: u_ch3 (rising edge-triggered flip-flop clocked by core_clk)
                          -10.805   -3.555   macro clock tree delay
                                  -11.938   slack (VIOLATED)

The views put 10.8 to 29.2 ns of clock latency on ``core_clk`` (min and max
clock tree path), because the placed partition has no clock tree yet and the
timing model traces its unbuffered clock net to 3,600 flops. Timing repair at
the top then worked against latencies that the partition will never have.

``flow/abstract.tcl`` now writes the views from the placed partition after a
trial clock tree built in the same session with the flow's own settings. The
tree is not written back. The views are written one session a corner.

.. list-table::
   :header-rows: 1

   * - Views
     - ``core_clk`` tree, slow (ns)
     - ``lane_clk`` tree, slow (ns)
     - Top WNS (ns)
     - Top TNS (ns)
   * - stock, placed
     - 10.80 to 29.22
     - 2.89
     - -11.94
     - -1,851.38
   * - trial tree
     - 2.65 to 2.91
     - 0.92 to 1.06
     - -2.09
     - -207.59

With sane views the top's worst paths lie inside its adaptation engine. The
views still rest on a trial tree and estimated wires, so paths across the
partition's pins are estimates until the partition's own tree is built.
