# BRODNICA-ALC

BRODNICA-ALC is the automatic level control and cubic IM linearizer block of a
satellite payload processor. It serves four transponder channels in IHP SG13G2
at 133.33 MHz. Each channel scales its forward samples by a level-controlled
gain, adds a cubic predistortion term and drives the DAC interface. The
amplifier output returns on a feedback lane with its own converter clock. Four
elastic buffers and a deskew controller bring the lanes into the core clock,
where the feedback closes the level loop and adapts the cubic coefficient. The
block is a top level (`brodnica_alc`) with four copies of a hardened channel
partition (`alc_channel`) and ten SRAMs.

<img src="doc/figures/brodnica_alc-assembled.png" width="300" alt="brodnica_alc assembled from its final GDS: the top's strip and snapshot banks along the north edge, the four alc_channel partitions below with their logic and SRAMs">

*`brodnica_alc` from its final GDS (`make picture-assembled`, layout with antenna diodes, flow of `36e8710`), 1,859.52 x 3,811.5 um: the top's logic and the two snapshot banks along the north edge, and the four `alc_channel` partitions with their own layouts, each with its delay line and coefficient table SRAMs along its south edge. The routed partition alone is in `doc/figures/alc_channel-routed.png`.*

## Status

**Release 1.3** (`3ddea67`) is the last signed-off release: SIGNOFF PASS for
the partition, for release 1.2's top and for the top after the functional ECO
that rounds the loop gain estimate to nearest, from `make signoff
SIGNOFF_JOBS=12` on a clean checkout of `d281e03`. Its figures are in its run
record (`runs/2026-12-25-release-1.3.rst`). The ECO's scripts, patches, make
rules and sign-off files stay in `eco/`, outside the build and CI; they run at
that commit (`make functional-eco`, `signoff/brodnica_alc_eco.toml`).

**The main branch** carries the RTL of record: the rounding of g, the power
changes (coefficient table reads only when its word can change, 28 clock gates
in the partition and two at the top, `runs/2026-12-25-power-rtl.rst`), three
mends at the ports (`runs/2026-12-26-mends.rst`) and the read delay range of
0 to 8 (`runs/2026-12-26-read-delay-range.rst`).

