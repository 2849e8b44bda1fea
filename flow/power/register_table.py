#!/usr/bin/env python3
"""Register groups of the tile and the top at the workload run, with their sign-off flip-flop power."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Same-cycle stall detection and thread selection of the tile. The cone of a load enable is not
# traced beyond these nets, and an enable whose cone reaches one is listed as coming from them.
STALL_AND_SELECT = {
    "u_decode.stall": "a SEND, RECV, LD or ST whose register or memory slot is not free holds RD",
    "u_decode.interlock": "an operand or branch condition that is not ready yet holds RD",
    "u_sched.found": "whether any thread is ready for the round-robin pick in this cycle",
    "u_sched.picked": "the thread that the round-robin pick sends to TS",
}

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe"}
CLOCK_GATES = {"sg13g2_slgcp_1": ("GATE", "CLK", "GCLK")}
TILE_MODULE = "pec_tile"
TOP_MODULE = "pec_cluster"
TILE_INSTANCES = ("u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne")
BENCH_SCOPE = "pec_cluster_tb.dut"

UNARY = {"$not": "~", "$logic_not": "!", "$reduce_and": "&", "$reduce_or": "|", "$reduce_bool": "|",
         "$reduce_xor": "^", "$neg": "-"}
BINARY = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^", "$logic_and": "&&", "$logic_or": "||",
          "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+",
          "$sub": "-", "$shl": "<<", "$shr": ">>"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def rtl_name(wire):
    return "$" not in wire and not re.fullmatch(r"_\d+_", wire)


class Module:
    """One module of a Yosys JSON netlist, indexed by bit."""

    def __init__(self, netlist, name):
        if name not in netlist["modules"]:
            fail(f"module {name} is not in the netlist")
        module = netlist["modules"][name]
        self.name = name
        self.cells = module["cells"]
        self.wires = {}
        self.aliases = collections.defaultdict(list)
        for wire, net in module["netnames"].items():
            offset = net.get("offset", 0)
            self.wires[wire] = (net["bits"], offset)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((wire, index + offset))
        self.inputs = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.inputs[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)

    def name_of(self, bit):
        """The RTL name of a bit, or None."""
        names = [(wire, index) for wire, index in self.aliases.get(bit, []) if rtl_name(wire)]
        if not names:
            return None
        wire, index = min(names, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
        return wire if len(self.wires[wire][0]) == 1 else f"{wire}[{index}]"

    def any_name(self, bit):
        if self.name_of(bit):
            return self.name_of(bit)
        wire, index = min(self.aliases[bit], key=lambda item: (len(item[0]), item[0]))
        return wire if len(self.wires[wire][0]) == 1 else f"{wire}[{index}]"


# Registers of the elaborated netlist: each flip-flop there still drives its own register, named
# after the variable (cell $driver$u_sched.saved_pc[3] drives element 3 of u_sched.saved_pc).
class Registers:

    def __init__(self, elaborated, module_name):
        module = Module(elaborated, module_name)
        self.bit_name = {}
        elements = collections.defaultdict(dict)
        widths = {}
        for cell_name, cell in module.cells.items():
            if "Q" not in cell["connections"] or not cell_name.startswith("$driver$"):
                continue
            variable = cell_name[len("$driver$"):]
            for bit in cell["connections"]["Q"]:
                owners = [(wire, index) for wire, index in module.aliases.get(bit, [])
                          if rtl_name(wire) and variable.startswith(wire)]
                if len(owners) != 1:
                    fail(f"{module_name}: flip-flop {cell_name} has no single register for its output")
                wire, index = owners[0]
                match = re.match(r"\[(\d+)\]", variable[len(wire):])
                element = int(match.group(1)) if match else None
                elements[wire].setdefault(element, []).append(index)
                widths[wire] = len(module.wires[wire][0])
        # An unpacked array has its element 0 in the top bits, a packed one in the bottom bits.
        for wire, found in elements.items():
            numbered = {element: indexes for element, indexes in found.items() if element is not None}
            unpacked = len(numbered) > 1 and min(numbered[min(numbered)]) > min(numbered[max(numbered)])
            for element, indexes in found.items():
                base = min(indexes)
                for index in indexes:
                    if unpacked:
                        name = f"{wire}[{element}][{index - base}]"
                        bit = {"element": element, "index": index - base, "element_width": len(indexes)}
                    else:
                        name = wire if widths[wire] == 1 else f"{wire}[{index}]"
                        bit = {"element": None, "index": index, "element_width": widths[wire]}
                    self.bit_name[(wire, index)] = dict(bit, name=name, wire=wire)


# Sign-off names a flip-flop after its register bit, with '/' between modules, '.' inside a module or
# a flattened one, and the flip-flop kind after '$'. Both sides are compared with '.' everywhere.
def signoff_key(name):
    return name.replace("\\", "").split("$", 1)[0].replace("/", ".")


def read_power(path, spare_plan):
    power = {}
    spares = set()
    for line_number, line in enumerate(Path(path).read_text().splitlines()):
        fields = line.split("\t")
        if line_number == 0:
            if fields[:2] != ["instance", "cell"] or "total_w" not in fields:
                fail(f"{path}: no instance, cell and total_w columns")
            total = fields.index("total_w")
            continue
        if len(fields) <= total:
            fail(f"{path}:{line_number + 1}: short line")
        instance, cell = fields[0], fields[1]
        if not re.match(r"sg13g2_s?df", cell):
            continue
        if instance.startswith("spare_"):
            spares.add(instance)
        power[signoff_key(instance)] = (instance, float(fields[total]))
    # registers that an ECO placed on a spare flip-flop keep the spare's name
    if spare_plan:
        by_instance = {instance: key for key, (instance, _) in power.items()}
        for line in Path(spare_plan).read_text().splitlines():
            match = re.match(r"flop (\S+) on (\S+),", line)
            if match:
                register, spare = match.groups()
                if spare not in by_instance:
                    fail(f"{spare_plan}: spare {spare} is not in {path}")
                power[signoff_key(register)] = power.pop(by_instance[spare])
    return power, spares


def read_scopes(path, level_prefix):
    scopes = set()
    for line in Path(path).read_text().splitlines():
        if "$" in line:
            scope = line.strip().split("$", 1)[1]
            if scope.startswith(level_prefix + "."):
                scopes.add(scope[len(level_prefix) + 1:])
    if not scopes:
        fail(f"{path}: no instance below {level_prefix}")
    return scopes


def split_unit(wire, scopes):
    parts = wire.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        unit = ".".join(parts[:cut])
        if unit in scopes:
            return unit, ".".join(parts[cut:])
    return "(top)", wire


class Level:
    """The register groups of one level and the structure around their enables."""

    def __init__(self, netlist, elaborated, module_name, scopes, stop_nets):
        self.module = Module(netlist, module_name)
        self.registers = Registers(elaborated, module_name)
        self.scopes = scopes
        self.stop = {}
        for net in stop_nets:
            if net not in self.module.wires:
                fail(f"{module_name}: no net {net} for the stall and select list")
            for bit in self.module.wires[net][0]:
                self.stop[bit] = net
        self.cone_memo = {}
        self.groups = collections.OrderedDict()
        for cell_name, cell in self.module.cells.items():
            kind = cell["type"]
            if kind in CLOCK_GATES or not kind.startswith("$") or "Q" not in cell["connections"]:
                continue
            if kind not in FLIP_FLOPS:
                fail(f"{module_name}: flip-flop {cell_name} of kind {kind} is not handled")
            self.add_flip_flop(cell_name, cell)

    def clock_of(self, bit):
        """Clock port and gate condition of a clock pin."""
        if bit in self.module.inputs:
            return self.module.inputs[bit], []
        if bit in self.module.driver:
            cell_name, port, _ = self.module.driver[bit]
            cell = self.module.cells[cell_name]
            if cell["type"] in CLOCK_GATES:
                gate, clock, _ = CLOCK_GATES[cell["type"]]
                root, conditions = self.clock_of(cell["connections"][clock][0])
                return root, conditions + [(cell["connections"][gate][0], 1)]
        fail(f"{self.module.name}: clock pin on {self.module.any_name(bit)} comes from no clock port")

    def add_flip_flop(self, cell_name, cell):
        parameters = cell["parameters"]
        connections = cell["connections"]
        if int(parameters["CLK_POLARITY"], 2) != 1:
            fail(f"{self.module.name}: {cell_name} has a falling-edge clock")
        clock, conditions = self.clock_of(connections["CLK"][0])
        gated = bool(conditions)
        if "EN" in connections:
            conditions = conditions + [(connections["EN"][0], int(parameters["EN_POLARITY"], 2))]
        reset = None
        if "ARST" in connections:
            reset = (connections["ARST"][0], int(parameters["ARST_POLARITY"], 2))
        for index, q_bit in enumerate(connections["Q"]):
            owners = [self.registers.bit_name[alias] for alias in self.module.aliases.get(q_bit, [])
                      if alias in self.registers.bit_name]
            if len(owners) != 1:
                fail(f"{self.module.name}: flip-flop {cell_name} bit {index} drives "
                     f"{len(owners)} registers of the elaborated netlist")
            register = owners[0]
            key = (register["wire"], register["element"], clock, tuple(conditions))
            group = self.groups.setdefault(key, {"wire": register["wire"], "element": register["element"],
                                                 "width": register["element_width"], "clock": clock,
                                                 "conditions": conditions, "gated": gated, "reset": reset,
                                                 "bits": []})
            group["bits"].append(dict(register, q=q_bit, d=connections["D"][index]))

    # cone of an enable: flip-flop outputs, input ports, instance outputs and the stop nets
    def cone(self, bit):
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        found = set()
        if not isinstance(bit, int):
            return found
        if bit in self.stop:
            found.add(("stall/select", self.stop[bit]))
        elif bit in self.module.inputs:
            found.add(("input", self.module.inputs[bit]))
        elif bit not in self.module.driver:
            fail(f"{self.module.name}: {self.module.any_name(bit)} in an enable cone has no driver")
        else:
            cell_name, port, _ = self.module.driver[bit]
            cell = self.module.cells[cell_name]
            kind = cell["type"]
            if kind in FLIP_FLOPS:
                found.add(("register", None))
            elif kind == TILE_MODULE:
                found.add(("tile output", f"{cell_name}.{port}"))
            elif not kind.startswith("$"):
                found.add((f"{kind} output", f"{cell_name}.{port}"))
            else:
                for name, direction in cell["port_directions"].items():
                    if direction == "input":
                        for source in cell["connections"][name]:
                            found |= self.cone(source)
        self.cone_memo[bit] = frozenset(found)
        return self.cone_memo[bit]

    def source_text(self, group):
        found = set()
        for bit, _ in group["conditions"]:
            found |= self.cone(bit)
        kinds = collections.OrderedDict()
        for kind in ("stall/select", "input", "tile output", "register"):
            kinds[kind] = []
        for kind, name in sorted(found, key=lambda item: (item[0], item[1] or "")):
            kinds.setdefault(kind, [])
            if name:
                kinds[kind].append(name)
        parts = []
        for kind, names in kinds.items():
            if not names and (kind, None) not in found:
                continue
            shown = ", ".join(names[:3]) + (f" +{len(names) - 3}" if len(names) > 3 else "")
            parts.append(f"{kind} ({shown})" if names else kind)
        return "; ".join(parts)

    # enable expression, in RTL names where there are any
    def below(self, wire, unit):
        """Whether a net name belongs to an instance under the unit, such as a clock gate's port."""
        owner, _ = split_unit(wire, self.scopes)
        return owner != unit and (unit == "(top)" or owner.startswith(unit + "."))

    def bit_text(self, bit, depth, unit):
        if not isinstance(bit, int):
            return bit
        names = [(wire, index) for wire, index in self.module.aliases.get(bit, []) if rtl_name(wire)]
        near = [name for name in names if not self.below(name[0], unit)]
        if near or not names or depth == 0:
            name = self.module.name_of(bit) if not near else self.pick(near)
            if name:
                return self.strip(name, unit)
        text = self.cell_text(bit, depth, unit)
        if text:
            return text
        return self.strip(self.module.any_name(bit), unit)

    def pick(self, names):
        wire, index = min(names, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
        return wire if len(self.module.wires[wire][0]) == 1 else f"{wire}[{index}]"

    def cell_text(self, bit, depth, unit, bits=None):
        """The driving cell of a bit, or of a whole cell output, as an expression."""
        if depth == 0 or bit not in self.module.driver:
            return None
        cell_name, port, _ = self.module.driver[bit]
        cell = self.module.cells[cell_name]
        if list(cell["connections"][port]) != (bits or [bit]):
            return None
        kind = cell["type"]
        ports = cell["connections"]
        below = depth - 1
        if kind in ("$logic_not", "$not") and len(ports["A"]) == 1:
            return negate(self.bit_text(ports["A"][0], below, unit))
        reduce = {"$logic_not": ("0", True), "$reduce_or": ("0", False), "$reduce_bool": ("0", False),
                  "$reduce_and": ("1", True)}
        if kind in reduce and len(ports["A"]) > 1 and not self.slice_name(ports["A"], unit):
            value, equal = reduce[kind]
            return self.compare_text(ports["A"], [value] * len(ports["A"]), equal, below, unit)
        if kind == "$bmux":
            return f"{self.operand(ports['A'], below, unit)}[{self.operand(ports['S'], below, unit)}]"
        if kind in ("$eq", "$ne"):
            constant, other = ports["B"], ports["A"]
            if any(isinstance(source, int) for source in constant):
                constant, other = other, constant
            if all(source in ("0", "1") for source in constant) and not self.slice_name(other, unit):
                return self.compare_text(other, constant, kind == "$eq", below, unit)
        if kind in UNARY:
            return f"{UNARY[kind]}{self.operand(ports['A'], below, unit)}"
        if kind in BINARY:
            return f"({self.operand(ports['A'], below, unit)} {BINARY[kind]} {self.operand(ports['B'], below, unit)})"
        if kind == "$mux":
            return (f"({self.operand(ports['S'], below, unit)} ? {self.operand(ports['B'], below, unit)} : "
                    f"{self.operand(ports['A'], below, unit)})")
        return None

    def compare_text(self, bits, constant, equal, depth, unit):
        """A comparison with a constant, as literals and as slices of named nets."""
        runs = []
        for source, value in zip(bits, constant):
            if runs and isinstance(source, int) and isinstance(runs[-1][0][-1], int) \
                    and self.slice_name(runs[-1][0] + [source], unit):
                runs[-1][0].append(source)
                runs[-1][1].append(value)
            else:
                runs.append(([source], [value]))
        literals = []
        for run, values in reversed(runs):
            if not isinstance(run[0], int):
                if run[0] != values[0]:
                    return "1'b0" if equal else "1'b1"
                continue
            if len(run) == 1:
                term = self.bit_text(run[0], depth, unit)
                literals.append(term if (values[0] == "1") == equal else negate(term))
            else:
                pattern = "".join(reversed(values))
                literals.append(f"({self.slice_name(run, unit)} {'==' if equal else '!='} {len(run)}'b{pattern})")
        if not literals:
            return "1'b1" if equal else "1'b0"
        return join(literals, "&&" if equal else "||")

    def operand(self, bits, depth, unit):
        bits = list(bits)
        if all(not isinstance(bit, int) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        if len(bits) == 1:
            return self.bit_text(bits[0], depth, unit)
        text = self.slice_name(bits, unit) or self.cell_text(bits[0], depth, unit, bits)
        text = text or self.slice_name(bits, unit, generated=True)
        if text:
            return text
        return "{" + ", ".join(self.bit_text(bit, depth, unit) for bit in reversed(bits)) + "}"

    def slice_name(self, bits, unit, generated=False):
        first = bits[0]
        if not isinstance(first, int) or len(bits) == 1:
            return None
        for wire, index in self.module.aliases.get(first, []):
            if not generated and not rtl_name(wire):
                continue
            wire_bits, offset = self.module.wires[wire]
            start = index - offset
            if wire_bits[start:start + len(bits)] == list(bits):
                if len(bits) == len(wire_bits):
                    return self.strip(wire, unit)
                return self.strip(f"{wire}[{index + len(bits) - 1}:{index}]", unit)
        return None

    @staticmethod
    def strip(name, unit):
        return name[len(unit) + 1:] if unit != "(top)" and name.startswith(unit + ".") else name

    def enable_text(self, group, unit):
        if not group["conditions"]:
            return "none"
        terms = []
        for bit, polarity in group["conditions"]:
            for depth in (5, 4, 3, 2, 1, 0):
                text = self.bit_text(bit, depth, unit)
                if len(text) <= 320:
                    break
            terms.append(text if polarity else negate(text))
        return join(terms, "&&")


def join(terms, operator):
    terms = list(dict.fromkeys(terms))
    if len(terms) == 1:
        return terms[0]
    return "(" + f" {operator} ".join(terms) + ")"


def negate(text):
    compare = re.fullmatch(r"\(([\w.\[\]:']+) (==|!=) ([\w.\[\]:']+)\)", text)
    if compare:
        return f"({compare.group(1)} {'!=' if compare.group(2) == '==' else '=='} {compare.group(3)})"
    if text.startswith("!") and (re.fullmatch(r"![\w.\[\]:]+", text) or balanced(text[1:])):
        return text[1:]
    if re.fullmatch(r"[\w.\[\]:]+", text) or balanced(text):
        return "!" + text
    return f"!({text})"


def balanced(text):
    """Whether the text is one parenthesized expression."""
    if not (text.startswith("(") and text.endswith(")")):
        return False
    level = 0
    for position, character in enumerate(text):
        level += {"(": 1, ")": -1}.get(character, 0)
        if level == 0 and position < len(text) - 1:
            return False
    return True


# Value dump: pre-edge values at every rising edge of each clock
class Dump:

    def __init__(self, path):
        self.path = path
        self.vars = {}
        self.clocks = {}
        self.samplers = collections.defaultdict(list)
        self.edges = collections.Counter()
        with open(path) as dump:
            scope = []
            for line in dump:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "$scope":
                    scope.append(tokens[2])
                elif tokens[0] == "$upscope":
                    scope.pop()
                elif tokens[0] == "$var":
                    rest = tokens[4:-1]
                    msb, lsb = int(tokens[2]) - 1, 0
                    if len(rest) > 1 and re.fullmatch(r"\[\d+(:\d+)?\]", rest[-1]):
                        numbers = [int(number) for number in rest[-1][1:-1].split(":")]
                        msb, lsb = numbers[0], numbers[-1]
                        rest = rest[:-1]
                    self.vars[(".".join(scope), " ".join(rest))] = (tokens[3], msb, lsb)
                elif tokens[0] == "$enddefinitions":
                    break

    def locate(self, scope, module, bit):
        """VCD code and bit position of a netlist bit in one instance."""
        for wire, index in module.aliases.get(bit, []):
            found = self.vars.get((scope, wire))
            if found and found[2] <= index <= found[1]:
                return found[0], index - found[2]
        fail(f"{self.path}: no signal for {scope}.{module.any_name(bit)}")

    def clock(self, scope, name):
        found = self.vars.get((scope, name))
        if not found:
            fail(f"{self.path}: no clock {scope}.{name}")
        self.clocks[found[0]] = name
        return found[0]

    def run(self):
        values = {}
        pending = []
        watched = set(self.clocks)
        for sampler in self.samplers.values():
            for function, codes in sampler:
                watched |= codes
        with open(self.path) as dump:
            for line in dump:
                if line.startswith("$enddefinitions"):
                    break
            for line in dump:
                first = line[0]
                if first == "#":
                    self.settle(values, pending)
                    pending = []
                elif first in "01xz":
                    code = line[1:].rstrip()
                    if code in watched:
                        pending.append((code, 1 if first == "1" else 0))
                elif first == "b":
                    value, code = line[1:].split()
                    if code in watched:
                        pending.append((code, int(value.replace("x", "0").replace("z", "0"), 2)))
        self.settle(values, pending)

    def settle(self, values, pending):
        for code, value in pending:
            if code in self.clocks and value == 1 and values.get(code) == 0:
                clock = self.clocks[code]
                self.edges[clock] += 1
                for function, _ in self.samplers[clock]:
                    function(values)
        for code, value in pending:
            values[code] = value


class Activity:
    """Load, data and value counts of one group in one instance."""

    def __init__(self, dump, scope, module, group):
        self.loads = 0
        self.idle = 0
        self.idle_toggles = 0
        self.changes = 0
        self.count = 0
        self.enable = [(*dump.locate(scope, module, bit), polarity) for bit, polarity in group["conditions"]]
        self.data = self.slices(dump, scope, module, [bit["d"] for bit in group["bits"]])
        self.value = self.slices(dump, scope, module, [bit["q"] for bit in group["bits"]])
        self.reset = None
        if group["reset"]:
            code, position = dump.locate(scope, module, group["reset"][0])
            self.reset = (code, position, group["reset"][1])
        self.last_data = None
        self.last_value = None
        self.last_reset = False
        codes = {code for code, _, _ in self.enable} | {code for code, _, _ in self.data}
        codes |= {code for code, _, _ in self.value}
        if self.reset:
            codes.add(self.reset[0])
        dump.samplers[group["clock"]].append((self.sample, codes))

    @staticmethod
    def slices(dump, scope, module, bits):
        located = []
        for bit in bits:
            if isinstance(bit, int):
                located.append(dump.locate(scope, module, bit))
        merged = []
        for code, position in located:
            if merged and merged[-1][0] == code and merged[-1][1] + merged[-1][2] == position:
                merged[-1] = (code, merged[-1][1], merged[-1][2] + 1)
            else:
                merged.append((code, position, 1))
        return [(code, position, (1 << width) - 1) for code, position, width in merged]

    def sample(self, values):
        loaded = all((values.get(code, 0) >> position & 1) == polarity for code, position, polarity in self.enable)
        data = tuple(values.get(code, 0) >> position & mask for code, position, mask in self.data)
        value = tuple(values.get(code, 0) >> position & mask for code, position, mask in self.value)
        in_reset = bool(self.reset) and (values.get(self.reset[0], 0) >> self.reset[1] & 1) == self.reset[2]
        self.count += 1
        self.loads += loaded
        if self.last_data is not None:
            if not loaded:
                self.idle += 1
                self.idle_toggles += data != self.last_data
            # a change that a reset made is no load
            if value != self.last_value and not in_reset and not self.last_reset:
                self.changes += 1
        self.last_data = data
        self.last_value = value
        self.last_reset = in_reset


def check_run(log_path, figure):
    lines = Path(log_path).read_text().splitlines()
    judged = [line for line in lines if not line.startswith("- ")]
    if not judged or judged[-1] != "BENCH PASS":
        fail(f"{log_path}: the workload run did not end with BENCH PASS")
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "ERROR" in line or "Assertion failed" in line:
            fail(f"{log_path}: {line}")
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE cycles_per_pixel")]
    if figures != [figure]:
        fail(f"{log_path}: cycles per pixel {', '.join(figures) or 'missing'}, expected {figure}")




def leftover(level, rows, power, spares, level_name):
    """Flip-flops of the power table in no group: unused spares, and register bits that were constant."""
    claimed = set().union(*(row["instances"] for row in rows))
    elaborated = {signoff_key(bit["name"]) for bit in level.registers.bit_name.values()}
    unused = []
    folded = []
    for key, (instance, total_w) in sorted(power.items()):
        if instance in claimed:
            continue
        if instance in spares:
            unused.append(instance)
        elif key in elaborated:
            folded.append((instance, total_w))
        else:
            fail(f"{level_name}: sign-off flip-flop {instance} is no register of the netlist")
    return unused, folded


def index_ranges(indexes):
    runs = []
    for index in sorted(indexes, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def group_register(group, unit):
    name = group["wire"] if unit == "(top)" else group["wire"][len(unit) + 1:]
    if group["element"] is not None:
        name += f"[{group['element']}]"
    indexes = [bit["index"] for bit in group["bits"]]
    if len(indexes) < group["width"]:
        name += f"[{index_ranges(indexes)}]"
    return name


def build_rows(level, activities, power, level_name):
    rows = []
    for key, group in level.groups.items():
        unit, _ = split_unit(group["wire"], level.scopes)
        register = group_register(group, unit)
        matched = [power[signoff_key(bit["name"])] for bit in group["bits"] if signoff_key(bit["name"]) in power]
        if not matched:
            fail(f"{level_name} {unit} {register}: no flip-flop of the group is in sign-off's power table "
                 f"(looked for {group['bits'][0]['name']})")
        first = activities[key][0]
        if first.changes > first.loads:
            fail(f"{level_name} {unit} {register}: value changes in {first.changes} cycles, loads in {first.loads}")
        loads = [activity.loads / activity.count for activity in activities[key]]
        wire = group["wire"] if unit == "(top)" else group["wire"][len(unit) + 1:]
        rows.append({
            "level": level_name,
            "unit": unit,
            "register": register,
            "folded": re.sub(r"\[\d+\]", "[*]", wire),
            "width": len(group["bits"]),
            "clock": group["clock"] + (" gated" if group["gated"] else ""),
            "enable": level.enable_text(group, unit),
            "source": level.source_text(group) if group["conditions"] else "-",
            "load_rate": loads[0],
            "mean_load_rate": sum(loads) / len(loads),
            "spread": max(loads) - min(loads),
            "idle_toggle_rate": first.idle_toggles / first.idle if first.idle else None,
            "change_rate": first.changes / first.count,
            "power_uw": sum(total for _, total in matched) * 1e6,
            "matched": len(matched),
            "instances": {instance for instance, _ in matched},
            "conditions": tuple(group["conditions"]),
            "cycles": first.count,
        })
    rows.sort(key=lambda row: (-row["power_uw"], row["unit"], row["register"]))
    return rows


def summarize(rows):
    folded = collections.OrderedDict()
    for row in rows:
        entry = folded.setdefault((row["unit"], row["folded"]), {
            "unit": row["unit"], "register": row["folded"], "width": 0, "enables": set(), "groups": 0,
            "load_bits": 0.0, "max_load": 0.0, "power_uw": 0.0, "clocks": set()})
        entry["width"] += row["width"]
        entry["groups"] += 1
        if row["conditions"]:
            entry["enables"].add(row["conditions"])
        entry["load_bits"] += row["load_rate"] * row["width"]
        entry["max_load"] = max(entry["max_load"], row["load_rate"])
        entry["power_uw"] += row["power_uw"]
        entry["clocks"].add(row["clock"])
    summary = []
    for entry in folded.values():
        summary.append(dict(entry, enables=len(entry["enables"]), mean_load=entry["load_bits"] / entry["width"],
                            clocks=", ".join(sorted(entry["clocks"]))))
    summary.sort(key=lambda entry: (-entry["power_uw"], entry["unit"], entry["register"]))
    return summary


def rate(value):
    return "-" if value is None else f"{value:.4f}"


COLUMNS = ["level", "unit", "register", "width", "clock", "enable", "enable_source", "load_rate",
           "mean_load_rate_four_tiles", "data_toggles_without_load", "value_change_rate", "power_uw",
           "flip_flops_matched"]


def write_tsv(path, rows):
    with open(path, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            fields = [row["level"], row["unit"], row["register"], str(row["width"]), row["clock"], row["enable"],
                      row["source"], rate(row["load_rate"]),
                      rate(row["mean_load_rate"]) if row["level"] == "tile" else "-",
                      rate(row["idle_toggle_rate"]), rate(row["change_rate"]), f"{row['power_uw']:.3f}",
                      str(row["matched"])]
            table.write("\t".join(fields) + "\n")


def text_table(rows, tile):
    header = f"{'unit':<12} {'register':<44} {'bits':>4} {'clock':<10} {'load':>6} "
    header += f"{'4 tiles':>7} " if tile else ""
    header += f"{'idle D':>6} {'change':>6} {'uW':>8} {'flops':>5}  {'enable source':<58} enable"
    lines = [header]
    for row in rows:
        line = f"{row['unit']:<12} {row['register']:<44} {row['width']:>4} {row['clock']:<10} "
        line += f"{row['load_rate']:>6.3f} "
        line += f"{row['mean_load_rate']:>7.3f} " if tile else ""
        idle = "-" if row["idle_toggle_rate"] is None else f"{row['idle_toggle_rate']:.3f}"
        line += f"{idle:>6} {row['change_rate']:>6.3f} {row['power_uw']:>8.2f} {row['matched']:>5}  "
        line += f"{row['source']:<58} {row['enable']}"
        lines.append(line)
    return lines


def summary_table(summary):
    lines = [f"{'unit':<12} {'register':<44} {'bits':>5} {'enables':>7} {'mean load':>9} {'max load':>8} "
             f"{'uW':>9}  clock"]
    for entry in summary:
        lines.append(f"{entry['unit']:<12} {entry['register']:<44} {entry['width']:>5} {entry['enables']:>7} "
                     f"{entry['mean_load']:>9.3f} {entry['max_load']:>8.3f} {entry['power_uw']:>9.2f}  "
                     f"{entry['clocks']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist JSON with the load enables")
    parser.add_argument("--elaborated", required=True, help="netlist JSON before the enables are taken out")
    parser.add_argument("--scopes", required=True, help="module list with the instance paths")
    parser.add_argument("--dump", required=True, help="VCD of the workload run")
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--figure", required=True, help="cycles per pixel that the run must print")
    parser.add_argument("--tile-power", required=True, help="sign-off's instance power table of the tile")
    parser.add_argument("--top-power", required=True, help="sign-off's instance power table of the top")
    parser.add_argument("--spares", help="ECO plan that names registers placed on spare flip-flops")
    parser.add_argument("--tile-table", required=True)
    parser.add_argument("--top-table", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        check_run(arguments.log, arguments.figure)
        netlist = json.loads(Path(arguments.netlist).read_text())
        elaborated = json.loads(Path(arguments.elaborated).read_text())
        tile = Level(netlist, elaborated, TILE_MODULE,
                     read_scopes(arguments.scopes, f"{TOP_MODULE}.{TILE_INSTANCES[0]}"), STALL_AND_SELECT)
        top = Level(netlist, elaborated, TOP_MODULE, read_scopes(arguments.scopes, TOP_MODULE), {})

        dump = Dump(arguments.dump)
        dump.clock(BENCH_SCOPE, "clk")
        dump.clock(BENCH_SCOPE, "cfg_clk")
        tile_activity = {key: [Activity(dump, f"{BENCH_SCOPE}.{instance}", tile.module, group)
                               for instance in TILE_INSTANCES] for key, group in tile.groups.items()}
        top_activity = {key: [Activity(dump, BENCH_SCOPE, top.module, group)] for key, group in top.groups.items()}
        dump.run()
        if not dump.edges["clk"] or not dump.edges["cfg_clk"]:
            fail(f"{arguments.dump}: no rising edge of clk or cfg_clk")

        tile_power, tile_spares = read_power(arguments.tile_power, None)
        top_power, spares = read_power(arguments.top_power, arguments.spares)
        tile_rows = build_rows(tile, tile_activity, tile_power, "tile")
        top_rows = build_rows(top, top_activity, top_power, "top")
        leftovers = [leftover(tile, tile_rows, tile_power, tile_spares, "tile"),
                     leftover(top, top_rows, top_power, spares, "top")]
    except (Failure, OSError, ValueError, KeyError) as error:
        for path in (arguments.tile_table, arguments.top_table, arguments.text):
            Path(path).unlink(missing_ok=True)
        print(f"register table: FAIL, {error}", file=sys.stderr)
        return 1

    write_tsv(arguments.tile_table, tile_rows)
    write_tsv(arguments.top_table, top_rows)

    lines = [
        "Register groups at the workload run",
        "",
        f"Run: {arguments.log} ends with BENCH PASS and FIGURE cycles_per_pixel {arguments.figure}.",
        f"Cycles: {dump.edges['clk']} rising edges of clk, {dump.edges['cfg_clk']} of cfg_clk. A row counts the "
        "edges of the clock in its clock column.",
        f"Power: total power of the group's flip-flops in {arguments.tile_power} (tile) and "
        f"{arguments.top_power} (top), in uW. The hold multiplexers and enable logic are not in it.",
        "Columns: load is the share of cycles with the enable true, 4 tiles its mean over the four tiles, idle D "
        "the share of cycles without a load in which the D input changes, change the share of cycles in which "
        "the value changes (changes made by a reset are not counted).",
        "",
        "Stall detection and thread selection nets (an enable cone stops at them):",
    ]
    for net, reason in STALL_AND_SELECT.items():
        lines.append(f"  {net:<20} {reason}")
    spread = max(row["spread"] for row in tile_rows)
    lines += ["", f"Tile: {TILE_INSTANCES[0]}, {len(tile_rows)} groups. The load rates of "
              f"{', '.join(TILE_INSTANCES)} differ by {spread:.4f} at most.", ""]
    lines += text_table(tile_rows, True)
    lines += ["", f"Top: {len(top_rows)} groups.", ""]
    lines += text_table(top_rows, False)
    for level_name, rows, power, (unused, folded) in (("tile", tile_rows, tile_power, leftovers[0]),
                                                       ("top", top_rows, top_power, leftovers[1])):
        flops = sum(row["matched"] for row in rows)
        total = sum(row["power_uw"] for row in rows)
        table_total = sum(total_w for _, total_w in power.values()) * 1e6
        lines += ["", f"{level_name.capitalize()}: {flops} flip-flops matched, {total:.1f} uW of the table's "
                  f"{table_total:.1f} uW of flip-flops. Unused spare flip-flops: {len(unused)}."]
        if folded:
            lines.append("Flip-flops of the table that the enable pass folded as constant, in no group: "
                         + ", ".join(f"{instance} ({total_w * 1e6:.2f} uW)" for instance, total_w in folded) + ".")
    lines += ["", "Summary by register (groups folded; mean load is weighted by bits)", "", "Tile", ""]
    lines += summary_table(summarize(tile_rows))
    lines += ["", "Top", ""]
    lines += summary_table(summarize(top_rows))
    Path(arguments.text).write_text("\n".join(lines) + "\n")
    print(f"register table: {len(tile_rows)} tile groups, {len(top_rows)} top groups, {arguments.text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
