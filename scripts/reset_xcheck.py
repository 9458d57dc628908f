#!/usr/bin/env python3
"""Four-state reset check of the block RTL in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / name
    for name in (
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    )
]
BENCH = ROOT / "tb" / "reset_xcheck_tb.sv"

# Control outputs. No output of the block has a valid qualifier. A DAC port sends
# zero during a core reset and a sample or a marker-slot word in every cycle after
# it, and scan_out is tied low until scan insertion, so no output is don't-care
# after reset and every output port is checked.
CONTROL_OUTPUTS = {
    "dac0_iq": "DAC sample or marker-slot word, zero in reset",
    "dac1_iq": "DAC sample or marker-slot word, zero in reset",
    "dac2_iq": "DAC sample or marker-slot word, zero in reset",
    "dac3_iq": "DAC sample or marker-slot word, zero in reset",
    "dac0_mark": "output marker slot",
    "dac1_mark": "output marker slot",
    "dac2_mark": "output marker slot",
    "dac3_mark": "output marker slot",
    "scan_out": "chain outputs, tied low before scan insertion",
}


def fail(message):
    print(f"RESET XCHECK FAIL: {message}")
    sys.exit(1)


def rtl_outputs(rtl):
    source = (rtl / "brodnica_alc.sv").read_text()
    return re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--cycles", type=int, default=1200, help="core cycles checked after release")
    args = parser.parse_args()

    start = time.time()
    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Every output port must be classified
    outputs = rtl_outputs(rtl)
    unlisted = [name for name in outputs if name not in CONTROL_OUTPUTS]
    missing = [name for name in CONTROL_OUTPUTS if name not in outputs]
    if not outputs or unlisted or missing:
        fail(f"outputs of brodnica_alc not matched by the check list: unlisted {unlisted}, missing {missing}")

    # Packages first, then every module
    packages = sorted(path for path in rtl.glob("*.sv") if re.search(r"^package\b", path.read_text(), re.M))
    modules = sorted(path for path in rtl.glob("*.sv") if path not in packages)
    image = work / "reset_xcheck_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb",
               f"-Preset_xcheck_tb.RUN_CYCLES={args.cycles}", "-o", str(image)]
    command += [str(path) for path in packages + modules + [BENCH]]
    for model in CELL_MODELS + SRAM_MODELS:
        command += ["-l", str(model)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "compile.log").write_text(log)

    # Icarus reports the kit models' timing paths, which a functional run never uses
    errors = [line for line in log.splitlines()
              if re.search(r"\berror\b", line, re.I) and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or errors:
        print("Icarus Verilog cannot compile the RTL:")
        for line in errors or log.splitlines()[-20:]:
            print(f"  {line}")
            where = re.match(r"(\S+\.sv):(\d+):", line)
            if where and Path(where.group(1)).is_file():
                print(f"    {Path(where.group(1)).read_text().splitlines()[int(where.group(2)) - 1].strip()}")
        fail("compile stopped, nothing was simulated")

    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)

    unknown = {}
    activity = {}
    done = False
    for line in result.stdout.splitlines():
        match = re.match(r"OUTPUT (\w+) unknown (\d+) first (-?\d+)$", line)
        if match:
            unknown[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"ACTIVITY (\w+) marks (\d+) changes (\d+)$", line)
        if match:
            activity[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        done |= line.startswith("RESET XCHECK DONE")
    if not done or set(unknown) != set(CONTROL_OUTPUTS):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the simulation did not finish")

    print(f"{'output':<10}  {'X cycles':>8}  {'first':>5}  function")
    failed = []
    for name, reason in CONTROL_OUTPUTS.items():
        count, first = unknown[name]
        if count:
            failed.append(name)
        print(f"{name:<10}  {count:>8}  {first if count else '':>5}  {reason}")
    print(f"{args.cycles} core cycles after release, run time {time.time() - start:.0f} s")
    if failed:
        fail(f"unknown after reset: {' '.join(failed)}")

    # A stopped clock would leave every output at its reset value
    markers = max(1, args.cycles // 256 - 1)
    idle = [name for name, (marks, changes) in sorted(activity.items()) if marks < markers or changes == 0]
    if len(activity) != 4 or idle:
        fail(f"DAC ports without markers or samples: {' '.join(idle) or 'no activity report'}")
    print(f"RESET XCHECK PASS: {len(CONTROL_OUTPUTS)} outputs known in every cycle")


if __name__ == "__main__":
    main()
