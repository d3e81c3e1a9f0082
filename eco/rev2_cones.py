#!/usr/bin/env python3
"""Logic patch of the revision-2 allocator, from the routed revision-1 netlist and the new synthesis.

Register names match between the two netlists and gate names don't, so we match nets by simulation: both
netlists run on the same random words, one per register and input port, and nets with equal words are taken
as equal. The new netlist also runs with its qualified requests set to the revision-1 ones, which shows the
part each old net plays in it. An old net whose words differ from that part's in the new netlist is driven
from a copy of the new gates, copied down to old nets that carry the right words, and gates left without a
load are swept. This repeats until every register and output of the patched netlist equals the new one, and
the result is checked again on words that the matching did not use.
"""

import argparse
import collections
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys

ROUTERS = 4
PORTS = 4
DEPTH = 6
CUT_SEARCH_DEPTH = 4


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = ff = None
        for line in open_text(path):
            stripped = line.strip()
            if depth == 1:
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', stripped)
                if match:
                    cell = {'pins': {}, 'ff': None, 'icg': False}
                    cells.setdefault(match.group(1), cell)
            elif depth == 2 and cell is not None:
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
                if match:
                    pin = cell['pins'].setdefault(match.group(1), {'direction': None, 'function': None})
                match = re.match(r'ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)', stripped)
                if match:
                    ff = {'state': match.group(1), 'next_state': None, 'clock': None}
                    cell['ff'] = ff
                if stripped.startswith('clock_gating_integrated_cell'):
                    cell['icg'] = True
            elif depth == 3 and pin is not None:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
            elif depth == 3 and ff is not None:
                match = re.match(r'(next_state|clocked_on)\s*:\s*"([^"]*)"', stripped)
                if match:
                    ff['next_state' if match.group(1) == 'next_state' else 'clock'] = match.group(2)
            depth += line.count('{') - line.count('}')
            if depth <= 2:
                pin = None
                ff = None
            if depth <= 1:
                cell = None
    return cells


