Third layouts of both levels, and their whole sign-off runs
===========================================================

Whole run of the top on its second layout
-----------------------------------------

``signoff run signoff/brodnica_alc.toml -j 8 --record`` on the second layout
(built from ``921fb53``) finished in 33 minutes. It passed 24 checks, LVS and
mutants among them, and found three DRC rules broken between the two snapshot
banks, which stood 0.32 um apart::

    fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (1068.74, 3639.25)
    fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
    fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The banks now stand 4 um apart (``flow/brodnica_alc/floorplan.tcl``).

Metal5 capacitance
------------------

The top's setup miss of 1.43 ns ran through a ``sg13g2_nand3_1`` in
``u_config`` driving 853 um of Metal5. The flow's estimate after global
routing gave that net 0.079 pF; extraction gave 0.197 pF. The platform's
estimate uses 0.086 fF/um for Metal5. ``scripts/wire_lengths.tcl`` wrote each
routed net's length per layer from the top's final database, and
``scripts/fit_wire_cap.py`` fitted the extracted wire capacitance (the SPEF
totals) against those lengths. Over the 3,495 nets of 100 um or more::

    Metal2: 0.1251 fF per um      (platform 0.169)
    Metal3: 0.2089 fF per um      (platform 0.183)
    Metal4: 0.1544 fF per um      (platform 0.166)
    Metal5: 0.1787 fF per um      (platform 0.086)
    Metal3 single-layer nets 115 median fF/um 0.1991
    Metal5 single-layer nets 244 median fF/um 0.1966

The top's global-route hook now sets Metal3 to 0.200 and Metal5 to
0.190 fF/um. On the partition (Metal2 to Metal4) the platform's figures lie
above the extracted ones (0.106, 0.157 and 0.130 fF/um), and it keeps them.

Partition margins and views
---------------------------

The partition reran from its clock tree with 0.1 ns more hold uncertainty at
its SRAMs' clock pins, 0.1 ns more hold budget on its hop outputs, 0.35 ns on
its scan outputs in the test-mode repair, and a setup margin of 0.1 ns
(``flow/alc_channel/margins.sdc``). Hold repair after the tree inserted 929
buffers, where it had inserted 746. Its views are now written from the stage's
constraints without ``set_driving_cell``, one corner a session.

Whole run of the partition (``signoff run signoff/alc_channel.toml -j 10
--record``): 24 passed, DRC (48 minutes), LVS, coverage and power among them.
Coverage passes at the partition's scope now that its bench runs all twelve of
the block bench's runs. It failed::

    fail output_hold/func/fast_1p32V_m40C: -0.034281 ns, dac_iq[13]$_DFF_PN0_/Q to dac_iq[13]; 2 of 200 endpoints
    fail hold/shift/fast_1p32V_m40C: -0.018601 ns, u_lane_rx/u_buffer/entry_q[1][10] to u_lane_rx/rd_iq[10]; 4 endpoints
    fail capacitance/shift/slow_1p08V_125C: scan_in_buffer_3/X 312.1 fF (at most 300)
    fail all: 83.333 % (at least 85), 25 of 30 caught

Top, third layout
-----------------

The top reran from its floorplan on the new views. ``signoff run --only
slack,electrical,clocks,parasitics`` on it met setup (+0.14 ns) and missed
hold by 0.03 ns (``fwd2_iq[11]`` into ``u_ch2``); eight pins in ``u_adapt``
slewed 2.99 ns against 2.51 ns and ``dsk_aligned_q[3]`` drove 682 fF against
600 fF. Global routing then repaired with 30% margins on capacitance and slew
and a hold margin of 0.1 ns. The whole run
(``signoff run signoff/brodnica_alc.toml -j 10 --record``) passed 26 checks,
DRC, LVS and electrical among them, and left::

    fail setup/func/slow_1p08V_125C: -0.11875 ns, u_config/resp_valid to u_config/resp_word[1]; 2 of 6262 endpoints
    fail hold/func/slow_1p08V_125C: -0.044687 ns, fwd2_iq[11] to u_ch2/fwd_iq[11]; 1 endpoint
    fail slew/func/typ_1p20V_25C: 173.95 ps (at most 150), dsk_delay_q[10]$_DFF_PN0_/CLK
    fail alc_channel: build/signoff/alc_channel/report.json says FAIL

The hold margin of 0.1 ns did not reach the ``fwd2_iq[11]`` miss, and the
setup margin after routing was spent again (+0.14 to -0.12 ns). Not done: a
second look at either path.

Own checks on the third layouts (``make own-checks PARTITION_STAGE=final``)
---------------------------------------------------------------------------

- scan flush: 4 partition chains and 20 block chains pass;
- reset check: 9 of 9 outputs known;
- flat timing: func setup +0.338 ns (slow), func hold +0.029 ns (fast);
  shift hold -0.050 ns at ``dac0_mark`` (fast) and -0.013 ns at
  ``u_config/resp_word[22]`` SCD (slow);
- core clock: 5.62 ns insertion and 1.55 ns skew at the slow corner (latest
  sink an SRAM clock pin in ``u_ch2``, earliest in ``u_adapt``), 2.58 and
  0.65 ns at the fast corner: insertion and skew fail at the slow corner,
  worse than the second layout's 4.99 and 0.90 ns;
- lane clocks: 1.115 ns and 0.016 ns (slow), pass;
- Gray buses: worst bit 1.153 ns, spread 0.124 ns, pass;
- partition utilization 53.6% against 52%, fail; channels 29.40 to 29.84 um, pass.
