# Block brodnica_alc: sign-off settings that follow the implementation
include = ["signoff/brodnica_alc.limits.toml", "signoff/brodnica_alc.implementation.toml"]
design = "designs/brodnica_alc.json"

# Partition views: final ones from the routed partition; the early run reads the placed one's
[vars]
views = "final"

[files]
synth = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/1_2_yosys.v"
odb = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/6_final.odb"
gds = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/6_final.gds"

# Mean coefficient with a linear amplifier at -9 dBFS (the adaptation run's last part),
# loop gain 0.25 at 50 degrees, mu 0, updates 41 to 163 from c = 0: the result on the
# bench's traffic, not a bound of the design
[[goal]]
figure = "bench_low_level_coefficient"
max = 32

# Power on the workload, 10% below release 1.3's 214.1 mW
[[goal]]
figure = "power_mw"
max = 192.6
