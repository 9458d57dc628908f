# Hand-off constraints of alc_channel's functional mode that do not stand alone, for the
# hand-off check to reject: one that sources the sign-off library again, one without the DAC
# hold budget, one without the reset ports' bound and with another late net derate, one whose
# core budgets count from the lane's reference register, and one whose core reference pin
# names no pin. Reads the good file in BAD_INPUT and writes the five to the folder BAD_OUTPUT.
import os
import re
from pathlib import Path

good = Path(os.environ["BAD_INPUT"]).read_text()
target = Path(os.environ["BAD_OUTPUT"])
target.mkdir(parents=True, exist_ok=True)

core = re.search(r"^set core_reference \[get_pins \{([^}]+)\}\]$", good, re.MULTILINE)
lane = re.search(r"^set lane_reference \[get_pins \{([^}]+)\}\]$", good, re.MULTILINE)
dac_hold = re.compile(r"^set_output_delay .*-min -0\.5 \$dac\n", re.MULTILINE)
reset_bound = re.compile(r"^set_max_delay 6\.0 -ignore_clock_latency -from \[get_ports \{core_rst_n lane_rst_n\}\]\n",
                         re.MULTILINE)
net_derate = "set_timing_derate -late 1.05 -net_delay\n"
if not (core and lane and len(dac_hold.findall(good)) == 1 and len(reset_bound.findall(good)) == 1
        and good.count(net_derate) == 1):
    raise SystemExit("the good constraints do not have the reference pins, budgets and exceptions expected")

library = good.replace("# Reference registers\n", "source /opt/signoff/sdc.tcl\n\n# Reference registers\n", 1)
(target / "sources_library.sdc").write_text(library)

(target / "without_dac_hold.sdc").write_text(dac_hold.sub("", good))

lane_core = core.group(0).replace(core.group(1), lane.group(1))
(target / "lane_reference.sdc").write_text(good.replace(core.group(0), lane_core))

exceptions = reset_bound.sub("", good).replace(net_derate, "set_timing_derate -late 1.02 -net_delay\n")
(target / "exceptions_changed.sdc").write_text(exceptions)

instance, pin = core.group(1).rsplit("/", 1)
missing = f"{instance}_removed/{pin}"
missing_core = core.group(0).replace(core.group(1), missing)
(target / "missing_reference.sdc").write_text(good.replace(core.group(0), missing_core))
print(f"the library sourced, the DAC hold budget dropped, the reset ports' bound dropped and the late net derate "
      f"at 1.02, core budgets from {lane.group(1)}, core reference {missing}")
