#!/usr/bin/env python3
"""Write a SPEF with every coupling capacitance grounded at its own net's node.

Flat timing reads the partition's SPEF once for each copy (read_spef -path). On a net
that crosses the partition's boundary the timer stitches the partition's part to the
top's but leaves out the part's coupling capacitance, which it grounds on every other
net. This copy grounds each coupling capacitance at the node of the net that it is
listed under, as the timer does when it reads the file alone, so that the total of
every net stays the same. Exit 2 on a line that cannot be read, or a coupling entry
whose nodes both lie outside its net.
"""

import argparse
import re
import sys

NUMBER = r'[-+0-9.eE]+'


def fail(message):
    print(f'spef_ground_coupling: FAIL {message}')
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('input')
    parser.add_argument('output')
    args = parser.parse_args()
    with open(args.input) as handle:
        lines = handle.read().split('\n')

    output = []
    net = None
    section = None
    own = set()
    grounded = 0
    total = 0.0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line.startswith('*D_NET '):
            if len(fields) != 3:
                fail(f'{args.input}:{number}: unparsed line {line}')
            net = fields[1]
            own = set()
            section = None
            output.append(line)
            continue
        if net is not None:
            if line in ('*CONN', '*CAP', '*RES'):
                section = line
            elif line == '*END':
                net = None
                section = None
            elif section == '*CONN' and (line.startswith('*P ') or line.startswith('*I ')):
                own.add(fields[1])
            elif section == '*CAP' and len(fields) == 4:
                index, first, second, value = fields
                if not re.fullmatch(NUMBER, value):
                    fail(f'{args.input}:{number}: unparsed line {line}')

                def inside(node):
                    return node in own or node.startswith(net + ':')

                if inside(first):
                    node = first
                elif inside(second):
                    node = second
                else:
                    fail(f'{args.input}:{number}: coupling {first} to {second} lies outside net {net}')
                line = f'{index} {node} {value}'
                grounded += 1
                total += float(value)
            elif section == '*CAP' and len(fields) != 3:
                fail(f'{args.input}:{number}: unparsed line {line}')
        output.append(line)
    if net is not None:
        fail(f'{args.input}: the last net is not closed')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(output))
    print(f'spef_ground_coupling: {grounded} coupling capacitances ({total:.6g} in the file\'s unit) '
          f'grounded at their own nets\' nodes, written to {args.output}')


if __name__ == '__main__':
    main()
