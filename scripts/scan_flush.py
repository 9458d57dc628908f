#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist, written from its database."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / name
    for name in (
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    )
]
BENCH = ROOT / "tb" / "scan"

LEVELS = {
    "alc_channel": {"chains": 4, "bench": "alc_channel_scan_tb"},
    "brodnica_alc": {"chains": 20, "bench": "brodnica_alc_scan_tb"},
}
PARTITION = "alc_channel"

# Cycles beyond the longest traced chain: the pattern header and the checked window
EXTRA_CYCLES = 17 + 64 + 16


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def write_netlist(odb, netlist):
    if not Path(odb).is_file():
        fail(f"database {odb} does not exist")
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if netlist.exists():
        netlist.unlink()
    threads = min(4, int(os.environ.get("NUM_CORES") or 4))
    result = subprocess.run(["openroad", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout + result.stderr)
        fail(f"openroad could not write a netlist from {odb}")


class Netlist:
    """Instances, pin connections and net loads of one flat module."""

    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)", re.S)
    alias = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", re.S)

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.parent = {}
        source = Path(path).read_text()
        width = re.search(r"\boutput\s*\[(\d+):0\]\s*scan_out\s*;", source)
        self.scan_width = int(width.group(1)) + 1 if width else 0
        for text in source.split(";"):
            match = self.alias.match(text)
            if match:
                self.join(self.name(match.group(1)), self.name(match.group(2)))
                continue
            match = self.statement.match(text)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
                continue
            instance = self.name(match.group(2))
            self.cells[instance] = match.group(1)
            pins = {}
            for pin, value in self.connection.findall(match.group(3)):
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [self.name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = self.name(value)
            self.pins[instance] = pins

        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.find(net)

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("sg13g2_sdf")]


def scan_sinks(netlist, net, ports):
    """Scan inputs, partition chain pins and scan_out ports fed by net through buffers."""
    sinks = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in ports:
            sinks.append(("port", ports[net]))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                sinks.append(("flop", instance))
            elif pin == "A" and set(netlist.pins[instance]) == {"A", "X"}:
                pending.append(netlist.net(instance, "X"))
            elif cell == PARTITION and pin.startswith("scan_in["):
                sinks.append(("partition", instance, int(pin[8:-1])))
    return sinks


def trace_chains(netlist, partition_lengths):
    """Length of each chain from scan_in[k] to scan_out[k], or the reason it has none."""
    ports = {netlist.find(f"scan_out[{index}]"): index for index in range(netlist.scan_width)}
    chains = {}
    for chain in range(netlist.scan_width):
        net = netlist.find(f"scan_in[{chain}]")
        length = 0
        seen = set()
        while True:
            sinks = scan_sinks(netlist, net, ports)
            if len(sinks) != 1:
                where = f"after {length} flops"
                chains[chain] = f"no path {where}" if not sinks else f"forks {where}: {sinks[:3]}"
                break
            kind, *where = sinks[0]
            if kind == "port":
                chains[chain] = length if where[0] == chain and length > 0 \
                    else f"reaches scan_out[{where[0]}] after {length} flops"
                break
            if kind == "flop":
                if where[0] in seen:
                    chains[chain] = f"loops back to {where[0]}"
                    break
                seen.add(where[0])
                length += 1
                net = netlist.net(where[0], "Q")
            else:
                instance, pin = where
                if not isinstance(partition_lengths.get(pin), int):
                    chains[chain] = f"enters {instance} chain {pin}, which has none"
                    break
                length += partition_lengths[pin]
                net = netlist.net(instance, f"scan_out[{pin}]")
            if net is None:
                chains[chain] = f"open after {length} flops"
                break
    return chains


# Cell models are written from the Liberty functions, in which every flop updates Q
# on a nonblocking assignment. A new Q then never reaches a neighbour whose clock
# arrives through more buffers in the same time step, which the kit's own models
# do not ensure. yosys cannot read the clock gate's state table, so that one model
# is kept beside the testbench.
def cell_models(work):
    models = work / "sg13g2_stdcell_liberty.v"
    result = subprocess.run(
        ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
        capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("yosys could not write cell models from the Liberty")
    return models


def simulate(level, work, netlists, cycles):
    bench = LEVELS[level]["bench"]
    image = work / f"{bench}.vvp"
    sources = [BENCH / "scan_flush_check.sv", BENCH / f"{bench}.sv", BENCH / "sg13g2_slgcp_1.v"]
    sources += netlists + [cell_models(work)] + SRAM_MODELS
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench, f"-P{bench}.CYCLES={cycles}",
               "-o", str(image)] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not compile the netlist")
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)

    shifted = {}
    done = False
    for line in result.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) LENGTH (\d+)$", line)
        if match:
            shifted[int(match.group(1))] = int(match.group(2))
            continue
        match = re.match(r"CHAIN (\d+) LENGTH none, (.*)$", line)
        if match:
            shifted[int(match.group(1))] = f"none ({match.group(2)})"
        done |= line.startswith("SCAN FLUSH DONE")
    if not done:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the simulation did not finish")
    return shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, help="the level's database")
    parser.add_argument("--partition-odb", help="the channel partition's database, for the top")
    parser.add_argument("--chains", type=int, help="expected chain count")
    parser.add_argument("--work", required=True, help="build folder")
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    expected = args.chains or LEVELS[args.level]["chains"]

    # Netlists
    netlists = []
    partition_lengths = {}
    partition_flops = 0
    if args.level != PARTITION:
        if not args.partition_odb:
            fail("the top needs the partition's database (--partition-odb)")
        partition_netlist = work / f"{PARTITION}.v"
        write_netlist(args.partition_odb, partition_netlist)
        partition = Netlist(partition_netlist)
        partition_lengths = trace_chains(partition, {})
        partition_flops = len(partition.scan_flops())
        netlists.append(partition_netlist)
    level_netlist = work / f"{args.level}.v"
    write_netlist(args.odb, level_netlist)
    netlists.append(level_netlist)
    level = Netlist(level_netlist)

    # Chains traced through the netlist
    traced = trace_chains(level, partition_lengths)
    flops = len(level.scan_flops())
    flops += partition_flops * sum(cell == PARTITION for cell in level.cells.values())
    longest = max([length for length in traced.values() if isinstance(length, int)], default=0)

    # Shift through every chain at once
    shifted = simulate(args.level, work, netlists, longest + EXTRA_CYCLES)

    # Judgement
    problems = []
    print(f"{'chain':>5}  {'traced':>7}  {'shifted':>7}  result")
    found = 0
    for chain in sorted(set(traced) | set(shifted)):
        length = traced.get(chain, "missing")
        measured = shifted.get(chain, "missing")
        good = isinstance(length, int) and measured == length
        found += good
        if not good:
            problems.append(f"chain {chain}: traced {length}, shifted {measured}")
        row = [str(value) if isinstance(value, int) else value.split()[0] for value in (length, measured)]
        print(f"{chain:>5}  {row[0]:>7}  {row[1]:>7}  {'PASS' if good else 'FAIL'}")

    chained = sum(length for length in traced.values() if isinstance(length, int))
    print(f"{chained} of {flops} scan flops on the chains, {found} of {expected} chains shift")
    if found != expected or len(traced) != expected:
        problems.append(f"{found} good chains of {len(traced)} found, {expected} expected")
    if chained != flops:
        problems.append(f"{flops - chained} scan flops on no chain")

    print(f"run time {time.time() - start:.0f} s")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(args.level)
    print(f"SCAN FLUSH PASS: {args.level}, {found} chains")


if __name__ == "__main__":
    main()
