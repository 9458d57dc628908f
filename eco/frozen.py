#!/usr/bin/env python3
"""The ECO configuration's [frozen] table, with the cells that the ECO removed under except."""

import argparse
import sys

START = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/6_final.odb"
KEEP = ["ports", "pins", "pin_order", "outline", "placement"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="5_eco_function.txt of the ECO")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    removed = []
    for line in open(args.report):
        fields = line.split()
        if fields and fields[0] == "removed":
            if len(fields) != 2:
                sys.exit(f"frozen: cannot read line {line.strip()!r}")
            removed.append(fields[1].replace("\\", ""))
    if not removed:
        sys.exit(f"frozen: {args.report} lists no removed cell")

    with open(args.output, "w") as out:
        out.write("# Written by eco/frozen.py from the ECO's report (5_eco_function.txt); do not edit\n")
        out.write("[frozen]\n")
        out.write(f'start = "{START}"\n')
        out.write("keep = [" + ", ".join(f'"{item}"' for item in KEEP) + "]\n")
        out.write('reason = "the old cones of the changed registers, which the ECO sweeps once their '
                  'registers take the new cones"\n')
        out.write("except = [\n")
        for name in sorted(removed):
            out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"frozen: {len(removed)} removed cells under except")


if __name__ == "__main__":
    main()
