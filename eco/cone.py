#!/usr/bin/env python3
"""Changed registers of the patched top and their fan-in cones, as Tcl data for eco/function.tcl."""

import argparse
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")

# Black boxes that the RTL instantiates from the kit: ports alone, for elaboration
KIT_STUBS = """
(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [63:0] A_DIN, input A_DLY,
  output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
  A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (input CLK, GATE, SCE, output GCLK);
endmodule
"""


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"cone: yosys failed, see {log}")


def changed_registers(base_files, patched_files, module, work):
    # A register is changed when its next state differs between the two RTL versions
    # while every register and input is taken as equal in both. Only registers, ports and
    # the outputs of black boxes keep their names, so that each register is compared on its
    # own; one that cannot be proved equal counts as changed.
    stubs = os.path.join(work, "kit_stubs.sv")
    with open(stubs, "w") as handle:
        handle.write(KIT_STUBS)
    script = f"""
read_slang --top {module} {stubs} {' '.join(base_files)}
rename {module} gold
design -stash gold
read_slang --top {module} {stubs} {' '.join(patched_files)}
rename {module} gate
design -copy-from gold -as gold gold
proc
flatten gold gate
opt_clean
rename -hide gold/w:* gold/t:$*dff* %co:+[Q] gold/t:RM_* gold/t:sg13g2_* %u %co %u gold/x:* %u %d
rename -hide gate/w:* gate/t:$*dff* %co:+[Q] gate/t:RM_* gate/t:sg13g2_* %u %co %u gate/x:* %u %d
async2sync
equiv_make gold gate equiv
equiv_simple -seq 1 equiv
tee -o {work}/rtl_equiv.txt equiv_status equiv
"""
    yosys(script, os.path.join(work, "rtl_equiv.log"))
    changed = set()
    pattern = re.compile(r"Unproven \$equiv .*: \\(\S+?)_gold")
    for line in open(os.path.join(work, "rtl_equiv.txt")):
        match = pattern.search(line)
        if match:
            changed.add(match.group(1))
    return sorted(changed)


def netlist_json(netlist, liberty, work):
    path = os.path.join(work, "patched.json")
    yosys(f"read_liberty -lib {liberty}; read_verilog {netlist}; write_json {path}",
          os.path.join(work, "patched_json.log"))
    return json.load(open(path))


def bit_names(module):
    # Each bit's name, public names first
    names = {}
    for name, entry in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str) or bit in names:
                continue
            names[bit] = name if len(bits) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-rtl", nargs="+", required=True)
    parser.add_argument("--patched-rtl", nargs="+", required=True)
    parser.add_argument("--rtl-module", required=True)
    parser.add_argument("--netlist", required=True, help="the patched top's synthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="the module's instance in the top")
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    registers = changed_registers(args.base_rtl, args.patched_rtl, args.rtl_module, args.work)
    if not registers:
        sys.exit("cone: no register of the two RTL versions differs")
    print(f"cone: changed registers {' '.join(registers)}")

    design = netlist_json(args.netlist, args.liberty, args.work)
    module_name = next(name for name in design["modules"]
                       if name.startswith(f"{args.rtl_module}$") and name.endswith(f".{args.instance}"))
    module = design["modules"][module_name]
    top = design["modules"][args.top]
    names = bit_names(module)
    top_names = bit_names(top)

    # Drivers of every bit of the module
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index)
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = ("cell", name, pin)

    # The module's ports as nets of the top
    instance = top["cells"][args.instance]
    port_nets = {}
    for name, bits in instance["connections"].items():
        for index, bit in enumerate(bits):
            port_nets[name, index] = top_names.get(bit, str(bit)) if not isinstance(bit, str) else bit

    # Changed registers: the flops whose output carries a changed register's bit
    targets = []
    for name, cell in sorted(module["cells"].items()):
        if not SEQUENTIAL.match(cell["type"]):
            continue
        output = cell["connections"].get("Q", [None])[0]
        label = names.get(output, "")
        if re.sub(r"\[\d+\]$", "", label) in registers:
            targets.append(name)
    if not targets:
        sys.exit("cone: the netlist has no flop of the changed registers")

    # Fan-in cones up to registers, ports and constants
    cone = {}
    leaves = {}
    stack = [bit for name in targets for pin, bits in module["cells"][name]["connections"].items()
             if module["cells"][name]["port_directions"][pin] == "input" and pin not in ("CLK", "RESET_B")
             for bit in bits]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in leaves:
            continue
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"cone: bit {names.get(bit, bit)} has no driver")
        kind, name, pin = driver
        if kind == "port":
            leaves[bit] = ("net", port_nets[name, pin])
            continue
        cell = module["cells"][name]
        if SEQUENTIAL.match(cell["type"]):
            leaves[bit] = ("pin", name, pin)
            continue
        if not cell["type"].startswith("sg13g2_"):
            # an output of a submodule, found in the database by its net's name
            leaves[bit] = ("net", f"{args.instance}/{names[bit]}")
            continue
        if name in cone:
            continue
        cone[name] = cell
        for input_pin, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(cell["connections"][input_pin])

    def odb(name):
        # The database keeps the brackets of a flattened name escaped
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_of(bit):
        if isinstance(bit, str):
            return f"const {bit}"
        if bit in leaves:
            leaf = leaves[bit]
            if leaf[0] == "pin":
                return f"pin {{{odb(args.instance + '/' + leaf[1])}}} {leaf[2]}"
            return f"net {{{odb(leaf[1])}}}"
        return f"new {{{args.instance}/eco_net_{bit}}}"

    with open(args.output, "w") as out:
        out.write(f"# Written by eco/cone.py from {os.path.basename(args.netlist)} of the patched top:\n")
        out.write(f"# the changed registers of {args.rtl_module} ({' '.join(registers)}) and their cones\n")
        out.write("set eco_targets {\n")
        for name in targets:
            cell = module["cells"][name]
            for pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][pin] == "input" and pin not in ("CLK", "RESET_B"):
                    out.write(f"  {{{{{odb(args.instance + '/' + name)}}} {pin} {{{net_of(bits[0])}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, cell in sorted(cone.items()):
            pins = " ".join(f"{{{pin} {{{net_of(bits[0])}}}}}" for pin, bits in sorted(cell["connections"].items()))
            out.write(f"  {{{{{args.instance}/eco_{name.strip('_')}}} {cell['type']} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"cone: {len(targets)} flops, {len(cone)} cells, "
          f"{sum(1 for leaf in leaves.values() if leaf[0] == 'pin')} register leaves, "
          f"{sum(1 for leaf in leaves.values() if leaf[0] == 'net')} port leaves")


if __name__ == "__main__":
    main()
