#!/usr/bin/env python3
"""Nets of a changed layout against its base: connections change only on the patch's nets, and the nets routed again."""

import argparse
import sys

import check_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='base DEF')
    parser.add_argument('changed', help='changed DEF')
    parser.add_argument('patched', help="nets that the patch changed, one a line, as the apply step lists them")
    parser.add_argument('report', help='report file to write')
    parser.add_argument('listing', help='list of the nets routed again, to write')
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = {line.split()[0] for line in handle if line.strip()}
    if not patched:
        raise SystemExit('no patched nets listed in %s' % args.patched)

    base_text = check_def.read(args.base)
    changed_text = check_def.read(args.changed)
    base = check_def.nets(base_text)
    changed = check_def.nets(changed_text)
    if not base or not changed:
        raise SystemExit('a DEF without a NETS section')
    empty = (set(), '')

    names = set(base) | set(changed)
    connected = sorted(name for name in names if base.get(name, empty)[0] != changed.get(name, empty)[0])
    rerouted = sorted(name for name in names if base.get(name, empty)[1] != changed.get(name, empty)[1])
    unexplained = [name for name in connected if name not in patched]
    unrouted = sorted(name for name in patched if name in changed and len(changed[name][0]) > 1
                      and 'ROUTED' not in changed[name][1].split())
    supplies = check_def.section(base_text, 'SPECIALNETS') != check_def.section(changed_text, 'SPECIALNETS')

    neighbours = [name for name in rerouted if name not in patched]
    with open(args.listing, 'w') as out:
        for name in rerouted:
            out.write('%s %s\n' % (name, 'patched' if name in patched else 'neighbour'))

    lines = [
        'base: %s' % args.base,
        'changed: %s' % args.changed,
        'nets in the patch: %d' % len(patched),
        'nets with changed connections: %d' % len(connected),
        'nets routed again: %d (%d of the patch, %d neighbours whose wires the router moved)'
        % (len(rerouted), len(rerouted) - len(neighbours), len(neighbours)),
        'supply wiring: %s' % ('changed' if supplies else 'equal'),
    ]
    for name in unexplained:
        before = sorted(base.get(name, empty)[0])
        after = sorted(changed.get(name, empty)[0])
        lines.append('FAIL: connections of %s changed outside the patch: %s -> %s'
                     % (name, ' '.join('/'.join(pin) for pin in before), ' '.join('/'.join(pin) for pin in after)))
    for name in unrouted:
        lines.append('FAIL: patched net %s has no routed wires' % name)
    if supplies:
        lines.append('FAIL: SPECIALNETS differ')
    failed = bool(unexplained or unrouted or supplies)
    lines.append('FAIL' if failed else 'PASS')

    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
