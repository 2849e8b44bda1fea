#!/usr/bin/env python3
"""Registers and outputs that eqcheck found to differ, and its witnesses, from its report.json."""

import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report['verdict']
comparison = report.get('comparison', {})
if verdict == 'EQUIVALENT':
    sys.exit('eco changes: the new netlist equals the database, so there is nothing to patch')
if verdict != 'NOT-EQUIVALENT':
    sys.exit('eco changes: eqcheck gave %s: %s' % (verdict, report.get('why', '')))
if comparison.get('differences_truncated'):
    sys.exit('eco changes: eqcheck cut its list of differences short')
out = open(sys.argv[2], 'w')
for index, difference in enumerate(comparison['differences']):
    point = difference['golden']
    if point.endswith(':data'):
        out.write('register %s\n' % point[:-len(':data')])
    else:
        out.write('output %s\n' % point)
    # Register outputs end in :q; the outputs of black boxes are left to chance.
    for name, value in sorted(difference.get('witness', {}).items()):
        if name.endswith(':q'):
            out.write('witness %d register %s %d\n' % (index, name[:-len(':q')], value))
        elif not name.startswith('$'):
            out.write('witness %d port %s %d\n' % (index, name, value))
out.close()
