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

*`brodnica_alc` from its final GDS (`make picture-assembled`), 1,859.52 x 3,811.5 um: the top's logic and the two snapshot banks along the north edge, and the four `alc_channel` partitions with their own layouts, each with its delay line and coefficient table SRAMs along its south edge. The routed partition alone is in `doc/figures/alc_channel-routed.png`.*

## Status

Both levels are **signed off**: `signoff run` says SIGNOFF PASS for
`alc_channel` and for `brodnica_alc`, its `levels` item included, and
`signoff/pending` is empty. The top is built and signed off on partition
views whose setup and hold arcs hold the derate and follow the pins'
transitions, and whose `core_clk` pin carries the load that the top's tap
buffer sees through the pin's wire. **Release 1.1** is the build below. Its figures come from `make signoff
SIGNOFF_JOBS=12` on a clean checkout of `72b2d97` with an empty `build/`,
which built both levels from synthesis, ran both whole runs, the own checks and
the hand-off in 142 minutes and exited 0: both levels SIGNOFF PASS, every own
check passing (`CHECK=1`), and all 17 hand-off checks passing
(`runs/2026-12-24-release-1.1.rst`). Its layouts and sign-off figures are
those of the clean runs of `186d355` (`runs/2026-12-24-pin-load.rst`) and
`73d3349`. The clone had no locked limits beside it; `signoff run --only
lock` in the project's checkout passed at both levels. Later commits change
records and documents only. A row that names another run takes its figure
from there.

- `alc_channel`: SIGNOFF PASS, its layout and figures unchanged from release
  1.0. Mutants at its own scope reach 26 of 30.
- `brodnica_alc`: SIGNOFF PASS on the new views.

`runs/signoff.csv` holds the whole runs.

**RTL freeze** is declared. The RTL has not changed since `7070bcd`, and a later
change needs a reason from a report, a review or a failing test.

The figures come from the two whole runs that `make signoff` makes
(`signoff run signoff/LEVEL.toml -j 12 --record`) and from its own checks
(`make -k own-checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, samples per channel per cycle | at least 1.0 | 1.0 | bench `workload` |
| Forward latency, port to port | at most 12 cycles | 11 cycles | bench `workload` |
| Coverage of the block bench | 90% of lines and branches | 99.7% lines, 99.4% branches | top whole run |
| Mutants caught, block | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | top whole run |
| Coverage, partition scope (`dut.u_ch0`) | 90% of lines and branches | 99.7% lines, 99.5% branches | partition whole run |
| Mutants caught, partition scope (`dut.u_ch0`) | 26 of 30 | 26 of 30, 20 of 20 control | partition whole run |
| Routed setup / hold, `alc_channel`, all corners and modes | no negative slack | +0.051 ns (func, slow) / +0.041 ns (shift, fast) | partition whole run |
| Routed setup / hold, `brodnica_alc`, all corners and modes | no negative slack | +0.318 ns (func, slow) / +0.109 ns (fast) | top whole run |
| Electrical, both levels | within the limits | passes | both whole runs |
| DRC, LVS, antenna, routing rules, `alc_channel` | clean | clean (DRC 0 markers, with the extra rules) | partition whole run |
| DRC, LVS, antenna, routing rules, `brodnica_alc` | clean | clean (DRC 0 markers, with the extra rules; the partitions checked as black boxes that passed in their own run) | top whole run |
| Static IR drop, `alc_channel` | 1.5% | 0.089% (1.07 mV) | partition whole run |
| Static IR drop, `brodnica_alc` | 1.5% | 0.38% (4.5 mV) | top whole run |
| Power, `alc_channel`, workload | | 47.8 mW | partition whole run |
| Power, `brodnica_alc`, workload | | 214.0 mW, with each partition at its own run's 47.84 mW | top whole run |
| Gate-level simulation, both levels | every run passes | passes | both whole runs |
| Partition outline | at most 1,460,000 um2 | 1,800 x 811 um, 1,459,800 um2 | `signoff run` goal `die_area_um2` |
| Block outline | at most 7,090,000 um2 | 1,859.52 x 3,811.5 um, 7,087,600 um2 | `signoff run` goal `die_area_um2` |
| Partition utilization (cells and SRAMs over the core) | 52% | 51.1% | `make check-outline` |
| Top channels | at most 30 um | 29.40 to 29.84 um | `make check-outline` |
| Core clock insertion and skew | 5.1 ns, 0.7 ns | 3.895 ns, 0.345 ns at slow; 1.673 ns, 0.125 ns at fast | `make clock-insertion` |
| Lane clock insertion and skew | 2.0 ns, 0.5 ns | 1.18 ns, 0.05 ns at slow; 0.46 ns, 0.02 ns at fast | `make clock-insertion` |
| Views against flat, each port group, both corners | optimistic 30 ps, pessimistic 200 ps | -0.007 to +0.024 ns at slow, -0.009 to +0.018 ns at fast, every row within | `make compare-views`, release 1.1 run |
| Block Liberty clock arcs against flat insertion | 20 ps | within 7 ps for `core_clk`, 16 ps for the lane clocks, 11 ps for `scan_clk`, at all three corners | hand-off `clock_arcs` |
| Hand-off SDC read without the sign-off library | every clock and budget found | 4 of 4 files | hand-off `sdc_alone` |
| `scan_clk` insertion and skew (shift) | none | 4.430 ns, 1.677 ns at slow; 1.803 ns, 0.711 ns at fast | `make clock-insertion` |
| Gray-bus path and spread, both corners | 6.0 ns, 1.0 ns | worst bit 2.39 ns, spread 0.59 ns (slow); 0.99 ns, 0.25 ns (fast) | `make gray-report`, `doc/gray_buses.rst` |
| Flat timing, func, both corners | no negative slack | setup +0.076 ns (slow), hold +0.109 ns (fast) | `make flat-timing` |
| Flat timing, shift, both corners | no negative slack | hold +0.091 ns (slow), +0.055 ns (fast) | `make flat-timing` |
| Scan chains flushed | every chain | 20 of 20 block chains, 4 of 4 partition chains | `make scan-flush-LEVEL` |
| Control outputs known after reset (Icarus) | none unknown | 9 of 9 known | `make reset-xcheck` |
| Bench's twelve runs together | plan 40 s | 25.9 s (24.7 s in the top's run) | release 1.1 run, Verilator wall times |
| Partition logic cells | plan 18,000; limit 54,000 | 29,704 | sign-off `size` |
| Top logic cells | plan 12,000; limit 36,000 | 20,113 | `runs/synthesis_size.rst` |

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
  (`doc/integration.rst`) on the release build's figures, which the clean run
  repeats.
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

