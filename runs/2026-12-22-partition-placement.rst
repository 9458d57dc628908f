First placement of the partition
================================

The first placement of ``alc_channel`` used a trial outline of 1,800 x 880 um,
taken from the first synthesis, and stopped after detailed placement without
setup repair. In the functional mode at the slow corner, with ideal clocks, the
report gave::

    worst slack max -5.27
    tns max -728.30
    Startpoint: ch_id[0] (input port clocked by core_clk)
    Endpoint: u_regs/table_wdata[3]$_DFFE_PN0P_
                            4.500    4.500 ^ input external delay
     2    0.126    1.706    1.382    6.767 v u_regs/_1599_/Y (sg13g2_nand3_1)

``ch_id`` is not registered at the pin, because the channel match feeds the
register writes, and it had the chain inputs' budget of 4.5 ns. The rest of the
failing paths ran through chains of ``sg13g2_buf_1`` that fanout repair had
inserted, which only timing repair resizes.

We budget ``ch_id`` as what it is, the output of a tie cell in the top a short
run away (0 to 0.5 ns), and we run setup repair after detailed placement
(``flow/detail_place.tcl``), with hold left for after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2)
   * - before
     - -5.27
     - -728.30
     - -0.35
     - 745,116
   * - after
     - -0.04
     - -0.11
     - -0.35
     - 745,156

The hold figures are from ideal clocks and are not yet meaningful.

The crossing check on this database (sign-off's ``crossings`` group, run with
``files.odb`` pointed at the placed database) then reported two unlisted
crossings from ``rd_bin_q[4]`` and ``wr_bin_q[4]``. Synthesis merges the top
bit of each Gray pointer with the same bit of the binary count, so that bit
leaves from a register of another name. The pointer bounds in the constraints are
therefore set from the launching clock to the synchronizer's first stage, and
the crossing entries name both registers. The check then passed, 8 of 8 items.