def compile_function(expression):
    """A Liberty function as Python on integers used as bit vectors, and the pins it reads."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'&|^*+]|[01]", expression)
    position = 0
    used = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            value = either()
            take()
        elif token == '!':
            value = '(~%s)' % primary()
        elif token in ('0', '1'):
            value = 'M' if token == '1' else '0'
        else:
            used.add(token)
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(~%s)' % value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            value = '(%s & %s)' % (value, primary())
        return value

    def differ():
        value = both()
        while peek() == '^':
            take()
            value = '(%s ^ %s)' % (value, both())
        return value

    def either():
        value = differ()
        while peek() in ('|', '+'):
            take()
            value = '(%s | %s)' % (value, differ())
        return value

    body = either()
    return eval('lambda v, M: (%s) & M' % body), used


# Verilog netlist
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        text = open_text(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            self.read(statement)

    @staticmethod
    def statements(body):
        result = []
        start = 0
        index = 0
        while index < len(body):
            char = body[index]
            if char == '\\':
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == ';':
                result.append(body[start:index].strip())
                start = index + 1
            index += 1
        return [statement for statement in result if statement]

    @staticmethod
    def plain(token):
        token = token.strip()
        return token[1:] if token.startswith('\\') else token

    def read(self, statement):
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            match = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
            bits = []
            for name in match.group(4).split(','):
                name = self.plain(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    bits += ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            (self.inputs if head == 'input' else self.outputs).extend(bits)
        elif head == 'assign':
            left, right = statement[len('assign'):].split('=', 1)
            self.alias[self.plain(left)] = self.plain(right)
        elif head != 'wire':
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', connections):
                if pin.group(2).strip():
                    pins[pin.group(1)] = self.plain(pin.group(2))
            self.cells[self.plain(name)] = [master, pins]


def read_locations(path):
    """Placed origin of every component of a DEF, in database units."""
    locations = {}
    text = open_text(path).read()
    section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        locations[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    return locations


# Simulation
class Model:
    def __init__(self, netlist, library, width, salt, constants):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.salt = salt
        self.constants = constants
        self.functions = {}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.flops = set()
        self.gates = set()
        for name, (master, pins) in self.netlist.cells.items():
            cell = self.library.get(master)
            if cell is None:
                sys.exit('no Liberty cell %s for %s' % (master, name))
            if cell['ff']:
                self.flops.add(name)
            elif cell['icg']:
                self.gates.add(name)
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, {}).get('direction')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
        for left, right in self.netlist.alias.items():
            self.loads[right].append(('assign', left))

    def word(self, key):
        seed = int.from_bytes(hashlib.sha256((self.salt + key).encode()).digest()[:8], 'little')
        return random.Random(seed).getrandbits(self.width)

    def output_function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]['pins'][pin]['function'])
        return self.functions[key]

    def inputs_of(self, name):
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        return [net for pin, net in pins.items() if cell['pins'].get(pin, {}).get('direction') == 'input']

    def simulate(self, overrides=None):
        mask = self.mask
        values = {}
        for port in self.netlist.inputs:
            if port in self.constants:
                values[port] = mask if self.constants[port] else 0
            else:
                values[port] = self.word('port:' + port)
        for name in self.flops:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            state = self.word('register:' + name)
            for pin, net in pins.items():
                if cell['pins'][pin]['direction'] == 'output':
                    inverted = cell['pins'][pin]['function'] != cell['ff']['state']
                    values[net] = (~state & mask) if inverted else state
        values.update(overrides or {})
        self.values = values
        for net in list(self.driver) + list(self.netlist.outputs):
            self.evaluate(net)
        return values

    def evaluate(self, net):
        values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in self.netlist.alias:
                source = self.netlist.alias[top]
                if source in values:
                    values[top] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.driver.get(top)
            if driver is None or driver[0] in self.gates:
                # Clock gate outputs are clocks, and an undriven net reads as a word of its own
                values[top] = 0 if driver else self.word('undriven:' + top)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            function, used = self.output_function(master, pin)
            missing = [pins[p] for p in used if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = function({p: values.get(pins.get(p), 0) for p in used}, self.mask)
            stack.pop()

    def clock_gate(self, flop):
        master, pins = self.netlist.cells[flop]
        net = pins.get(self.library[master]['ff']['clock'])
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] in self.gates:
                return driver[0]
            inputs = self.inputs_of(driver[0])
            if len(inputs) != 1:
                sys.exit('clock of %s passes %s' % (flop, driver[0]))
            net = inputs[0]
        sys.exit('clock of %s has no root' % flop)

    def next_state(self, flop):
        master, pins = self.netlist.cells[flop]
        cell = self.library[master]
        function, used = compile_function(cell['ff']['next_state'])
        value = function({p: self.values.get(pins.get(p), 0) for p in used}, self.mask)
        gate = self.clock_gate(flop)
        if gate is None:
            return value
        gate_pins = self.netlist.cells[gate][1]
        enable = self.values.get(gate_pins.get('ENA'), 0) | self.values.get(gate_pins.get('SE'), 0)
        hold = self.word('register:' + flop)
        return (value & enable) | (hold & ~enable & self.mask)


def register(model, name):
    """The RTL value of a register, by its RTL name."""
    found = [flop for flop in model.flops if flop.split('$')[0] == name]
    if len(found) != 1:
        sys.exit('register %s: %d matches' % (name, len(found)))
    return ~model.word('register:' + found[0]) & model.mask, found[0]


def fanout(model, nets, limit=None):
    """Nets reached from the given nets through gates, with their depth."""
    depth = {net: 0 for net in nets}
    queue = collections.deque(nets)
    while queue:
        net = queue.popleft()
        if limit is not None and depth[net] >= limit:
            continue
        for name, pin in model.loads.get(net, []):
            if name == 'assign' or name in model.flops or name in model.gates:
                continue
            master, pins = model.netlist.cells[name]
            for out_pin, out_net in pins.items():
                if model.library[master]['pins'][out_pin]['direction'] == 'output' and out_net not in depth:
                    depth[out_net] = depth[net] + 1
                    queue.append(out_net)
    return depth


def by_value(model, nets=None):
    table = {}
    for net in (model.values if nets is None else nets):
        table.setdefault(model.values[net], []).append(net)
    return table


def find_cuts(old, new):
    """Pairs of old and new qualified-request nets, for each router, input and output."""
    mask = old.mask
    cuts = []
    for router in range(ROUTERS):
        prefix = 'g_router[%d].u_router.' % router
        for output in range(PORTS):
            credit = [register(old, prefix + 'u_allocator.g_credit.credit[%d][%d]' % (output, bit))[0]
                      for bit in range(DEPTH)]
            granted = register(old, prefix + 'out_valid[%d]' % output)[0]
            arriving = old.values['fwd_credit[%d]' % (output * PORTS + router)]
            held = (granted & credit[1]) | (~granted & credit[0])
            available = (held | arriving) & mask
            for source in range(PORTS):
                request = register(old, prefix + 'g_input[%d].u_input.request[%d]' % (source, output))[0]
                _, final_flop = register(new, prefix + 'g_input[%d].u_input.final_pending[%d]' % (source, output))
                qualified = request & available

                # New cut: nearest net behind the final flag that stays inside the request
                final_net = [net for pin, net in new.netlist.cells[final_flop][1].items()
                             if new.library[new.netlist.cells[final_flop][0]]['pins'][pin]['direction'] == 'output']
                reach = fanout(new, final_net, CUT_SEARCH_DEPTH)
                candidates = []
                for net, depth in reach.items():
                    value = new.values.get(net)
                    if value is None or depth == 0:
                        continue
                    for polarity, word in ((True, value), (False, ~value & mask)):
                        if word & ~request & mask == 0 and word != qualified:
                            candidates.append((depth, bin(word ^ qualified).count('1'), net, polarity, word))
                if not candidates:
                    sys.exit('no new qualified net for router %d input %d output %d' % (router, source, output))
                candidates.sort()
                depth, distance, net, polarity, word = candidates[0]
                cuts.append({'router': router, 'input': source, 'output': output, 'old_word': qualified,
                             'new_word': word, 'new_net': net, 'new_polarity': polarity})
    return cuts


def clock_nets(model):
    """Nets of the clock trees, which carry no data words."""
    roots = [net for net in model.netlist.inputs if net == 'clk']
    for name in model.gates:
        master, pins = model.netlist.cells[name]
        roots += [net for pin, net in pins.items() if model.library[master]['pins'][pin]['direction'] == 'output']
    result = set(roots)
    queue = collections.deque(roots)
    while queue:
        net = queue.popleft()
        for name, pin in model.loads.get(net, []):
            if name == 'assign' or name in model.flops or name in model.gates:
                continue
            if len(model.inputs_of(name)) == 1:
                master, pins = model.netlist.cells[name]
                for other_pin, other_net in pins.items():
                    if model.library[master]['pins'][other_pin]['direction'] == 'output' and other_net not in result:
                        result.add(other_net)
                        queue.append(other_net)
    return result


class Patch:
    def __init__(self, old, new, inverter, buffer, locations, dont_use):
        self.dont_use = dont_use
        self.complements = {}
        self.ports = set(old.netlist.inputs) | set(old.netlist.outputs) | set(old.netlist.alias.values())
        self.old = old
        self.new = new
        self.locations = locations
        self.inverter = inverter
        self.buffer = buffer
        self.cells = {}
        self.anchor = {}
        self.nets = []
        self.made = {}
        self.takeovers = []
        self.sources = set()
        self.rename = {}
        self.net_cell = {}
        self.removed = []
        self.added = []

    def where(self, net):
        cell = self.net_cell.get(net)
        if cell is None:
            driver = self.old.driver.get(net)
            cell = driver[0] if driver else None
        return self.locations.get(self.anchor.get(cell, cell))

    def nearest(self, nets, anchor):
        """Of old nets with equal words, the one driven nearest the anchor, and an input port last."""
        home = self.locations.get(anchor)
        def distance(net):
            if net in self.ports:
                return (3, 0)
            place = self.where(net)
            if home is None or place is None:
                return (2, 0)
            return (1 if self.weak(net) else 0, abs(place[0] - home[0]) + abs(place[1] - home[1]))
        return min(nets, key=distance)

    def weak(self, net):
        """Driven by a cell of the smallest drive, which new loads would slow down."""
        driver = self.old.driver.get(net)
        if driver is None:
            return False
        match = re.search(r'x(p?\d+)', self.old.netlist.cells[driver[0]][0].split('_')[0])
        return match is not None and (match.group(1).startswith('p') or int(match.group(1)) < 2)

    def complement(self, master):
        """A library cell with the same pins that gives the complement of the master's output."""
        if master in self.complements:
            return self.complements[master]
        library = self.new.library
        outputs = [pin for pin, info in library[master]['pins'].items() if info['direction'] == 'output']
        inputs = sorted(pin for pin, info in library[master]['pins'].items() if info['direction'] == 'input')
        found = None
        if len(outputs) == 1 and library[master]['pins'][outputs[0]]['function']:
            function, used = compile_function(library[master]['pins'][outputs[0]]['function'])
            words = {pin: random.Random(pin).getrandbits(64) for pin in inputs}
            mask = (1 << 64) - 1
            target = ~function(words, mask) & mask
            suffix = master[master.rindex('_'):]
            candidates = []
            for name, cell in library.items():
                if not name.endswith(suffix) or cell['ff'] or cell['icg'] \
                        or any(fnmatch.fnmatch(name, pattern) for pattern in self.dont_use):
                    continue
                pins = cell['pins']
                if sorted(pin for pin, info in pins.items() if info['direction'] == 'input') != inputs:
                    continue
                out = [pin for pin, info in pins.items() if info['direction'] == 'output']
                if len(out) != 1 or out[0] != outputs[0] or not pins[out[0]]['function']:
                    continue
                other, other_used = compile_function(pins[out[0]]['function'])
                if other(words, mask) == target:
                    candidates.append(name)
            if candidates:
                found = min(candidates, key=lambda name: (len(name), name))
        self.complements[master] = found
        return found

    def build(self, net, anchor, table, inverted=False):
        """An old net carrying the words of a new net, copying new gates where none exists. Inverted, the
        copy takes the complementary cell, or None is returned where the library has none."""
        value = self.new.values[net]
        if inverted:
            value = ~value & self.new.mask
        if value in table:
            return self.nearest(table[value], anchor)
        if net in self.made and not inverted:
            return self.made[net]
        driver = self.new.driver.get(net)
        if driver is None or driver[0] in self.new.flops or driver[0] in self.new.gates:
            if inverted:
                return None
            sys.exit('new net %s has no old counterpart and no gate to copy' % net)
        name, pin = driver
        master, pins = self.new.netlist.cells[name]
        if inverted:
            master = self.complement(master)
            if master is None:
                return None
        cell_name = PREFIX + name.strip('_').replace('$', '_') + ('_n' if inverted else '')
        connections = {}
        for other_pin, other_net in pins.items():
            if self.new.library[master]['pins'][other_pin]['direction'] == 'input':
                connections[other_pin] = self.build(other_net, anchor, table)
        out_net = PREFIX + 'net_' + name.strip('_').replace('$', '_') + '_' + pin + ('_n' if inverted else '')
        connections[pin] = out_net
        self.nets.append(out_net)
        self.cells[cell_name] = [master, connections]
        self.anchor[cell_name] = anchor
        if not inverted:
            self.made[net] = out_net
        self.net_cell[out_net] = cell_name
        return out_net

    def single(self, master, net, anchor, kind):
        cell_name = PREFIX + kind + '_' + net
        out_net = PREFIX + 'net_' + kind + '_' + net
        self.nets.append(out_net)
        self.cells[cell_name] = [master, {'A': net, 'Y': out_net}]
        self.anchor[cell_name] = anchor
        self.net_cell[out_net] = cell_name
        return out_net

    def take_over(self, old_net, new_net, polarity, table):
        """The old net is driven from a copy of the new one, inverted where the polarity says so."""
        driver_cell, driver_pin = self.old.driver[old_net]
        # The complement comes from the complementary cell where the library has one, to save a stage.
        source = None if polarity else self.build(new_net, driver_cell, table, inverted=True)
        if source is None:
            source = self.build(new_net, driver_cell, table)
            if not polarity:
                source = self.single(self.inverter, source, driver_cell, 'inv')
        # The old net takes over the output net of its copy, so an old net or a copy that already
        # drives another old net gets a buffer of its own.
        if source not in self.nets or source in self.sources:
            source = self.single(self.buffer, source, driver_cell, 'buf')
        self.sources.add(source)
        self.takeovers = [entry for entry in self.takeovers if entry[0] != old_net]
        self.takeovers.append((old_net, driver_cell, driver_pin, source))

    def isolate(self, least_loads):
        """Old nets that feed several new cells feed them through a buffer of their own."""
        taken = set(entry[3] for entry in self.takeovers)
        loads = collections.defaultdict(list)
        for name in self.added:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if self.new.library[master]['pins'][pin]['direction'] == 'input' \
                        and net not in self.net_cell and net not in taken:
                    loads[net].append((name, pin))
        count = 0
        for net, users in sorted(loads.items()):
            if len(users) < least_loads:
                continue
            source = self.single(self.buffer, net, users[0][0], 'load')
            self.anchor[PREFIX + 'load_' + net] = self.anchor[users[0][0]]
            for name, pin in users:
                self.cells[name][1][pin] = source
            count += 1
        return count

    def apply(self):
        """The old netlist with the patch, less the gates left without a load."""
        netlist = self.old.netlist
        cells = {name: [master, dict(pins)] for name, (master, pins) in netlist.cells.items()}
        cells.update({name: [master, dict(pins)] for name, (master, pins) in self.cells.items()})
        rename = {}
        for old_net, driver_cell, driver_pin, source in self.takeovers:
            rename[source] = old_net
            del cells[driver_cell][1][driver_pin]
        for name in self.cells:
            pins = cells[name][1]
            for pin, net in pins.items():
                pins[pin] = rename.get(net, net)
        self.rename = rename

        # Sweep
        patched = Netlist.__new__(Netlist)
        patched.inputs, patched.outputs, patched.alias = netlist.inputs, netlist.outputs, netlist.alias
        patched.cells = cells
        model = Model(patched, self.old.library, self.old.width, self.old.salt, self.old.constants)
        removed = []
        while True:
            dead = []
            for name, (master, pins) in cells.items():
                if name in model.flops or name in model.gates:
                    continue
                outputs = [net for pin, net in pins.items()
                           if self.old.library[master]['pins'][pin]['direction'] == 'output']
                if all(not model.loads.get(net) and net not in netlist.outputs for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                del cells[name]
            removed += dead
            model.index()
        self.removed = sorted(set(removed) - set(self.cells))
        self.added = sorted(set(self.cells) - set(removed))
        return patched


def differences(patched, new, old, scan_outputs):
    """Registers, clock gates and outputs of the patched netlist that differ from the new one."""
    faults = []
    for flop in sorted(new.flops):
        if patched.next_state(flop) != new.next_state(flop):
            faults.append(flop)
    for port in new.netlist.outputs:
        reference = old if port.split('[')[0] in scan_outputs else new
        if patched.values.get(port) != reference.values.get(port):
            faults.append('output ' + port)
    return faults


def fan_in(model, cells):
    """Nets in the data cones of the given registers and their clock gates."""
    stack = []
    for cell in cells:
        master, pins = model.netlist.cells[cell]
        stack += model.inputs_of(cell)
        gate = model.clock_gate(cell)
        if gate is not None:
            stack += model.inputs_of(gate)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if driver is None or driver[0] in model.flops or driver[0] in model.gates:
            continue
        stack += model.inputs_of(driver[0])
    return seen


def rectify(old, new, cuts, patch, rounds, log):
    """Old nets whose role differs in revision 2 are driven from copies of their new counterparts."""
    mask = new.mask

    # Roles
    # With the new cut nets set to the revision-1 qualified requests, a new net that shows the words of an
    # old net plays its part in revision 1, and its own words are what that old net must carry now.
    overrides = {}
    new_table = by_value(new)
    for cut in cuts:
        old_word = cut['old_word']
        for net in new_table.get(cut['new_word'], []):
            overrides[net] = old_word
        for net in new_table.get(~cut['new_word'] & mask, []):
            overrides[net] = ~old_word & mask
    roles = Model(new.netlist, new.library, new.width, new.salt, new.constants)
    roles.simulate(overrides)
    skip = clock_nets(new)
    role_table = {}
    for net, value in roles.values.items():
        if net not in skip:
            role_table.setdefault(value, net)
    new_values = set(value for net, value in new.values.items() if net not in skip)
    leaves = set(new.values[net] for net in new.netlist.inputs)
    for flop in new.flops:
        leaves.add(new.word('register:' + flop))

    patch.old, patch.new = old, new
    netlist = patch.apply()
    for round_number in range(1, rounds + 1):
        patched = Model(netlist, old.library, old.width, old.salt, old.constants)
        patched.simulate()
        faults = [fault for fault in differences(patched, new, old, {'scan_out'}) if not fault.startswith('output')]
        if not faults:
            return netlist, []
        region = fan_in(patched, faults)

        # Wrong nets and their counterparts
        wrong = {}
        for net in region:
            if net not in old.values or net not in patched.driver:
                continue
            value = old.values[net]
            if value in role_table:
                counterpart, polarity = role_table[value], True
            elif (~value & mask) in role_table:
                counterpart, polarity = role_table[~value & mask], False
            else:
                continue
            target = new.values[counterpart] if polarity else ~new.values[counterpart] & mask
            if patched.values[net] != target:
                wrong[net] = (counterpart, polarity)

        # Frontier: wrong nets with no wrong net ahead of them
        ahead = {}
        for start in wrong:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in ahead:
                    stack.pop()
                    continue
                driver = patched.driver.get(net)
                inputs = []
                if driver and driver[0] not in patched.flops and driver[0] not in patched.gates:
                    inputs = [item for item in patched.inputs_of(driver[0]) if item in region]
                pending = [item for item in inputs if item not in ahead]
                if pending:
                    stack.extend(pending)
                    continue
                ahead[net] = any(item in wrong or ahead[item] for item in inputs)
                stack.pop()
        frontier = sorted(net for net in wrong if not ahead[net])
        log('%s round %d: %d registers differ, %d wrong nets with a counterpart, %d taken over'
            % (old.salt, round_number, len(faults), len(wrong), len(frontier)))
        if not frontier:
            return netlist, faults

        # Copies reuse old nets that keep their words
        # The first round copies the new qualified requests whole, down to registers, ports and their
        # buffers, because an old gate of equal words may sit in a slow cone sized for other loads.
        changing = set(fanout(patched, frontier))
        table = {}
        for net, value in patched.values.items():
            if net not in changing and net not in skip and value in new_values:
                if round_number > 1 or value in leaves or (~value & mask) in leaves:
                    table.setdefault(value, []).append(net)
        patch.made = {}
        for net in frontier:
            counterpart, polarity = wrong[net]
            patch.take_over(net, counterpart, polarity, table)
        netlist = patch.apply()
    patched = Model(netlist, old.library, old.width, old.salt, old.constants)
    patched.simulate()
    return netlist, differences(patched, new, old, {'scan_out'})


def tcl_word(text):
    return '{%s}' % text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist written from the routed revision-1 database')
    parser.add_argument('--new', required=True, help='netlist of the revision-2 synthesis')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty of every cell in either netlist')
    parser.add_argument('--def', dest='placed', required=True, help='DEF of the routed revision-1 database')
    parser.add_argument('--tcl', required=True, help='patch as commands for the layout script')
    parser.add_argument('--summary', required=True, help='figures and lists of the patch')
    parser.add_argument('--width', type=int, default=2048, help='random patterns per simulation')
    parser.add_argument('--prefix', default='eco_rev2_', help='start of the names of added cells and nets')
    parser.add_argument('--spares', default='', help='start of the names of spare cells, which the patch leaves out')
    parser.add_argument('--dont-use', default='*xp*_ASAP7* *x1p*_ASAP7*', help='cells the patch may not take')
    parser.add_argument('--isolate', type=int, default=0, help='new loads from which an old net gets a buffer; 0 for none')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--buffer', default='BUFx2_ASAP7_75t_R')
    parser.add_argument('--rounds', type=int, default=30, help='rounds of take-over on one set of words')
    parser.add_argument('--sets', type=int, default=12, help='sets of words before giving up')
    arguments = parser.parse_args()
    global PREFIX
    PREFIX = arguments.prefix

    library = read_liberty(arguments.lib)
    locations = read_locations(arguments.placed)
    old_netlist = Netlist(arguments.old)
    # Spare cells are no part of the logic: the patch neither matches nor uses them, and they stay as they are
    spares = [name for name in old_netlist.cells if arguments.spares and name.startswith(arguments.spares)]
    for name in spares:
        del old_netlist.cells[name]
    print('spare cells left out %d' % len(spares))
    new_netlist = Netlist(arguments.new)
    constants = {'scan_en': 0}

    # Match and rectify
    # A match on random words can hold by chance where two functions differ in few patterns, so the patch is
    # grown on one set of words after another until a fresh set finds nothing to change.
    patch = None
    clean = 0
    for number in range(arguments.sets):
        salt = '%d:' % number
        old = Model(old_netlist, library, arguments.width, salt, constants)
        new = Model(new_netlist, library, arguments.width, salt, constants)
        old.simulate()
        new.simulate()
        if old.flops != new.flops:
            sys.exit('registers differ: %d only old, %d only new' % (len(old.flops - new.flops), len(new.flops - old.flops)))
        if patch is None:
            changed = [flop for flop in sorted(new.flops) if old.next_state(flop) != new.next_state(flop)]
            patch = Patch(old, new, arguments.inverter, arguments.buffer, locations, arguments.dont_use.split())
        cuts = find_cuts(old, new)
        takeovers = len(patch.takeovers)
        final, left = rectify(old, new, cuts, patch, arguments.rounds, print)
        if left:
            break
        clean = clean + 1 if len(patch.takeovers) == takeovers and number > 0 else 0
        if clean == 2:
            break

    # Old drivers keep their loads
    # A gate that the patch reuses was sized for its old loads, so new loads beyond one hang on a buffer.
    isolated = patch.isolate(arguments.isolate) if arguments.isolate else 0
    final = patch.apply()
    print('old nets buffered for their new loads %d' % isolated)

    # Check on fresh words
    remaining = ['%s (set %s)' % (fault, salt[:-1]) for fault in left]
    for salt in ('check-a:', 'check-b:'):
        checked_old = Model(old_netlist, library, arguments.width, salt, constants)
        checked_new = Model(new_netlist, library, arguments.width, salt, constants)
        checked = Model(final, library, arguments.width, salt, constants)
        for model in (checked_old, checked_new, checked):
            model.simulate()
        remaining += ['%s (%s)' % (fault, salt[:-1]) for fault in differences(checked, checked_new, checked_old, {'scan_out'})]
    if clean < 2 and not remaining:
        remaining.append('no two clean sets of words in %d' % arguments.sets)

    summary = {
        'old_cells': len(old_netlist.cells),
        'new_cells': len(new_netlist.cells),
        'changed_registers': len(changed),
        'changed_register_groups': dict(collections.Counter(re.sub(r'\[\d+\]', '[]', f.split('$')[0]) for f in changed)),
        'cuts': len(cuts),
        'nets_taken_over': len(patch.takeovers),
        'cells_added': len(patch.added),
        'cells_removed': len(patch.removed),
        'added_masters': dict(collections.Counter(patch.cells[name][0] for name in patch.added)),
        'added': patch.added,
        'removed': patch.removed,
        'differences': remaining,
    }
    with open(arguments.summary, 'w') as handle:
        json.dump(summary, handle, indent=1)

    # Commands for the layout script
    # Old drivers let go of their nets before the copies drive them.
    used = set(net for name in patch.added for net in final.cells[name][1].values())
    with open(arguments.tcl, 'w') as handle:
        handle.write('# Revision-2 allocator patch from eco/rev2_cones.py\n')
        for old_net, driver_cell, driver_pin, source in patch.takeovers:
            if driver_cell not in patch.removed:
                handle.write('eco_release %s %s\n' % (tcl_word(driver_cell), driver_pin))
        for net in patch.nets:
            if net in used and net not in patch.rename:
                handle.write('eco_net %s\n' % tcl_word(net))
        for name in patch.added:
            master, pins = final.cells[name]
            connections = ' '.join('%s %s' % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
            handle.write('eco_cell %s %s %s {%s}\n' % (tcl_word(name), master, tcl_word(patch.anchor[name]), connections))
        for name in patch.removed:
            handle.write('eco_remove %s\n' % tcl_word(name))

    print('changed registers %d, old nets taken over %d' % (len(changed), len(patch.takeovers)))
    print('cells added %d, cells removed %d' % (len(patch.added), len(patch.removed)))
    if remaining:
        print('FAIL patched netlist differs from the new one at %d endpoints, first %s' % (len(remaining), remaining[0]))
        return 1
    print('PASS patched netlist equals the new one at %d registers and %d outputs, on two fresh sets of %d patterns'
          % (len(new.flops), len(new_netlist.outputs), arguments.width))
    return 0


if __name__ == '__main__':
    sys.exit(main())
