First route of the partition
============================

The partition went through the clock tree, routing and GDS for the first time.
After the tree, hold repair at both corners with a margin of 0.1 ns put three
delay cells on each hop input (``up_in_*``, ``dn_in_*``). Those inputs may change
0.35 ns before the clock, so they need some hold delay, but three cells of
0.7 ns each at the slow corner left no room for setup::

    4.500    7.399 v input external delay
    0.691    8.114 v hold5036/X (sg13g2_dlygate4sd3_1)
    0.751    8.864 v hold4348/X (sg13g2_dlygate4sd3_1)
    0.676    9.731 v u_regs/hold4349/X (sg13g2_dlygate4sd3_1)
            -0.203   slack (VIOLATED)

A margin of 0.05 ns cut the hold buffers from 1,015 to 746 and the worst setup
after the tree from -0.28 to -0.20 ns. Global routing then had no overflow
(Metal2 53%, Metal3 34%, Metal4 12%) and its repair brought setup to -0.10 ns.
Detailed routing ended with no violations, and the flow's final report gave
+0.10 ns of setup.

The first sign-off run on that layout (``signoff run signoff/alc_channel.toml``)
passed placement, grid, routing, antenna, LVS, equivalence, crossings, clocks
and constraints, and failed in three places:

- ``electrical``: the scan ports meet flops with no buffer, because the flow's
  port buffering skips inputs under case analysis; and one register output
  (``u_regs/dn_data[8]``) drives 353 fF against a 300 fF limit once the antenna
  diodes are on its net.
- ``slack``: in mode ``shift`` the elastic buffer's crossings become paths
  inside one clock, since scan_clk drives both trees, and the lane tree is much
  shorter than the core tree (-0.39 ns of hold at the slow corner, 15 endpoints
  at the fast). The lane chain's ``scan_out`` missed its output hold by 0.31 ns.
  In mode ``func`` one setup path missed by 0.04 ns and six outputs their hold
  by up to 0.05 ns.
- The bench-based checks could not build the block testbench, because the
  partition's configuration did not list the top's SRAM.

The flow now buffers every scan port in the database after stitching, repairs
hold a second time in test mode after the tree (``flow/test_hold.tcl`` with the
shift constraints and scan enable free; 114 buffers on this layout), and keeps
20% of each pin's capacitance limit free when it repairs at global route. The
partition's configuration lists the snapshot SRAM.

.. list-table::
   :header-rows: 1

   * - Partition run
     - WNS (ns)
     - hold (ns)
   * - after the tree, hold margin 0.1 ns (flow report)
     - -0.28
     - +0.09
   * - after the tree, hold margin 0.05 ns (flow report)
     - -0.20
     - +0.05
   * - routed, func, extracted (project report)
     - +0.10
     - -0.03

Not run on this layout: DRC through the sign-off tool finished later and is in
the next record.
