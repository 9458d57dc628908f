# Block brodnica_alc: sign-off settings that follow the implementation
include = "signoff/brodnica_alc.limits.toml"
design = "designs/brodnica_alc.json"

# Partition views: final ones from the routed partition; the early run reads the placed one's
[vars]
views = "final"

[files]
synth = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/1_2_yosys.v"
odb = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/6_final.odb"
gds = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brodnica_alc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brodnica_alc.shift.sdc"]

# Port budgets beyond the specification's: scan outputs, and every port while shifting
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.4, 16.0]
output_ns = [-0.5, 16.0]

# Kit SRAMs: snapshot banks here, delay line and coefficient table inside each partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Channel partition, hardened once and placed four times
[[macro]]
name = "alc_channel"
lef = "build/flow/alc_channel/views/$views/alc_channel.lef"
gds = "build/flow/alc_channel/results/ihp-sg13g2/alc_channel/base/6_final.gds"
lib = { slow = "build/flow/alc_channel/views/$views/alc_channel_slow.lib", typical = "build/flow/alc_channel/views/$views/alc_channel_typ.lib", fast = "build/flow/alc_channel/views/$views/alc_channel_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset/*"]
modes = ["func"]
reason = "asynchronous assertion, release through the top's alc_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_ch*"]
modes = ["func"]
reason = "the partitions synchronize both resets themselves, which their own sign-off checks"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
