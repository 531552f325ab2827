#!/usr/bin/env python3
"""Copies a netlist with the scan input of one flop tied low, a broken chain that the scan shift check must find."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
connections = list(re.finditer(r'\.SCD\((?:\\\S+ |[^)]*)\)', text))
if not connections:
    sys.exit(f'break_chain: no scan input in {source}')
cut = connections[len(connections) // 2]
open(target, 'w').write(text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():])
print(f'break_chain: {cut.group(0)} tied low, at character {cut.start()} of {source}')
