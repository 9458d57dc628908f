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

<img src="doc/figures/alc_channel-routed.png" width="480" alt="alc_channel routed: logic above the delay line (west) and coefficient table (east) SRAMs along the south edge">

*`alc_channel` routed, 1,800 x 790 um, SRAMs along the south edge. The routed top is in `doc/figures/brodnica_alc-routed.png`.*

## Status

Both levels have been taken to GDS and through a whole `signoff run` each. The
design is **not signed off**.

- `alc_channel` (whole run, third route): 24 checks pass, DRC, LVS, coverage,
  power and IR among them. It fails slack (output hold -0.034 ns on
  `dac_iq[13]`, hold -0.019 ns in shift, both at the fast corner), mutants
  (25 of 30 against 26) and electrical (one scan-input buffer at 312 fF
  against 300 fF).
- `brodnica_alc` (whole run, third layout): 26 checks pass, DRC, LVS,
  electrical, mutants, power and IR among them. It fails slack (setup
  -0.12 ns in `u_config`, hold -0.045 ns from `fwd2_iq[11]`, both at the slow
  corner), clocks (one clock pin at 174 ps against 150 ps) and levels (the
  partition has not passed).

Every miss stands in `signoff/pending` with its figure; `runs/signoff.csv`
holds both runs' figures (`--record`).

**RTL freeze** is declared. The RTL has not changed since `7070bcd`, and a later
change needs a reason from a report, a review or a failing test.

The figures come from the third layouts of both levels, built by the flow as
committed together with `runs/2026-12-22-third-layouts.rst`: the whole
runs `signoff run signoff/alc_channel.toml` and `signoff run
signoff/brodnica_alc.toml`, and `make own-checks PARTITION_STAGE=final` on the
same final databases. The bench figures come from the same runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, samples per channel per cycle | at least 1.0 | 1.0 | bench `workload` |
| Forward latency, port to port | at most 12 cycles | 11 cycles | bench `workload` |
| Coverage of the block bench | 90% of lines and branches | 99.7% lines, 99.2% branches | `signoff run --only coverage`, in CI |
| Mutants caught, block | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | `signoff run --only mutants`, in CI |
| Coverage, partition scope (`dut.u_ch0`) | 90% of lines and branches | passes | partition sign-off |
| Mutants caught, partition scope (`dut.u_ch0`) | 26 of 30 | 25 of 30 (**open**) | partition sign-off |
| Placed setup, `alc_channel`, slow, func | -0.375 ns | -0.06 ns | `runs/2026-12-22-outline.rst` |
| Placed setup, `brodnica_alc`, slow, func | -0.375 ns | 0.00 ns | `runs/2026-12-22-top-strip.rst` |
| Routed setup / hold, `alc_channel`, all corners and modes | no negative slack | +0.11 / -0.034 ns (**open**) | partition sign-off |
| Routed setup / hold, `brodnica_alc` | no negative slack | -0.12 / -0.045 ns (**open**) | top sign-off |
| DRC, LVS, antenna, `brodnica_alc` | clean | clean | top sign-off |
| DRC, LVS, antenna, `alc_channel` | clean | clean | partition sign-off |
| Static IR drop, `alc_channel` | 1.5% | 0.12% (1.47 mV) | partition sign-off |
| Static IR drop, `brodnica_alc` | 1.5% | 0.45% (5.4 mV) | top sign-off |
| Power, `brodnica_alc`, workload | | 253.7 mW | top sign-off |
| Power, `alc_channel`, workload | | 56.4 mW | partition sign-off |
| Partition utilization (cells and SRAMs over the core) | 52% | 53.6% (**open**) | `make check-outline` |
| Top channels | at most 30 um | 29.40 to 29.84 um | `make check-outline` |
| Core clock insertion and skew | 5.1 ns, 0.7 ns | 5.62 ns, 1.55 ns at slow (**open**); 2.58 ns, 0.65 ns at fast | `make clock-insertion` |
| Lane clock insertion and skew | 2.0 ns, 0.5 ns | 1.12 ns, 0.02 ns at slow; 0.49 ns, 0.02 ns at fast | `make clock-insertion` |
| Gray-bus path and spread, both corners | 6.0 ns, 1.0 ns | worst bit 1.15 ns, spread 0.12 ns | `make gray-bus` |
| Flat timing, both modes, both corners | no negative slack | func: setup +0.34 ns, hold +0.03 ns; shift: hold -0.05 ns fast, -0.01 ns slow (**open**) | `make flat-timing` |
| Scan chains flushed | every chain | 20 of 20 block chains, 4 of 4 partition chains | `make scan-flush-LEVEL` |
| Control outputs known after reset (Icarus) | none unknown | 9 of 9 known | `make reset-xcheck`, in CI |
| Partition logic cells | plan 18,000; limit 54,000 | 29,704 | sign-off `size` |
| Top logic cells | plan 12,000; limit 36,000 | 20,113 | `runs/synthesis_size.rst` |

### Closed

- Specification (`doc/`), review table DR1 to DR13, reference model (`model/`, 93 tests).
- Full-size RTL of both levels and the self-checking testbench with twelve runs,
  passing `signoff run --only lock,design,bench,coverage,mutants` in CI.
- Constraints for `func` and `shift` on both levels, every exception with its
  reason beside it.
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing and
  GDS of both levels. Both levels placed within 5% of the period.
- Project scripts, each seen to fail on its bad case in `tests/cases/`: the
  floorplan and scan checker, the scan flush, the four-state reset check, flat
  timing, clock insertion and skew, the Gray-bus report and the outline check.

### Open

- Timing after routing misses on both levels by up to 0.12 ns (figures above).
  The ECO stage on the routed database (`flow/eco.tcl`) stops in detailed
  routing with DRT-1010 and is not in the chain (`runs/2026-12-22-eco.rst`).
- The partition's mutants at its own scope (25 of 30) and one scan-input
  buffer over its capacitance limit; the top's `levels` waits on the partition.
- Core clock insertion and skew measured flat (5.62 ns, 1.55 ns at slow), and
  one top clock pin over the slew limit. Clock trees are the flow's own,
  balanced by the tree builder with the partitions' latency from their views,
  not the planned trunk down the west channel.
- The block is 1,859.52 x 3,727.5 um instead of the planned 1,860 x 3,170 um,
  because both levels are 1.65 times the planned cell count; the partition's
  utilization is 53.6% against 52%.

## Building and testing

The tools come with the machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit (`PDK_ROOT`). Sign-off is the installed `signoff` command, which
the project needs and does not contain; only its SIGNOFF PASS is a sign-off.
`.ci/run` installs what else it uses (pytest).

The test command is

    make ci

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each, then
the project's own checks (`make own-checks`) and writes the hand-off views to
`build/handoff/` (`make handoff`). It takes about three hours.

It runs `signoff run signoff/brodnica_alc.toml --only lock,design,bench,coverage,mutants`,
the model tests, synthesis and placement of both levels, the floorplan and scan
checker (and its failure on a bad floorplan), the four-state reset check, the
scan flush of the placed partition and both scripts' failing cases, and
`signoff run --early` on both placed levels. Other targets: `make synth`,
`make place`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`,
`make final-LEVEL`, `make early`, `make check-floorplan`, `make own-checks`,
`make detector-sweep`, `make pictures`. The top reads the partition's placed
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
