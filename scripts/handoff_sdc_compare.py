#!/usr/bin/env python3
"""Constraints of a hand-off SDC as read alone, against the project's as read with their library."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CLOCKS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_sense"}
BUDGETS = {"set_input_delay", "set_output_delay"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
              "set_disable_timing"}
CASES = {"set_case_analysis", "set_logic_zero", "set_logic_one"}
DERATES = {"set_timing_derate"}
SURROUNDINGS = {"set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
                "set_max_capacitance", "set_max_fanout", "set_max_area", "set_units", "current_design"}
KINDS = (("clock", CLOCKS), ("exception", EXCEPTIONS), ("case analysis", CASES), ("derate", DERATES),
         ("surrounding", SURROUNDINGS))

BUDGET = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<value>-?[0-9.]+)"
    r" -clock \[get_clocks \{(?P<clock>[^}]+)\}\]"
    r"(?P<clock_fall> -clock_fall)?"
    r"(?: -(?P<edge>rise|fall))?"
    r"(?: -(?P<side>min|max))?"
    r" -add_delay"
    r"(?: -reference_pin \[get_pins \{(?P<reference>[^}]+)\}\])?"
    r" \[get_ports \{(?P<port>[^}]+)\}\]$")


class InputError(Exception):
    pass


def commands(path):
    """Each command of a written SDC with its continuation lines joined and its spacing made single."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    found = []
    text = ""
    for line in lines:
        if not text and (not line.strip() or line.lstrip().startswith("#")):
            continue
        text += line
        if text.endswith("\\"):
            text = text[:-1] + " "
            continue
        found.append(" ".join(text.split()))
        text = ""
    if text:
        raise InputError(f"{path}: the last command continues past the end of the file")
    return found


def read(path):
    """(budgets, other commands by kind): budgets keyed by command, port, clock, clock edge,
    data edge and side, each with its value and reference pin."""
    budgets = {}
    others = {kind: Counter() for kind, _ in KINDS}
    for text in commands(path):
        command = text.split()[0]
        if command in BUDGETS:
            match = BUDGET.match(text)
            if not match:
                raise InputError(f"{path}: unparsed budget: {text}")
            edges = [match["edge"]] if match["edge"] else ["rise", "fall"]
            sides = [match["side"]] if match["side"] else ["min", "max"]
            clock_edge = "fall" if match["clock_fall"] else "rise"
            for edge in edges:
                for side in sides:
                    key = (match["command"], match["port"], match["clock"], clock_edge, edge, side)
                    if key in budgets:
                        raise InputError(f"{path}: two budgets for {describe(key)}")
                    budgets[key] = (float(match["value"]), match["reference"] or "")
            continue
        for kind, names in KINDS:
            if command in names:
                others[kind][text] += 1
                break
        else:
            raise InputError(f"{path}: unexpected command: {text[:120]}")
    return budgets, others


def describe(key):
    command, port, clock, clock_edge, edge, side = key
    clock_text = clock if clock_edge == "rise" else f"{clock} falling"
    return f"{command} -{side} {edge} {port} against {clock_text}"


def group(key):
    command, _, clock, clock_edge, _, side = key
    return f"{command} -{side} against {clock}{'' if clock_edge == 'rise' else ' falling'}"


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def budget_text(budget):
    value, reference = budget
    return f"{value:g} ns" + (f" at {reference}" if reference else " at the clock pin")


def compare(label, project, handoff):
    project_budgets, project_others = project
    handoff_budgets, handoff_others = handoff
    failures = 0

    # Port budgets, grouped by command, side and clock
    problems = {}
    for key in sorted(set(project_budgets) | set(handoff_budgets)):
        if key not in handoff_budgets:
            problem = "missing"
            text = budget_text(project_budgets[key])
        elif key not in project_budgets:
            problem = "added"
            text = budget_text(handoff_budgets[key])
        elif handoff_budgets[key] != project_budgets[key]:
            problem = "different"
            text = f"{budget_text(handoff_budgets[key])}, project {budget_text(project_budgets[key])}"
        else:
            continue
        problems.setdefault((group(key), problem), {}).setdefault(key[1], f"{key[1]} {key[4]} ({text})")
    for (name, problem), ports in problems.items():
        examples = "; ".join(list(ports.values())[:2])
        print(f"FAIL budget {label}: {name} {problem} on {counted(len(ports), 'port')}, such as {examples}")
        failures += 1

    # Clocks, exceptions, case analysis, derates and surroundings, command by command
    for kind, _ in KINDS:
        missing = project_others[kind] - handoff_others[kind]
        extra = handoff_others[kind] - project_others[kind]
        for text in missing:
            print(f"FAIL {kind} {label}: missing: {text[:200]}")
            failures += 1
        for text in extra:
            print(f"FAIL {kind} {label}: not in the project's constraints: {text[:200]}")
            failures += 1

    clocks = sum(1 for text in project_others["clock"] if text.startswith("create_"))
    ports = len({key[1] for key in project_budgets})
    budgets = len({key[:4] + key[5:] for key in project_budgets})
    referenced = sorted({budget[1] for budget in project_budgets.values() if budget[1]})
    if not clocks or not project_budgets:
        print(f"FAIL input {label}: the project's constraints gave {clocks} clocks and "
              f"{len(project_budgets)} budgets")
        failures += 1
    commands = ", ".join(counted(sum(project_others[kind].values()), f"{kind} command")
                         for kind in ("exception", "case analysis", "derate"))
    summary = (f"{counted(clocks, 'clock')}, {counted(budgets, 'port budget')} (min and max, per port and clock)"
               f" on {counted(ports, 'port')} ({counted(len(referenced), 'reference pin')}), {commands}")
    if failures:
        print(f"handoff_sdc_alone {label}: {failures} differences from the project's {summary}")
    else:
        print(f"handoff_sdc_alone {label}: the same {summary} as the project's constraints")
        for reference in referenced:
            print(f"handoff_sdc_alone {label}: reference pin {reference}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--project", required=True, help="project constraints as read and written by write_sdc")
    parser.add_argument("--handoff", required=True, help="hand-off constraints as read and written by write_sdc")
    arguments = parser.parse_args()
    try:
        project = read(arguments.project)
        handoff = read(arguments.handoff)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1
    return 1 if compare(arguments.label, project, handoff) else 0


if __name__ == "__main__":
    sys.exit(main())
