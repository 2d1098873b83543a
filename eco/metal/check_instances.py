#!/usr/bin/env python3
"""Instances of a changed layout against its base: same set, masters, places and orientations."""

import argparse
import sys

import check_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='base DEF')
    parser.add_argument('changed', help='changed DEF')
    parser.add_argument('report', help='report file to write')
    args = parser.parse_args()

    base_text = check_def.read(args.base)
    changed_text = check_def.read(args.changed)
    base = check_def.components(base_text)
    changed = check_def.components(changed_text)

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    kept = sorted(set(base) & set(changed))
    resized = [name for name in kept if base[name][0] != changed[name][0]]
    moved = [name for name in kept if base[name][1:4] != changed[name][1:4]]
    turned = [name for name in kept if base[name][4] != changed[name][4]]
    misses = {
        'new': added,
        'removed': removed,
        'resized': resized,
        'moved': moved,
        'orientation': turned,
    }

    # outline, rows and ports go with the instances
    frame = []
    for keyword in ('DIEAREA', 'ROW'):
        if check_def.header(base_text, keyword) != check_def.header(changed_text, keyword):
            frame.append(keyword)
    if check_def.section(base_text, 'PINS') != check_def.section(changed_text, 'PINS'):
        frame.append('PINS')

    lines = [
        'base: %s' % args.base,
        'changed: %s' % args.changed,
        'instances: %d in the base, %d in the changed layout' % (len(base), len(changed)),
    ]
    for kind, names in misses.items():
        lines.append('%-12s %d' % (kind, len(names)))
    lines.append('outline, rows and pins: %s' % ('differ in ' + ', '.join(frame) if frame else 'equal'))
    failed = False
    for kind, names in misses.items():
        for name in names[:20]:
            before = base.get(name, ('-',) * 5)
            after = changed.get(name, ('-',) * 5)
            lines.append('FAIL: %s instance %s: %s -> %s' % (kind, name, ' '.join(map(str, before)), ' '.join(map(str, after))))
        if len(names) > 20:
            lines.append('FAIL: %s: %d more' % (kind, len(names) - 20))
        failed = failed or bool(names)
    if frame:
        lines.append('FAIL: %s changed' % ', '.join(frame))
        failed = True
    lines.append('FAIL' if failed else 'PASS')

    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
