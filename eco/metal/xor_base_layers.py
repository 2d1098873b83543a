#!/usr/bin/env python3
"""XOR of the base layers of a changed GDS against its base GDS, one layer at a time."""

import argparse
import re
import sys

import klayout.db as kdb

# Layers that a metal-only change may not touch, by their name in the
# platform's layer properties, with the reason.
BASE = {
    'well': 'n-well',
    'fin': 'fins, the channels of every transistor',
    'Gate': 'gate',
    'Dummy': 'dummy gates at the cell edges',
    'GCut': 'gate cut',
    'Active': 'diffusion',
    'Nselect': 'n+ implant',
    'Pselect': 'p+ implant',
    'SDT': 'source and drain trench contact',
    'LIG': 'local interconnect on the gates, below M1',
    'LISD': 'local interconnect on source and drain, below M1',
    'V0': 'contacts from local interconnect up to M1',
    'LVT': 'threshold implant, LVT cells',
    'SLVT': 'threshold implant, SLVT cells',
    'SRAMVT': 'threshold implant of SRAM cells',
    'SRAMDRC': 'SRAM rule marker',
    'P_SUB': 'substrate pins',
    'BOUNDARY': "cell outlines, which fix each cell's place",
    'TEXT': 'text marker',
    'Die Area': 'die outline',
}

# Wiring layers, which the change may rewrite
WIRING = re.compile(r'^(M[2-9]|V[1-9])$')

# M1 holds the cells' own pins and wiring and the supply rails, and also the
# lower plates of the router's V1 vias, which the stream-out writes as cells
# named VIA_*. M1 is held unchanged outside those via cells: the plates move
# with the wires that land on them.
VIA_CELLS = 'VIA_*'

PURPOSES = {'drawing', 'pin', 'PIN', 'label', 'net', 'blockage'}


def layer_names(lyp):
    """GDS layer number to its name, from the layer properties file."""
    with open(lyp) as handle:
        text = handle.read()
    names = {}
    for entry in re.findall(r'<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>', text):
        words = entry[2].split()
        if words and words[-1] in PURPOSES:
            words = words[:-1]
        names.setdefault(int(entry[0]), ' '.join(words))
    if not names:
        raise SystemExit('no layers named in %s' % lyp)
    return names


def shapes(layout, index, skip_vias, store):
    """Polygons of one layer, kept in their hierarchy, and its labels"""
    polygons = layout.top_cell().begin_shapes_rec(index)
    labels = layout.top_cell().begin_shapes_rec(index)
    labels.shape_flags = kdb.Shapes.STexts
    if skip_vias:
        polygons.unselect_cells(VIA_CELLS)
        labels.unselect_cells(VIA_CELLS)
    region = kdb.Region(polygons, store)
    return region, sorted((text.string, str(text.trans)) for text in kdb.Texts(labels).each())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lyp', required=True, help="the platform's KLayout layer properties")
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('report')
    args = parser.parse_args()

    names = layer_names(args.lyp)
    base = kdb.Layout()
    base.read(args.base)
    changed = kdb.Layout()
    changed.read(args.changed)
    if base.top_cell().name != changed.top_cell().name:
        raise SystemExit('top cells differ: %s and %s' % (base.top_cell().name, changed.top_cell().name))
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise SystemExit('database units differ')

    store = kdb.DeepShapeStore()
    layers = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True

    lines = ['base: %s' % args.base, 'changed: %s' % args.changed,
             '%-8s %-10s %-8s %10s %10s %12s  %s' % ('layer', 'name', 'held', 'base', 'changed', 'xor_um2', 'reason')]
    failures = []
    wiring = []
    for layer, datatype in sorted(layers):
        name = names.get(layer, '')
        if WIRING.match(name):
            wiring.append('%s %d/%d' % (name, layer, datatype))
            continue
        if name == 'M1':
            reason = 'cells and supply rails; V1 plates in the via cells are wiring'
        elif name in BASE:
            reason = BASE[name]
        else:
            name = name or '?'
            reason = 'not named as wiring in the layer properties, so held too'
        regions = []
        for layout in (base, changed):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append((kdb.Region(), []))
            else:
                regions.append(shapes(layout, index, name == 'M1', store))
        (base_region, base_texts), (changed_region, changed_texts) = regions
        difference = base_region ^ changed_region
        area = difference.area() * base.dbu * base.dbu
        lines.append('%-8s %-10s %-8s %10d %10d %12.6f  %s' % ('%d/%d' % (layer, datatype), name, 'yes',
                     base_region.count(), changed_region.count(), area, reason))
        if not difference.is_empty():
            box = difference.bbox().to_dtype(base.dbu)
            failures.append('FAIL: %s %d/%d differs: %d polygons, %.6f um2, within %s'
                            % (name, layer, datatype, difference.count(), area, box))
        if base_texts != changed_texts:
            failures.append('FAIL: %s %d/%d labels differ (%d and %d)' % (name, layer, datatype, len(base_texts), len(changed_texts)))
    lines.append('wiring, not compared: %s' % ', '.join(wiring))
    lines.extend(failures)
    lines.append('FAIL' if failures else 'PASS')

    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
