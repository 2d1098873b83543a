#!/usr/bin/env python3
"""Scratch copies of a changed layout, each with one fault planted for the metal-only change's checks."""

import argparse
import os
import re
import shutil

import klayout.db as kdb

PLACED = re.compile(r'^(\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*N\s*;)', re.M)

# a cell and the larger one of the same function that takes its place
RESIZE = {'INVx1_ASAP7_75t_R': 'INVx2_ASAP7_75t_R', 'BUFx2_ASAP7_75t_R': 'BUFx3_ASAP7_75t_R',
          'NAND2xp5_ASAP7_75t_R': 'NAND2x1_ASAP7_75t_R', 'INVx1_ASAP7_75t_SL': 'INVx2_ASAP7_75t_SL'}

# layer and datatype of the shape planted on a base layer (ASAP7 gate)
GATE = (7, 0)


def def_units(text):
    return int(re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text, re.M).group(1))


def find_instance(layout, top, master, x_um, y_um):
    """The top cell's instance of MASTER at (x, y) in um, unrotated."""
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit('%s is not in the GDS' % master)
    for inst in top.each_inst():
        if inst.cell_index == cell.cell_index():
            disp = inst.dcplx_trans.disp
            if abs(disp.x - x_um) < 1e-4 and abs(disp.y - y_um) < 1e-4 and inst.dcplx_trans.rot() == 0 and not inst.dcplx_trans.is_mirror():
                return inst
    raise SystemExit('no instance of %s at (%.3f, %.3f) in the GDS' % (master, x_um, y_um))


def write_case(folder, name, design, text, layout, notes):
    case = os.path.join(folder, name)
    os.makedirs(case, exist_ok=True)
    with open(os.path.join(case, design + '.def'), 'w') as out:
        out.write(text)
    layout.write(os.path.join(case, design + '.gds'))
    with open(os.path.join(case, 'fault.txt'), 'w') as out:
        out.write(notes + '\n')
    print('%s: %s' % (name, notes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True)
    parser.add_argument('--sdc', required=True, help="the level's constraints, for the timing fault")
    parser.add_argument('layout', help='folder with the changed DEF and GDS')
    parser.add_argument('faults', help='folder for the copies')
    args = parser.parse_args()

    def_path = os.path.join(args.layout, args.design + '.def')
    gds_path = os.path.join(args.layout, args.design + '.gds')
    with open(def_path) as handle:
        text = handle.read()
    units = def_units(text)

    # the first unrotated cell that has a larger twin in the GDS
    probe = kdb.Layout()
    probe.read(gds_path)
    victim = None
    for match in PLACED.finditer(text):
        master = match.group(3)
        if master in RESIZE and probe.cell(RESIZE[master]) is not None:
            victim = match
            break
    if victim is None:
        raise SystemExit('no cell to resize among %s' % ', '.join(RESIZE))
    name, master = victim.group(2), victim.group(3)
    x, y = int(victim.group(4)), int(victim.group(5))
    x_um, y_um = x / units, y / units

    def fresh():
        layout = kdb.Layout()
        layout.read(gds_path)
        return layout, layout.top_cell()

    # resized: the larger twin in the same place, in DEF and GDS
    layout, top = fresh()
    inst = find_instance(layout, top, master, x_um, y_um)
    inst.cell_index = layout.cell(RESIZE[master]).cell_index()
    changed = text[:victim.start(3)] + RESIZE[master] + text[victim.end(3):]
    write_case(args.faults, 'resized', args.design, changed, layout,
               '%s %s -> %s at (%.3f, %.3f) um' % (name, master, RESIZE[master], x_um, y_um))

    # moved: one site (0.054 um) east, in DEF and GDS
    site = round(0.054 * units)
    layout, top = fresh()
    inst = find_instance(layout, top, master, x_um, y_um)
    inst.transform(kdb.DTrans(0.054, 0.0))
    changed = text[:victim.start(4)] + str(x + site) + text[victim.end(4):]
    write_case(args.faults, 'moved', args.design, changed, layout,
               '%s %s moved by 0.054 um in x from (%.3f, %.3f) um' % (name, master, x_um, y_um))

    # new: a copy of the cell over the first unrotated decap, its input on the cell's own input net
    spot = next((match for match in PLACED.finditer(text) if match.group(3).startswith('DECAP')), None)
    if spot is None:
        raise SystemExit('no unrotated decap cell in %s' % def_path)
    new_x, new_y = int(spot.group(4)), int(spot.group(5))
    layout, top = fresh()
    top.insert(kdb.DCellInstArray(layout.cell(master).cell_index(), kdb.DTrans(new_x / units, new_y / units)))
    new_name = 'metal_fault_new'
    line = '    - %s %s + PLACED ( %d %d ) N ;\n' % (new_name, master, new_x, new_y)
    changed = text[:victim.end() + 1] + line + text[victim.end() + 1:]
    count = re.search(r'^COMPONENTS\s+(\d+)\s*;', changed, re.M)
    changed = changed[:count.start(1)] + str(int(count.group(1)) + 1) + changed[count.end(1):]
    pin = 'A'
    net = re.search(r'^(\s*-\s+\S+\s+(?:\(\s*\S+\s+\S+\s*\)\s*)*?)\(\s*%s\s+%s\s*\)' % (re.escape(name), pin), changed, re.M)
    if net is None:
        raise SystemExit('no net on %s/%s' % (name, pin))
    changed = changed[:net.end()] + ' ( %s %s )' % (new_name, pin) + changed[net.end():]
    write_case(args.faults, 'new', args.design, changed, layout,
               '%s (%s) added over %s at (%.3f, %.3f) um, its %s on the net of %s/%s'
               % (new_name, master, spot.group(2), new_x / units, new_y / units, pin, name, pin))

    # shape: a gate rectangle in the top cell over that cell, DEF as routed
    layout, top = fresh()
    gate = layout.layer(*GATE)
    top.shapes(gate).insert(kdb.DBox(x_um, y_um, x_um + 0.016, y_um + 0.27))
    write_case(args.faults, 'shape', args.design, text, layout,
               'a 0.016 x 0.27 um box on %d/%d at (%.3f, %.3f) um' % (GATE + (x_um, y_um)))

    # timing: the level's constraints at twice the clock frequency
    case = os.path.join(args.faults, 'timing')
    os.makedirs(os.path.join(case, 'constraints'), exist_ok=True)
    with open(args.sdc) as handle:
        sdc = handle.read()
    faster, count = re.subn(r'(-period\s+)(\d+(?:\.\d+)?)', lambda m: m.group(1) + '%g' % (float(m.group(2)) / 2), sdc)
    if count == 0:
        raise SystemExit('no clock period in %s' % args.sdc)
    with open(os.path.join(case, 'constraints', os.path.basename(args.sdc)), 'w') as out:
        out.write(faster)
    with open(os.path.join(case, 'fault.txt'), 'w') as out:
        out.write('%s with every clock period halved (%d clocks)\n' % (args.sdc, count))
    print('timing: %s with every clock period halved' % args.sdc)


if __name__ == '__main__':
    main()
