#!/usr/bin/env python3
"""The block Liberty's clock tree arcs against the sink arrivals that clock_insertion.tcl measures."""

import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE = 0.020
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# Each arc and the measurement that it must give: a min arc the earliest sink on the early
# side, a max arc the latest sink on the late side, each for its own edge at the port
ARCS = {
    ("min", "rise"): ("early", "rise", "earliest"),
    ("min", "fall"): ("early", "fall", "earliest"),
    ("max", "rise"): ("late", "rise", "latest"),
    ("max", "fall"): ("late", "fall", "latest"),
}

ARRIVAL = re.compile(r"arrival (\S+) (func|shift) (slow|typ|fast) (early|late) (rise|fall) "
                     r"earliest (\S+) latest (\S+) sinks (\d+)")
HEADER = re.compile(r"Design brodnica_alc flat with four alc_channel copies, mode (\w+), corner (\w+)$")
CLOSING = re.compile(r"clock_insertion (?:(shift) )?(slow|typ|fast): (.*)$")
BROKEN = re.compile(r"^(FAIL (input|link|annotation)|Error)")

failures = 0


class BadInput(Exception):
    pass


def report(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise BadInput(f"{where}: '{text}' is not a finite number")
    return value


def read_liberty(path):
    """Library name, and for each clock pin of the cell its clock tree arcs {(min|max, rise|fall): ns}."""
    library = None
    stack = []
    clocks = {}
    pin = None
    timing = None
    table = None
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_of_line}"
        text = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if group:
            kind, name = group.groups()
            if kind == "library" and not stack:
                library = name
            elif kind == "pin" and [k for k, _ in stack] == ["library", "cell"]:
                pin = {"name": name, "clock": False, "timings": []}
            elif kind == "timing" and pin is not None and len(stack) == 3:
                timing = {"where": where}
            elif kind in ("cell_rise", "cell_fall") and timing is not None:
                table = kind[5:]
            stack.append((kind, name))
            continue
        if text == "}":
            if not stack:
                raise BadInput(f"{where}: a closing brace without a group")
            kind, _ = stack.pop()
            if kind == "timing" and timing is not None:
                pin["timings"].append(timing)
                timing = None
            elif kind == "pin" and pin is not None and len(stack) == 2:
                arcs = {}
                for entry in pin["timings"]:
                    kind_of_arc = re.fullmatch(r"(min|max)_clock_tree_path", entry.get("type", ""))
                    if not kind_of_arc:
                        continue
                    if entry.get("sense") != "positive_unate":
                        raise BadInput(f"{entry['where']}: clock tree arc of {pin['name']} is "
                                       f"{entry.get('sense', 'without a sense')}, not positive_unate")
                    for edge in ("rise", "fall"):
                        key = (kind_of_arc.group(1), edge)
                        if key in arcs:
                            raise BadInput(f"{entry['where']}: a second {key[0]} {edge} clock tree arc on {pin['name']}")
                        if edge not in entry:
                            raise BadInput(f"{entry['where']}: {key[0]} clock tree arc of {pin['name']} has no cell_{edge}")
                        where_of_values, cells = entry[edge]
                        if len(cells) != 1:
                            raise BadInput(f"{where_of_values}: a clock tree table with {len(cells)} values, not a scalar")
                        arcs[key] = number(cells[0].strip(), where_of_values)
                if pin["clock"]:
                    clocks[pin["name"]] = arcs
                elif arcs:
                    raise BadInput(f"{where}: {pin['name']} has clock tree arcs but is not a clock pin")
                pin = None
            elif kind in ("cell_rise", "cell_fall"):
                table = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$', text)
        if attribute and pin is not None:
            key, value = attribute.groups()
            if key == "clock" and len(stack) == 3:
                pin["clock"] = value.strip() == "true"
            elif timing is not None and key == "timing_type":
                timing["type"] = value.strip()
            elif timing is not None and key == "timing_sense":
                timing["sense"] = value.strip()
        values = re.match(r'values\s*\(\s*"([^"]*)"\s*\)\s*;$', text)
        if values and table and timing is not None:
            timing[table] = (where, values.group(1).split(","))
    if stack:
        raise BadInput(f"{path}: {len(stack)} groups left open at the end")
    if library is None:
        raise BadInput(f"{path}: no library group")
    if not clocks:
        raise BadInput(f"{path}: no clock pin")
    for name, arcs in clocks.items():
        missing = [f"{side} {edge}" for side, edge in ARCS if (side, edge) not in arcs]
        if missing:
            raise BadInput(f"{path}: clock pin {name} has no {', '.join(missing)} clock tree arc")
    return library, clocks


