#!/usr/bin/env python3
"""The block's GDS holds the real partition layout in every u_ch* and is the file that sign-off read."""

import argparse
import hashlib
import re
import string
import sys
import tomllib
from collections import Counter
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "alc_channel"
TOP = "brodnica_alc"
INSTANCES = [f"u_ch{index}" for index in range(4)]
PARTITION_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TOP_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# Standard cells in a partition of about 18,000 cells, fill included; an abstract has none
FEWEST_CELLS = 10000
# DEF instance names, as KLayout's DEF reader writes them (inst-property-name #1)
NAME_PROPERTY = 1
# Drawing layers (GDS layer, datatype) of devices and of the partition's own routing
DEVICE_LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0)}
ROUTING_LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}

failures = 0


def report(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def children(layout, cell):
    """Instance count of each child cell, arrays counted by their members."""
    counts = Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def own_shapes(layout, cell):
    """Shape count on each (layer, datatype) of the cell itself."""
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def shapes_below(layout, cell, layer):
    """Shapes on one layer in the cell and everything under it."""
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    count = 0
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def empty_cells(layout, cell, allowed):
    found = []
    for index in cell.called_cells():
        child = layout.cell(index)
        if child.is_empty() and not (allowed and allowed.match(child.name)):
            found.append(child.name)
    return sorted(found)


def load_config(toml_path):
    """A sign-off configuration with its included files' macros added."""
    with open(toml_path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        with open(ROOT / path, "rb") as handle:
            config.setdefault("macro", []).extend(tomllib.load(handle).get("macro", []))
    return config


def signoff_gds(toml_path, macro=None):
    """The GDS that a sign-off configuration names: [files] gds, or a [[macro]]'s gds."""
    config = load_config(toml_path)
    variables = config.get("vars", {})
    if macro is None:
        path = config["files"]["gds"]
    else:
        path = next((entry["gds"] for entry in config["macro"] if entry["name"] == macro and "gds" in entry), None)
        if path is None:
            return ROOT / f"no gds for {macro} in {toml_path.name}"
    return ROOT / string.Template(path).substitute(variables)


def check_checksum(name, path, reference):
    if not reference.exists():
        report(name, False, f"{reference} does not exist")
        return
    ours = sha256(path)
    theirs = sha256(reference)
    report(name, ours == theirs,
           f"{path.name} {ours[:16]}, {reference.relative_to(ROOT)} {theirs[:16]}"
           + ("" if ours == theirs else ", different files"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path, help="the block's merged GDS")
    parser.add_argument("--partition-gds", required=True, type=Path, help="the partition's own GDS")
    parser.add_argument("--allow-empty", default="", help="regular expression of kit cells that may be empty")
    parser.add_argument("--top-config", default=f"signoff/{TOP}.toml", help="the top's sign-off configuration")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.partition_gds):
        if not path.is_file():
            report("input", False, f"{path} does not exist")
            return 1
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None

    # The files that sign-off read
    check_checksum("signoff_block_gds", arguments.gds, signoff_gds(ROOT / arguments.top_config))
    check_checksum("signoff_partition_gds", arguments.partition_gds, signoff_gds(ROOT / f"signoff/{PARTITION}.toml"))
    check_checksum("signoff_partition_macro_gds", arguments.partition_gds,
                   signoff_gds(ROOT / arguments.top_config, macro=PARTITION))

    layout = read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report("top_cell", tops == [TOP], f"top cells {tops}")
    top = layout.cell(TOP)
    partition = layout.cell(PARTITION)
    if top is None or partition is None:
        report("cells", False, f"{TOP} or {PARTITION} missing")
        return 1

    # Every u_chN instance is the partition, and the partition is placed nowhere else. Tie
    # cells named after a partition (u_ch1_7) are not partitions.
    named = {}
    partition_names = []
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        master = layout.cell(instance.cell_index).name
        if name is not None and re.fullmatch(r"u_ch\d+", str(name)):
            named[str(name)] = master
        if master == PARTITION:
            partition_names.append(str(name) if name is not None else "unnamed")
    wrong = {name: master for name, master in named.items() if master != PARTITION}
    report("partition_instances", not wrong and sorted(named) == INSTANCES,
           ", ".join(f"{name} {master}" for name, master in sorted(named.items()))
           + (f"; not {PARTITION}: {wrong}" if wrong else "")
           + ("" if sorted(named) == INSTANCES else f"; expected {', '.join(INSTANCES)}"))
    report("partition_placements", sorted(partition_names) == INSTANCES,
           f"{len(partition_names)} instances of {PARTITION} in {TOP}: {', '.join(sorted(partition_names))}")

    # The partition cell holds a layout, not an abstract
    contents = children(layout, partition)
    cells = sum(count for name, count in contents.items() if name.startswith("sg13g2_"))
    srams = contents[PARTITION_SRAM]
    routing = {name: own_shapes(layout, partition).get(layer, 0) for name, layer in ROUTING_LAYERS.items()}
    devices = {name: shapes_below(layout, partition, layer) for name, layer in DEVICE_LAYERS.items()}
    report("partition_content",
           cells >= FEWEST_CELLS and srams == 2 and all(routing.values()) and all(devices.values()),
           f"{cells} standard cells, {srams} {PARTITION_SRAM}, wires "
           + ", ".join(f"{name} {count}" for name, count in routing.items()) + ", device shapes "
           + ", ".join(f"{name} {count}" for name, count in devices.items()))
    for name in (PARTITION_SRAM, TOP_SRAM):
        cell = layout.cell(name)
        count = shapes_below(layout, cell, DEVICE_LAYERS["Activ"]) if cell else 0
        report(f"sram_{name}", count > 0, f"{count} Activ shapes" if cell else "missing")
    banks = children(layout, top)[TOP_SRAM]
    report("snapshot_banks", banks == 2, f"{banks} {TOP_SRAM} in {TOP}")
    empty = empty_cells(layout, top, allowed)
    report("empty_cells", not empty, f"{len(empty)} empty cells {empty[:5]}" if empty else "no empty cell")

    # The same layout as the partition's own GDS
    own = read(arguments.partition_gds)
    own_cell = own.cell(PARTITION)
    if own_cell is None:
        report("partition_match", False, f"{arguments.partition_gds} has no cell {PARTITION}")
    else:
        same_children = children(own, own_cell) == contents
        same_shapes = own_shapes(own, own_cell) == own_shapes(layout, partition)
        same_box = own_cell.bbox() == partition.bbox()
        report("partition_match", same_children and same_shapes and same_box,
               f"instances {'equal' if same_children else 'differ'}, shapes {'equal' if same_shapes else 'differ'}, "
               f"outline {partition.dbbox()} against {own_cell.dbbox()}")

    print(f"handoff_gds: {failures} failed" if failures else "handoff_gds: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
