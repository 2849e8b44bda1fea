#!/usr/bin/env python3
"""Power of a signed-off level by kind of cell and by unit, from sign-off's per-instance power table."""

import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import defaultdict

KINDS = [
    ("regfile", "register-file flip-flops", "RF flops"),
    ("flop", "other flip-flops", "flops"),
    ("latch", "latches", "latches"),
    ("gate", "clock gates", "gates"),
    ("tree", "clock-tree cells", "tree"),
    ("sram", "SRAMs", "SRAMs"),
    ("tile", "tiles", "tiles"),
    ("logic", "other logic", "logic"),
]
KIND_NAMES = {key: name for key, name, _ in KINDS}
KIND_HEADINGS = {key: heading for key, _, heading in KINDS}

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
TILE_CELL = "pec_tile"
SRAM_PREFIX = "RM_IHPSG13_"
REGFILE_UNIT = "u_regfile"
DEFAULT_CLOCKS = ["clk", "cfg_clk"]
KIT_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class Failure(Exception):
    pass


# Liberty
def read_liberty(path, cells, macro=False):
    """Add each cell's pin directions, clock pins, storage and clock-gate pins to cells."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    # A statement ends at '{', '}' or ';' outside a string. Only the groups right under a cell are read,
    # because a scan flip-flop's test_cell holds pins of its own.
    stack = []
    cell = None
    pin = None
    for match in re.finditer(r'((?:[^{};"]|"[^"]*")*)([{};])', text):
        statement = match.group(1).strip()
        end = match.group(2)
        if end == "{":
            head = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)$', statement)
            kind = head.group(1) if head else statement
            argument = head.group(2).strip() if head else ""
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "clocks": set(), "storage": None, "gate": None, "gate_clock": None,
                        "gate_output": None, "macro": macro}
                cells[argument] = cell
            elif cell is None or len(stack) != 3:
                continue
            elif kind in ("pin", "bus", "bundle"):
                pin = argument
                cell["pins"].setdefault(pin, "internal")
            elif kind in ("ff", "ff_bank"):
                cell["storage"] = "ff"
            elif kind in ("latch", "latch_bank"):
                cell["storage"] = "latch"
        elif end == "}":
            if not stack:
                raise Failure("%s: unbalanced braces" % path)
            stack.pop()
            if len(stack) == 2:
                pin = None
            elif len(stack) == 1:
                cell = None
        elif cell is not None and len(stack) in (2, 3):
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*$', statement)
            if not attribute:
                continue
            name, value = attribute.groups()
            if len(stack) == 2:
                if name == "clock_gating_integrated_cell":
                    cell["gate"] = value
            elif pin is None:
                continue
            elif name == "direction":
                cell["pins"][pin] = value
            elif name == "clock" and value == "true":
                cell["clocks"].add(pin)
            elif name == "clock_gate_clock_pin" and value == "true":
                cell["gate_clock"] = pin
            elif name == "clock_gate_out_pin" and value == "true":
                cell["gate_output"] = pin
    if stack:
        raise Failure("%s: unbalanced braces" % path)


def pin_direction(cell, pin):
    """A bus bit such as A_ADDR[3] takes its bus's direction."""
    return cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))


# Verilog netlist
TOKEN = re.compile(r"""\\(\S+) | ([A-Za-z_][\w$]*) | (\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+) | (\d+)
                     | ([()\[\]{}.,;:=]) | (//[^\n]*|/\*.*?\*/) | (\S)""", re.S | re.X)


