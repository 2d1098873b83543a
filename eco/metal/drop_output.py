#!/usr/bin/env python3
"""Copy of a netlist with an output port made a plain wire: drop_output.py IN OUT PORT"""

import sys

import netlist

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(target, "w") as handle:
    handle.write(netlist.drop_output(text, port))
