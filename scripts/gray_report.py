#!/usr/bin/env python3
"""Gray-bus spread report in reStructuredText, from the tables that gray_bus.tcl writes."""

import argparse
import datetime
import math
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DELAY_LIMIT = 6.0
SPREAD_LIMIT = 1.0
CORNERS = {"slow": "Slow corner (1.08 V, 125 C)", "fast": "Fast corner (1.32 V, -40 C)"}
COPIES = {"alc_channel": ["alone"], "brodnica_alc": ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]}
POINTERS = {"write": "write pointer", "read": "read pointer"}
BITS = range(5)
INPUTS = {
    "PARTITION_NETLIST": "partition netlist",
    "PARTITION_SPEF": "partition parasitics",
    "TOP_NETLIST": "block netlist",
    "TOP_SPEF": "block parasitics",
}


class BadInput(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise BadInput(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    table = {"path": path, "inputs": {}, "limits": {}, "bits": {}}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}") from None
    ended = False
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if ended:
            raise BadInput(f"{where}: line after the closing row")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "meta" and len(fields) == 3 and fields[1] in ("level", "corner", "mode", "parasitics"):
            table[fields[1]] = fields[2]
        elif fields[0] == "meta" and len(fields) == 4 and fields[1] == "input":
            table["inputs"][fields[2]] = fields[3]
        elif fields[0] == "meta" and len(fields) == 4 and fields[1] == "limit" and fields[2] in ("delay", "spread"):
            table["limits"][fields[2]] = number(fields[3], where)
        elif fields[0] == "unmeasured" and len(fields) == 4:
            raise BadInput(f"{where}: {fields[1]} {fields[2]} pointer was not measured ({fields[3]})")
        elif fields[0] == "bit" and len(fields) == 9:
            copy, pointer, bit = fields[1], fields[2], fields[3]
            if not bit.isdigit() or int(bit) not in BITS:
                raise BadInput(f"{where}: bit '{bit}' is not one of 0 to 4")
            key = (copy, pointer, int(bit))
            if key in table["bits"]:
                raise BadInput(f"{where}: {copy} {pointer} bit {bit} appears twice")
            table["bits"][key] = {
                "delay": number(fields[4], where),
                "late": number(fields[5], where),
                "early": number(fields[6], where),
                "launch": fields[7],
                "stage": fields[8],
            }
        else:
            raise BadInput(f"{where}: unparsed line '{line}'")
    if not ended:
        raise BadInput(f"{path}: no closing row, so the session stopped before it finished")

    for name in ("level", "corner", "mode", "parasitics"):
        if name not in table:
            raise BadInput(f"{path}: no {name}")
    if table["mode"] != "func":
        raise BadInput(f"{path}: mode '{table['mode']}', not func")
    for name in table["inputs"]:
        if name not in INPUTS:
            raise BadInput(f"{path}: unknown input {name}")
    if table["level"] not in COPIES:
        raise BadInput(f"{path}: unknown level '{table['level']}'")
    if table["corner"] not in CORNERS:
        raise BadInput(f"{path}: unknown corner '{table['corner']}'")
    if table["limits"] != {"delay": DELAY_LIMIT, "spread": SPREAD_LIMIT}:
        raise BadInput(f"{path}: limits {table['limits']} are not the specification's 6.0 ns and 1.0 ns")
    return table


def buses(table):
    expected = {(copy, pointer, bit) for copy in COPIES[table["level"]] for pointer in POINTERS for bit in BITS}
    found = set(table["bits"])
    unexpected = sorted(found - expected)
    if unexpected:
        copy, pointer, bit = unexpected[0]
        raise BadInput(f"{table['path']}: {copy} {pointer} bit {bit} is not a bit of a {table['level']} pointer")
    missing = sorted(expected - found)
    if missing:
        names = []
        for copy in COPIES[table["level"]]:
            for pointer in POINTERS:
                bits = [bit for bit in BITS if (copy, pointer, bit) in missing]
                if len(bits) == len(BITS):
                    names.append(f"the whole {copy} {pointer} pointer")
                elif bits:
                    names.append(f"{copy} {pointer} bit {', '.join(map(str, bits))}")
        raise BadInput(f"{table['path']}: missing {'; '.join(names)}")

    rows = []
    for copy in COPIES[table["level"]]:
        for pointer in POINTERS:
            bits = [table["bits"][(copy, pointer, bit)] for bit in BITS]
            worst = max(bits, key=lambda entry: entry["delay"])
            late = [entry["late"] for entry in bits]
            early = [entry["early"] for entry in bits]
            spread = max(late) - min(early)
            rows.append({
                "copy": copy,
                "pointer": pointer,
                "delay": worst["delay"],
                "late": late,
                "early": early,
                "spread": spread,
                "met": worst["delay"] <= DELAY_LIMIT and spread <= SPREAD_LIMIT,
            })
    return rows


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise BadInput(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def document(tables, databases, command):
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--", "rtl", "constraints", "flow", "scripts")
    changed_count = len(changed.splitlines())
    measured = max(table["path"].stat().st_mtime for table in tables)
    measured = datetime.datetime.fromtimestamp(measured, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    order = [copy for level in COPIES for copy in COPIES[level]]
    results = {corner: [] for corner in CORNERS}
    for table in tables:
        results[table["corner"]] += buses(table)
    for rows in results.values():
        rows.sort(key=lambda row: (order.index(row["copy"]), list(POINTERS).index(row["pointer"])))
    misses = [(corner, row) for corner in CORNERS for row in results[corner] if not row["met"]]

    lines = [
        f".. Generated by \"{command}\" (scripts/gray_report.py) from the Gray-bus tables of",
        "   scripts/gray_bus.tcl. Edit the generator or rerun it, never this file.",
        "",
        "Gray-bus spread report",
        "======================",
        "",
        "Each lane's elastic buffer passes two 5-bit Gray pointers across its clock boundary. The",
        "write pointer goes from the lane clock into ``core_clk`` and the read pointer from",
        "``core_clk`` into the lane clock, each from a register straight into a two-stage",
        "synchronizer. The other synchronizers carry single bits (the overflow toggle, the lane",
        "state and the resets), so the pointers are the only multi-bit crossings.",
        "",
        f"Every pointer bit must reach its first synchronizer stage within {DELAY_LIMIT:.1f} ns of its",
        f"launch register's clock, and the bits of one pointer must arrive within {SPREAD_LIMIT:.1f} ns of",
        "each other, at the slow and the fast corner. A bit's delay is measured on its max path",
        "from the launch register's clock pin to the stage's D pin, with the late derate and",
        "without clock latency.",
        "",
        "Each bit has two arrivals at the D pin, both with the launch register's clock latency. The",
        "late arrival is the later of rise and fall on the max path with the late derate, and the",
        "early arrival the earlier of rise and fall on the min path with the early derate (the",
        "constraints derate by 5% either way). The spread of a pointer is its latest late arrival",
        "less its earliest early arrival, because its bits can change at any time in that window.",
        "These are the max- and min-delay bounds of *Sequential Circuits* (S. P. Mohanty, Digital",
        "CMOS VLSI Design), sections \"Max-Delay: Flip-Flops\", \"Min-Delay: Flip-Flops\" and",
        "\"Skew: Flip-Flops\", taken between the bits of one pointer. The partition is timed alone",
        "(copy ``alone``) and as its four copies ``u_ch0`` to ``u_ch3`` in the flat block.",
        "",
    ]
    every = [row for rows in results.values() for row in rows]
    worst = (f"The longest bit takes {max(row['delay'] for row in every):.3f} ns and the largest spread is "
             f"{max(row['spread'] for row in every):.3f} ns.")
    if misses:
        names = ", ".join(f"{row['copy']} {POINTERS[row['pointer']]} ({corner})" for corner, row in misses)
        count = "One pointer misses" if len(misses) == 1 else f"{len(misses)} pointers miss"
        lines += [*textwrap.wrap(f"**{count} a limit:** {names}. {worst}", 90), ""]
    else:
        lines += [*textwrap.wrap(f"Every pointer is within both limits at both corners. {worst}", 90), ""]

    for corner, title in CORNERS.items():
        lines += [title, "-" * len(title), ""]
        rows = [
            [
                POINTERS[row["pointer"]],
                f"``{row['copy']}``",
                f"{row['delay']:.3f}",
                f"{max(row['late']):.3f}",
                f"{min(row['early']):.3f}",
                f"{row['spread']:.3f}",
                f"{DELAY_LIMIT:.1f} / {SPREAD_LIMIT:.1f}",
                "PASS" if row["met"] else "**FAIL**",
            ]
            for row in results[corner]
        ]
        header = ["Bus", "Copy", "Worst delay (ns)", "Latest late (ns)", "Earliest early (ns)", "Spread (ns)",
                  "Limit (ns)", "Result"]
        lines += list_table(header, rows, [16, 10, 14, 14, 14, 12, 12, 10])

        lines += [f"Arrivals of every bit at the {corner} corner, in ns:", ""]
        rows = [
            [POINTERS[row["pointer"]], f"``{row['copy']}``", kind, *(f"{value:.3f}" for value in row[kind])]
            for row in results[corner]
            for kind in ("late", "early")
        ]
        header = ["Bus", "Copy", "Arrival", *(f"Bit {bit}" for bit in BITS)]
        lines += list_table(header, rows, [18, 12, 10, 12, 12, 12, 12, 12])

    source = f"commit ``{commit}``"
    if changed_count:
        source += f", with {changed_count} files changed under rtl, constraints, flow and scripts"
    early = [level for level, path in databases.items() if Path(path).name != "6_final.odb"]
    run = (f"The tables were measured in OpenSTA on {measured}, from {source}, and this page was "
           f"written from them by ``{command}``.")
    if early:
        run += (f" The {' and '.join(early)} {'database is' if len(early) == 1 else 'databases are'} not "
                "the final one, so these figures are estimates until they are measured again on the "
                "routed database with extracted parasitics.")
    lines += ["Run", "---", "", *textwrap.wrap(run, 90), ""]
    inputs = [[f"{level} database", f"``{path}``"] for level, path in databases.items()]
    files = {}
    for table in tables:
        files.update({name: path for name, path in table["inputs"].items() if name.endswith("_NETLIST")})
    inputs += [[label, f"``{files[name]}``"] for name, label in INPUTS.items() if name in files]
    for corner in CORNERS:
        files = {}
        parasitics = ""
        for table in tables:
            if table["corner"] == corner:
                files.update({name: path for name, path in table["inputs"].items() if name.endswith("_SPEF")})
                parasitics = table["parasitics"]
        inputs += [[f"{label}, {corner}", f"``{files[name]}``"] for name, label in INPUTS.items() if name in files]
        inputs += [[f"parasitics source, {corner}", parasitics]]
    lines += list_table(["Input", "File"], inputs, [30, 70])
    return "\n".join(lines).rstrip() + "\n", misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path, help="tables of gray_bus.tcl, one level and corner each")
    parser.add_argument("--output", required=True, type=Path, help="document to write")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH",
                        help="database that each level's netlist was written from")
    parser.add_argument("--command", default="make gray-report", help="command named in the document")
    args = parser.parse_args()

    try:
        databases = {}
        for entry in args.database:
            level, _, path = entry.partition("=")
            if level not in COPIES or not path:
                raise BadInput(f"--database {entry}: expected LEVEL=PATH with a level of {sorted(COPIES)}")
            databases[level] = path
        databases = {level: databases[level] for level in COPIES if level in databases}
        for level in COPIES:
            if level not in databases:
                raise BadInput(f"no --database for {level}")

        tables = [read_table(path) for path in args.tables]
        found = [(table["level"], table["corner"]) for table in tables]
        for level in COPIES:
            for corner in CORNERS:
                if found.count((level, corner)) != 1:
                    raise BadInput(f"{found.count((level, corner))} tables for {level} at the {corner} corner, not 1")
        files = {}
        parasitics = {}
        for table in tables:
            corner = table["corner"]
            for name, path in table["inputs"].items():
                if files.setdefault((corner, name), path) != path:
                    raise BadInput(f"{table['path']}: {name} is {path}, another {corner} table read "
                                   f"{files[(corner, name)]}")
            if parasitics.setdefault(corner, table["parasitics"]) != table["parasitics"]:
                raise BadInput(f"{table['path']}: parasitics differ from those of another {corner} table")

        text, misses = document(tables, databases, args.command)
    except BadInput as error:
        print(f"gray_report: FAIL input: {error}", file=sys.stderr)
        return 2

    staged = args.output.with_name(args.output.name + ".new")
    staged.write_text(text)
    staged.replace(args.output)
    for corner, row in misses:
        print(f"gray_report: FAIL {row['copy']} {row['pointer']} {corner}: worst bit {row['delay']:.3f} ns, "
              f"spread {row['spread']:.3f} ns")
    count = sum(len(COPIES[level]) * len(POINTERS) for level in COPIES) * len(CORNERS)
    print(f"gray_report: {count} pointers, {len(misses)} over a limit; wrote {args.output}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
