date,level,what,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-22,alc_channel,trial outline 1800x880,place,-5.27,-728.30,-0.35,,,745116,ch_id budgeted as a chain input; no setup repair at placement
2026-12-22,alc_channel,ch_id budget and setup repair at placement,place,-0.04,-0.11,-0.35,,,745156,outline 1800x880
2026-12-22,brodnica_alc,views from the stock abstract of the placed partition,place,-11.94,-1851.38,-11.08,,,5191037,partition views carry 10.8 to 29.2 ns of unbuffered clock net
2026-12-22,brodnica_alc,views with a trial clock tree,place,-2.09,-207.59,-1.71,,,5187635,worst path inside u_adapt
2026-12-22,brodnica_alc,partition height 880,floorplan,,,,,,,PDN-0179: rows between partitions cannot be fed
2026-12-22,brodnica_alc,rows between partitions only in the side channels,floorplan,,,,,,,PSM-0069: TopMetal1 in the west channel cut by channel repair
2026-12-22,brodnica_alc,TopMetal1 and TopMetal2 pairs on the channel pitch,place,-3.21,,-1.69,,,6842653,grid connected; worst path inside u_adapt
2026-12-22,alc_channel,DETECTOR_BINS 8 and outline 1800x866,place,-0.10,-0.32,-0.36,0.099,,747834,slow corner func mode; hold before the clock tree
2026-12-22,brodnica_alc,DETECTOR_BINS 8 and outline 1859.52x4031.5,place,-4.16,-482.20,-1.69,0.099,,6745265,area includes the four partitions; worst path inside u_adapt
2026-12-22,alc_channel,DETECTOR_BINS 4 and outline 1800x790,place,-0.06,-0.17,-0.35,0.100,,673923,worst path inside u_cubic
2026-12-22,brodnica_alc,DETECTOR_BINS 4 and outline 1859.52x3727.5,place,-2.18,-23.44,-1.65,0.100,,6225905,worst path inside u_adapt; reset recovery -0.40
2026-12-22,alc_channel,clean checkout at 8dac2e4 (CI),place,-0.06,-0.17,-0.35,0.100,,673923,same as the run before; partition RTL unchanged
2026-12-22,brodnica_alc,engine split into six partial products (8dac2e4),place,-4.44,-557.89,-1.65,0.100,,6258451,worst path ends in a chain of 40 rebuffer cells after 5.2 ns of adder
2026-12-22,brodnica_alc,density 0.72 and routability mode off at the top,place,0.03,0.00,-1.65,,,6243718,engine held in the north strip; worst path u_adapt op_q to rem_q
2026-12-22,brodnica_alc,same with the engine's state assignments written as if/else,place,0.00,0.00,-1.65,,,6243891,seven strung rebuffer cells removed after setup repair
2026-12-22,alc_channel,first clock tree; hold margin 0.1 ns,cts,-0.28,-4.25,0.09,,,,three delay cells on each hop input; setup misses on up_in_* and dn_in_*
2026-12-22,alc_channel,hold margin 0.05 ns,cts,-0.20,-0.79,0.05,,,,746 hold buffers in place of 1015
2026-12-22,alc_channel,first route,final,0.10,0.00,-0.03,0.000,0,,signoff: unbuffered scan ports; shift-mode hold on the crossings; one pin 353 fF over 300 fF
2026-12-22,brodnica_alc,first global route (reserve 0.65/0.5 on Metal2/Metal3),grt,,,,580,,,GRT-0116 at the north end of the east channel
2026-12-22,brodnica_alc,reserve 0.5/0.3,grt,,,,111,,,same corner
2026-12-22,brodnica_alc,east channel corner kept free of cells,final,-0.76,-1.90,-0.20,0.000,0,6275810,trial on the partition's first views; u_config net of 208 fF; scan_mode unbuffered
2026-12-22,alc_channel,scan port buffers and test-mode hold repair (111 buffers),final,0.00,0.00,-0.09,0.000,0,724944,project report func slow/fast on extracted parasitics
2026-12-22,brodnica_alc,ECO on the routed trial top,eco,-0.65,-7.98,-0.77,,,,detailed routing stopped with DRT-1010 (non-orthogonal wires); not in the flow
2026-12-22,brodnica_alc,first final top (partition's second views),final,-0.28,-1.00,-0.07,0.000,0,6275810,signoff: scan_out loops and fighting drivers; unbuffered scan inputs
2026-12-22,brodnica_alc,top scan ports buffered at both ends (921fb53),final,-0.85,-3.44,0.03,0.000,0,6278337,signoff --only layout and timing: setup -1.43 in u_config; structure and equiv pass
2026-12-22,alc_channel,SRAM and hop-output hold margins; setup margin 0.1 ns; views without driving cells,final,0.11,0.00,-0.03,0.000,0,,signoff whole run: setup met; dac_iq[13] output hold -0.034 and shift hold -0.019 at fast; 929 hold buffers after the tree
2026-12-22,brodnica_alc,Metal3 and Metal5 capacitance as extracted; banks 4 um apart,final,0.14,0.00,-0.03,0.000,0,,signoff --only timing: setup met; fwd2_iq[11] hold -0.03; u_adapt slews 2.99 ns; dsk_aligned_q[3] 682 fF
2026-12-22,brodnica_alc,design repair margins 30% and hold margin 0.1 ns after global route,final,-0.12,-0.20,-0.045,0.000,0,,signoff whole run: DRC and LVS clean; electrical met; setup -0.12 in u_config; clock pin slew 174 ps
2026-12-22,alc_channel,outline 1800x811; clock pins on the west edge; tree of buf_8/buf_4 without dummy loads; DAC and shift hold margins,final,0.14,0.00,-0.109,0.000,0,714309,signoff whole run: electrical met; hold on hop input dn_in_addr[2] -0.033 func and -0.109 shift at fast; utilization 51.0%
2026-12-22,brodnica_alc,core clock spine balanced to the partitions' view latency; setup margin 0.2 ns; scan_en hold false in the flow,final,0.023,0.00,0.066,0.000,0,6418085,signoff whole run: slack electrical and clocks met; core insertion 3.77 ns and skew 0.33 ns at slow (make clock-insertion)
2026-12-23,alc_channel,hold budgets on hop inputs and scan outputs; ECO stage (shift then func) on parasitics extracted in their own session,final,0.050,0.00,0.037,0.000,,,signoff whole run (all but drc reported at landing; only mutants open): ECO repaired shift hold and scan_in_buffer_3 350 fF and func setup -0.093; utilization 51.1%
2026-12-23,brodnica_alc,banks' grid halo ends mid-row; data slew target 1.5 ns; scan-input hold budget; ECO stage,final,0.224,0.00,0.099,0.000,,,signoff whole run (all finished items but lvs passed at landing; IR 0.36%); flat timing passes in both modes
2026-12-23,alc_channel,release build: views on corner-scaled parasitics; ECO fast file at 0.88,final,0.051,0.00,0.041,0.000,0,,make signoff from a clean checkout of c270af1: SIGNOFF OPEN (mutants 25 of 30 only); DRC with extra rules and LVS clean; IR 0.089%; 47.8 mW
2026-12-23,brodnica_alc,release build: spine balanced to corner-scaled partition views,final,0.294,0.00,0.083,0.000,0,,make signoff from a clean checkout of c270af1: SIGNOFF OPEN (levels only); DRC and LVS clean; mutants 26 of 30; IR 0.38%; core insertion 3.80 ns skew 0.38 ns at slow
2026-12-23,alc_channel,coefficient write landing checked at the ports; own checks on each corner's parasitics,final,0.051,0.00,0.041,0.000,0,,make signoff on the release build at 6055ece: SIGNOFF PASS; mutants 26 of 30; DRC with extra rules and LVS clean; flat func setup +0.076 ns at slow on corner parasitics
2026-12-23,brodnica_alc,same layout; partition run PASS,final,0.294,0.00,0.083,0.000,0,,make signoff on the release build at 6055ece: SIGNOFF PASS (levels included); mutants 26 of 30; IR 0.38%; core insertion 3.87 ns skew 0.35 ns at slow on corner parasitics
2026-12-23,alc_channel,clean checkout of 1bd9af9 on a new machine; no flow input changed,final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12 from a clean checkout: SIGNOFF PASS; 120 min for both levels; figures as in the release build; lock compared in the project's checkout
2026-12-23,brodnica_alc,same run,final,0.294,0.00,0.083,0.000,0,,make signoff SIGNOFF_JOBS=12 from a clean checkout of 1bd9af9: SIGNOFF PASS (levels included); own checks and hand-off checks pass; views vs flat within -0.08..+0.08 ns with the derate at 1.0 but resp_word[15] (scalar arcs)
2026-12-24,alc_channel,clean checkout of c87d4cc; layout unchanged; views with derated check arcs and transition tables,final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12: SIGNOFF PASS; figures as in release 1.0; views vs flat -0.063..+0.053 ns at slow (7 rows over 30 ps) and -0.019..+0.017 ns at fast
2026-12-24,brodnica_alc,top rebuilt from its floorplan on the new partition views,final,0.382,0.00,0.100,0.000,0,,make signoff SIGNOFF_JOBS=12 from a clean checkout of c87d4cc: SIGNOFF PASS (levels included); make signoff exit 2: compare-views 7 rows; clock_arcs core_clk 31 ps slow; flat shift hold -0.003 ns fast at scan_out[18]
2026-12-24,alc_channel,clean checkout of 186d355; layout unchanged; views with the core_clk pin load for the top's tap buffer,final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12: SIGNOFF PASS; figures as in release 1.0; core_clk pin 0.133/0.132 pF rise/fall at slow against 0.206 of net
2026-12-24,brodnica_alc,top rebuilt from its floorplan on those views with the scan outputs' test-mode hold budget at 0.85 ns,final,0.318,0.00,0.109,0.000,0,,make signoff SIGNOFF_JOBS=12 from a clean checkout of 186d355 in 115 min: SIGNOFF PASS (levels included); exit 2: compare-views 1 of 47 rows (hop hold u_ch2/dn_out_data[25] +0.057 ns slow); clock_arcs within 7 ps; flat timing passes both modes
2026-12-24,alc_channel,clean checkout of 73d3349; layout and views as in the run of 186d355,final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12 in 132 min: SIGNOFF PASS; runs/signoff.csv unchanged
2026-12-24,brodnica_alc,clean checkout of 73d3349; layout as in the run of 186d355,final,0.318,0.00,0.109,0.000,0,,make signoff exit 2: SIGNOFF PASS (levels included); own checks that read the partition's grounded parasitics stopped on a missing input (make rule fault; fixed in 72b2d97); own checks and handoff with 72b2d97 on the same build pass
2026-12-24,alc_channel,release 1.1: clean checkout of 72b2d97; layout as in the runs of 186d355 and 73d3349,final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12 in 142 min: SIGNOFF PASS; runs/signoff.csv unchanged
2026-12-24,brodnica_alc,release 1.1: clean checkout of 72b2d97; layout as in the runs of 186d355 and 73d3349,final,0.318,0.00,0.109,0.000,0,,make signoff exit 0: SIGNOFF PASS (levels included); every own check (CHECK=1) and all 17 hand-off checks pass; compare-views 44 rows within
2026-12-24,alc_channel,release 1.2: clean checkout of cb65105; layout as in release 1.1 (final DEF identical),final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12 in 140 min: SIGNOFF PASS
2026-12-24,brodnica_alc,release 1.2: clean checkout of cb65105; merged views; scan_clk spine; partition output buffers,final,0.297,0.00,0.094,0.000,0,,make signoff exit 0: SIGNOFF PASS (levels included); every own check (CHECK=1) and all 20 hand-off checks pass; compare-views 145 rows within; shift hold at partition pins +0.335 ns slow
2026-12-25,brodnica_alc_eco,functional ECO on release 1.2's routed top (g rounded to nearest); development build of 6712fe4 and its working tree,final,0.084,0.00,0.094,0.000,0,,signoff run -j 8 --record: SIGNOFF PASS (frozen and goals included); own checks (CHECK=1) pass; 417 cells added 247 removed; bench low-level coefficient 13.4 (43.3 on release 1.2's RTL)
2026-12-25,alc_channel,release 1.3: clean checkout of d281e03; layout as in release 1.2 (final DEF identical),final,0.051,0.00,0.041,0.000,0,,make signoff SIGNOFF_JOBS=12 in 138 min: SIGNOFF PASS; runs/signoff.csv unchanged
2026-12-25,brodnica_alc,release 1.3: clean checkout of d281e03; release 1.2's top (final DEF identical),final,0.297,0.00,0.094,0.000,0,,make signoff exit 0: SIGNOFF PASS (levels included)
2026-12-25,brodnica_alc_eco,release 1.3: clean checkout of d281e03; functional ECO (final DEF identical to the development build's),final,0.084,0.00,0.094,0.000,0,,make signoff exit 0: SIGNOFF PASS (frozen and goals included); every own check (CHECK=1) and all 20 hand-off checks pass; bench 22.9 s
2026-12-25,alc_channel,power RTL (17ac558) with release 1.3's flow; development build,final,-0.243,-0.94,0.006,,,,signoff --only power slack clocks electrical: 40.35 mW; setup and capacitance missed (ECO buffer judged without wire)
2026-12-25,alc_channel,power RTL and smaller clock trees; first layout,final,-0.093,-0.74,0.050,,,508070,whole run SIGNOFF FAIL (slack; clocks slew 158 ps; fanout 16 on three gated roots); 36.27 mW
2026-12-25,alc_channel,flow fixes: fanout split; buffers over 0.15 ns upsized; budgets re-read; second func ECO session,final,0.040,0.00,0.038,,,,signoff --only power slack clocks electrical ir: all pass; 36.24 mW; IR 0.095%
2026-12-26,alc_channel,RTL mends; third func ECO session repaired again without buffer moves after RSZ-0074,final,-0.056,-0.07,0.026,,,,whole run stopped in its DRC; slack FAIL at ch_id[0] to u_regs/lane_errors[14]; 36.16 mW; own core_clk sinks 2.009 to 2.880 ns at slow
2026-12-26,brodnica_alc,on the partition's final views,final,0.204,0.00,0.063,,,,whole run passes slack; LVS stopped at the partition; block core clock skew 0.892 ns at slow (limit 0.7)
2026-12-26,alc_channel,second layout: clock gates balanced to the free tree; clock buffers upsized in rounds; sizing-only fallback after RSZ-0074,final,-0.047,-0.05,,,,,whole run stopped after slack: setup FAIL at u_cubic/cubic_q[12] (xnor2_1 driving 70 fF at 0.92 ns slew); own core_clk sinks 2.515 to 2.951 ns at slow
2026-12-26,alc_channel,eco_last.tcl: one buffer beside u_cubic/_19760_,final,0.060,0.00,0.046,,,,whole run stopped after clocks: slack PASS; clocks FAIL port_skew shift slow 1.298 ns (limit 1.2) at the lane capture registers
2026-12-26,alc_channel,eco_scan.tcl: six buffers ahead of the lane clock mux's scan input; shift ECO session passed through,final,0.060,0.00,0.059,,,,whole run: every finished check passes (slack clocks ir power lvs gatesim mutants among them); DRC running at this commit; 36.36 mW; IR 0.07%
2026-12-26,brodnica_alc,second layout on the partition's new views,eco,0.223,0.00,0.070,,,,ECO sessions on extracted parasitics found nothing to repair; whole run not started at this commit
2026-12-26,alc_channel,second layout: whole run of the steps of make signoff,final,0.060,0.00,0.059,,0,508395,SIGNOFF PASS (29 passed); DRC 7064 s; 36.36 mW; IR 0.07%; own checks pass but make compare-views (u_ch3/dsk_mark 0.0304 ns optimistic; limit 0.030)
2026-12-26,brodnica_alc,second layout: whole run of the steps of make signoff,final,0.223,0.00,0.070,,0,391380,SIGNOFF PASS (30 passed); DRC 2441 s; 163.03 mW; IR 0.36%; core clock skew 0.474 ns at slow; hand-off checks pass
2026-12-27,alc_channel,layout of the RTL of record: make signoff from an empty build at 73862f9,final,0.060,0.00,0.059,,0,508395,SIGNOFF PASS (29 passed); DRC 5942 s; 36.36 mW; IR 0.07%; figures as the second layout's
2026-12-27,brodnica_alc,layout of the RTL of record: make signoff from an empty build at 73862f9,final,0.180,0.00,0.055,,0,390453,SIGNOFF FAIL: clocks slew 161.8 ps at typ (limit 150) at dsk_delay_q[11] and dsk_apply_q[0]; 29 passed; 163.06 mW; IR 0.32%; core clock skew 0.580 ns at slow
2026-12-27,brodnica_alc,eco_clock.tcl: one sg13g2_buf_4 among dsk_delay_q[11] and dsk_apply_q[0] on clknet_4_11__leaf_clk_regs,final,0.180,0.00,0.054,,0,390473,SIGNOFF PASS (30 passed); clock slew 110.9 ps at typ; DRC 2213 s; 163.07 mW; IR 0.32%; core clock skew 0.578 ns at slow
2026-12-27,alc_channel,antenna diodes at the macro edges (20d46da): diodes where legalization put them,final,-0.004,0.00,0.058,,0,,SIGNOFF FAIL (28 passed): setup -0.0037 ns at up_in_cap_fb[6] to u_regs/up_cap_fb[6]; DRC 3531 s; make antenna-gds PASS; 1095 diodes on 849 nets
2026-12-27,brodnica_alc,antenna diodes at the macro edges (20d46da): diodes where legalization put them,final,,,,,0,,make antenna-gds FAIL: hold5509 in u_ch3 (up_in_cap_fb[4]) at 1682.7 from Metal3; its diode 34 um away joined through Metal4; whole run not made
2026-12-27,alc_channel,antenna diodes beside their gates and a func ECO session after them (36e8710),final,0.063,0.00,0.035,,0,514335,SIGNOFF PASS (29 passed); DRC 2704 s; 36.38 mW; IR 0.07%; make antenna-gds PASS; 12 gates keep a far diode
2026-12-27,brodnica_alc,antenna diodes beside their gates and a func ECO session after them (36e8710),final,0.113,0.00,0.051,,0,398778,SIGNOFF PASS (30 passed); DRC 1211 s; 163.32 mW; IR 0.37%; clock slew 110.0 ps; core clock skew 0.543 ns at slow; make antenna-gds PASS
