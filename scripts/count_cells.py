#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist, with buffers and ties counted apart."""
import re
import sys
from collections import Counter
from pathlib import Path

LIBERTY = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


def cell_areas():
    areas = {}
    name = None
    for line in LIBERTY.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and name and name not in areas:
            areas[name] = float(found.group(1))
    return areas


def main():
    areas = cell_areas()
    counts = Counter()
    for line in Path(sys.argv[1]).read_text().splitlines():
        found = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
        if found:
            counts[found.group(1)] += 1
    buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_buf_", cell))
    ties = sum(n for cell, n in counts.items() if re.match(r"sg13g2_tie", cell))
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
    cells = sum(counts.values()) - macros
    logic = cells - buffers - ties
    area = sum(areas.get(cell, 0.0) * n for cell, n in counts.items() if not cell.startswith("RM_"))
    buffer_area = sum(areas.get(cell, 0.0) * n for cell, n in counts.items() if re.match(r"sg13g2_buf_", cell))
    print(f"cells {cells} logic {logic} buffers {buffers} ties {ties} flops {flops} macros {macros} "
          f"area_um2 {area:.0f} area_without_buffers_um2 {area - buffer_area:.0f}")


if __name__ == "__main__":
    main()
