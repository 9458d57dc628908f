Antenna diodes at the macro edges
=================================

The final GDS of the layout of the RTL of record (flow of ``8d72faa``, run
record "Layout of the RTL of record") breaks the technology LEF's cumulative
antenna ratio of 200 on three nets into partitions, when the ratio is counted
in the GDS with the metal and gates inside the macros and a driver or diode
counts only from the metal that joins it: ``u_ch3/up_in_cap_step[3]`` at 1661
from Metal3, ``u_ch3/resp_word[13]`` at 244 and ``u_ch1/resp_word[13]`` at
232. Sign-off's ``antenna`` check passed that layout. Those figures were not
made here; that layout's build is gone, and the check below was not run on it.

This record describes the check that counts the ratio that way, the flow
stage that protects the nets across macro edges, and the runs of both in one
build that started empty on a checkout of ``48cea70``, to which the commits
of this record were added while it ran. Every figure here comes from that
build.

Cause
-----

``check_antennas`` judges a net by the database. Of a macro it knows only
its LEF: neither the partition's abstract nor the kit's SRAM views state the
gate area behind an input pin or the metal inside the macro, so a net that
runs into a partition or an SRAM is not seen as a gate's net at all. At the
top, the chain input ``up_in_cap_step[3]`` of ``u_ch3``, the south partition,
comes from the top's strip along the north edge and runs about 900 um along
the channel under ``u_ch3`` on Metal3 to the partition's pin; its gate is a
hold buffer inside the partition. The kit's antenna deck counts a diode or
driver on the whole net from Metal1 on, so it passes most such nets. While
Metal3 is etched, however, the driver is joined to that Metal3 only through
higher metal.

The check
---------

``make antenna-gds`` (``scripts/antenna.mk``) runs a copy of the kit's
antenna deck, written at run time into the build folder, on each level's
final GDS. Three edits make it count a diffusion of over 0.16 um2 only at
the layers that join it to the gate: each layer's area adds to a gate's
cumulative ratio unless such a diffusion is on the gate's net as formed up
to that layer, and every ratio is held to the limit without a diode (200).
The make rule checks that each edit took. ``scripts/antenna_report.py``
lists each flagged gate once, with the first layer at which it breaks the
limit, names the instance whose outline holds it, and passes only a report
without items; a missing or unreadable report, or an item it cannot read,
fails.

``make test-antenna-gds`` runs the check on a layout of two gates, each on
400 um of Metal1, the second with a p+ diode that only Metal2 joins. The
check fails it on both gates at a ratio of 615.6 from Metal1; the kit's own
deck flags only the first. It runs in CI with the partition's checks, in a
few seconds.

On the routed partition before any diode of this stage (``5_3_fillcell.odb``
streamed to GDS in a scratch folder), the check found nothing, in 6.5
minutes: the partition alone has no such net, since its inputs have no wire
outside it.

The diode stage
---------------

``flow/diodes.tcl`` runs after the last timing ECO of each level (after
``eco_scan.tcl`` in the partition, after ``eco_clock.tcl`` at the top). It
puts an ``sg13g2_antennanp`` (2.0154 um2 of diffusion by its LEF, 1.08 fF)
beside:

- each input port's pin of the level, and each gate that the port's net
  drives (the partition is a hardened block at the top, and the top one in
  the chip);
- each input pin of an SRAM;
- at the top, each gate that a partition output drives.

Legalization first moves only the diodes. Where a gate's diode then lands
more than 4 um from its gate, or a port's more than 10 um from its pin, a gap
of the diode's width is opened beside the gate (east, then west, then in the
two rows above and below) or at the pin: the cells of the row up to its
nearest free sites move by at most the diode's width, and clock tree cells,
macros and placement blockages stay. Where no such gap is found within 250
diode widths, the gate moves with its diode to the nearest stretch of the
rows within eight of its own where both fit, if that is within 40 um. The
stage warns with the name of each gate that keeps a farther diode. Every
net that gained a diode, and every net of a cell that moved, is routed
again, then ``repair_antennas`` and ``check_antennas`` run as in the ECO
stages.

A func ECO session on the stage's own extraction (``flow/eco.tcl``) follows
it. Its setup repair only resizes cells, so that no gate joins or leaves a
net that the diodes protect; its design and hold repair may still add
buffers, which ``check_antennas`` and the GDS check then judge.

First build of the stage
------------------------

With ``20d46da`` (diodes where legalization put them, no ECO session after
them):

