"""Ratios of net capacitance and resistance between two SPEF files of one layout, by class of net.

    python3 flow/handoff/compare_spef.py TRIED.spef REFERENCE.spef LAYOUT.def [--nets NETS.tsv]

Classes come from the DEF, and a net takes the first that fits: clock (USE CLOCK),
block pin (a pin of a macro or hardened block), long (over 100 um of wire), beside
supply (a wire on M3 or above within one pitch of a supply wire of that layer), other.
"""

import argparse
import collections
import re
import statistics
import sys

LONG_UM = 100.0
PITCH = {"M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64, "M8": 80, "M9": 80}
BUCKET = 2000
CLASSES = ["clock", "block pin", "long", "beside supply", "other"]


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net, by name."""
    names = {}
    nets = {}
    design = None
    divider = "/"
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if divider != "/":
                    name = name.replace(divider, "/")
                net = nets[name] = [float(fields[2]), 0.0]
                section = "net"
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif line.strip():
                    section = None
            elif section == "net":
                if line.startswith("*RES"):
                    section = "res"
            elif section == "res":
                if line.startswith("*END"):
                    section = None
                elif line.strip():
                    net[1] += float(line.split()[3])
    if not nets:
        sys.exit(f"compare_spef: no *D_NET in {path}")
    if section is not None:
        sys.exit(f"compare_spef: {path} ends inside a net")
    return design, nets


def points(text):
    """Segments of a DEF route statement, as (layer, x1, y1, x2, y2); vias are left out."""
    match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?(?:\+ SHAPE \w+\s+)?(.*)", text)
    if not match:
        return None
    layer, rest = match.groups()
    coordinates = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
    if len(coordinates) < 2:
        return None
    (x1, y1), (x2, y2) = coordinates[:2]
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return layer, x1, y1, x2, y2


def read_def(path):
    """Classes of the DEF's signal nets, and the supply wires by layer."""
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))

    supply = collections.defaultdict(lambda: collections.defaultdict(list))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for line in special.splitlines():
        match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(M\d)\s+(\d+)\s+(?:\+ SHAPE \w+\s+)?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if not match or match.group(1) not in PITCH:
            continue
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        reach = int(width) // 2 + PITCH[layer]
        box = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                supply[layer][bx, by].append(box)

    classes = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for body in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
        name = body.split(None, 1)[0].replace("\\", "")
        header = body.split("+ ROUTED", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", header)
        length = 0
        beside = False
        for line in body.splitlines():
            segment = points(line)
            if segment is None:
                continue
            layer, x1, y1, x2, y2 = segment
            length += abs(x2 - x1) + abs(y2 - y1)
            if beside or layer not in supply:
                continue
            low_x, low_y, high_x, high_y = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
            for bx in range(low_x // BUCKET, high_x // BUCKET + 1):
                for by in range(low_y // BUCKET, high_y // BUCKET + 1):
                    for box in supply[layer].get((bx, by), ()):
                        if low_x <= box[2] and high_x >= box[0] and low_y <= box[3] and high_y >= box[1]:
                            beside = True
                            break
        if "+ USE CLOCK" in body:
            classes[name] = "clock"
        elif any(instance in masters and "_ASAP7_" not in masters[instance] for instance in pins):
            classes[name] = "block pin"
        elif length / units > LONG_UM:
            classes[name] = "long"
        elif beside:
            classes[name] = "beside supply"
        else:
            classes[name] = "other"
    return design, classes


def spread(values):
    values = sorted(values)
    at = lambda share: values[round(share * (len(values) - 1))]
    return statistics.median(values), at(0.05), at(0.95)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tried")
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--nets", help="write each common net's class and ratios here")
    arguments = parser.parse_args()

    tried_design, tried = read_spef(arguments.tried)
    reference_design, reference = read_spef(arguments.reference)
    layout_design, classes = read_def(arguments.layout)
    if not tried_design == reference_design == layout_design:
        sys.exit(f"compare_spef: the files are of different designs ({tried_design}, {reference_design}, {layout_design})")
    common = [name for name in tried if name in reference]
    unclassed = [name for name in common if name not in classes]
    if not common:
        sys.exit("compare_spef: the two files name no net in common")
    if unclassed:
        sys.exit(f"compare_spef: {len(unclassed)} nets are not in the DEF, the first {unclassed[0]}")
    print(f"nets: {len(tried)} in {arguments.tried}, {len(reference)} in {arguments.reference}, {len(common)} in both")

    rows = collections.defaultdict(lambda: ([], []))
    for name in common:
        for group in ("all", classes[name]):
            if reference[name][0] > 0:
                rows[group][0].append(tried[name][0] / reference[name][0])
            if reference[name][1] > 0:
                rows[group][1].append(tried[name][1] / reference[name][1])
    print(f"{'class':<14} {'nets':>6}  {'C median':>8} {'C 5%':>6} {'C 95%':>6}  {'R median':>8} {'R 5%':>6} {'R 95%':>6}")
    for group in ["all"] + CLASSES:
        capacitance, resistance = rows[group]
        if not capacitance:
            print(f"{group:<14} {0:>6}")
            continue
        c = spread(capacitance)
        r = spread(resistance) if resistance else (float("nan"),) * 3
        print(f"{group:<14} {len(capacitance):>6}  {c[0]:8.4f} {c[1]:6.3f} {c[2]:6.3f}  {r[0]:8.4f} {r[1]:6.3f} {r[2]:6.3f}")

    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write("net\tclass\tC_tried_pF\tC_reference_pF\tR_tried\tR_reference\n")
            for name in sorted(common):
                out.write(f"{name}\t{classes[name]}\t{tried[name][0]:.6g}\t{reference[name][0]:.6g}\t"
                          f"{tried[name][1]:.6g}\t{reference[name][1]:.6g}\n")


if __name__ == "__main__":
    main()
