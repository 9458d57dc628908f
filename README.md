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

<img src="doc/figures/alc_channel-placed.png" width="480" alt="alc_channel placed: logic above the delay line (west) and coefficient table (east) SRAMs along the south edge">

*`alc_channel` after placement, 1,800 x 790 um, SRAMs along the south edge.*

## Status

The RTL, the reference model and the testbench are complete at full size.
Both levels are synthesized with scan and placed on their designed floorplans.
Nothing is routed yet, so no sign-off figure exists, and the design is **not
signed off**. The figures below come from commit `8dac2e4` (placement, from a clean
checkout) and `fbb7390` (testbench and mutants), as `runs/` records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, samples per channel per cycle | at least 1.0 | 1.0 | bench `workload`, `signoff run --only bench` |
| Forward latency, port to port | at most 12 cycles | 11 cycles | bench `workload` |
| Placed setup, `alc_channel`, slow corner, func | no worse than -0.375 ns at placement | -0.06 ns | `runs/2026-12-22-outline.rst` |
| Placed setup, `brodnica_alc`, slow corner, func | no worse than -0.375 ns at placement | 0.00 ns (TNS 0) | `runs/2026-12-22-top-strip.rst` |
| Partition utilization | 52% | 49.6% placed, before clock tree and hold repair | `runs/2026-12-22-outline.rst` |
| Top channels | at most 30 um | just under 30 um | `make check-floorplan` |
| Partition logic cells | plan 18,000; sign-off limit 54,000 | 29,705 (`DETECTOR_BINS` = 4) | `runs/synthesis_size.rst` |
| Top logic cells | plan 12,000; sign-off limit 36,000 | 20,113 | `runs/synthesis_size.rst` |
| Core clock insertion and skew | 5.1 ns, 0.7 ns | not measured (no clock tree yet) | |
| Lane clock insertion and skew | 2.0 ns, 0.5 ns | not measured; the partition's trial tree gives 0.45 to 0.48 ns at the fast corner | `runs/2026-12-22-partition-views.rst` |
| Gray-bus path and spread | 6.0 ns, 1.0 ns | constrained to 6.0 ns; not measured | |
| Setup and hold, both modes, slow and fast corners | no negative slack | not measured (no routed layout) | |
| Static IR drop | 1.5% partition plus 1.5% top | not measured | |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 (86.7%), 19 of 20 (95%) | `signoff run --only mutants`, in CI |

### Closed

- Specification (`doc/`), review table DR1 to DR13, reference model (`model/`, 93 tests).
- Full-size RTL of both levels and the self-checking testbench with twelve runs
  (about 15 s together), passing `signoff run --only lock,design,bench,mutants`.
- Constraints for the `func` and `shift` modes of both levels, with every
  exception's reason beside it; `signoff run --early` passes its groups on both
  placed levels.
- Synthesis, scan insertion, floorplan, power grid and placement of both levels.
  Both levels are placed within 5% of the period at the slow corner.

### Open

- Clock trees, routing, GDS, hand-off views and the whole `signoff run` of each
  level. Flat timing, insertion delay and skew, the Gray-bus report, IR drop,
  the scan shift simulation and the four-state simulation are not yet run.
- Coverage joins CI at RTL freeze, which has not been declared.
- Both levels are 1.65 times the planned cell count, so the block is
  1,859.52 x 3,727.5 um instead of the planned 1,860 x 3,170 um.

## Building and testing

The tools come with the machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit (`PDK_ROOT`). Sign-off is the installed `signoff` command, which
the project needs and does not contain; only its SIGNOFF PASS is a sign-off.
`.ci/run` installs what else it uses (pytest).

The test command is

    make ci

It runs `signoff run signoff/brodnica_alc.toml --only lock,design,bench,mutants`,
the model tests, synthesis and placement of both levels, the floorplan and scan
checker (and its failure on a bad floorplan), and `signoff run --early` on both
placed levels. Other targets: `make synth`, `make place`, `make early`,
`make check-floorplan`, `make detector-sweep`, `make pictures`. Results go to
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
