#!/usr/bin/env python3
"""Merge the partition's timing models, written at several input transitions, into one Liberty."""

import argparse
import re
import sys

TABLE = re.compile(r'^(\s*)(\w+)\((scalar|template_1)\) \{$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
SLACK_COLUMNS = {('setup', 'rise'): 0, ('setup', 'fall'): 1, ('hold', 'rise'): 2, ('hold', 'fall'): 3}
CHECKS = {'setup_rising', 'hold_rising', 'setup_falling', 'hold_falling',
          'recovery_rising', 'removal_rising', 'recovery_falling', 'removal_falling'}
CLOCKED = {'rising_edge', 'falling_edge', 'min_clock_tree_path', 'max_clock_tree_path'}


def fail(message):
    print(f'view_tables: FAIL {message}')
    sys.exit(2)


def numbers(text):
    return [float(value) for value in text.split(',')]


def joined(values):
    return ', '.join(f'{value:.5f}' for value in values)


def read_checks(path, clock_slews, data_slews):
    """Setup and hold at each input from its slacks with a zero input delay, by transitions, clock and port."""
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 9:
                fail(f'{path}:{number}: {len(fields)} fields, not 9')
            try:
                clock_slew, data_slew, period = float(fields[0]), float(fields[1]), float(fields[3])
                slacks = [float(value) for value in fields[5:]]
            except ValueError:
                fail(f'{path}:{number}: unparsed line {line.strip()}')
            if clock_slew not in clock_slews or data_slew not in data_slews:
                fail(f'{path}:{number}: transitions {clock_slew}, {data_slew} are not in the sweep')
            setup = [period - slack for slack in slacks[:2]]
            hold = [-slack for slack in slacks[2:]]
            checks[(clock_slews.index(clock_slew), data_slews.index(data_slew), fields[2], fields[4])] = setup + hold
    return checks


def sorted_timing(text):
    """Each run of adjacent timing groups in the order of their text.

    write_timing_model writes a pin's timing groups in an order that changes from one
    session to the next, with the same values, so that views written twice would differ."""
    lines = text.split('\n')
    output = []
    run = []
    number = 0
    while number < len(lines):
        if lines[number].strip() != 'timing() {':
            if run:
                output.extend(line for group in sorted(run) for line in group)
                run = []
            output.append(lines[number])
            number += 1
            continue
        depth = 0
        group = []
        while True:
            if number >= len(lines):
                fail('a timing group is not closed')
            line = lines[number]
            group.append(line)
            depth += line.count('{') - line.count('}')
            number += 1
            if depth == 0:
                break
        run.append(group)
    if run:
        output.extend(line for group in sorted(run) for line in group)
    return '\n'.join(output)


def liberty_cell_tables(path, cell):
    """Delay and transition tables of a single-input cell's first timing group."""
    with open(path) as handle:
        text = handle.read().replace('\\\n', '')
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        fail(f'no cell {cell} in {path}')
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start.end():end]
    tables = {}
    for name in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
        match = re.search(name + r'\s*\(\s*"?\w+"?\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\);\s*'
                          r'index_2\s*\(\s*"([^"]*)"\s*\);\s*values\s*\(([^;]*)\);', body)
        if not match:
            fail(f'no {name} table with two indices under {cell} in {path}')
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(3))]
        tables[name] = (numbers(match.group(1)), numbers(match.group(2)), rows)
    return tables


def segment(index, value):
    """The table segment that holds or extrapolates to value, as the timer reads it."""
    for number in range(len(index) - 2):
        if value < index[number + 1]:
            return number
    return len(index) - 2