def read_netlist(path):
    """The one module of a flat netlist: ports, instances with their pins' nets, and assigned aliases."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol, comment, other = match.groups()
        if comment:
            continue
        if other:
            raise Failure("%s: cannot read '%s' at character %d" % (path, other, match.start()))
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", int(number)))
        else:
            tokens.append((symbol, symbol))

    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure("%s: ends inside a statement" % path)
        kind, value = tokens[position]
        if expected and kind != expected:
            raise Failure("%s: expected '%s' and found '%s' (token %d)" % (path, expected, value, position))
        position += 1
        return value

    ranges = {}

    def bits(name, first, last):
        step = -1 if first > last else 1
        return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]

    def expression():
        """The nets of one connection, most significant first; None for a constant bit."""
        if peek() == "{":
            take("{")
            nets = expression()
            while peek() == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        if peek() == "constant":
            constant = take("constant")
            width = int(constant.split("'")[0])
            return [None] * width
        name = take("name")
        if peek() == "[":
            take("[")
            first = take("number")
            last = first
            if peek() == ":":
                take(":")
                last = take("number")
            take("]")
            return bits(name, first, last)
        if name in ranges:
            return bits(name, *ranges[name])
        return [name]

    module = None
    ports = {}
    instances = {}
    aliases = []
    while position < len(tokens):
        word = take("name")
        if word == "module":
            module = take("name")
            while take() != ";":
                pass
        elif word == "endmodule":
            break
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                first = take("number")
                take(":")
                last = take("number")
                take("]")
                span = (first, last)
            while True:
                name = take("name")
                if span:
                    ranges[name] = span
                if word != "wire":
                    for net in (bits(name, *span) if span else [name]):
                        ports[net] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure("%s: assign of %d bits to %d" % (path, len(right), len(left)))
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
        else:
            cell = word
            name = take("name")
            take("(")
            pins = {}
            while peek() == ".":
                take(".")
                pin = take("name")
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if name in instances:
                raise Failure("%s: instance %s appears twice" % (path, name))
            instances[name] = (cell, pins)
    if module is None:
        raise Failure("%s: no module" % path)
    return module, ports, instances, aliases


# DEF components
def read_components(path):
    components = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    with stream:
        inside = False
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    raise Failure("%s: no complete COMPONENTS section" % path)


# Sign-off's inputs
def read_table(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise Failure("%s: header is %s, not %s" % (path, "\t".join(header), "\t".join(TABLE_COLUMNS)))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_COLUMNS):
                    raise ValueError
                power = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure("%s:%d: cannot read '%s'" % (path, number, line.rstrip("\n")))
            if fields[0] in rows:
                raise Failure("%s:%d: instance %s appears twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise Failure("%s: no instances" % path)
    return rows


def read_report(path):
    try:
        with open(path, "rb") as stream:
            content = stream.read()
        report = json.loads(content)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise Failure("%s: %s" % (path, error))
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if figure not in report.get("figures", {}):
            raise Failure("%s: no figure %s" % (path, figure))
    report["sha256"] = hashlib.sha256(content).hexdigest()
    return report


# Clock network
def trace_clocks(clock_nets, instances, cells, aliases):
    """Follow every clock net from its port through cells to the clock pins of registers, gates and
    macros. A cell is in the tree when a clock pin lies beyond it."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = root(left), root(right)
        if a != b:
            parent[a] = b

    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if net is None:
                continue
            direction = pin_direction(cell, pin)
            if direction == "output":
                outputs[name].append(root(net))
            elif direction in ("input", "inout"):
                loads[root(net)].append((name, pin))

    gates = set()
    endpoints = {}
    gated = set()
    data_pins = []
    driven_from = defaultdict(set)
    candidates = set()
    sink_nets = set()
    seen = set()
    queue = [(root(net), False) for net in clock_nets]
    while queue:
        net, behind_gate = queue.pop()
        if (net, behind_gate) in seen:
            continue
        seen.add((net, behind_gate))
        for name, pin in loads[net]:
            cell_name, pins = instances[name]
            cell = cells[cell_name]
            if cell["gate"] and pin == cell["gate_clock"]:
                gates.add(name)
                sink_nets.add(net)
                if behind_gate:
                    gated.add(name)
                if pins.get(cell["gate_output"]):
                    queue.append((root(pins[cell["gate_output"]]), True))
            elif pin in cell["clocks"]:
                endpoints[name] = cell_name
                sink_nets.add(net)
                if behind_gate:
                    gated.add(name)
            elif cell["storage"] or cell["macro"]:
                data_pins.append("%s/%s" % (name, pin))
            elif outputs[name]:
                candidates.add(name)
                driven_from[name].add(net)
                for output in outputs[name]:
                    queue.append((output, behind_gate))

    # Keep the cells that lead to a clock pin
    drivers = {}
    for name in candidates:
        for output in outputs[name]:
            drivers[output] = name
    tree = set()
    pending = list(sink_nets)
    while pending:
        net = pending.pop()
        name = drivers.get(net)
        if name is None or name in tree:
            continue
        tree.add(name)
        pending += driven_from[name]
    return {"tree": tree, "dead": candidates - tree, "gates": gates, "endpoints": endpoints, "gated": gated,
            "data_pins": data_pins}