### Open

- In shift mode the top's whole run reads the functional views, which have no
  `scan_clk` arcs, so it does not time the top's inputs into the partitions'
  registers. Flat timing does, counting the budgets from the mean over every
  register, and passes. Counted from the top's own reference register, as the
  hand-off's shift SDC counts them, those inputs miss their 0.4 ns hold budget
  by up to 0.280 ns at the slow corner, because the partitions' registers take
  `scan_clk` up to 1.14 ns after that register (`make clock-insertion`).
- The shift-mode views are checked for their pins and clock arcs, but not
  compared with flat shift timing. `compare-views` runs the slow and fast
  corners, not the typical one.
- The bench's run time depends on the load beside it: 25.9 s in the
  partition's whole run of release 1.1 and 24.7 s in the top's, which runs
  beside the own checks, 26.4 s in the clean run of release 1.0, 45 s in
  earlier runs under a heavier load, against the plan's 40 s.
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
a second run `--only coverage` and the model tests beside synthesis and
placement of both levels. Once the
partition is placed, its floorplan and scan checks (and their failure on a bad
floorplan), the four-state reset check, the scan flush and its failing cases
and `signoff run --early` on the placed partition run beside the top's
placement, which is then checked the same way. The placements use the layouts'
thread count (8), so that CI checks the placement that a full build makes.

`make signoff` rebuilds both levels to GDS and runs `signoff run --record` on
each, the partition's beside the top's flow and the top's beside the project's
own checks (`make own-checks`). It then writes the hand-off views to
`build/handoff/` (`make handoff`).

Other targets: `make synth`,
`make place`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`,
`make eco-LEVEL`, `make final-LEVEL`, `make signoff-LEVEL` (one whole run on
what is built), `make early`, `make check-floorplan`, `make own-checks`,
`make detector-sweep`, `make pictures`, `make picture-assembled`, `make gray-report`, `make compare-views`, `make handoff`. The top reads the partition's placed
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
