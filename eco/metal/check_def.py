"""DEF sections as the metal-only change's checks compare them."""

import re

ENTRY = re.compile(r'^\s*-\s', re.M)


def section(text, name):
    """Body of a DEF section, or None where the DEF has none."""
    match = re.search(r'^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b' % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def entries(body):
    """Each '- NAME ... ;' entry of a section as a list of tokens."""
    for chunk in ENTRY.split(body)[1:]:
        tokens = chunk.split()
        if not tokens or tokens[-1] != ';':
            raise ValueError('DEF entry not closed by a semicolon: %s' % ' '.join(tokens[:6]))
        yield tokens[:-1]


def read(path):
    with open(path) as handle:
        return handle.read()


def header(text, keyword):
    """Statements such as DIEAREA or ROW, in order, before the first section."""
    return re.findall(r'^\s*(%s\b[^;]*);' % keyword, text, re.M)


def components(text):
    """Instance name to (master, status, x, y, orientation)."""
    body = section(text, 'COMPONENTS')
    if body is None:
        raise ValueError('DEF has no COMPONENTS section')
    cells = {}
    for tokens in entries(body):
        name, master = tokens[0], tokens[1]
        status, x, y, orient = 'UNPLACED', None, None, None
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED', 'COVER') and tokens[index - 1] == '+':
                status = token
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        if name in cells:
            raise ValueError('instance %s listed twice' % name)
        cells[name] = (master, status, x, y, orient)
    return cells


def nets(text, name='NETS'):
    """Net name to (set of (instance, pin) connections, wiring text)."""
    body = section(text, name)
    if body is None:
        return {}
    result = {}
    for tokens in entries(body):
        net = tokens[0]
        pins = set()
        index = 1
        while index < len(tokens) and tokens[index] == '(':
            close = tokens.index(')', index)
            pins.add(tuple(tokens[index + 1:close]))
            index = close + 1
        result[net] = (pins, ' '.join(tokens[index:]))
    return result