# One level
def unit_of(name, cell):
    """First hierarchy level. A tile macro is a unit of its own, spare cells go to (spare) and the rest
    of the level's own cells to (top)."""
    if "/" in name:
        return name.split("/")[0]
    if cell == TILE_CELL:
        return name
    if name.startswith("spare_"):
        return "(spare)"
    return "(top)"


def cell_family(cell_name):
    if cell_name.startswith("sg13g2_dlygate"):
        return "delay cells"
    if cell_name.startswith("sg13g2_buf_"):
        return "buffers"
    if cell_name.startswith("sg13g2_inv_"):
        return "inverters"
    return "other cells"


def read_level(folder, liberty, clocks, tile_report):
    problems = []
    table_path = os.path.join(folder, "power", "instances.tsv")
    report_path = os.path.join(folder, "report.json")
    netlist_path = os.path.join(folder, "layout", "final.v")
    def_path = os.path.join(folder, "layout", "final.def")

    report = read_report(report_path)
    rows = read_table(table_path)
    module, ports, instances, aliases = read_netlist(netlist_path)
    components = read_components(def_path)

    # Kit and macro cells
    cells = {}
    read_liberty(liberty, cells)
    power_folder = os.path.join(folder, "power")
    for file_name in sorted(os.listdir(power_folder)):
        if re.match(r"macro\d+\.lib$", file_name):
            read_liberty(os.path.join(power_folder, file_name), cells, macro=True)
    unknown = sorted({cell for cell, _ in rows.values() if cell not in cells} |
                     {cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        raise Failure("%s: no Liberty for %s" % (folder, ", ".join(unknown)))

    # Table against the layout
    missing = sorted(set(components) - set(rows))
    if missing:
        problems.append("%d of the layout's %d instances are not in %s (%s)" %
                        (len(missing), len(components), table_path, ", ".join(missing[:5])))
    extra = sorted(set(rows) - set(components))
    if extra:
        problems.append("%d instances of %s are not in %s (%s)" % (len(extra), table_path, def_path,
                                                                   ", ".join(extra[:5])))
    changed = sorted(name for name in set(rows) & set(components) if rows[name][0] != components[name])
    changed += sorted(name for name in set(rows) & set(instances) if rows[name][0] != instances[name][0])
    if changed:
        problems.append("%d instances differ in cell between the table and the layout (%s)" %
                        (len(changed), ", ".join(changed[:5])))
    unlisted = sorted(set(instances) - set(rows))
    if unlisted:
        problems.append("%d instances of %s are not in %s (%s)" % (len(unlisted), netlist_path, table_path,
                                                                   ", ".join(unlisted[:5])))

    # Cells that the netlist leaves out must have no signal pins
    for name in set(rows) - set(instances):
        cell = cells[rows[name][0]]
        if any(direction in ("input", "output", "inout") for direction in cell["pins"].values()):
            problems.append("%s (%s) has signal pins but is not in %s" % (name, rows[name][0], netlist_path))
            break

    # Clock network
    clock_nets = [port for port in clocks if ports.get(port) == "input"]
    absent = sorted(set(clocks) - set(clock_nets))
    if not clock_nets or (absent and clocks is not DEFAULT_CLOCKS):
        raise Failure("%s: %s is not an input of %s" % (netlist_path, ", ".join(absent), module))
    trace = trace_clocks(clock_nets, instances, cells, aliases)

    # Sign-off's clock group, for comparison
    # Sign-off groups a cell as clock when one of its outputs carries a clock, so it should hold exactly
    # the traced tree and gates. A difference is reported, not failed.
    notes = []
    group_path = os.path.join(folder, "power", "clocks.log")
    if os.path.exists(group_path):
        with open(group_path) as stream:
            group = {line.split()[2] for line in stream if line.startswith("GROUP clock ")}
        traced = trace["tree"] | trace["gates"]
        if group == traced:
            notes.append("sign-off's clock group holds the same %d cells as the tree and gates here" % len(group))
        else:
            notes.append("sign-off's clock group holds %d cells, %d of them not traced here, and leaves out %d "
                         "traced here (%s)" % (len(group), len(group - traced), len(traced - group),
                                              ", ".join(sorted(group ^ traced)[:5])))
    else:
        notes.append("no %s, so the tree is not compared with sign-off's clock group" % group_path)

    # Kind and unit of every instance
    tiles = sorted(name for name, (cell, _) in rows.items() if cell == TILE_CELL)
    tile_power = [0.0, 0.0, 0.0, 0.0]
    if tiles and tile_report:
        figures = tile_report["figures"]
        tile_power = [figures[key] * 1e-3 for key in ("internal_power_mw", "switching_power_mw",
                                                      "leakage_power_mw", "power_mw")]
        read = [path for path in report.get("inputs", {}) if path.endswith("report.json")]
        if read and tile_report["sha256"] not in [report["inputs"][path] for path in read]:
            problems.append("the tile report %s is not the one that sign-off of %s read (%s)" %
                            (tile_report["path"], folder, ", ".join(read)))
        notes.append("tiles: %d x %.3f mW, the power_mw of %s" % (len(tiles), tile_report["figures"]["power_mw"],
                                                                tile_report["path"]))
    elif tiles:
        notes.append("tiles: listed as 0, since no tile report was given")
    elif tile_report:
        notes.append("no tile macros here, so the tile report is not used")

    kinds = {}
    units = {}
    power = {}
    for name, (cell_name, row_power) in rows.items():
        cell = cells[cell_name]
        unit = unit_of(name, cell_name)
        if cell_name == TILE_CELL:
            kind = "tile"
            if any(abs(value) > 1e-12 for value in row_power):
                problems.append("tile macro %s has power %.3g W in the table, not 0" % (name, row_power[3]))
            row_power = tile_power
        elif cell_name.startswith(SRAM_PREFIX):
            kind = "sram"
        elif cell["gate"]:
            kind = "gate"
        elif cell["storage"] == "ff":
            kind = "regfile" if unit == REGFILE_UNIT else "flop"
        elif cell["storage"] == "latch":
            kind = "latch"
        elif name in trace["tree"]:
            kind = "tree"
        else:
            kind = "logic"
        kinds[name] = kind
        units[name] = unit
        power[name] = row_power

    # Sums against sign-off
    figures = report["figures"]
    table_sum = sum(row_power[3] for _, row_power in rows.values()) * 1e3
    kind_sum = sum(values[3] for values in power.values()) * 1e3
    tile_sum = len(tiles) * tile_power[3] * 1e3
    sram_sum = sum(power[name][3] for name in rows if kinds[name] == "sram") * 1e3
    expected = figures["power_mw"]
    if tiles and not tile_report:
        # Without the tile's own figure, the tiles' share is what sign-off's macro power holds beyond the
        # SRAM rows, which tests the rest of the table but not the SRAM rows.
        expected = figures["power_mw"] - (figures["macro_power_mw"] - sram_sum)
        notes.append("sign-off's power_mw less %.3f mW of tiles (its macro_power_mw less the SRAM rows)" %
                     (figures["macro_power_mw"] - sram_sum))
    checks = [("kinds against the table", kind_sum, table_sum + tile_sum),
              ("kinds against sign-off's power_mw", kind_sum, expected)]
    if tiles and tile_report:
        checks.append(("tiles against sign-off's macro_power_mw less the SRAM rows", tile_sum,
                       figures["macro_power_mw"] - sram_sum))
    for title, value, reference in checks:
        deviation = (value - reference) / reference if reference else float("inf")
        if abs(deviation) > TOLERANCE:
            problems.append("%s: %.4f mW against %.4f mW (%+.2f%%, at most 0.1%%)" %
                            (title, value, reference, 100 * deviation))

    return {"folder": folder, "name": report.get("name", os.path.basename(folder.rstrip("/"))),
            "verdict": report.get("verdict", "?"), "clocks": clock_nets, "rows": rows, "kinds": kinds,
            "units": units, "power": power, "trace": trace, "cells": cells, "instances": instances,
            "notes": notes, "checks": checks, "problems": problems}


# Sums
def totals(level):
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    for name, kind in level["kinds"].items():
        unit = level["units"][name]
        values = level["power"][name]
        entry = by_kind[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index] * 1e3
        by_unit[unit][kind] += values[3] * 1e3
        if kind in ("regfile", "flop"):
            flops[unit] += 1
    return by_kind, by_unit, flops


def ordered_units(units):
    return sorted(units, key=lambda unit: (unit.startswith("("), unit))


def percent(after, before):
    if before == 0:
        return "" if after == 0 else "new"
    return "%+.1f%%" % (100 * (after - before) / before)


# Text report
def print_level(level, shown_kinds):
    by_kind, by_unit, flops = totals(level)
    trace = level["trace"]
    total = sum(entry[4] for entry in by_kind.values())

    print("%s, %s (sign-off %s), typical corner, testbench workload" % (level["name"], level["folder"],
                                                                       level["verdict"]))
    print()
    print("%-26s %7s %10s %10s %10s %10s %7s" % ("kind", "cells", "internal", "switching", "leakage",
                                                "total mW", "share"))
    for kind in shown_kinds:
        entry = by_kind.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        print("%-26s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" % (KIND_NAMES[kind], entry[0], entry[1], entry[2],
                                                                 entry[3], entry[4],
                                                                 100 * entry[4] / total if total else 0))
    count = sum(entry[0] for entry in by_kind.values())
    sums = [sum(entry[index] for entry in by_kind.values()) for index in range(1, 5)]
    print("%-26s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" % ("total", count, *sums, 100.0))
    print()
    for title, value, reference in level["checks"]:
        print("check, %s: %.3f mW against %.3f mW (%+.3f%%)" % (title, value, reference,
                                                               100 * (value - reference) / reference))
    for note in level["notes"]:
        print("note, %s" % note)

    # Clock network
    families = defaultdict(int)
    for name in trace["tree"]:
        families[cell_family(level["instances"][name][0])] += 1
    gated_clocks = set()
    for gate in trace["gates"]:
        cell_name, pins = level["instances"][gate]
        gated_clocks.add(pins.get(level["cells"][cell_name]["gate_output"]))
    after_gate = sum(1 for name in trace["tree"] if gated_clocks & set(level["instances"][name][1].values()))
    endpoints = defaultdict(int)
    for name, cell_name in trace["endpoints"].items():
        kind = level["kinds"][name]
        endpoints[KIND_NAMES[kind]] += 1
    all_flops = [name for name, kind in level["kinds"].items() if kind in ("regfile", "flop")]
    clocked = [name for name in all_flops if name in trace["endpoints"]]
    gated = [name for name in clocked if name in trace["gated"]]
    print("clock tree from %s: %d cells (%s), %d of them right after a clock gate" %
          (", ".join(level["clocks"]), len(trace["tree"]),
           ", ".join("%s %d" % (family, families[family]) for family in sorted(families)), after_gate))
    print("clock pins reached: %s, and %d clock gates" %
          (", ".join("%s %d" % (kind, endpoints[kind]) for kind in sorted(endpoints)), len(trace["gates"])))
    unclocked = [name for name in all_flops if name not in trace["endpoints"]]
    print("flip-flops: %d on a clock, %d of them behind a clock gate and %d free-running, and %d not on a clock%s" %
          (len(clocked), len(gated), len(clocked) - len(gated), len(unclocked),
           " (in %s)" % ", ".join(sorted({level["units"][name] for name in unclocked})) if unclocked else ""))
    in_use = sorted(name for name in clocked if level["units"][name] == "(spare)")
    if in_use:
        print("spare flip-flops in use (on a clock): %s" % ", ".join(in_use))
    if trace["dead"]:
        print("cells on a clock net that lead to no clock pin, left in other logic: %d" % len(trace["dead"]))
    if trace["data_pins"]:
        print("clock nets into data pins: %d (%s)" % (len(trace["data_pins"]), ", ".join(trace["data_pins"][:5])))
    print()

    # Kind by unit
    unit_kinds = shown_kinds
    width = max(12, max(len(unit) for unit in by_unit) + 1)
    print(("%-*s" % (width, "unit (mW)")) + "".join("%9s" % KIND_HEADINGS[kind] for kind in unit_kinds) +
          "%9s %6s %8s" % ("total", "flops", "uW/flop"))
    for unit in ordered_units(by_unit):
        values = by_unit[unit]
        flop_power = values["regfile"] + values["flop"]
        mean = "%8.2f" % (1e3 * flop_power / flops[unit]) if flops[unit] else "%8s" % ""
        print(("%-*s" % (width, unit)) + "".join("%9.3f" % values[kind] for kind in unit_kinds) +
              "%9.3f %6d %s" % (sum(values.values()), flops[unit], mean))
    flop_power = sum(by_unit[unit]["regfile"] + by_unit[unit]["flop"] for unit in by_unit)
    flop_count = sum(flops.values())
    print(("%-*s" % (width, "total")) + "".join("%9.3f" % by_kind.get(kind, [0] * 5)[4] for kind in unit_kinds) +
          "%9.3f %6d %8.2f" % (total, flop_count, 1e3 * flop_power / flop_count if flop_count else 0))
    print()


def print_difference(before, after, shown_kinds):
    before_kinds, before_units, _ = totals(before)
    after_kinds, after_units, _ = totals(after)
    print("difference, %s to %s" % (before["name"], after["name"]))
    print()
    print("%-26s %10s %10s %10s %8s" % ("kind", "before mW", "after mW", "change mW", "change"))
    for kind in shown_kinds:
        old = before_kinds.get(kind, [0] * 5)[4]
        new = after_kinds.get(kind, [0] * 5)[4]
        print("%-26s %10.3f %10.3f %+10.3f %8s" % (KIND_NAMES[kind], old, new, new - old, percent(new, old)))
    old = sum(entry[4] for entry in before_kinds.values())
    new = sum(entry[4] for entry in after_kinds.values())
    print("%-26s %10.3f %10.3f %+10.3f %8s" % ("total", old, new, new - old, percent(new, old)))
    print()
    print("%-26s %10s %10s %10s %8s" % ("unit", "before mW", "after mW", "change mW", "change"))
    for unit in ordered_units(set(before_units) | set(after_units)):
        old = sum(before_units[unit].values()) if unit in before_units else 0.0
        new = sum(after_units[unit].values()) if unit in after_units else 0.0
        print("%-26s %10.3f %10.3f %+10.3f %8s" % (unit, old, new, new - old, percent(new, old)))
    print()


def write_tsv(path, levels):
    with open(path, "w") as stream:
        stream.write("run\tfolder\tlevel\tunit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for run, level in enumerate(levels, 1):
            sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
            for name, kind in level["kinds"].items():
                entry = sums[(level["units"][name], kind)]
                entry[0] += 1
                for index in range(4):
                    entry[index + 1] += level["power"][name][index] * 1e3
            for unit in ordered_units({unit for unit, _ in sums}):
                for kind, name, _ in KINDS:
                    if (unit, kind) in sums:
                        stream.write("%d\t%s\t%s\t%s\t%s\t%d\t%.6f\t%.6f\t%.6f\t%.6f\n" %
                                     (run, level["folder"], level["name"], unit, name, *sums[(unit, kind)]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", metavar="FOLDER",
                        help="a level's sign-off folder (build/signoff/LEVEL), or two: before and after")
    parser.add_argument("--tile-report", action="append", default=[], metavar="REPORT",
                        help="the tile's sign-off report.json, once for both folders or once for each")
    parser.add_argument("--liberty", help="the kit's typical Liberty (default: $FLOW_HOME/%s)" % KIT_LIBERTY)
    parser.add_argument("--clock", action="append", metavar="PORT",
                        help="a clock port to trace from (default: clk and cfg_clk, where present)")
    parser.add_argument("--tsv", metavar="FILE", help="write the unit-by-kind table here")
    args = parser.parse_intermixed_args()

    start = time.time()
    if len(args.folders) > 2:
        parser.error("give one folder, or two (before and after)")
    if len(args.tile_report) > len(args.folders):
        parser.error("give --tile-report at most once per folder")
    liberty = args.liberty
    if liberty is None:
        if not os.environ.get("FLOW_HOME"):
            parser.error("FLOW_HOME is not set, so give --liberty")
        liberty = os.path.join(os.environ["FLOW_HOME"], KIT_LIBERTY)
    clocks = args.clock or DEFAULT_CLOCKS

    levels = []
    problems = []
    try:
        reports = []
        for path in args.tile_report:
            report = read_report(path)
            report["path"] = path
            reports.append(report)
        for index, folder in enumerate(args.folders):
            tile_report = reports[min(index, len(reports) - 1)] if reports else None
            level = read_level(folder, liberty, clocks, tile_report)
            levels.append(level)
            problems += ["%s: %s" % (folder, problem) for problem in level["problems"]]
    except Failure as failure:
        problems.append(str(failure))

    if not problems:
        shown = [key for key, _, _ in KINDS
                 if any(kind == key for level in levels for kind in level["kinds"].values())]
        for level in levels:
            print_level(level, shown)
        if len(levels) == 2:
            print_difference(levels[0], levels[1], shown)
        if args.tsv:
            try:
                write_tsv(args.tsv, levels)
            except OSError as error:
                problems.append("cannot write %s (%s)" % (args.tsv, error.strerror))
    for problem in problems:
        print("power breakdown: FAIL, %s" % problem, file=sys.stderr)
    print("power breakdown: %s in %.1f s" % ("FAIL" if problems else "done", time.time() - start),
          file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
