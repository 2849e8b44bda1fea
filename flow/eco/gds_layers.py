#!/usr/bin/env python3
"""The GDS layers on which a changed layout differs from its base, cell by cell: the masks to order."""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    """GDS layer and datatype to the kit's name, from its stream layer map."""
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith('#') or not (fields[2].isdigit() and fields[3].isdigit()):
            continue
        key = (int(fields[2]), int(fields[3]))
        kinds = fields[1].split(',')
        if 'NET' in kinds or 'VIA' in kinds:
            names[key] = fields[0]
        elif key not in names:
            names[key] = '%s.%s' % (fields[0], kinds[0])
    return names


def properties_names(path):
    """GDS layer and datatype to the name of the kit's layer properties, such as Activ.drawing."""
    names = {}
    for block in open(path).read().split('<properties>')[1:]:
        name = re.search(r'<name>([^<]*)</name>', block)
        source = re.search(r'<source>(\d+)/(\d+)', block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def contents(layout):
    """Per cell: a multiset of shapes per (layer, datatype), and a multiset of placed instances."""
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found = collections.Counter(str(shape) for shape in cell.shapes(index).each())
            if found:
                shapes[(info.layer, info.datatype)] = found
        instances = collections.Counter()
        for instance in cell.each_inst():
            instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                       instance.size() if instance.is_regular_array() else 1)] += 1
        cells[cell.name] = (shapes, instances)
    return cells


def layers_below(layout, name, memo):
    """Every (layer, datatype) that a cell holds, with its children."""
    if name in memo:
        return memo[name]
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child).name, memo)
    memo[name] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--map', required=True, help="the kit's stream layer map")
    parser.add_argument('--properties', required=True, help="the kit's layer properties, for the other names")
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    names = properties_names(arguments.properties)
    names.update(layer_names(arguments.map))
    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = (contents(layout) for layout in layouts)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        sys.exit('gds layers: top cells %s and %s differ' % (layouts[0].top_cell().name, layouts[1].top_cell().name))

    # Shapes and instances that only one side has, counted per layer
    added = collections.Counter()
    removed = collections.Counter()
    base_count = collections.Counter()
    changed_count = collections.Counter()
    cells_changed = []
    memo = ({}, {})
    for name in sorted(set(base) | set(changed)):
        if name not in base or name not in changed:
            cells_changed.append('%s only in the %s' % (name, 'base' if name in base else 'changed layout'))
            continue
        (base_shapes, base_instances), (new_shapes, new_instances) = base[name], changed[name]
        differs = False
        for key in set(base_shapes) | set(new_shapes):
            old = base_shapes.get(key, collections.Counter())
            new = new_shapes.get(key, collections.Counter())
            base_count[key] += sum(old.values())
            changed_count[key] += sum(new.values())
            added[key] += sum((new - old).values())
            removed[key] += sum((old - new).values())
            differs = differs or old != new
        for side, difference in ((1, new_instances - base_instances), (0, base_instances - new_instances)):
            for (child, transformation, size), count in difference.items():
                differs = True
                for key in layers_below(layouts[side], child, memo[side]):
                    (added if side else removed)[key] += count * size
        if differs:
            cells_changed.append(name)

    with open(arguments.report, 'w') as report:
        report.write('%-14s %7s %12s %12s %9s %9s\n' % ('layer', 'gds', 'base_shapes', 'eco_shapes', 'added', 'removed'))
        for key in sorted(set(added) | set(removed) | set(base_count) | set(changed_count)):
            if added[key] or removed[key]:
                report.write('%-14s %7s %12d %12d %9d %9d\n' % (names.get(key, '?'), '%d/%d' % key, base_count[key],
                                                             changed_count[key], added[key], removed[key]))
        same = sorted(names.get(key, '%d/%d' % key) for key in set(base_count) | set(changed_count)
                      if not added[key] and not removed[key])
        report.write('layers unchanged %d: %s\n' % (len(same), ' '.join(same)))
        report.write('cells changed %d: %s\n' % (len(cells_changed), ' '.join(cells_changed[:20])))
        report.write('shape counts are those drawn in each cell; an instance counts once on each layer below it\n')
    print(open(arguments.report).read(), end='')


if __name__ == '__main__':
    main()
