#!/usr/bin/env python3
"""Adds to a flat candidate netlist a placeholder for each flip-flop that only the golden netlist has."""

import re
import sys

# A placeholder has the new register's name, master, clock and reset, and holds its own value, so that the
# proof pairs it and reports the new register and every register that reads it as changed.
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def flip_flops(text):
    found = {}
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if 'CLK' in pins and ('Q' in pins or 'Q_N' in pins) and master.startswith('sg13g2_df'):
            found[name] = (master, pins)
    return found


golden_path, candidate_path, out_path = sys.argv[1:4]
golden = flip_flops(open(golden_path).read())
text = open(candidate_path).read()
candidate = flip_flops(text)
lines = []
wires = []
for name in sorted(set(golden) - set(candidate)):
    master, pins = golden[name]
    for pin in ('CLK', 'RESET_B'):
        if pin in pins and not re.match(r'^\\?[\w.\[\]]+\s*$', pins[pin]):
            sys.exit('placeholders: %s/%s is on %s, which is not a plain net' % (name, pin, pins[pin]))
    hold = 'eco_placeholder_%d' % len(wires)
    wires.append(' wire %s;' % hold)
    connections = ['.D(%s)' % hold, '.Q(%s)' % hold]
    for pin in ('CLK', 'RESET_B', 'SET_B'):
        if pin in pins:
            net = pins[pin] + ' ' if pins[pin].startswith('\\') else pins[pin]
            if not re.search(r'\(\s*%s\s*\)' % re.escape(net.strip()), text):
                sys.exit('placeholders: the candidate has no net %s for %s/%s' % (pins[pin], name, pin))
            connections.append('.%s(%s)' % (pin, net))
    lines.append(' %s %s (%s);' % (master, name, ', '.join(connections)))
    print('placeholder %s %s' % (name, ' '.join(connections)))
if not lines:
    print('placeholders: none, the golden netlist has no flip-flop that the candidate lacks')
if text.count('\nmodule ') + text.startswith('module ') != 1:
    sys.exit('placeholders: the candidate is not one flat module')
position = text.rindex('endmodule')
open(out_path, 'w').write(text[:position] + '\n'.join(wires + lines) + '\n' + text[position:])