The **layout with antenna diodes at the macro edges** is signed off at both
levels: **SIGNOFF PASS** for `alc_channel` and for `brodnica_alc`
(`runs/2026-12-27-antenna-diodes.rst`; both runs recorded in
`runs/signoff.csv`). The final GDS of the layout of the RTL of record
before it (`runs/2026-12-27-layout-of-record.rst`) breaks the technology
LEF's cumulative antenna ratio on three nets into partitions when the ratio
is counted with the macros' metal and gates (those figures, in the new run
record, were not made here), which sign-off's `antenna` check, reading only
the macros' LEF, passed. The flow now puts a diode beside each gate on a net
that crosses a partition's or an SRAM's edge (`flow/diodes.tcl`; twelve of
the partition's gates keep a farther one, below), and `make antenna-gds`
counts the ratio in each level's GDS with the macros' metal and gates: both
levels pass it. The
layout was built in one build that started empty on a checkout of `48cea70`,
to which the diode stage was added while it ran (first version `20d46da`,
whose top failed the GDS check on one net, then `36e8710`); the stages from
the diodes on were run again at both levels with `36e8710`, and both whole
runs, the own checks and the hand-off were run on the result. The own checks
pass but for the known row of `make compare-views` (below). No release is cut
from this layout; a clean run of `make signoff` at a commit with the diode
stage has not been made.

The two earlier layouts of the RTL after release 1.3 (the first with the flow
of `43639b9`, the second, signed off, with the flow of `d24b1a2`, both
before the read delay range change) are described with their figures in
`runs/2026-12-26-mends.rst`.

Figures of the layout with antenna diodes, each from the run named in its
row, all in the build of that layout (flow of `36e8710`). The whole runs are
`signoff run signoff/LEVEL.toml -j 6 --record`; the `make` targets are the
own checks, run on the same with `PARTITION_STAGE=final CHECK=1`.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| Throughput, samples per channel per cycle | at least 1.0 | 1.0 | both runs, bench `workload` |
| Forward latency, port to port | at most 12 cycles | 11 cycles | both runs, bench `workload` |
| Mean coefficient behind a linear amplifier at -9 dBFS, on the bench's traffic (loop gain 0.25 at 50 degrees, mu 0, complex Gaussian, updates 41 to 163 from c = 0) | at most 32, the result on that traffic, not a bound of the design | 13.4; 43.3 on a copy with release 1.2's division | both runs, bench `adaptation`; `make test-bench-division` |
| Routed setup / hold, `alc_channel`, all corners and modes | no negative slack | +0.063 ns (func, slow, `up_in_cap_step[3]` to `u_regs/up_cap_step[3]`) / +0.035 ns (shift, fast, `up_in_cap_valid` to `u_regs/up_cap_valid`) | partition's run, `slack` |
| Routed setup / hold, `brodnica_alc`, all corners and modes | no negative slack | +0.113 ns (func, slow, `u_adapt/proc_q[0]` to `u_adapt/s_fy_q_q[10]`) / +0.051 ns (fast, both modes, `u_adapt/wr_data_q[0]` to the snapshot bank's `A_DIN[0]`) | top's run, `slack` |
| Flat timing, both modes, both corners | no negative slack | func setup +0.065 ns (slow), hold +0.051 ns (fast, both modes) | `make flat-timing` |
| Nets across partition boundaries, flat | the kit's and the constraints' limits | 1,330 nets within, worst transition slack +1.304 ns and capacitance slack +0.110 pF (slow) | `make flat-timing` |
| Core clock insertion and skew | 5.1 ns, 0.7 ns | 4.699 ns, 0.543 ns at slow; 2.905 ns, 0.297 ns at typ; 1.933 ns, 0.200 ns at fast | `make clock-insertion` |
| Lane clock insertion and skew | 2.0 ns, 0.5 ns | 1.529 ns, 0.225 ns at slow; 0.602 ns, 0.086 ns at fast | `make clock-insertion` |
| `scan_clk` insertion and skew (shift) | none | 5.831 ns, 1.053 ns at slow; 2.405 ns, 0.435 ns at fast | `make clock-insertion` |
| `scan_clk` offset, partition registers' mean less the top's | none | -0.104 to -0.071 ns at slow, -0.098 to -0.083 ns at fast | `make clock-insertion` |
| Registers on port paths against their mean, clock slew at typ | 1.2 ns in shift (3% of 40 ns); 150 ps | within both at both levels | both runs, `clocks` |
| Views against flat, each port group, both modes, three corners | optimistic 30 ps, pessimistic 200 ps | -0.027 to **+0.031 ns**: 148 of 149 rows within; `u_ch3/dsk_mark`, func setup at slow (views 4.344 ns, flat 4.313 ns), over by about 1 ps | `make compare-views` |
| Gray-bus delay and spread (earliest early to latest late arrival), both corners | 6.0 ns, 1.0 ns | worst bit 2.455 ns, spread 0.548 ns (slow); 1.011 ns, 0.231 ns (fast) | `make gray-report`, `doc/gray_buses.rst` |
| Static IR drop, `alc_channel` | 1.5% | VDD 0.07%, VSS 0.06% | partition's run, `ir` |
| Static IR drop, `brodnica_alc` | 1.5% | VDD 0.37%, VSS 0.09%, with each partition's current from its own run | top's run, `ir` |
| Power, `alc_channel`, workload, typical corner | goal 43.0 mW | 36.38 mW | partition's run, `power` |
| Power, block, workload, typical corner | goal 192.6 mW | 163.32 mW: the top's own 17.78 mW and four partitions at 36.38 mW | top's run, `power` |
| DRC, LVS, antenna, routing rules | clean | pass at both levels (DRC 2,704 s in the partition's run, 1,211 s in the top's, which takes the partition as a block signed off by its own run) | both runs |
| Antenna ratio in the GDS, macros' metal and gates counted, a diffusion only from the layers that join it | the technology LEF's cumulative ratio, 200 | no gate over it at either level (the top's GDS in 15 minutes) | `make antenna-gds` |
| Gate-level simulation, coverage | every run passes; 90% | pass at both levels | both runs |
| Mutants | 26 of 30, 14 of 20 control | pass at both levels; the partition's survivors are three registers without a reset, `backlog_change[4]` and the control mutant at `alc_channel_regs.sv` line 398; the top's (27 of 30, 20 of 20 control) are `moment_lo_v_q` stuck at 0 in the engine's busy term, `adapt_channel_q` without a reset and `u_ch3`'s `backlog_change[2]` | both runs, `mutants` |
| Partition utilization (cells and SRAMs over the core) | 52% | 50.5%, with the antenna diodes | `make check-outline` |
| Top channels | at most 30 um | 29.40 to 29.84 um | `make check-outline` |
| Scan chains flushed | every chain | 20 of 20 block chains, 4 of 4 partition chains | `make scan-flush-LEVEL` |
| Control outputs known after reset (Icarus) | none unknown | 9 of 9 known | `make reset-xcheck` |
| Hand-off timing on its own files | no negative slack | func setup +0.113 ns (slow), hold +0.051 ns (fast); shift hold +0.051 ns (fast) | `make handoff`, `timing` |
| Bench's twelve runs together | plan 40 s | 41 s in the partition's whole run, 45 s in the top's, with other runs beside each | both runs, the `bench` note |

The reference model (`model/`) describes one division for g, to nearest.

**RTL freeze** is declared. After release 1.3 the RTL took the ECO's rounding,
the power changes, each with its reason from the power breakdown and a design
review (DR16 to DR19), the three mends and the read delay range of 0 to 8.

### Closed

- Specification (`doc/`), review table DR1 to DR15, reference model (`model/`, 93 tests).
- Full-size RTL of both levels and the self-checking testbench with twelve runs,
  passing the bench, coverage and mutants checks in CI.
- Constraints for `func` and `shift` on both levels, every exception with its
  reason right above it, and the hold false path on the reset ports with its
  proof named beside it.
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing, ECO
  and GDS of both levels.
- The core clock as a spine of equal branches down the west channel
  (`flow/brodnica_alc/spine.tcl`), balanced to the partitions' latency from
  their views: insertion and skew within the specification at both corners.
- Hold at both levels and in flat timing: the partition's hop inputs and scan
  outputs and the top's scan inputs have hold budgets in the flow.
- The top's IR drop: the snapshot banks' grid halo no longer takes the vias of
  the last cell row's rail.
- The ECO stage (`flow/eco.tcl`, `flow/eco_extract.tcl`) in the chain between
  detailed routing and the final database, one session a mode, on parasitics
  extracted in a session of their own (the cause of DRT-1010), with the fast
  file at 0.88 of nominal.
- Parasitics at each corner (`flow/extract_corners.tcl`) for the partition's
  views, the hand-off and the own timing checks, matching sign-off's own
  extraction on every net.
- The landing point of a coefficient write in the interface notes, held by the
  bench on every channel.
- Outline and utilization within the locked goals.
- Project scripts, each seen to fail on its bad case in `tests/cases/`: the
  floorplan and scan checker, the scan flush, the four-state reset check, flat
  timing, clock insertion and skew, the Gray-bus report and the outline check.
- Hand-off views (`make handoff`, into `build/handoff/`) with their checks, each
  seen to fail on its bad case (`make test-handoff`), and the integration notes
  (`doc/integration.rst`) on the figures of the layout with antenna diodes.
- `make signoff`, with both whole runs recorded in `runs/signoff.csv`.
- Partition views with the derate in their setup and hold arcs and tables over
  the pins' transitions (`flow/abstract.tcl`, `flow/view_tables.py`), and
  `make compare-views` as a check with the specification's tolerance. The top
  is built and signed off on them.
- Shift-mode Liberty of both levels at three corners, block clock-tree arcs
  that count the partitions' trees, `scan_clk` insertion in `make
  clock-insertion`, and hand-off SDC that reads without the sign-off tool's
  library, each with a hand-off check and its bad case.
- The partition views' `core_clk` pin carries the rise and fall capacitance
  at which the top's tap buffer brings the clock to the partition's registers
  as it does through the pin's 945 um of wire, computed in each views session.
  With it the block Liberty's clock arcs match flat insertion within 7 ps at
  every corner, and `make compare-views`, whose two sides now count the
  budgets from the same reference registers, failed one row of 47 instead of
  seven, and none once flat timing counted the coupling capacitance below.
- Flat shift hold at `scan_out[18]`: the top's test-mode repair gives the scan
  outputs 0.15 ns more hold budget, and flat shift hold is +0.055 ns at fast.
- Flat timing reads the partition's parasitics with each coupling
  capacitance grounded at its own net (`scripts/spef_ground_coupling.py`),
  since the timer left out a partition part's coupling on nets across the
  boundary: the hop net from `u_ch2/dn_out_data[25]` now reads 0.0184 pF, the
  sum of its extracted parts, against 0.0120 pF before.
- The own checks build the grounded parasitics from an empty build: the
  extraction's outputs are explicit make targets (`scripts/timing.mk`).
- Release 1.1: one `make signoff` from a clean checkout of `72b2d97`, SIGNOFF
  PASS at both levels, every own check and every hand-off check passing.
- One partition Liberty a corner for both modes (`flow/merge_views.py`): the
  top's whole run times shift at the partition pins, where release 1.1 timed
  none. The top's functional constraints hold `scan_clk` low, as the shift
  constraints hold the functional clocks low.
- The scan clock's offset at its cause: `scan_clk` runs on a spine of its own
  (`flow/brodnica_alc/scan_clock.tcl`), and the clock mux's scan input is
  delayed until the top's registers meet the partitions' at their means.
  `fwd3_iq[0]` into `u_ch3`, 0.280 ns short of shift hold in release 1.1,
  now has +0.375 ns at the slow corner in the top's whole run.
- Partition outputs on nets over 200 um get a buffer at the pin, so that the
  partition's output buffers see loads near the 20 fF they are signed off
  with.
- `make compare-views` in both modes at three corners, the flat check of
  transition and capacitance on every net across a partition boundary, and
  the hand-off's `timing` check on its own files, each seen to fail on its
  bad case.
- Release 1.2: one `make signoff` from a clean checkout of `cb65105`, SIGNOFF
  PASS at both levels, every own check and every hand-off check passing.
- The loop gain estimate rounded to nearest in the model and as a functional
  ECO of the routed top, with its own sign-off configuration, a bench part
  that fails on release 1.2's RTL, and the own checks and the hand-off on the
  ECO'd top.
- The cause of the core clock skew's rise in release 1.2 (0.345 to 0.422 ns
  at slow): a third delay buffer ahead of the engine's clock gate, put in by
  a balance on earliest and latest arrivals (integration notes, Clock
  latency). The layout pictures show release 1.2's top.
- The cause of the ECO's optimistic placement estimate: wire capacitance on
  the cones' long nets, 1.28 times the estimate once extracted at the slow
  corner, which reads the cones 1.19 ns optimistic
  (`runs/2026-12-25-functional-eco.rst`). An earlier figure of 3.53 ns came
  from a session without wire RC.
- Release 1.3's `eco/repair.tcl` stop on a hold or an electrical miss, seen on two bad
  constraints (`runs/2026-12-25-release-1.3.rst`).
- Release 1.3: one `make signoff` from a clean checkout of `d281e03`, SIGNOFF
  PASS in all three whole runs, every own check and every hand-off check
  passing.
- The rounding of g in the RTL of record, with `tb/` equal to the locked bench,
  one division in the model and the documents, and the ECO's configuration
  and scripts out of the build.
- The power breakdown of release 1.3 by group, unit and SRAM access
  (`scripts/power_breakdown.py`), and the partition's RTL and clock tree
  changes, each measured alone on a routed partition.
- Four flow causes of the first changed layout's misses: port budgets picked
  before the parasitics, ECO buffers judged without wire, gated trees over the
  fanout limit and a gated tree's last stage over the clock slew limit.
- Three faults seen at the block's ports, mended at their causes, each with a
  bench test that fails on the RTL before the mend
  (`runs/2026-12-26-mends.rst`): a `GAIN_STEP` write (or a `CTRL` write out of
  automatic mode) against a loop step decided before it, the elastic buffer's
  reader at read delay 0 under phase drift (now one visible word ahead at every
  delay), and aligned reported while a lane is not live. The clock_loss run
  checks one `LANE_ERRORS` count for one run of empty reads.
- The read delay range lowered from 0 to 10 to 0 to 8, the largest delay at
  which the elastic buffer holds a lane edge in a synchronizer's setup window
  and one word of phase drift; a lane that would need more is reported out of
  range. The deskew run has a test that fails on the RTL before
  (`runs/2026-12-26-read-delay-range.rst`).
- The Gray-bus spread from the earliest early to the latest late arrival of a
  pointer's bits, with a bad case where only the early side is over the limit.
- The partition's gated clock groups balanced against its free registers at
  the clock tree stage, by the procedures that the top's spine uses
  (`flow/clock_gates.tcl`), and clock tree buffers upsized in rounds until
  their slew estimate is met (`flow/clock_leaves.tcl`).
- Two ECO stages after the routed sessions: a buffer beside the driver of a
  slow single-load wire on a path that still misses setup
  (`flow/eco_last.tcl`), and the partition's lane clock mux's scan input
  delayed until the registers on port paths meet their mean in shift mode
  (`flow/eco_scan.tcl`), with a shift ECO session after it.
- Release 1.3's ECO scripts, patches and sign-off files back in the tree
  (`eco/`), outside the build and CI.
- The second layout (before the read delay range change) signed off at both
  levels in a development build (`runs/2026-12-26-mends.rst`).
- The layout of the RTL of record signed off at both levels (SIGNOFF PASS for
  `alc_channel` and `brodnica_alc`) from a build that started empty, with the
  own checks (all but one row of `make compare-views`) and every hand-off
  check passing, and the top's clock ECO stage (`flow/eco_clock.tcl`) that
  brought its clock slew within 150 ps. Its GDS broke the antenna rule on
  three nets into partitions (next item).
- Antenna diodes at the macro edges (`flow/diodes.tcl`, after the last timing
  ECO, with a func ECO session after it whose setup repair only resizes): a
  diode beside each input port's pin and each gate that the port drives,
  beside each SRAM input, and at the top beside each gate that a partition
  drives, with a gap opened beside the gate where the rows are full. The
  GDS antenna check (`make antenna-gds`), which counts the macros' metal and
  gates and a diffusion only from the layers that join it, passes at both
  levels and fails on its bad layout in CI (`make test-antenna-gds`); both
  levels signed off again with the diodes
  (`runs/2026-12-27-antenna-diodes.rst`).

### Open

- A clean run of `make signoff` at a commit that carries the clock ECO stage
  and the diode stage: the layout was made in a build where the diode stage
  was added and changed while it ran, and its stages from the diodes on were
  run again there (`runs/2026-12-27-antenna-diodes.rst`), so no single run of
  the committed flow has yet made both levels from nothing.
- Twelve hold buffers on the partition's chain inputs keep a diode that the
  legalizer put up to 42.1 um away, where the rows around them are full for
  more than 250 diode widths and no stretch for the gate and its diode lies
  within 40 um (the diode stage's FLW-0965 warning names them); the router
  may join such a diode only through Metal4. The top's GDS check passes with
  them on this layout; a new top route to those pins could break it again.
  Five ports' diodes found no gap at their pin.
- The diode stage can move up to 40 um a gate that it cannot give a gap
  beside it (six hold buffers in the partition, 16.1 to 34.6 um), and shifts
  row neighbours by up to 1.44 um; their timing is judged by the func ECO
  session after it and by sign-off only. The partition's shift hold fell
  from +0.059 to +0.035 ns (`up_in_cap_valid`) after that session's upsizes.
- The hand-off abstract states no antenna values on the block's pins, and the
  GDS check does not count a chip's wire to them.
- `flow/diodes.tcl` repeats the ECO stages' routing epilogue (`duplicates`
  lists it against `eco_last.tcl`, `eco_scan.tcl` and `eco_clock.tcl`).
- `.ci/run` on a fresh clone of `ee14c0b` passed in 13 minutes with an empty
  HOME. Run once with the whole environment cleared as well (`env -i`, PATH
  and HOME only), the sign-off tool's bench reported that the bench did not
  build and its mutants check failed on a missing file of its own; the cause
  was not looked into.
- `make compare-views` fails one row of 149: `u_ch3/dsk_mark` reads 0.031 ns
  optimistic on the views at the slow corner in func setup, against 30 ps
  (views 4.344 ns, flat 4.313 ns). The rows hold each group's worst pin; in
  the layout of the RTL of record, taken pin by pin, the four copies'
  `dsk_mark` read 0.030 to 0.033 ns there. The partition drives that pin
  from a buffer 990 um of wire inside it, and the views' clock-to-output table
  does not carry the transition that the wire adds at the far end. A buffer at
  the partition's output pins, inside the partition, is not yet in the flow.
- The clock tree stage's slew estimate on placement parasitics missed a
  branch of the top's tree that drives two channel registers over about 1 mm
  of wire; `flow/eco_clock.tcl` buffers such sinks on the routed database
  instead of at the tree stage.
- The ECO sessions' setup repair stops in its rebuffering on a net whose
  global route it cannot follow (RSZ-0074), and then repairs with sizing
  alone. Four ways round it were tried on a copy and none served
  (`runs/2026-12-26-mends.rst`, Second layout: the partition); its cause in
  the tool is not known. `flow/eco_last.tcl` mends only the kind of miss that
  this layout left (a slow single-load wire), and `flow/eco_last.tcl`,
  `flow/eco_scan.tcl` and `flow/eco_clock.tcl` route their nets again in code
  that repeats part of `flow/eco.tcl`, which was kept unchanged so that the
  routed sessions stood.
- The partition's lane tree is delayed for shift mode on the routed database
  (`flow/eco_scan.tcl`); the clock tree stage does not yet balance the two
  trees in shift mode, as the top's `scan_clock.tcl` does.
- The bench test of a `GAIN_STEP` write against the loop's compare finds the
  compare cycle from two pipeline constants of this RTL, which the
  specification does not fix. A change to either pipeline must be followed
  in the bench.
- `signoff/pending` names the partition's two control survivors at the lines
  of the RTL before the mends (now `alc_channel_regs.sv` line 398), and the
  `underflow_q` survivor that it lists is now caught by the clock_loss run.
- A mutant that removed the coefficient register's refresh once a frame
  would survive, since the locked bench injects no upset.
- The new clock gates repeat one pattern in each unit (a `started` register
  that holds the gate open until the first edge after reset, beside the
  wrapper): `duplicates --change --base 3ddea67` lists 48 pairs, most of them
  this pattern. Folding it into the wrapper is not done.
- The bench's low-level part checks channel 1 through its coefficient reads
  and not its DAC samples, and a read check with many pending updates accepts
  almost any value.
- The partition views' `core_clk` pin carries the capacitance that the top's
  tap buffer sees through the pin's wire, so the top's own run reads a faster
  transition at the pin than the wire gives at the partition's clock mux
  (0.066 ns rising at the pin in `make compare-views` against 0.153 ns at the
  mux in `make flat-timing`, at the slow corner). Flat timing reads the wire and passes the boundary nets' limits.
- The flat boundary check takes its limits from the timer, which checks no
  capacitance at a driver that the mode holds constant (tie cells, scan
  enables, `scan_clk` in func), and gives the four lane clock ports no limit
  of their own, since the constraints set none. They are counted on its
  summary line, and their nets' cell pins are checked.
- The ECO stage of the release flow (`flow/eco.tcl`) times a net that it has
  changed without wire, since the net has no extracted parasitics yet. A
  second func session now judges the first one's changes on their own
  extraction, but what that session changes is judged only by sign-off. The
  top's setup repair there only resizes cells.
- The bench's twelve runs take longer than the plan's 40 s: 78.1 s one after
  the other on this machine at a load of 2 to 9 (Verilator builds with the
  sign-off's bench command), 79.0 s for the RTL and bench before the mends
  (`f43078f`), and 53.8 s for release 1.3's RTL and bench on the same
  machine (`runs/2026-12-26-mends.rst`, Bench time). The adaptation run's
  low-level part (217,139 cycles against 78,131) takes 12.8 s of the rise; the
  rest came with the RTL after release 1.3, whose clock gates cost 47% more
  instructions in the workload run (`runs/2026-12-25-power-rtl.rst`). The
  whole runs of the layout of the RTL of record read 63 s (partition) and
  73 s (top), each with other runs beside it, and those of the layout with
  antenna diodes 41 s and 45 s.
- Four mutants survive at each scope's draw. At the partition's, three are
  registers without a reset that load from reset registers while their
  domain's reset synchronizer still holds them, and `backlog_change[4]` stuck
  at 0 shows only with two delay changes on one lane within 10 cycles, which
  the interface does not allow.

## Building and testing

The tools come with the machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit (`PDK_ROOT`). Sign-off is the installed `signoff` command, which
the project needs and does not contain; only its SIGNOFF PASS is a sign-off.
`.ci/run` installs what else it uses (pytest).

The test command is

    make ci

It runs `signoff run signoff/brodnica_alc.toml --only lock,design,bench,mutants`,
a second run `--only coverage`, and the model tests beside synthesis and
placement of both levels. Once the
partition is placed, its floorplan and scan checks (and their failure on a bad
floorplan), the four-state reset check, the scan flush and its failing cases,
the GDS antenna check's failure on its bad layout (`make test-antenna-gds`)
and `signoff run --early` on the placed partition run beside the top's
placement, which is then checked the same way. The placements use the layouts'
thread count (8), so that CI checks the placement that a full build makes.

`make signoff` rebuilds both levels to GDS and runs `signoff run --record` on
the partition and the top, the second beside the project's own checks
(`make own-checks`, which include `make test-bench-division` and the GDS
antenna check `make antenna-gds`). It then writes
the hand-off views to `build/handoff/` (`make handoff`).

Other targets: `make synth`,
`make place`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`,
`make eco-LEVEL`, `make final-LEVEL`, `make signoff-LEVEL` (one whole run on
what is built), `make early`, `make check-floorplan`, `make own-checks`,
`make detector-sweep`, `make pictures`, `make picture-assembled`, `make gray-report`, `make compare-views`, `make handoff`,
`make antenna-gds` (or `antenna-gds-LEVEL`), `make test-antenna-gds`
and `make test-bench-division`. The top reads the partition's placed
views unless `PARTITION_STAGE=final` is given. Results go to
`build/`, which each stage redoes when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells and SRAMs only inside the wrappers |
| `tb/` | block testbench `brodnica_alc_tb` and its arithmetic package |
| `model/` | bit-accurate reference model and its tests |
| `doc/` | specification, interface, datapath arithmetic, budgets, integration notes, review table |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-block settings on OpenROAD-flow-scripts |
| `designs/`, `signoff/` | sign-off descriptions, locked limits and the pending list |
| `runs/` | run table and records |
| `scripts/` | generators, cell counter, floorplan checker, layout pictures |
| `tests/cases/` | inputs the project's own checks are tested on |
| `eco/` | release 1.3's functional ECO: patches, scripts, make rules and sign-off files, which run at `3ddea67` and are read by no build or CI step here (`eco/README.md`) |