- Partition: 1,095 diodes on 849 nets (237 at ports, 242 at the ports'
  gates, 616 at the two SRAMs' inputs); the router ended with no violations
  and ``check_antennas`` with none. The partition's GDS check passed. Its
  whole sign-off run failed one item, ``setup/func/slow``: -0.0037 ns from
  ``up_in_cap_fb[6]`` to ``u_regs/up_cap_fb[6]``, a path that the ECO
  sessions before the diodes had left above their 0.05 ns margin; every
  other check passed, DRC among them (3,531 s). That run's record row was
  not kept.
- Top: 1,274 diodes on 1,045 nets (233 at ports, 229 at their gates, 564 at
  the two snapshot banks' inputs, 248 at gates driven by partitions). The
  top's GDS check (13 minutes) failed on two gates in ``u_ch3`` at a ratio of
  1682.7 from Metal3: the input transistors of ``hold5509``, the hold buffer
  that the chain input ``up_in_cap_fb[4]`` drives, beside the net that the
  observation above names. Its diode and the port's had landed 34 and 49 um
  north of it, among the hold buffers that crowd the chain pins, and the
  router joined them through Metal4: the pin's Metal2 and a 30 um Metal3
  run reach the gate, with the top's Metal3 beyond the pin, and no
  diffusion joins them until Metal4.

The gap opening, the gate moves and the ECO session after the stage were
added for that (``36e8710``).

Second build of the stage
-------------------------

The partition's and the top's stages from ``flow/diodes.tcl`` on were run
again with ``36e8710``.

Partition (``5_9_diodes.log``, ``5_10_eco_func.log``):

- 1,095 diodes on 849 nets. 273 were put in a gap opened beside their gate
  or pin, which moved 685 cells by at most 1.44 um. Six gates moved with
  their diode, by 16.1 to 34.6 um (``hold5587``, ``hold5614``, ``hold5620``,
  ``hold5326``, ``hold5365``, ``hold5468``). Twelve hold buffers on chain
  inputs keep the diode that legalization placed (the stage's warning names
  them): no gap could be opened beside them, and no stretch for the gate and
  its diode lies within 40 um. With the diodes put two rows away, 16 of the
  242 gates' diodes end more than 4 um from their gate, the farthest 42.1 um
  (``hold5509``). Five ports' diodes found no gap at their pin.
- The nets that gained a diode or whose cells moved were routed again; the
  router ended with no violations, ``repair_antennas`` added one diode of
  its own, and ``check_antennas`` found none.
- ECO session: setup -0.083 ns before it (``u_regs/up_cap_valid``), +0.064
  ns after four upsizes; hold +0.057 ns; no cell added.
- GDS check: PASS, no item.

The top's flow was run again from its floorplan on the partition's new views
(``make PARTITION_STAGE=final final-brodnica_alc``, 18:26 to 19:05 UTC beside
the partition's whole run). Its clock ECO stage again put one
``sg13g2_buf_4`` on ``clknet_4_11__leaf_clk_regs`` (``dsk_delay_q[11]`` and
``dsk_apply_q[0]`` at 0.211 and 0.205 ns at slow, against 0.19 ns).

Top (``5_9_diodes.log``, ``5_10_eco_func.log``):

- 1,274 diodes on 1,045 nets (233 at ports, 229 at the ports' gates, 564 at
  the two snapshot banks' inputs, 248 at gates that partitions drive). 178
  were put in a gap opened beside their gate or pin, which moved 527 cells by
  at most 1.44 um; no gate moved with its diode. Nine of the 477 gates' diodes
  end more than 4 um from their gate (those put two rows away, and one for
  which no gap was found, at the D pin of ``up_cap_fb_q[22]``), the farthest
  9.0 um. The SRAM pins'
  diodes are up to 73.9 um from the pin's centre inside the macro
  (``u_adapt/u_bank1/u_macro/A_BIST_DIN[0]``), outside its halo.
- The router ended with no violations; ``repair_antennas`` added two diodes
  of its own, and ``check_antennas`` found none.
- ECO session: nothing to repair (setup +0.113 ns, hold +0.051 ns against
  margins of 0.05 ns), the database passed through.
- GDS check: PASS, no item (19:06 to 19:21 UTC, two threads).

Sign-off, own checks and hand-off
---------------------------------

The partition's whole run, ``signoff run signoff/alc_channel.toml -j 6
--record`` (18:27 to 19:20 UTC, beside the top's flow), passed, with its
record written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 725 s
    PASS  clocks       13 of 13 items passed, 1315 s
    PASS  mutants      2 of 2 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2704 s
    SIGNOFF PASS alc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup is +0.063 ns (func, slow, ``up_in_cap_step[3]`` to
``u_regs/up_cap_step[3]``) and worst hold +0.035 ns (shift, fast,
``up_in_cap_valid`` to ``u_regs/up_cap_valid``, one of the paths whose cells
the ECO session after the diodes upsized; +0.059 ns in the layout of the RTL
of record). Power on the workload is 36.38 mW at the typical corner, IR drop
VDD 0.07% and VSS 0.06%, clock slew 103.3 ps at the typical corner. Mutants
26 of 30 and 19 of 20 control, with the survivors of the layout of the RTL of
record. The bench's runs took 41 s in all.

The top's whole run, ``signoff run signoff/brodnica_alc.toml -j 6 --record``
(19:20 to 19:42 UTC), passed, with its record written to
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 136 s
    PASS  power        7 of 7 items passed, 392 s
    PASS  clocks       10 of 10 items passed, 503 s
    PASS  ir           2 of 2 items passed, 554 s
    PASS  drc          3 of 3 items passed, 1211 s
    PASS  mutants      2 of 2 items passed, 1289 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS brodnica_alc: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst setup is +0.113 ns (func, slow, ``u_adapt/proc_q[0]`` to
``u_adapt/s_fy_q_q[10]``) and worst hold +0.051 ns (fast, both modes,
``u_adapt/wr_data_q[0]`` to the snapshot bank's ``A_DIN[0]``, an SRAM input
with a diode beside it). Power on the workload is 163.32 mW at the typical
corner: the top's own 17.78 mW and four partitions at 36.38 mW. IR drop VDD
0.37% (4.44 mV) and VSS 0.09% (1.10 mV), clock slew 110.0 ps at the typical
corner. Mutants 27 of 30 and 20 of 20 control, with the survivors of the
layout of the RTL of record. The bench's runs took 45 s in all.

Own checks (``make -k -j2 PARTITION_STAGE=final CHECK=1`` with the targets
of ``make own-checks``, 19:06 to 19:40 UTC, beside the two whole runs; the
GDS checks ran on their own, above):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make antenna-gds``
     - PASS at both levels, no item; ``make test-antenna-gds`` fails its bad
       layout as it must
   * - ``make clock-insertion``
     - PASS: core clock 4.156 to 4.699 ns, skew 0.543 ns at slow, 2.608 to
       2.905 ns (0.297 ns) at typical, 1.733 to 1.933 ns (0.200 ns) at
       fast; lane clocks 1.529 ns, 0.225 ns at slow; ``scan_clk`` 5.831 ns,
       1.053 ns at slow and 2.405 ns, 0.435 ns at fast, the partitions'
       means 0.071 to 0.104 ns (slow) and 0.083 to 0.098 ns (fast) ahead of
       the top's
   * - ``make flat-timing``
     - PASS: func setup +0.065 ns (slow), hold +0.051 ns (fast, both
       modes), shift hold +0.137 ns (slow); 1,330 boundary nets within
       their limits, worst transition slack +1.304 ns and capacitance slack
       +0.110 pF (slow)
   * - ``make compare-views``
     - FAIL: 148 of 149 rows within the tolerance; views less flat -0.027
       to +0.031 ns. ``u_ch3/dsk_mark``, func setup at slow, reads 0.031 ns
       optimistic (views 4.344 ns, flat 4.313 ns) against 0.030 ns, the row
       that the layout of the RTL of record failed at 0.0304 ns
   * - ``make gray-report``
     - PASS: worst bit 2.455 ns, spread 0.548 ns (slow); 1.011 ns, 0.231 ns
       (fast)
   * - ``make check-outline``
     - PASS: partition utilization 50.5% (limit 52%; 50.1% before the
       diodes), channels 29.40 to 29.84 um
   * - ``make scan-flush-LEVEL``, ``make reset-xcheck``
     - PASS: 4 of 4 partition chains, 20 of 20 block chains; 9 of 9 outputs
       known after reset
   * - ``make test-bench-division``
     - PASS: the locked bench fails the copy with release 1.2's division
       (low-level coefficient 43.3)

``make PARTITION_STAGE=final handoff`` (19:40 to 19:49 UTC) wrote the
hand-off views, and all 20 of its checks pass: ``timing`` reads func setup
+0.113 ns (slow) and hold +0.051 ns (fast), shift hold +0.051 ns (fast), and
at least +0.372 ns of hold at every partition input; the block's reference
register is ``u_adapt/divisor_q[36]``.

The layout pictures (``make PARTITION_STAGE=final pictures
picture-assembled``, and with ``PICTURE_STAGE=6_final``) were made from this
build; the placed partition's picture came out unchanged.

Left open
---------

- No single run of ``make signoff`` at ``36e8710``: the diode stage was added
  and changed in this build while it ran.
- Twelve of the partition's gates on input nets keep the diode that the
  legalizer placed, up to 42.1 um away (the stage's FLW-0965 warning), and
  five ports' diodes found no gap at their pin. The GDS check passes with
  them on this layout only.
- The diode stage moves six hold buffers by 16.1 to 34.6 um and shifts 685
  cells of the partition and 527 of the top by at most 1.44 um; only the ECO
  session after it and sign-off judge their timing.
- The hand-off abstract states no antenna values on the block's pins.
- ``flow/diodes.tcl`` repeats the routing epilogue of the ECO stages.
