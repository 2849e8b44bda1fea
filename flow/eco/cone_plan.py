#!/usr/bin/env python3
"""Plan a metal-only change: the registers whose next state differs between the routed database and a new
netlist, and the gates of their fan-in cones that the database lacks, mapped onto the spare kinds."""

import argparse
import fnmatch
import random
import re
import sys


# Liberty
def liberty_groups(text, kind):
    """Yield (name, body) of every group of this kind, such as cell or pin."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([\w$]+)"?\s*\)\s*\{' % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_liberty(path):
    """Cells as {name: {'pins': {pin: direction}, 'functions': {pin: expression}, 'next_state': expression,
    'state': (iq, iqn)}}."""
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    cells = {}
    for name, body in liberty_groups(text, 'cell'):
        cell = {'pins': {}, 'functions': {}, 'next_state': None, 'state': None}
        for pin, section in liberty_groups(body, 'pin'):
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', section)
            cell['pins'][pin] = direction.group(1) if direction else 'input'
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', section)
            if function:
                cell['functions'][pin] = function.group(1)
        flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
        if flop:
            cell['state'] = (flop.group(1), flop.group(2))
            cell['next_state'] = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(3)).group(1)
        elif re.search(r'\b(latch|statetable)\s*\(', body):
            cell['state'] = ('latch', 'latch')
        cells[name] = cell
    return cells


def compile_function(expression):
    """Python code for a Liberty expression over the names in it, on integers masked by M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            code = '(M & ~%s)' % primary()
        elif token == '(':
            code = expr_or()
            take()
        elif token in ('0', '1'):
            code = '0' if token == '0' else 'M'
        else:
            code = 'v[%r]' % token
        while peek() == "'":
            take()
            code = '(M & ~%s)' % code
        return code

    def expr_and():
        code = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            code = '(%s & %s)' % (code, primary())
        return code

    def expr_xor():
        code = expr_and()
        while peek() == '^':
            take()
            code = '(%s ^ %s)' % (code, expr_and())
        return code

    def expr_or():
        code = expr_xor()
        while peek() in ('+', '|'):
            take()
            code = '(%s | %s)' % (code, expr_xor())
        return code

    return expr_or()


# Netlists
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.nets = {}
        self.insts = {}
        self.pins = {}
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'port':
                self.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == 'net':
                self.nets[fields[1]] = {'dont_touch': fields[2] == '1', 'type': fields[3]}
            elif fields[0] == 'inst':
                self.insts[fields[1]] = {'master': fields[2], 'x': float(fields[3]), 'y': float(fields[4]),
                                         'dont_touch': fields[5] == '1'}
                self.pins[fields[1]] = {}
            elif fields[0] == 'pin':
                self.pins[fields[1]][fields[2]] = (fields[3], fields[4])
        self.driver = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if net == '-':
                continue
            if direction == 'INPUT':
                self.driver[net] = ('port', name)
            else:
                self.loads.setdefault(net, []).append(('port', name))
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net == '-':
                    continue
                if direction == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))


def register_key(name):
    """A register's name without escapes and the suffix that synthesis adds, so both netlists agree."""
    return re.sub(r'\$_.*$', '', name.replace('\\', ''))


