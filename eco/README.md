# Functional ECO of release 1.3

These files made release 1.3's top: a functional ECO on release 1.2's routed top that
rounds the adaptation engine's loop gain estimate to nearest instead of dividing it toward
zero. The RTL of record has carried that rounding since, and the present layout of both
levels is built from it by the flow, so no step here is needed any more.

They run at commit `3ddea67` (release 1.3), where `eco.mk` is included by the Makefile
(`make functional-eco`, `make test-patched-bench`), and where the two sign-off files and the
design description lie at `signoff/brodnica_alc_eco.toml`,
`signoff/brodnica_alc_eco.frozen.toml` and `designs/brodnica_alc_eco.json`. In this tree
they are kept as they were released, under `eco/signoff/` and `eco/designs/`: neither the
Makefile, nor CI, nor any sign-off configuration reads this folder, and the paths inside
the files are those of `3ddea67`.

| File | Part of the ECO |
|---|---|
| `gain_rounding.patch` | the RTL change, applied to a copy of `rtl/` in the build folder |
| `low_level_bench.patch` | the bench's low-level part, applied to a copy of `tb/` |
| `cone.py` | the changed registers' cones, from the patched and the released netlists |
| `function.tcl` | the cones put into the released routed database, dead cells swept |
| `repair.tcl` | timing repair and routing of the changed nets only |
| `frozen.py` | the `[frozen]` table of the ECO's sign-off configuration |
| `picture.py` | the picture of the changed cells |
| `eco.mk` | the make rules |
| `signoff/`, `designs/` | the ECO'd top's sign-off configuration and design description |

Release 1.3's record of these runs is `runs/2026-12-25-functional-eco.rst`.
