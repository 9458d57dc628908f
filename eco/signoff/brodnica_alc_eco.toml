# Block brodnica_alc after the functional ECO that rounds the gain estimate to nearest.
# The release's limits hold unchanged; the patched RTL and bench come from eco/ and the
# layout from the ECO on the release's routed database (flow variant eco).
include = ["signoff/brodnica_alc.limits.toml", "signoff/brodnica_alc.implementation.toml",
           "signoff/brodnica_alc_eco.frozen.toml"]
design = "designs/brodnica_alc_eco.json"

[vars]
views = "final"

[files]
synth = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/eco/1_2_yosys.v"
odb = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/eco/6_final.odb"
gds = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/eco/6_final.gds"

# The patched netlist's cones of the changed registers hold 403 cells. The margin of 47
# cells covers the buffers and antenna diodes that the ECO's repairs add.
[[goal]]
figure = "cells_added"
max = 450

# Settled coefficient with a linear amplifier at -9 dBFS (the adaptation run's last part),
# against the reference model's bound at that level
[[goal]]
figure = "bench_low_level_coefficient"
max = 32
