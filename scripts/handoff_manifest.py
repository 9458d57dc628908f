#!/usr/bin/env python3
"""MANIFEST.txt of the hand-off views: sources, caveats, check verdicts and every file's checksum."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True, check=True).stdout


def paragraph(text, indent=""):
    return textwrap.fill(" ".join(text.split()), width=92, initial_indent=indent, subsequent_indent=indent,
                         break_on_hyphens=False) + "\n\n"


def first_resistance(rules):
    """Resistance column of the first Metal2 OVER 0 row, which differs between interconnect corners."""
    lines = Path(rules).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == "Metal 2 OVER 0" and lines[index + 1].startswith("DIST count"):
            return float(lines[index + 2].split()[3])
    return None


def interconnect(rules, pdk_rules):
    """Which of the PDK's min, nom and max rule sets the flow's rule file matches, by wire resistance."""
    ours = first_resistance(rules)
    for path in sorted(Path(pdk_rules).glob("*.rules")) if pdk_rules else []:
        match = re.search(r"\.(min|nom|max)\.", path.name)
        theirs = first_resistance(path) if match else None
        if ours and theirs and abs(ours - theirs) <= 0.02 * theirs:
            return {"min": "minimum", "nom": "nominal", "max": "maximum"}[match.group(1)], path, ours, theirs
    return None


def cut_resistances(lef):
    """RESISTANCE of every CUT layer in a tech LEF."""
    cuts, layer, cut = {}, None, False
    for line in Path(lef).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) > 1:
            layer, cut = fields[1], False
        elif layer and fields[:2] == ["TYPE", "CUT"]:
            cut = True
        elif layer and cut and fields[:1] == ["RESISTANCE"] and len(fields) > 1 and fields[1] != "RPERSQ":
            cuts[layer] = float(fields[1])
        elif fields[:2] == ["END", layer]:
            layer, cut = None, False
    return cuts


def spef_capacitance(path):
    """Sum of the total capacitance of every D_NET in pF, or None without nets."""
    unit, total, nets = 1.0, 0.0, 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"FF": 1e-3, "PF": 1.0}.get(fields[2].upper(), float("nan"))
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return (total * unit, nets) if nets else None


def spef_digest(path):
    """SHA-256 of a SPEF without its *DATE line."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def liberty_corner(path):
    text = Path(path).read_text(errors="replace")[:20000]
    values = {key: re.search(rf"{key}\s*:\s*([^;\s]+)", text) for key in ("nom_voltage", "nom_temperature")}
    return {key: match.group(1) if match else "?" for key, match in values.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--database", action="append", required=True, help="LEVEL=results folder of its 6_final files")
    parser.add_argument("--views", required=True, type=Path, help="the partition's views folder")
    parser.add_argument("--rcx-rules", required=True, type=Path)
    parser.add_argument("--pdk-rules", type=Path, help="folder of the PDK's OpenRCX rule sets")
    parser.add_argument("--handoff-rules", required=True, type=Path, help="OpenRCX rules of the hand-off SPEF")
    parser.add_argument("--tech-lef", required=True, type=Path, help="tech LEF that gave the via resistances")
    parser.add_argument("--capacitance", action="append", required=True, help="CORNER=capacitance factor")
    parser.add_argument("--stamp", action="append", default=[], help="LEVEL=the flow's placement stamp")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    databases = dict(entry.split("=", 1) for entry in arguments.database)

    out = []
    out.append("BRODNICA-ALC hand-off views\n\n")
    out.append(paragraph(
        "Views of the channel partition alc_channel and of the block brodnica_alc, which places it four "
        "times as u_ch0 to u_ch3. Every file is listed at the end with its size and SHA-256."))
    out.append("Source\n\n")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    out.append(f"  commit        {git('rev-parse', 'HEAD').strip()}\n")
    if changed:
        out.append(textwrap.fill(f"{len(changed)} tracked files differ from the commit: "
                                 f"{', '.join(line[3:] for line in changed)}", width=92,
                                 initial_indent="  work tree     ", subsequent_indent=" " * 16) + "\n")
    else:
        out.append("  work tree     as committed\n")
    out.append(f"  written       {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
    for level, folder in databases.items():
        odb = Path(folder) / "6_final.odb"
        stamp = datetime.datetime.fromtimestamp(odb.stat().st_mtime, datetime.timezone.utc)
        out.append(f"  {level:<14}{os.path.relpath(odb, ROOT)}, {stamp:%Y-%m-%d %H:%M} UTC, sha256 {sha256(odb)}\n")
    out.append(f"  {'views':<14}{os.path.relpath(arguments.views, ROOT)} (partition LEF and Liberty, "
               "as the block was built on them)\n")

    out.append("\nParasitics\n\n")
    factors = {corner: float(value) for corner, value in (entry.split("=", 1) for entry in arguments.capacitance)}
    cuts = cut_resistances(arguments.tech_lef)
    out.append(paragraph(
        f"Each level has one SPEF for each corner (LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef). They come "
        f"from one extraction of 6_final.odb with the PDK's {arguments.handoff_rules.name}, after the cut layers "
        f"were set to their resistance in {arguments.tech_lef.name} "
        f"({', '.join(f'{name} {ohms:g}' for name, ohms in cuts.items())} ohm). "
        f"The typical file holds the extraction itself. The slow and fast files carry "
        f"{factors.get('slow', float('nan')):g} and {factors.get('fast', float('nan')):g} times its ground and "
        f"coupling capacitance, with the same resistance. The sums of the net capacitance below are read from "
        f"the files."))
    for level in databases:
        sums = {}
        for corner in ("slow", "typ", "fast"):
            spef = handoff / level / f"{level}_{corner}.spef"
            sums[corner] = spef_capacitance(spef) if spef.exists() else None
        typical = sums["typ"]
        cells = []
        for corner in ("slow", "typ", "fast"):
            if sums[corner] is None:
                cells.append(f"{corner} missing")
            else:
                ratio = f" ({sums[corner][0] / typical[0]:.4f})" if typical and corner != "typ" else ""
                cells.append(f"{corner} {sums[corner][0]:.3f} pF{ratio}")
        nets = f", {typical[1]} nets" if typical else ""
        out.append(f"  {level:<14}{', '.join(cells)}{nets}\n")
    out.append("\n")

    # The timing models are written on each corner's file
    found = interconnect(arguments.rcx_rules, arguments.pdk_rules)
    text = ("The top's timing model of each corner is written on that corner's SPEF above, and the "
            "partition's views on the same extraction of the partition, made in its views folder. ")
    equal = [level for level, folder in databases.items()
             if (handoff / level / f"{level}_typ.spef").exists()
             and spef_digest(Path(folder) / "6_final.spef") == spef_digest(handoff / level / f"{level}_typ.spef")]
    if equal:
        text += (f"The final stage's own SPEF, written with the platform's {arguments.rcx_rules.name}, is the "
                 f"typical file of {' and '.join(equal)} apart from its date line. ")
    if found:
        name, path, ours, theirs = found
        text += (f"Its Metal2 wire resistance ({ours:g}) matches the {name} rule set that the PDK ships for other "
                 f"flows ({path.name}, {theirs:g}).")
    else:
        text += "The platform's rule file names no interconnect corner, and none of the PDK's rule sets matches it."
    out.append(paragraph(text))

    out.append("Timing models\n\n")
    for level in databases:
        corners = []
        for corner in ("slow", "typ", "fast"):
            lib = handoff / level / f"{level}_{corner}.lib"
            if lib.exists():
                values = liberty_corner(lib)
                corners.append(f"{corner} {values['nom_voltage']} V {values['nom_temperature']} C")
            else:
                corners.append(f"{corner} missing")
        out.append(f"  {level:<14}{', '.join(corners)}\n")
    out.append("\n")
    out.append(paragraph(
        "Each corner was written in its own OpenROAD session from the final database and its SPEF, with the "
        "clock source latency at zero and without the driving cells of the block constraints, so the chip "
        "times its own drivers into the pins. The clock pins carry the insertion delay as minimum and maximum "
        "clock tree path arcs, the partitions' own trees and the 5% derate included, and every clock-to-output "
        "arc counts the tree from the clock pin. The partition's alc_channel_CORNER.lib carries both modes, "
        "the functional arcs on core_clk and lane_clk and the shift arcs on scan_clk, since each mode makes "
        "only its own clocks. The block's brodnica_alc_shift_CORNER.lib models its shift mode."))

    out.append("Netlists and constraints\n\n")
    out.append(paragraph(
        "The netlists are written from each 6_final.odb with every cell but the fill and decap cells. Unlike "
        "6_final.v they keep the antenna diodes, which the SPEF names, so that the parasitics of every net "
        "annotate. The block netlist instantiates alc_channel, whose netlist is the partition's."))
    sdc_log = handoff / "checks" / "sdc.log"
    reasons = sdc_log.exists() and "exit status 0" in sdc_log.read_text()
    out.append(paragraph(
        "The constraints are one file for each level and mode, written from the project's own. "
        + ("Every exception has its reason in the comment above it. " if reasons else
           "Not every exception has its reason in the comment above it yet: the sdc check below lists them. ")
        + "The project's files form each port budget as -clock CLOCK -reference_pin PIN at the register "
        "nearest the mean clock arrival, with a library of the sign-off tool. Here that register is evaluated "
        "on the final layout at all three corners and written out by name, so the files source nothing."))

    # The constraints that each database was placed with, from the flow's stamp
    for entry in arguments.stamp:
        level, stamp = entry.split("=", 1)
        stamped = {}
        if Path(stamp).exists():
            for line in Path(stamp).read_text().splitlines():
                fields = line.split()
                if len(fields) == 2:
                    stamped[fields[1]] = fields[0]
        for sdc in sorted((handoff / level).glob("*.sdc")):
            key = f"constraints/{sdc.name}"
            if key not in stamped:
                state = f"not in the placement stamp {os.path.relpath(stamp, ROOT)}"
            elif stamped[key] == sha256(ROOT / key):
                state = f"written from {key}, the file that the database was placed with"
            else:
                state = f"written from {key}, which DIFFERS from the file that the database was placed with"
            out.append(f"  {sdc.name:<26}{state}\n")

    out.append("\nChecks\n\n")
    logs = sorted((handoff / "checks").glob("*.log"))
    if not logs:
        out.append("  none ran\n")
    for log in logs:
        # The recipe ends each log with the check's exit status; a log without it did not finish
        lines = [line for line in log.read_text().splitlines() if line.strip()]
        status = lines.pop() if lines and lines[-1].startswith("exit status ") else "no exit status"
        failed = [line for line in lines if line.startswith("FAIL")]
        verdict = "PASS" if status == "exit status 0" and not failed else "FAIL"
        out.append(f"  {verdict}  {log.stem}: {lines[-1] if lines else 'no output'} ({status})\n")
        for line in failed[:12]:
            out.append(f"        {line}\n")

    gray = handoff / "reports" / "gray_buses.rst"
    out.append("\nGray-bus report\n\n")
    out.append(f"  {'reports/gray_buses.rst' if gray.exists() else 'not included: doc/gray_buses.rst does not exist'}\n")

    out.append("\nFiles\n\n")
    manifest = handoff / "MANIFEST.txt"
    for path in sorted(handoff.rglob("*")):
        if path.is_file() and path != manifest:
            out.append(f"  {path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(handoff)}\n")

    manifest.write_text("".join(out))
    print(f"handoff_manifest: {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