def read_insertion(path):
    """(mode, corner) of a clock_insertion.tcl log and {clock: {(side, edge): (earliest, latest, sinks)}}."""
    header = None
    closing = None
    arrivals = {}
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_of_line}"
        if BROKEN.match(line):
            raise BadInput(f"{where}: the session could not measure: {line.strip()}")
        found = HEADER.match(line)
        if found:
            header = found.groups()
            continue
        found = CLOSING.match(line)
        if found:
            closing = (found.group(1) or "func", found.group(2), found.group(3))
            continue
        if line.startswith("arrival"):
            found = ARRIVAL.fullmatch(line.strip())
            if not found:
                raise BadInput(f"{where}: arrival line not understood: {line.strip()}")
            clock, mode, corner, side, edge, earliest, latest, sinks = found.groups()
            if header is None or (mode, corner) != header:
                raise BadInput(f"{where}: arrival for {mode} {corner} in a log of {header}")
            entry = arrivals.setdefault(clock, {})
            if (side, edge) in entry:
                raise BadInput(f"{where}: a second {side} {edge} arrival for {clock}")
            entry[(side, edge)] = (number(earliest, where), number(latest, where), int(sinks))
    if header is None:
        raise BadInput(f"{path}: no design line, not a clock_insertion log")
    if closing is None:
        raise BadInput(f"{path}: no closing clock_insertion line, so the session did not finish")
    if (closing[0], closing[1]) != header:
        raise BadInput(f"{path}: closing line for {closing[0]} {closing[1]} in a log of {header}")
    if "could not be measured" in closing[2]:
        raise BadInput(f"{path}: {closing[2]}")
    if not arrivals:
        raise BadInput(f"{path}: no arrival lines")
    for clock, entry in arrivals.items():
        missing = [f"{side} {edge}" for side, edge, _ in ARCS.values() if (side, edge) not in entry]
        if missing:
            raise BadInput(f"{path}: no {', '.join(missing)} arrival for {clock}")
    return header, arrivals


def pair(text, what, keys):
    if "=" not in text or ":" not in text.split("=", 1)[0]:
        raise BadInput(f"{what} '{text}' is not MODE:CORNER=FILE")
    key, name = text.split("=", 1)
    mode, corner = key.split(":", 1)
    if mode not in MODES or corner not in keys:
        raise BadInput(f"{what} '{text}': unknown mode or corner")
    return (mode, corner), Path(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True, help="MODE:CORNER=FILE")
    parser.add_argument("--insertion", action="append", required=True, help="a clock_insertion.tcl log")
    arguments = parser.parse_args()

    try:
        libraries = dict(pair(text, "--liberty", CORNERS) for text in arguments.liberty)
        paths = [Path(name) for name in arguments.insertion]
        missing = [str(path) for path in list(libraries.values()) + paths if not path.is_file()]
        if missing:
            raise BadInput(f"missing {', '.join(missing)}")
        models = {key: read_liberty(path) for key, path in libraries.items()}
        measured = {}
        for path in paths:
            key, arrivals = read_insertion(path)
            if key in measured:
                raise BadInput(f"{path}: a second log of {key[0]} {key[1]}")
            measured[key] = arrivals
        modes = sorted({mode for mode, _ in models})
        for mode in modes:
            for corner in CORNERS:
                if (mode, corner) not in models:
                    raise BadInput(f"no {mode} Liberty at the {corner} corner")
            for corner in CORNERS:
                if (mode, corner) not in measured:
                    raise BadInput(f"no {mode} clock_insertion log at the {corner} corner")
        extra = sorted(set(measured) - set(models))
        if extra:
            raise BadInput(f"clock_insertion logs without a Liberty: {extra}")
    except (BadInput, OSError, UnicodeDecodeError) as error:
        print(f"FAIL input: {error}")
        print("handoff_clock_arcs: could not compare")
        return 2

    # One library name a mode, distinct between the modes
    names = {mode: sorted({models[(mode, corner)][0] for corner in CORNERS}) for mode in modes}
    report("library_names", all(len(found) == 1 for found in names.values())
           and len({found[0] for found in names.values()}) == len(names),
           ", ".join(f"{mode} {' '.join(found)}" for mode, found in names.items()))

    # Measured corners
    for (mode, corner), arrivals in sorted(measured.items()):
        _, clocks = models[(mode, corner)]
        if set(clocks) != set(arrivals):
            report(f"clocks {mode} {corner}", False,
                   f"Liberty clock pins {sorted(clocks)}, measured clocks {sorted(arrivals)}")
            continue
        for clock in sorted(clocks):
            rows = []
            worst = (0.0, None)
            for (kind, edge), (side, measured_edge, end) in ARCS.items():
                earliest, latest, _ = arrivals[clock][(side, measured_edge)]
                target = earliest if end == "earliest" else latest
                difference = clocks[clock][(kind, edge)] - target
                worst = max(worst, (abs(difference), f"{kind} {edge}"))
                rows.append(f"{kind} {edge} {clocks[clock][(kind, edge)]:.3f} against {target:.3f} "
                            f"({difference:+.3f})")
            report(f"arcs {mode} {corner} {clock}", worst[0] <= TOLERANCE,
                   f"worst {worst[1]} by {worst[0]:.3f} ns (limit {TOLERANCE:.3f}); {'; '.join(rows)}")

    print(f"handoff_clock_arcs: {failures} failed" if failures else "handoff_clock_arcs: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