def lookup(table, slew, load):
    """Bilinear interpolation, with linear extrapolation beyond the indices."""
    slews, loads, rows = table
    i, j = segment(slews, slew), segment(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (rows[i][j] * (1 - x) * (1 - y) + rows[i + 1][j] * x * (1 - y)
            + rows[i][j + 1] * (1 - x) * y + rows[i + 1][j + 1] * x * y)


def tap_loads(path, cell, liberty):
    """Capacitance of each pin in the tap table, rise and fall, for the tap cell.

    The table holds the registers' mean arrival at ideal transitions on the pin, and with the
    tap cell driving the pin through its wire, which the timer counts beyond the cell's
    unloaded delay. The capacitance C solves delay(C) + arrival(transition(C)) =
    delay(0) + driven arrival, with the cell's tables at the tap's input transition."""
    ideal = {}
    driven = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or fields[1] not in ('ideal', 'driven'):
                fail(f'{path}:{number}: unparsed line {line.strip()}')
            try:
                slew, rise, fall = (float(value) for value in fields[2:])
            except ValueError:
                fail(f'{path}:{number}: unparsed line {line.strip()}')
            if fields[1] == 'ideal':
                ideal.setdefault(fields[0], []).append((slew, rise, fall))
            else:
                driven[fields[0]] = (slew, rise, fall)
    if set(ideal) != set(driven):
        fail(f'{path}: ideal rows for {sorted(ideal)}, driven rows for {sorted(driven)}')
    if not driven:
        return {}
    tables = liberty_cell_tables(liberty, cell)
    loads = {}
    for pin, (tap_slew, *driven_means) in sorted(driven.items()):
        points = sorted(ideal[pin])
        if len(points) < 2:
            fail(f'{path}: fewer than two ideal transitions for {pin}')
        slews = [point[0] for point in points]
        loads[pin] = []
        for column, (delay, transition) in enumerate((('cell_rise', 'rise_transition'),
                                                     ('cell_fall', 'fall_transition'))):
            means = [point[1 + column] for point in points]

            def arrival(load):
                slew = lookup(tables[transition], tap_slew, load)
                number = segment(slews, slew)
                share = (slew - slews[number]) / (slews[number + 1] - slews[number])
                mean = means[number] + (means[number + 1] - means[number]) * share
                return lookup(tables[delay], tap_slew, load) + mean

            target = lookup(tables[delay], tap_slew, 0.0) + driven_means[column]
            low, high = 0.0, 1.0
            if not arrival(low) <= target <= arrival(high):
                fail(f'{pin}: no load between 0 and 1 pF gives the driven arrival {target:.4f} ns')
            for _ in range(60):
                middle = (low + high) / 2
                if arrival(middle) < target:
                    low = middle
                else:
                    high = middle
            loads[pin].append((low + high) / 2)
    return loads


def with_pin_loads(text, loads):
    """The pins' capacitance replaced by rise and fall capacitance; returns the text and the old values."""
    written = {}
    for pin, (rise, fall) in loads.items():
        match = re.search(r'(\n(\s*)pin\("' + re.escape(pin) + r'"\) \{\n(?:\s*\w+ : [^;\n]*;\n)*?)'
                          r'(\s*)capacitance : ([0-9.eE+-]+);\n', text)
        if not match:
            fail(f'no capacitance on pin {pin}')
        indent = match.group(3)
        written[pin] = float(match.group(4))
        replacement = (f'{match.group(1)}{indent}capacitance : {max(rise, fall):.4f};\n'
                       f'{indent}rise_capacitance : {rise:.4f};\n{indent}fall_capacitance : {fall:.4f};\n')
        text = text[:match.start()] + replacement + text[match.end():]
    return text, written


def read(path):
    with open(path) as handle:
        return handle.read().split('\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--data-slews', required=True, help='comma-separated, in ns')
    parser.add_argument('--clock-slews', required=True, help='comma-separated, in ns')
    parser.add_argument('--checks', required=True, help='slacks at each input, from the session')
    parser.add_argument('--asynchronous', default='', help='inputs whose checks keep the models\' values')
    parser.add_argument('--tap', help='arrivals for the clock pins\' load, from the session')
    parser.add_argument('--tap-cell', help='the cell that drives those pins at the top')
    parser.add_argument('--tap-liberty', help='the Liberty that holds the tap cell')
    parser.add_argument('--output', required=True)
    parser.add_argument('models', nargs='+', help='one per clock slew and data slew, data slew fastest')
    args = parser.parse_args()
    data_slews = numbers(args.data_slews)
    clock_slews = numbers(args.clock_slews)
    if len(args.models) != len(data_slews) * len(clock_slews):
        fail(f'{len(args.models)} models for {len(clock_slews)} clock and {len(data_slews)} data transitions')
    models = [read(path) for path in args.models]
    checks = read_checks(args.checks, clock_slews, data_slews)
    asynchronous = set(filter(None, args.asynchronous.split(',')))

    # Every model must have the same groups in the same order
    reference = models[0]
    for path, lines in zip(args.models[1:], models[1:]):
        if len(lines) != len(reference):
            fail(f'{path} has {len(lines)} lines, {args.models[0]} {len(reference)}')
        for number, (line, first) in enumerate(zip(lines, reference), 1):
            if line != first and not (VALUES.match(line) and VALUES.match(first)) \
                    and not line.strip().startswith('comment'):
                fail(f'{path}:{number} differs from the first model outside a table: {line.strip()}')

    def value_at(number, clock, data):
        match = VALUES.match(models[clock * len(data_slews) + data][number])
        return numbers(match.group(1))

    # Templates after the first one, which indexes by load
    output = []
    timing_type = None
    tables = 0
    worst_spread = 0.0
    derated = 0.0
    pin = related = None
    number = 0
    while number < len(reference):
        line = reference[number]
        if line.strip() == 'lu_table_template(template_1) {':
            output.append('  lu_table_template(check_slews) {')
            output.append('    variable_1 : constrained_pin_transition;')
            output.append('    variable_2 : related_pin_transition;')
            output.append(f'    index_1("{joined(data_slews)}");')
            output.append(f'    index_2("{joined(clock_slews)}");')
            output.append('  }')
            output.append('  lu_table_template(clock_slews) {')
            output.append('    variable_1 : input_net_transition;')
            output.append(f'    index_1("{joined(clock_slews)}");')
            output.append('  }')
            output.append('  lu_table_template(clock_slews_load) {')
            output.append('    variable_1 : input_net_transition;')
            output.append('    variable_2 : total_output_net_capacitance;')
            output.append(f'    index_1("{joined(clock_slews)}");')
            output.append('    index_2("__LOADS__");')
            output.append('  }')
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        if line.strip() == 'timing() {':
            timing_type = None
            related = None
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TABLE.match(line)
        if not match or match.group(2) == 'lu_table_template':
            output.append(line)
            number += 1
            continue

        # One table: an optional index line, the values, the closing brace
        indent, name, template = match.groups()
        body = []
        end = number + 1
        while reference[end].strip() != '}':
            body.append(end)
            end += 1
        index = [INDEX.match(reference[line_number]) for line_number in body]
        values = [line_number for line_number in body if VALUES.match(reference[line_number])]
        if len(values) != 1 or len(body) != (2 if template == 'template_1' else 1):
            fail(f'line {number + 1}: table {name} is not a scalar or a load table')
        values = values[0]
        if timing_type in CHECKS:
            if template != 'scalar':
                fail(f'line {number + 1}: check table {name} is not a scalar')
            column = SLACK_COLUMNS[(timing_type.split('_')[0], 'rise' if name.startswith('rise') else 'fall')]
            rows = []
            for data in range(len(data_slews)):
                row = []
                for clock in range(len(clock_slews)):
                    model = value_at(values, clock, data)[0]
                    if pin in asynchronous:
                        row.append(model)
                        continue
                    key = (clock, data, related, pin)
                    if key not in checks or abs(checks[key][column]) > 1e3:
                        fail(f'no {timing_type} {name} of {pin} against {related} in the session\'s slacks')
                    row.append(checks[key][column])
                    derated = max(derated, abs(checks[key][column] - model))
                rows.append(f'"{joined(row)}"')
            output.append(f'{indent}{name}(check_slews) {{')
            output.append(f'{indent}  index_1("{joined(data_slews)}");')
            output.append(f'{indent}  index_2("{joined(clock_slews)}");')
            output.append(f'{indent}  values({", ".join(rows)});')
        elif timing_type in CLOCKED:
            # Data inputs reach the clock tree only through its gates' enables, which move
            # the arcs by a few ps: the nearest data transition to the top's usual one serves
            usual = min(range(len(data_slews)), key=lambda data: abs(data_slews[data] - 0.15))
            for clock in range(len(clock_slews)):
                first = value_at(values, clock, usual)
                for data in range(len(data_slews)):
                    spread = max(abs(a - b) for a, b in zip(first, value_at(values, clock, data)))
                    worst_spread = max(worst_spread, spread)
                    if spread > 0.02:
                        fail(f'line {number + 1}: {timing_type} {name} moves by {spread:.4f} ns with the data transition')
            if template == 'scalar':
                row = [value_at(values, clock, usual)[0] for clock in range(len(clock_slews))]
                output.append(f'{indent}{name}(clock_slews) {{')
                output.append(f'{indent}  index_1("{joined(clock_slews)}");')
                output.append(f'{indent}  values("{joined(row)}");')
            else:
                loads = [match for match in index if match]
                output.append(f'{indent}{name}(clock_slews_load) {{')
                output.append(f'{indent}  index_1("{joined(clock_slews)}");')
                output.append(f'{indent}  index_2("{loads[0].group(1)}");')
                rows = [f'"{joined(value_at(values, clock, usual))}"' for clock in range(len(clock_slews))]
                output.append(f'{indent}  values({", ".join(rows)});')
        else:
            fail(f'line {number + 1}: table {name} under timing type {timing_type}, which is not expected')
        output.append(reference[end])
        tables += 1
        number = end + 1

    # The load index is the one of the first template
    text = '\n'.join(output)
    loads = re.search(r'lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*'
                      r'index_1\("([^"]*)"\);', text)
    if not loads:
        fail('no load template in the first model')
    text = text.replace('__LOADS__', loads.group(1))
    text = sorted_timing(text)
    if args.tap:
        if not args.tap_cell or not args.tap_liberty:
            fail('--tap needs --tap-cell and --tap-liberty')
        loads = tap_loads(args.tap, args.tap_cell, args.tap_liberty)
        text, written = with_pin_loads(text, loads)
        for pin, (rise, fall) in loads.items():
            print(f'view_tables: {pin} capacitance {written[pin]:.4f} pF as written, {rise:.4f} rise and '
                  f'{fall:.4f} fall for {args.tap_cell}')
        if not loads:
            print('view_tables: no clock pin load measured, capacitances as written')
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(f'view_tables: {tables} tables over {len(clock_slews)} clock and {len(data_slews)} data transitions '
          f'written to {args.output}; clocked arcs move by up to {worst_spread:.4f} ns with the data transition, '
          f'setup and hold by up to {derated:.4f} ns from the models\' with the derates')


if __name__ == '__main__':
    main()
