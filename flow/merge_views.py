#!/usr/bin/env python3
"""One Liberty for both modes from the partition's functional and shift views of one corner."""

import argparse
import re
import sys

from view_tables import sorted_timing

RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);$')


def fail(message):
    print(f'merge_views: FAIL {message}')
    sys.exit(2)


def parse(path):
    """Groups as [head, children], a child being a line or a group; write_timing_model opens
    each group at the end of a line and closes it on a line of its own."""
    with open(path) as handle:
        lines = handle.read().split('\n')
    root = ['', []]
    stack = [root]
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith('{'):
            group = [line, []]
            stack[-1][1].append(group)
            stack.append(group)
        elif line.strip() == '}':
            if len(stack) == 1:
                fail(f'{path}:{number}: a brace closes no group')
            stack.pop()
        else:
            stack[-1][1].append(line)
    if len(stack) != 1:
        fail(f'{path}: {len(stack) - 1} groups not closed')
    return root


def text(group, depth=0):
    output = []
    for child in group[1]:
        if isinstance(child, str):
            output.append(child)
        else:
            output.append(child[0])
            output.extend(text(child, depth + 1))
            output.append(child[0][:len(child[0]) - len(child[0].lstrip())] + '}')
    return output


def kind_of(head):
    match = re.match(r'\s*(\w+)\s*\(', head)
    return match.group(1) if match else None


def groups(group, kind):
    return [child for child in group[1] if isinstance(child, list) and kind_of(child[0]) == kind]


def only(group, kind, path):
    found = groups(group, kind)
    if len(found) != 1:
        fail(f'{path}: {len(found)} {kind} groups where one is expected')
    return found[0]


def arc(timing):
    related = kind = None
    for line in timing[1]:
        if isinstance(line, str):
            related = (RELATED.match(line) or [None, related])[1]
            kind = (TIMING_TYPE.match(line) or [None, kind])[1]
    return related, kind


def merge_pin(target, source, name, counts):
    """The source pin's arcs and clock attribute added to the target pin"""
    attributes = [line.strip() for line in target[1] if isinstance(line, str)]
    if 'clock : true;' in [line.strip() for line in source[1] if isinstance(line, str)] \
            and 'clock : true;' not in attributes:
        direction = next(index for index, line in enumerate(target[1])
                         if isinstance(line, str) and line.strip().startswith('direction'))
        indent = target[1][direction][:len(target[1][direction]) - len(target[1][direction].lstrip())]
        target[1].insert(direction + 1, indent + 'clock : true;')
        counts['clocks'] += 1
    present = {arc(timing) for timing in groups(target, 'timing')}
    for timing in groups(source, 'timing'):
        key = arc(timing)
        if key[1] is None or (key[0] is None and not key[1].endswith('clock_tree_path')):
            fail(f'pin {name}: a timing group without related_pin or timing_type')
        if key in present:
            fail(f'pin {name}: {key[1]} against {key[0]} in both views')
        target[1].append(timing)
        counts['arcs'] += 1


def merge_members(target, source, path, counts):
    """Pins and buses of a cell or bus, matched by their group line"""
    source_members = {child[0].strip(): child for child in source[1]
                      if isinstance(child, list) and kind_of(child[0]) in ('pin', 'bus')}
    target_members = {child[0].strip(): child for child in target[1]
                      if isinstance(child, list) and kind_of(child[0]) in ('pin', 'bus')}
    if set(source_members) != set(target_members):
        fail(f'{path}: pins differ: {sorted(set(source_members) ^ set(target_members))[:6]}')
    for head, member in target_members.items():
        if kind_of(head) == 'bus':
            merge_members(member, source_members[head], path, counts)
        else:
            merge_pin(member, source_members[head], head, counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--func', required=True, help='functional view')
    parser.add_argument('--shift', help='shift view of the same corner')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    func = parse(args.func)
    library = only(func, 'library', args.func)
    if args.shift:
        shift = parse(args.shift)
        shift_library = only(shift, 'library', args.shift)
        func_header = [line for line in library[1] if isinstance(line, str) or kind_of(line[0]) != 'cell']
        shift_header = [line for line in shift_library[1] if isinstance(line, str) or kind_of(line[0]) != 'cell']
        if text(['', func_header]) != text(['', shift_header]):
            fail(f'{args.func} and {args.shift} differ outside the cell: units, templates or bus types')
        cell = only(library, 'cell', args.func)
        shift_cell = only(shift_library, 'cell', args.shift)
        if cell[0] != shift_cell[0]:
            fail(f'cells {cell[0].strip()} and {shift_cell[0].strip()} differ')
        counts = {'arcs': 0, 'clocks': 0}
        merge_members(cell, shift_cell, args.shift, counts)
        if not counts['arcs'] or not counts['clocks']:
            fail(f'{args.shift} added {counts["arcs"]} arcs and {counts["clocks"]} clock pins')
        summary = f'{counts["arcs"]} shift arcs and {counts["clocks"]} clock pin from {args.shift}'
    else:
        summary = 'functional arcs only'
    merged = sorted_timing('\n'.join(text(func)))
    with open(args.output, 'w') as handle:
        handle.write(merged)
    print(f'merge_views: {args.output} from {args.func}, {summary}')


if __name__ == '__main__':
    main()