class Simulator:
    """Bit-parallel values of every net, with register outputs, ports and macro outputs as free inputs."""

    def __init__(self, netlist, cells, sources, mask, hold, witnesses):
        self.witnesses = witnesses
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.mask = mask
        self.hold = hold
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random_word(self.mask, self.witnesses, key)
        return self.sources[key]

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = eval('lambda v, M: ' + compile_function(
                self.cells[master]['functions'][pin]))
        return self.compiled[(master, pin)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == 'port':
                if pin in self.hold:
                    self.values[current] = self.mask if self.hold[pin] else 0
                else:
                    self.values[current] = self.source('port:' + pin)
                stack.pop()
                continue
            master = self.netlist.insts[inst]['master']
            cell = self.cells.get(master)
            if cell is None or cell['state'] is not None or pin not in cell['functions']:
                self.values[current] = self.state_output(inst, pin, cell)
                stack.pop()
                continue
            inputs = {}
            missing = []
            for name, (direction, input_net) in self.netlist.pins[inst].items():
                if direction != 'INPUT':
                    continue
                if input_net == '-':
                    inputs[name] = 0
                elif input_net in self.values:
                    inputs[name] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    raise RuntimeError('combinational loop at ' + current)
                stack.extend(missing)
                continue
            self.values[current] = self.function(master, pin)(inputs, self.mask)
            stack.pop()
        return self.values[net]

    def state_output(self, inst, pin, cell):
        key = register_key(inst)
        if cell is not None and cell['state'] is not None and cell['state'][0] != 'latch':
            function = cell['functions'].get(pin, '')
            if function == cell['state'][1]:
                return self.mask & ~self.source('reg:' + key)
            return self.source('reg:' + key)
        return self.source('out:%s/%s' % (key, pin))

    def next_state(self, inst):
        master = self.netlist.insts[inst]['master']
        expression = self.cells[master]['next_state']
        inputs = {}
        for name in re.findall(r'[A-Za-z_]\w*', expression):
            net = self.netlist.pins[inst].get(name, ('', '-'))[1]
            inputs[name] = 0 if net == '-' else self.value(net)
        return eval('lambda v, M: ' + compile_function(expression))(inputs, self.mask)


WITNESS_EXACT = 256
WITNESS_NEAR = 768
WITNESS_BLOCK = WITNESS_EXACT + WITNESS_NEAR


def random_word(mask, witnesses, key):
    """Random bits, a quarter each with ones at 1/2, 1/8, 7/8 and 1/32, so that wide compares are hit, then a
    block for each witness of a difference. A witness names only some sources and shows the old function's
    value, not the new one's, so its block completes it at random and then flips each named source with a
    chance of 1/12, which reaches the inputs near it where the new function takes its other value."""
    width = mask.bit_length() - WITNESS_BLOCK * len(witnesses)
    quarter = width // 4
    word = 0
    for index, share in enumerate((0.5, 0.125, 0.875, 1.0 / 32)):
        for bit in range(quarter):
            if random.random() < share:
                word |= 1 << (index * quarter + bit)
    for index, witness in enumerate(witnesses):
        if key in witness:
            value = (1 << WITNESS_BLOCK) - 1 if witness[key] else 0
            flips = 0
            for bit in range(WITNESS_EXACT, WITNESS_BLOCK):
                if random.random() < 1.0 / 12:
                    flips |= 1 << bit
            block = value ^ flips
        else:
            block = random.getrandbits(WITNESS_BLOCK)
        word |= block << (width + index * WITNESS_BLOCK)
    return word


def registers(netlist, cells):
    found = {}
    for inst, info in netlist.insts.items():
        cell = cells.get(info['master'])
        if cell and cell['next_state'] and not inst.startswith('spare_'):
            found[register_key(inst)] = inst
    return found


# Planning
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='flat dump of the routed database')
    parser.add_argument('--new', required=True, help='flat dump of the new netlist, mapped onto spare kinds')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--spare-kinds', required=True, help='masters that spares provide')
    parser.add_argument('--hold', default='', help='ports held constant, as NAME=0 NAME=1')
    parser.add_argument('--changes', required=True,
                        help='registers that differ, proved by the equivalence check, and its witnesses')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--net-slack', help='worst setup slack of each net of the database, as NAME NS')
    parser.add_argument('--min-slack', type=float, default=0.0,
                        help='setup slack in ns that a net must keep after its tap')
    parser.add_argument('--wire-capacitance', type=float, default=0.18,
                        help='fF per um of routed wire at the slow corner')
    parser.add_argument('--max-tap-delay', type=float, default=1.0,
                        help='largest delay in ns that a tap may add at its driver')
    parser.add_argument('--skip-outputs', default='', help='output ports not compared, such as scan_out*')
    parser.add_argument('--spare-flop', default='', help='master of the spare flip-flops, for new registers')
    parser.add_argument('--flop-reach', type=float, default=0.0,
                        help='largest wire distance (x plus y) in um from a new register\'s cone to its spare flip-flop')
    parser.add_argument('--scan-enable', default='', help='scan enable port, whose tree a new register joins')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--plan', required=True, help='Tcl file of gates and endpoints')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    proved = []
    outputs = []
    witnesses = []
    for line in open(arguments.changes):
        fields = line.split()
        if fields[0] == 'register':
            proved.append(register_key(fields[1]))
        elif fields[0] == 'output':
            outputs.append(fields[1])
        elif fields[0] == 'witness':
            index = int(fields[1])
            while len(witnesses) <= index:
                witnesses.append({})
            prefix = 'reg:' if fields[2] == 'register' else 'port:'
            witnesses[index][prefix + register_key(fields[3])] = int(fields[4])
    mask = (1 << (arguments.patterns + WITNESS_BLOCK * len(witnesses))) - 1
    hold = {}
    for item in arguments.hold.split():
        name, value = item.split('=')
        hold[name] = int(value)
    spare_kinds = arguments.spare_kinds.split()

    sources = {}
    base_sim = Simulator(base, cells, sources, mask, hold, witnesses)
    new_sim = Simulator(new, cells, sources, mask, hold, witnesses)
    base_registers = registers(base, cells)
    new_registers = registers(new, cells)
    report = open(arguments.report, 'w')

    def fail(message):
        report.write('error ' + message + '\n')
        report.close()
        sys.exit('cone plan: ' + message)

    # Registers and outputs
    if outputs:
        fail('outputs changed: %s; only register inputs can be patched' % ' '.join(outputs[:10]))
    added = sorted(set(new_registers) - set(base_registers))
    if added and not arguments.spare_flop:
        fail('registers that the database lacks: %s' % ' '.join(added[:10]))
    unknown = [key for key in proved if key not in added and (key not in base_registers or key not in new_registers)]
    if unknown:
        fail('registers of the equivalence check that a netlist lacks: %s' % ' '.join(unknown[:10]))
    changed = []
    for key in sorted(new_registers):
        if key not in base_registers:
            continue
        if key in proved or base_sim.next_state(base_registers[key]) != new_sim.next_state(new_registers[key]):
            changed.append(key)
    unproved = [key for key in changed if key not in proved]
    if unproved:
        fail('registers that differ in simulation but not in the equivalence check: %s' % ' '.join(unproved[:10]))
    for name, (direction, net) in sorted(new.ports.items()):
        skipped = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip_outputs.split())
        if direction == 'OUTPUT' and not skipped and name in base.ports and base.ports[name][1] != '-':
            if new_sim.value(net) != base_sim.value(base.ports[name][1]):
                fail('output %s changed; only register inputs can be patched' % name)
    if not changed and not added:
        fail('no register changed its next state')

    # Base nets by value
    spare_net = re.compile(r'^spare_g\d+_')
    by_value = {}
    for net in base.nets:
        driver = base.driver.get(net)
        if driver is None or spare_net.match(net) or base.nets[net]['type'] in ('CLOCK', 'RESET'):
            continue
        if driver[0] != 'port' and spare_net.match(driver[0]):
            continue
        by_value.setdefault(base_sim.value(net), []).append(net)

    def location(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'port':
            return None
        info = netlist.insts[driver[0]]
        return info['x'], info['y']

    added_loads = {}

    # A tap hangs a wire from the net's driver to the new gate. Its cost is taken as the driver's drive
    # resistance times that wire's capacitance, half again for the slower edge that the next gate sees. On
    # the cluster of run S8 a tap 520 um from a nor4_1 (25 kohm) put 134 fF on it, for a slew of 3.5 ns and
    # 2.8 ns of delay, though the net had 2.6 ns of slack. A net is tapped only where its slack after that
    # cost stays at --min-slack and the cost is under --max-tap-delay; otherwise the cone goes on through its
    # driver instead.
    net_slack = {}
    drive_resistance = {}
    if arguments.net_slack:
        for line in open(arguments.net_slack):
            fields = line.split()
            net_slack[fields[0]] = float(fields[1])
            drive_resistance[fields[0]] = float(fields[2])
    narrow = {}

    def tap_delay(net, x, y):
        place = location(base, net)
        distance = 0.0 if place is None else abs(place[0] - x) + abs(place[1] - y)
        return drive_resistance.get(net, 0.0) * (arguments.wire_capacitance * distance + 5.0) / 1000.0

    def room(net, strict, x, y):
        if strict:
            cost = tap_delay(net, x, y)
            if net_slack.get(net, 1e9) - 1.5 * cost < arguments.min_slack or cost > arguments.max_tap_delay:
                narrow[net] = max(narrow.get(net, 0.0), cost)
                return False
        return len(base.loads.get(net, [])) + added_loads.get(net, 0) < arguments.max_fanout

    def nearest_base(value, x, y, strict=True):
        candidates = [net for net in by_value.get(value, []) if room(net, strict, x, y)]
        if not candidates:
            return None

        def cost(net):
            place = location(base, net)
            distance = 1e9 if place is None else abs(place[0] - x) + abs(place[1] - y)
            return (base.nets[net]['dont_touch'], distance, net)
        return min(candidates, key=cost)

    # Cones
    gates = []
    memo = {}
    endpoints = []

    def map_net(net, x, y):
        if net in memo:
            return memo[net]
        value = new_sim.value(net)
        if value in (0, mask):
            reference = ('tie', 1 if value else 0)
        else:
            match = nearest_base(value, x, y)
            inverse = nearest_base(mask & ~value, x, y) if match is None else None
            # A register's output or a port can't be gone round, so it is tapped whatever its slack.
            driver = new.driver.get(net)
            forced = None
            if match is None and inverse is None and (driver is None or driver[0] == 'port' or
                                                      cells.get(new.insts[driver[0]]['master'], {}).get('state')):
                match = nearest_base(value, x, y, strict=False)
                inverse = nearest_base(mask & ~value, x, y, strict=False) if match is None else None
                forced = match if match is not None else inverse
            # Such a net with too little slack or drive is tapped once, by inverters at its driver, so that it
            # carries one short wire more and the long wires hang on the inverters.
            if forced is not None and forced in narrow:
                place = location(base, forced) or (x, y)
                added_loads[forced] = added_loads.get(forced, 0) + 1
                gates.append({'kind': 'sg13g2_inv_1', 'inputs': {'A': ('base', forced)},
                              'x': place[0], 'y': place[1], 'fixed': True})
                if match is not None:
                    gates.append({'kind': 'sg13g2_inv_1', 'inputs': {'A': ('gate', len(gates) - 1)},
                                  'x': place[0], 'y': place[1], 'fixed': True})
                reference = ('gate', len(gates) - 1)
            elif match is not None:
                reference = ('base', match)
            elif inverse is not None:
                added_loads[inverse] = added_loads.get(inverse, 0) + 1
                gates.append({'kind': 'sg13g2_inv_1', 'inputs': {'A': ('base', inverse)}, 'x': x, 'y': y})
                reference = ('gate', len(gates) - 1)
            else:
                driver = new.driver.get(net)
                if driver is None or driver[0] == 'port':
                    fail('net %s of the new netlist has no counterpart in the database' % net)
                inst, pin = driver
                master = new.insts[inst]['master']
                cell = cells.get(master)
                if cell is None or cell['state'] is not None:
                    fail('%s (%s) of the new netlist has no counterpart in the database' % (inst, master))
                if re.match(r'sg13g2_buf_', master):
                    reference = map_net(new.pins[inst]['A'][1], x, y)
                elif master not in spare_kinds:
                    fail('%s needs %s, which no spare group holds' % (inst, master))
                else:
                    inputs = {}
                    for name, (direction, input_net) in sorted(new.pins[inst].items()):
                        if direction == 'INPUT':
                            inputs[name] = map_net(input_net, x, y)
                            if inputs[name][0] == 'base':
                                added_loads[inputs[name][1]] = added_loads.get(inputs[name][1], 0) + 1
                    gates.append({'kind': master, 'inputs': inputs, 'x': x, 'y': y})
                    reference = ('gate', len(gates) - 1)
        memo[net] = reference
        return reference

    # Where the new next state is the old one with a term more (old and X, or old or X), the old cone stays:
    # the register's own D net is tapped beside it and two gates add X, taken from whichever net of the new
    # netlist agrees with the new next state wherever the old one leaves it open and has the smallest cone.
    # The cluster's trial had rebuilt a cone of 15 to 24 gates that four registers 660 um apart shared, and
    # the spares' weak outputs on the long wires between its groups missed setup by up to 1.5 ns.
    def fan_in(net, limit=200):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            driver = new.driver.get(stack.pop())
            if driver is None or driver[0] == 'port' or driver[0] in seen:
                continue
            if cells.get(new.insts[driver[0]]['master'], {}).get('state') is not None:
                continue
            seen.add(driver[0])
            stack.extend(net for direction, net in new.pins[driver[0]].values() if direction == 'INPUT')
        return len(seen)

    rectified = []
    buffered_terms = {}

    def rectify(old_net, new_net, x, y):
        old = base_sim.value(old_net)
        target = new_sim.value(new_net)
        if target & ~old & mask == 0:
            kind, care = 'sg13g2_nand2_1', old
        elif old & ~target & mask == 0:
            kind, care = 'sg13g2_nor2_1', mask & ~old
        else:
            return None
        if not room(old_net, True, x, y):
            return None
        want = target & care
        candidates = [net for net in new.nets
                      if new_sim.value(net) != target and new_sim.value(net) & care == want]
        if not candidates:
            return None
        term = map_net(min(candidates, key=lambda net: (fan_in(net), net)), x, y)
        # The term can reach several registers far apart, so a buffer drives it, on a spare mux2, the
        # strongest output among the spares (6.3 kohm against 12.6 for an a21oi). Driven by the a21oi, the
        # cluster trial's term put a slew of 2.7 ns on four registers 775 um apart.
        if term not in buffered_terms:
            if term[0] == 'base':
                added_loads[term[1]] = added_loads.get(term[1], 0) + 1
            gates.append({'kind': 'sg13g2_buf_1', 'inputs': {'A': term}, 'x': x, 'y': y})
            buffered_terms[term] = ('gate', len(gates) - 1)
        added_loads[old_net] = added_loads.get(old_net, 0) + 1
        gates.append({'kind': kind, 'inputs': {'A': ('base', old_net), 'B': buffered_terms[term]}, 'x': x, 'y': y})
        gates.append({'kind': 'sg13g2_inv_1', 'inputs': {'A': ('gate', len(gates) - 1)}, 'x': x, 'y': y})
        rectified.append(old_net)
        return ('gate', len(gates) - 1)

    # New registers
    # Each goes on the free spare flip-flop nearest the registers that its cone reads and feeds. Its clock pin
    # joins the nearest leaf of the tree that clocks the registers beside it in the new netlist, its reset pin
    # the nearest branch of their reset, and its scan enable the nearest branch of the scan enable tree. It
    # enters a scan chain between two flip-flops of its own clock, where that costs the least wire, so that
    # no chain changes clock more often than before.
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def net_distance(net, place):
        points = [base.insts[inst] for inst, pin in base.loads.get(net, []) + [base.driver.get(net, ('port', ''))]
                  if inst != 'port']
        return min((distance((point['x'], point['y']), place) for point in points), default=1e9)

    def is_register(netlist, inst):
        return inst != 'port' and cells.get(netlist.insts[inst]['master'], {}).get('next_state') is not None

    def neighbour_nets(new_inst, pin):
        net = new.pins[new_inst].get(pin, ('', '-'))[1]
        if net == '-':
            fail('register %s has no %s net' % (new_inst, pin))
        nets = set()
        for inst, load_pin in new.loads.get(net, []):
            key = register_key(inst) if inst != 'port' else None
            if load_pin == pin and key in base_registers:
                nets.add(base.pins[base_registers[key]][pin][1])
        nets.discard('-')
        if not nets:
            fail('no register of the database shares the %s net of %s' % (pin, new_inst))
        return nets

    def cone_registers(new_inst):
        found = set()
        stack = [net for name, (direction, net) in new.pins[new_inst].items() if name == 'D']
        seen = set()
        while stack:
            driver = new.driver.get(stack.pop())
            if driver is None or driver[0] == 'port' or driver[0] in seen:
                continue
            seen.add(driver[0])
            if is_register(new, driver[0]):
                found.add(driver[0])
            else:
                stack.extend(net for direction, net in new.pins[driver[0]].values() if direction == 'INPUT')
        stack = [net for direction, net in new.pins[new_inst].values() if direction == 'OUTPUT' and net != '-']
        seen = set()
        while stack:
            for inst, pin in new.loads.get(stack.pop(), []):
                if inst == 'port' or inst in seen:
                    continue
                seen.add(inst)
                if is_register(new, inst):
                    found.add(inst)
                else:
                    stack.extend(net for direction, net in new.pins[inst].values()
                                 if direction == 'OUTPUT' and net != '-')
        return [base_registers[register_key(inst)] for inst in found if register_key(inst) in base_registers]

    def tie_only(inst):
        for pin, (direction, net) in base.pins[inst].items():
            if direction == 'INPUT' and not re.match(r'^spare_g\d+_tie(lo|hi)_\d+_net$', net):
                return False
            if direction == 'OUTPUT' and net != '-':
                return False
        return True

    free_flops = sorted(inst for inst, info in base.insts.items()
                        if info['master'] == arguments.spare_flop and spare_net.match(inst) and tie_only(inst))

    def scan_enable_nets():
        port = base.ports.get(arguments.scan_enable, ('', '-'))[1]
        if port == '-':
            fail('no scan enable port %s in the database' % arguments.scan_enable)
        found = []
        stack = [(port, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if not inverted and any(pin == 'SCE' for inst, pin in base.loads.get(net, [])):
                found.append(net)
            for inst, pin in base.loads.get(net, []):
                master = base.insts[inst]['master'] if inst != 'port' else ''
                if re.match(r'sg13g2_(buf|inv)_\d+$', master):
                    for name, (direction, output) in base.pins[inst].items():
                        if direction == 'OUTPUT' and output != '-':
                            stack.append((output, inverted ^ master.startswith('sg13g2_inv')))
        return found

    def nearest_net(nets, place, what):
        candidates = [net for net in nets if room(net, False, 0.0, 0.0)]
        if not candidates:
            fail('no %s net with room for another load' % what)
        return min(candidates, key=lambda net: (net_distance(net, place), net))

    flops = []
    for key in added:
        new_inst = new_registers[key]
        if 'D' not in new.pins[new_inst] or 'RESET_B' not in new.pins[new_inst]:
            fail('new register %s (%s) has no D or RESET_B pin' % (key, new.insts[new_inst]['master']))
        neighbours = cone_registers(new_inst)
        if not neighbours:
            fail('new register %s reads and feeds no register of the database' % key)
        centre = (sum(base.insts[inst]['x'] for inst in neighbours) / len(neighbours),
                  sum(base.insts[inst]['y'] for inst in neighbours) / len(neighbours))
        reachable = [inst for inst in free_flops if inst not in [flop['spare'] for flop in flops] and
                     distance((base.insts[inst]['x'], base.insts[inst]['y']), centre) <= arguments.flop_reach]
        if not reachable:
            fail('no free spare flip-flop within %.0f um of (%.1f, %.1f), for new register %s'
                 % (arguments.flop_reach, centre[0], centre[1], key))
        spare = min(reachable, key=lambda inst: (distance((base.insts[inst]['x'], base.insts[inst]['y']), centre),
                                                 inst))
        place = (base.insts[spare]['x'], base.insts[spare]['y'])
        clock_nets = neighbour_nets(new_inst, 'CLK')
        clock = nearest_net(clock_nets, place, 'clock leaf')
        reset = nearest_net(neighbour_nets(new_inst, 'RESET_B'), place, 'reset')
        scan_enable = nearest_net(scan_enable_nets(), place, 'scan enable')
        for net in (clock, reset, scan_enable):
            added_loads[net] = added_loads.get(net, 0) + 1

        # Chain cut: a scan flip-flop whose scan input comes straight from another, both on this clock's leaves
        pairs = []
        for inst, info in base.insts.items():
            if spare_net.match(inst) or 'SCD' not in base.pins[inst]:
                continue
            scan_net = base.pins[inst]['SCD'][1]
            driver = base.driver.get(scan_net)
            if driver is None or not is_register(base, driver[0]) or 'CLK' not in base.pins[driver[0]]:
                continue
            if base.pins[inst]['CLK'][1] in clock_nets and base.pins[driver[0]]['CLK'][1] in clock_nets:
                previous = base.insts[driver[0]]
                cost = distance((previous['x'], previous['y']), place) + distance((info['x'], info['y']), place)
                pairs.append((cost, driver[0], inst, scan_net))
        if not pairs:
            fail('no scan chain link between two flip-flops of the clock of new register %s' % key)
        cost, previous, following, scan_net = min(pairs)

        gates.append({'kind': arguments.spare_flop, 'x': place[0], 'y': place[1], 'fixed': True, 'spare': spare,
                      'inputs': {'CLK': ('base', clock), 'RESET_B': ('base', reset), 'SCE': ('base', scan_enable),
                                 'SCD': ('base', scan_net)}})
        index = len(gates) - 1
        for name, (direction, net) in new.pins[new_inst].items():
            if direction != 'OUTPUT' or net == '-':
                continue
            function = cells[new.insts[new_inst]['master']]['functions'].get(name, '')
            if function == cells[new.insts[new_inst]['master']]['state'][0]:
                memo[net] = ('gate', index)
            else:
                gates.append({'kind': 'sg13g2_inv_1', 'inputs': {'A': ('gate', index)}, 'x': place[0],
                              'y': place[1]})
                memo[net] = ('gate', len(gates) - 1)
        endpoints.append((following, 'SCD', ('gate', index), scan_net))
        flops.append({'key': key, 'new': new_inst, 'spare': spare, 'index': index, 'centre': centre,
                      'clock': clock, 'reset': reset, 'scan_enable': scan_enable, 'previous': previous,
                      'following': following, 'scan_net': scan_net, 'cost': cost})

    for flop in flops:
        place = (gates[flop['index']]['x'], gates[flop['index']]['y'])
        gates[flop['index']]['inputs']['D'] = map_net(new.pins[flop['new']]['D'][1], *place)
        if gates[flop['index']]['inputs']['D'][0] == 'base':
            net = gates[flop['index']]['inputs']['D'][1]
            added_loads[net] = added_loads.get(net, 0) + 1

    for key in changed:
        inst = base_registers[key]
        info = base.insts[inst]
        new_inst = new_registers[key]
        master = new.insts[new_inst]['master']
        data_pin = 'D' if 'D' in cells[master]['pins'] else None
        if data_pin is None or 'D' not in cells[info['master']]['pins']:
            fail('register %s has no D pin' % key)
        new_net = new.pins[new_inst]['D'][1]
        old_net = base.pins[inst]['D'][1]
        reference = rectify(old_net, new_net, info['x'], info['y'])
        if reference is None:
            reference = map_net(new_net, info['x'], info['y'])
        endpoints.append((inst, 'D', reference, old_net))

    # Each gate is placed for the registers that it feeds, at their centre.
    # A spare flip-flop counts as a register there, and the gates of its cone are placed for it.
    fed = {index: [] for index in range(len(gates))}
    feeds = [(inst, reference) for inst, pin, reference, old_net in endpoints]
    feeds += [(flop['spare'], gates[flop['index']]['inputs']['D']) for flop in flops]
    for inst, reference in feeds:
        stack = [reference]
        while stack:
            kind, value = stack.pop()
            if kind != 'gate' or inst in fed[value]:
                continue
            fed[value].append(inst)
            if 'spare' not in gates[value]:
                stack.extend(gates[value]['inputs'].values())
    for index, gate in enumerate(gates):
        if gate.get('fixed') or not fed[index]:
            continue
        gate['x'] = sum(base.insts[inst]['x'] for inst in fed[index]) / len(fed[index])
        gate['y'] = sum(base.insts[inst]['y'] for inst in fed[index]) / len(fed[index])

    crowded = [net for net, count in added_loads.items()
               if len(base.loads.get(net, [])) + count > arguments.max_fanout]
    if crowded:
        fail('nets over the fanout limit of %d: %s' % (arguments.max_fanout, ' '.join(crowded[:10])))

    # Plan
    def tcl_reference(reference):
        return '{%s %s}' % reference

    with open(arguments.plan, 'w') as plan:
        plan.write('set eco_gates {\n')
        for index, gate in enumerate(gates):
            inputs = ' '.join('%s %s' % (pin, tcl_reference(ref)) for pin, ref in sorted(gate['inputs'].items()))
            chosen = ' ' + gate['spare'] if 'spare' in gate else ''
            plan.write('    {%d %s {%s} %.2f %.2f%s}\n' % (index, gate['kind'], inputs, gate['x'], gate['y'], chosen))
        plan.write('}\nset eco_endpoints {\n')
        for inst, pin, reference, old_net in endpoints:
            plan.write('    {{%s} %s %s {%s}}\n' % (inst, pin, tcl_reference(reference), old_net))
        plan.write('}\n')

    kinds = {}
    for gate in gates:
        kinds[gate['kind']] = kinds.get(gate['kind'], 0) + 1
    report.write('patterns %d random, %d witnesses\n' % (arguments.patterns, len(witnesses)))
    report.write('registers compared %d changed %d\n' % (len(set(new_registers) & set(base_registers)), len(changed)))
    for key in changed:
        report.write('changed %s\n' % key)
    report.write('registers added %d\n' % len(flops))
    for flop in flops:
        report.write('flop %s on %s, %.1f um from its cone at (%.1f, %.1f)\n'
                     % (flop['key'], flop['spare'], distance((gates[flop['index']]['x'], gates[flop['index']]['y']),
                                                             flop['centre']), *flop['centre']))
        report.write('flop_clock %s %.1f um\n' % (flop['clock'], net_distance(flop['clock'], (
            gates[flop['index']]['x'], gates[flop['index']]['y']))))
        report.write('flop_reset %s\n' % flop['reset'])
        report.write('flop_scan_enable %s\n' % flop['scan_enable'])
        report.write('flop_chain %s -> %s -> %s on %s, %.1f um of detour\n'
                     % (flop['previous'], flop['spare'], flop['following'], flop['scan_net'], flop['cost']))
    report.write('registers kept on their old cone %d\n' % len(rectified))
    report.write('gates %d\n' % len(gates))
    for kind in sorted(kinds):
        report.write('kind %s %d\n' % (kind, kinds[kind]))
    cuts = sorted({ref[1] for gate in gates for ref in gate['inputs'].values() if ref[0] == 'base'})
    report.write('nets passed over for slack under %.2f ns after the tap, or a tap over %.2f ns: %d\n'
                 % (arguments.min_slack, arguments.max_tap_delay, len(narrow)))
    for net in sorted(narrow):
        report.write('narrow %s slack %.3f tap %.3f\n' % (net, net_slack.get(net, 1e9), narrow[net]))
    report.write('cut nets %d\n' % len(cuts))
    for net in cuts:
        report.write('cut %s\n' % net)
    report.close()


if __name__ == '__main__':
    main()
