#!/usr/bin/env python3
"""Pins and obstructions of each macro in a LEF abstract against its SIZE box.

usage: lef_die.py ABSTRACT.lef [ABSTRACT.lef ...]
"""

import re
import sys

# Statements that carry no geometry and are skipped up to their semicolon
SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE", "PROPERTY", "MUSTJOIN",
           "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNAMODEL", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
           "ANTENNAMAXCUTCAR", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
           "EEQ", "SPACING", "DESIGNRULEWIDTH", "WIDTH", "CLASS"}


class Failure(Exception):
    pass


def macro_tokens(path):
    """Tokens of each MACRO ... END name block, comments removed."""
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    text = re.sub(r"\bPROPERTYDEFINITIONS\b.*?\bEND\s+PROPERTYDEFINITIONS\b", "", text, flags=re.S)
    tokens = text.replace(";", " ; ").split()
    macros = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO":
            name = tokens[index + 1]
            end = index + 2
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise Failure(f"MACRO {name} in {path} has no END {name}")
            macros.append((name, tokens[index + 2:end]))
            index = end + 2
        else:
            index += 1
    if not macros:
        raise Failure(f"no MACRO in {path}")
    return macros


def statement(tokens, index):
    """The tokens up to the next semicolon and the index after it."""
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def shapes(name, tokens):
    """SIZE, ORIGIN and every shape as (owner, layer, points)."""
    size = None
    origin = (0.0, 0.0)
    found = []
    owner = None
    layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "SIZE":
            words, index = statement(tokens, index + 1)
            if len(words) != 3 or words[1] != "BY":
                raise Failure(f"{name}: SIZE {' '.join(words)} not read")
            size = (float(words[0]), float(words[2]))
        elif word == "ORIGIN":
            words, index = statement(tokens, index + 1)
            origin = (float(words[0]), float(words[1]))
        elif word == "PIN":
            owner = "pin " + tokens[index + 1]
            index += 2
        elif word == "OBS":
            owner = "obstruction"
            index += 1
        elif word == "PORT":
            index += 1
        elif word == "END":
            # END of a PORT or OBS has no name, END of a PIN names it
            if owner is not None and owner.startswith("pin ") and index + 1 < len(tokens) \
                    and tokens[index + 1] == owner[4:]:
                index += 2
                owner = None
            else:
                index += 1
                if owner == "obstruction":
                    owner = None
            layer = None
        elif word == "LAYER":
            words, index = statement(tokens, index + 1)
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            words, index = statement(tokens, index + 1)
            if words and words[0] == "MASK":
                words = words[2:]
            if owner is None or layer is None:
                raise Failure(f"{name}: {word} outside a pin port or OBS layer")
            values = [float(value) for value in words]
            if word == "RECT" and len(values) != 4 or len(values) % 2 or len(values) < 4:
                raise Failure(f"{name}: {word} {' '.join(words)} not read")
            found.append((owner, layer, list(zip(values[0::2], values[1::2]))))
        elif word in ("PATH", "VIA", "ITERATE"):
            raise Failure(f"{name}: {word} geometry in {owner} is not read by this check")
        elif word in SKIPPED:
            _, index = statement(tokens, index + 1)
        else:
            raise Failure(f"{name}: statement {word} not read")
    if size is None:
        raise Failure(f"{name}: no SIZE")
    return size, origin, found


def check(path):
    failed = False
    for name, tokens in macro_tokens(path):
        size, origin, found = shapes(name, tokens)
        width, height = size
        counts = {"pin": 0, "obstruction": 0}
        outside = []
        overhang = 0.0
        for owner, layer, points in found:
            counts["pin" if owner.startswith("pin ") else "obstruction"] += 1
            xs = [x + origin[0] for x, _ in points]
            ys = [y + origin[1] for _, y in points]
            beyond = max(-min(xs), -min(ys), max(xs) - width, max(ys) - height)
            if beyond > 1e-6:
                outside.append(f"{owner} {layer}")
                overhang = max(overhang, beyond)
        if counts["pin"] == 0 or counts["obstruction"] == 0:
            print(f"FAIL lef/read: {name} in {path} has {counts['pin']} pin shapes and "
                  f"{counts['obstruction']} obstructions")
            failed = True
        if outside:
            print(f"FAIL lef/outside: {len(outside)} of {len(found)} shapes of {name} reach past its "
                  f"{width:g} x {height:g} um box, up to {overhang:.3f} um, for example {', '.join(outside[:3])}")
            failed = True
        else:
            print(f"PASS lef/outside: {counts['pin']} pin shapes and {counts['obstruction']} obstructions "
                  f"of {name} within its {width:g} x {height:g} um box")
    return failed


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    failed = False
    for path in sys.argv[1:]:
        try:
            failed |= check(path)
        except (Failure, ValueError, IndexError, OSError) as error:
            print(f"FAIL lef/read: {path}: {error}")
            failed = True
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
