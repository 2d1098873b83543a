#!/usr/bin/env python3
"""Setup and hold of a changed layout beside its base's, each corner from the stage timing summaries."""

import argparse
import os
import re
import sys

FIGURES = ('setup_wns_ps', 'setup_tns_ps', 'hold_wns_ps', 'hold_tns_ps')
# the lane's summary ('SS setup_wns_ps 34.2') and the slice's ('setup wns 42.4 tns 0.0')
LANE_LINE = re.compile(r'^(\S+)\s+(setup_wns_ps|setup_tns_ps|hold_wns_ps|hold_tns_ps)\s+(-?[0-9.]+)\s*$')
SLICE_LINE = re.compile(r'^(setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+)\s*$')


def read_summary(folder, corner):
    """Figures of one corner. A missing file or figure stops the check."""
    path = os.path.join(folder, 'summary_%s.txt' % corner)
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = LANE_LINE.match(line)
            if match:
                figures[match.group(2)] = float(match.group(3))
                continue
            match = SLICE_LINE.match(line)
            if match:
                figures['%s_wns_ps' % match.group(1)] = float(match.group(2))
                figures['%s_tns_ps' % match.group(1)] = float(match.group(3))
    missing = [name for name in ('setup_wns_ps', 'hold_wns_ps') if name not in figures]
    if missing:
        raise SystemExit('%s lacks %s' % (path, ', '.join(missing)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corners', required=True, help='corners, such as "SS FF"')
    parser.add_argument('base', help='timing folder of the base')
    parser.add_argument('changed', help='timing folder of the changed layout')
    parser.add_argument('report')
    args = parser.parse_args()

    lines = ['base: %s' % args.base, 'changed: %s' % args.changed,
             '%-6s %-14s %10s %10s %10s' % ('corner', 'figure', 'base', 'changed', 'change')]
    failures = []
    for corner in args.corners.split():
        before = read_summary(args.base, corner)
        after = read_summary(args.changed, corner)
        for name in FIGURES:
            if name not in before or name not in after:
                continue
            lines.append('%-6s %-14s %10.1f %10.1f %+10.1f' % (corner, name, before[name], after[name], after[name] - before[name]))
        for kind in ('setup', 'hold'):
            slack = after['%s_wns_ps' % kind]
            if slack < 0:
                failures.append('FAIL: %s at %s misses by %.1f ps on the changed layout (base %.1f ps)'
                                % (kind, corner, -slack, before['%s_wns_ps' % kind]))
    lines.extend(failures)
    lines.append('FAIL' if failures else 'PASS')

    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
