#!/usr/bin/env python3
"""Functional ECO: carries the changed registers' fan-in cones of a new netlist into a routed one."""

import argparse
import json
import math
import multiprocessing
import random
import re
import sys
from collections import defaultdict

# SIGNATURES
# Each signal gets a word of random bits, in blocks of different densities,
# so that equality compares of wide fields are true often enough to count.
# At 2,048 bits two different functions of the follow-on logic shared a word
# and the ECO took one for the other, which the equivalence check found.
BLOCK = 256
DENSITIES = [(1, 0), (1, 0), (1, 0), (1, 0), (1, 0), (1, 0), (1, 0), (1, 0),
             (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1), (8, 0), (8, 1)]
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def random_word(rng):
    word = 0
    for index, (ands, invert) in enumerate(DENSITIES):
        block = (1 << BLOCK) - 1
        for _ in range(ands):
            block &= rng.getrandbits(BLOCK)
        if invert:
            block ^= (1 << BLOCK) - 1
        word |= block << (index * BLOCK)
    return word


# LIBERTY
def liberty_groups(text):
    """Yields (cell, body) for every cell group."""
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find('{', position)
            next_close = text.find('}', position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def function_to_python(expression, pins):
    """Liberty function to a Python expression over v['PIN'] words."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", expression)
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
            return '(MASK ^ %s)' % postfix(primary())
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise ValueError('unbalanced function ' + expression)
            return postfix('(%s)' % inner)
        if token == '0':
            return postfix('0')
        if token == '1':
            return postfix('MASK')
        if token not in pins:
            raise ValueError('unknown pin %s in %s' % (token, expression))
        return postfix("v['%s']" % token)

    def postfix(text):
        while peek() == "'":
            take()
            text = '(MASK ^ %s)' % text
        return text

    def conjunction():
        terms = [xor_term()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^')):
            if peek() in ('*', '&'):
                take()
            terms.append(xor_term())
        return ' & '.join(terms)

    def xor_term():
        terms = [primary()]
        while peek() == '^':
            take()
            terms.append(primary())
        return '(%s)' % ' ^ '.join(terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return '(%s)' % ' | '.join(terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise ValueError('unparsed function ' + expression)
    return result


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_groups(text):
            pins = {}
            functions = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                pins[pin.group(2)] = direction.group(1) if direction else 'internal'
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', chunk[:chunk.find('timing')] if 'timing' in chunk
                                     else chunk, re.M)
                if function and pins[pin.group(2)] == 'output':
                    functions[pin.group(2)] = function.group(1)
            kind = 'comb'
            flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            if flop:
                kind = 'ff'
            elif re.search(r'\b(latch|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                kind = 'boundary'
            elif any(direction == 'output' for direction in pins.values()) and not functions:
                kind = 'boundary'
            cell = {'pins': pins, 'kind': kind, 'functions': {}, 'states': {}}
            if flop:
                state, state_n, group = flop.groups()
                cell['states'] = {state: False, state_n: True}
                cell['flop'] = {key: value for key, value in re.findall(r'(\w+)\s*:\s*"([^"]*)"', group)}
            inputs = [pin for pin, direction in pins.items() if direction == 'input']
            for pin, function in functions.items():
                if kind == 'comb':
                    cell['functions'][pin] = eval('lambda v, MASK=MASK: ' + function_to_python(function, inputs))
                elif kind == 'ff':
                    cell['functions'][pin] = function.strip()
            cells[name] = cell
    return cells


# NETLIST
class Netlist:
    def __init__(self, path):
        self.instances = {}   # name -> [cell, {pin: net}]
        self.inputs = []
        self.outputs = []
        self.widths = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        for statement in self.statements(text):
            self.read_statement(statement)
        self.index()

    @staticmethod
    def statements(text):
        # Escaped names may hold ';' only in theory; the writers here never do.
        start = text.find('module')
        header_end = text.find(';', start)
        for statement in text[header_end + 1:].split(';'):
            statement = statement.strip()
            if statement and statement != 'endmodule':
                yield statement

    @staticmethod
    def identifier(token):
        token = token.strip()
        return token[1:].strip() if token.startswith('\\') else token

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            items = []
            for item in self.split_top(expression[1:-1]):
                items.extend(self.expand(item))
            return items
        if re.fullmatch(r"\d+'[bh][01xz]+", expression):
            value = expression.split("'")[1]
            if value[0] == 'h' and value[1:] in ('0', '1'):
                return ['$const' + value[1:]]
            if value[0] == 'b':
                return ['$const' + bit for bit in value[1:]]
            raise ValueError('constant ' + expression)
        name = self.identifier(expression)
        if not expression.startswith('\\') and name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_top(text):
        items = []
        depth = 0
        current = ''
        escaped = False
        for char in text:
            if escaped:
                current += char
                if char.isspace():
                    escaped = False
                continue
            if char == '\\':
                escaped = True
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            if char == ',' and depth == 0:
                items.append(current)
                current = ''
            else:
                current += char
        if current.strip():
            items.append(current)
        return items

    def read_statement(self, statement):
        declaration = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in self.split_top(names):
                name = self.identifier(name)
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                    bits = ['%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1)]
                else:
                    bits = [name]
                if kind == 'input':
                    self.inputs.extend(bits)
                elif kind == 'output':
                    self.outputs.extend(bits)
                elif kind == 'inout':
                    raise ValueError('inout port ' + name)
            return
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            lefts = self.expand(left)
            rights = self.expand(right)
            for number, (target, source) in enumerate(zip(lefts, rights)):
                self.instances['$assign%d_%s' % (number, target)] = ['$buf', {'A': source, 'X': target}]
            return
        match = re.match(r'([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise ValueError('unparsed statement: ' + statement[:200])
        cell, name, body = match.groups()
        name = self.identifier(name)
        pins = {}
        for connection in self.split_top(body):
            pin = re.match(r'\s*\.(\w+)\s*\((.*)\)\s*$', connection, re.S)
            if not pin:
                raise ValueError('unparsed connection in %s: %s' % (name, connection[:100]))
            nets = self.expand(pin.group(2))
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            elif nets:
                for bit, net in enumerate(reversed(nets)):
                    pins['%s[%d]' % (pin.group(1), bit)] = net
        self.instances[name] = [cell, pins]

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ('$port', port)
        for port in self.outputs:
            self.loads[port].append(('$port', port))

    def connect_directions(self, cells):
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith('$const'):
                    continue
                if self.direction(cells, cell, pin) == 'output':
                    if net in self.drivers:
                        raise ValueError('net %s has two drivers' % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def direction(cells, cell, pin):
        if cell == '$buf':
            return 'output' if pin == 'X' else 'input'
        base = pin.split('[')[0]
        return cells[cell]['pins'].get(base, 'input') if cell in cells else 'input'


def register_key(name):
    return name.split('$')[0]


# SIMULATION
def simulate(netlist, cells, source_word):
    """Signatures of every net; source_word(key) gives a source's word."""
    value = {'$const0': 0, '$const1': MASK}
    pending = {}
    ready = []
    for net, (name, pin) in netlist.drivers.items():
        if name == '$port':
            value[net] = source_word(('port', net))
            continue
        cell = netlist.instances[name][0]
        kind = 'comb' if cell == '$buf' else cells[cell]['kind']
        if kind == 'ff':
            state = cells[cell]['functions'][pin]
            word = source_word(('reg', register_key(name)))
            value[net] = (MASK ^ word) if cells[cell]['states'].get(state) else word
        elif kind == 'boundary':
            value[net] = source_word(('boundary', name, pin))
    for name, (cell, pins) in netlist.instances.items():
        if cell != '$buf' and cells[cell]['kind'] != 'comb':
            continue
        inputs = [net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input']
        missing = sum(1 for net in inputs if net not in value)
        pending[name] = missing
        if not missing:
            ready.append(name)
    users = defaultdict(list)
    for name in pending:
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.direction(cells, cell, pin) == 'input' and net not in value:
                users[net].append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        cell, pins = netlist.instances[name]
        if cell == '$buf':
            outputs = {'X': value[pins['A']]}
        else:
            words = {pin: value[net] for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input'}
            outputs = {pin: function(words) for pin, function in cells[cell]['functions'].items()}
        for pin, word in outputs.items():
            net = pins.get(pin)
            if net is None or net in value:
                continue
            value[net] = word
            for user in users.pop(net, []):
                pending[user] -= 1
                if not pending[user]:
                    ready.append(user)
    undriven = [net for net in users if net not in value]
    for net in undriven:
        # A net that nobody drives reads 0, as in the equivalence checks.
        value[net] = 0
    netlist.order = {name: number for number, name in enumerate(order)}
    return value, [name for name, missing in pending.items() if missing]


def evaluate(netlist, cells, name, lookup):
    cell, pins = netlist.instances[name]
    if cell == '$buf':
        return {pins['X']: lookup(pins['A'])}
    words = {pin: lookup(net) for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input'}
    return {pins[pin]: function(words) for pin, function in cells[cell]['functions'].items() if pin in pins}


def endpoints(netlist, cells, ignore_outputs):
    """Endpoint key -> (instance, pin, net)."""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell == '$buf':
            continue
        kind = cells[cell]['kind']
        if kind == 'comb':
            continue
        for pin, net in pins.items():
            if netlist.direction(cells, cell, pin) != 'input':
                continue
            if kind == 'ff':
                if pin in ('CLK', 'SCD', 'SCE'):
                    continue
                found[('reg', register_key(name), pin)] = (name, pin, net)
            else:
                if pin.startswith('A_CLK') or pin.startswith('A_BIST_CLK') or pin == 'CLK':
                    continue
                found[('boundary', name, pin)] = (name, pin, net)
    for port in netlist.outputs:
        if any(re.fullmatch(pattern.replace('*', '.*').replace('[', r'\[').replace(']', r'\]'), port)
               for pattern in ignore_outputs):
            continue
        found[('port', port)] = ('$port', port, port)
    return found


# PLACEMENT OF THE START
def read_def_positions(path):
    positions = {}
    units = 1000
    with open(path) as file:
        in_components = False
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if in_components:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    positions[name] = (int(match.group(3)), int(match.group(4)))
    return positions, units


# THE ECO
JUDGE = None


def judge_item(item):
    return JUDGE(*item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed start')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--ignore-output', action='append', default=[])
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=1, help='worker processes for the rectification search')
    parser.add_argument('--map-gates', action='store_true', help='take unchanged gates from the start by signature')
    parser.add_argument('--map-reach', type=float, default=40.0, help='um from the reading cell within which --map-gates takes a net')
    parser.add_argument('--bias', action='append', default=[],
                        help='REGEX=0 or REGEX=1: registers whose names match are held near that value in half the signature')
    parser.add_argument('--split-loads', action='store_true',
                        help='move only the loads of a rectification point that lead to endpoints it puts right')
    parser.add_argument('--min-care', type=int, default=0,
                        help='signature bits that a rectification must be judged on; fewer let an unrelated net match by chance')
    parser.add_argument('--prefix', default='eco', help='start of the names of new cells and nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = Netlist(args.start)
    new = Netlist(args.new)
    for netlist in (start, new):
        unknown = {cell for cell, _ in netlist.instances.values() if cell != '$buf' and cell not in cells}
        if unknown:
            sys.exit('ECO FAIL: cells without a view: ' + ' '.join(sorted(unknown)))
        netlist.connect_directions(cells)

    rng = random.Random(args.seed)
    words = {}

    # Registers named by --bias are held near a value in the upper half of
    # the blocks, so that rare conjunctions of them come true often enough
    # for the changed endpoints to care about many bits.
    biases = []
    for entry in args.bias:
        pattern, level = entry.rsplit('=', 1)
        biases.append((re.compile(pattern), level == '1'))

    def source_word(key):
        if key not in words:
            word = random_word(rng)
            for pattern, high in biases:
                if key[0] == 'reg' and pattern.search(key[1]):
                    for index in range(len(DENSITIES) // 2, len(DENSITIES)):
                        block = rng.getrandbits(BLOCK) & rng.getrandbits(BLOCK) & rng.getrandbits(BLOCK)
                        if high:
                            block ^= (1 << BLOCK) - 1
                        shift = index * BLOCK
                        word = word & ~(((1 << BLOCK) - 1) << shift) | (block << shift)
                    break
            words[key] = word
        return words[key]

    start_value, start_loops = simulate(start, cells, source_word)
    new_value, new_loops = simulate(new, cells, source_word)
    if start_loops or new_loops:
        sys.exit('ECO FAIL: combinational loop or unresolved cells: %s %s' % (start_loops[:5], new_loops[:5]))

    start_ends = endpoints(start, cells, args.ignore_output)
    new_ends = endpoints(new, cells, args.ignore_output)
    changed = []
    added = []
    for key, (name, pin, net) in new_ends.items():
        if key in start_ends:
            if start_value[start_ends[key][2]] != new_value[net]:
                changed.append(key)
        else:
            added.append(key)
    removed_ends = [key for key in start_ends if key not in new_ends and key[0] == 'reg']

    positions, units = read_def_positions(args.start_def)
    start_registers = {register_key(name): name for name, (cell, _) in start.instances.items()
                       if cell != '$buf' and cells[cell]['kind'] == 'ff'}

    # NETS OF THE START BY SIGNATURE
    # Clock nets and constants are never taken over.
    clock_nets = set()
    for name, (cell, pins) in start.instances.items():
        if cell != '$buf' and cells[cell]['kind'] in ('ff', 'boundary'):
            for pin in ('CLK', 'A_CLK', 'A_BIST_CLK', 'GCLK'):
                if pin in pins:
                    clock_nets.add(pins[pin])
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        driver = start.drivers.get(net)
        if driver and driver[0] != '$port' and start.instances[driver[0]][0] != '$buf':
            cell, pins = start.instances[driver[0]]
            if cells[cell]['kind'] == 'comb':
                for pin, source in pins.items():
                    if start.direction(cells, cell, pin) == 'input' and source not in clock_nets:
                        clock_nets.add(source)
                        frontier.append(source)
    by_word = defaultdict(list)
    for net, word in start_value.items():
        if net.startswith('$const') or net in clock_nets or word in (0, MASK):
            continue
        if net not in start.drivers:
            continue
        by_word[word].append(net)

    def net_position(net):
        driver = start.drivers.get(net)
        if driver and driver[0] in positions:
            return positions[driver[0]]
        return None

    forbidden = set()

    def nearest(nets, anchor):
        best = None
        for net in nets:
            if net in forbidden:
                continue
            where = net_position(net)
            distance = math.inf if where is None or anchor is None else \
                abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1] if best else None

    # A gate's net is taken from the start only near the new cell that reads
    # it, since a long wire to a net elsewhere in the die costs more than a
    # copy of the gate.
    def near(net, anchor):
        where = net_position(net)
        if where is None or anchor is None:
            return False
        return abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]) <= args.map_reach * units

    # CONE COPY
    new_instances = {}   # ECO name -> [cell, {pin: net}]
    new_nets = []
    mapped = {}          # new-netlist net -> start net
    counter = [0]
    inverter = 'sg13g2_inv_1'

    # A later ECO on this one's database takes a prefix of its own, since
    # the names of this one are already there.
    def fresh(kind):
        counter[0] += 1
        return '%s_%s_%d' % (args.prefix, kind, counter[0])

    register_nets = {}

    # A net found in the start by its signature is looked up again for each
    # anchor, so that a signal with many copies there (a reset or a fanout
    # tree) is taken from the copy nearest each new cell.
    found_in_start = set()

    def map_net(net, anchor):
        if net in mapped and net not in found_in_start:
            return mapped[net]
        if net.startswith('$const'):
            tie = fresh('tie')
            target = fresh('net')
            new_nets.append(target)
            new_instances[tie] = ['sg13g2_tiehi' if net == '$const1' else 'sg13g2_tielo',
                                  {'L_HI' if net == '$const1' else 'L_LO': target}]
            mapped[net] = target
            return target
        word = new_value[net]
        driver = new.drivers.get(net)
        if driver is None:
            raise ValueError('new net %s has no driver' % net)
        name, pin = driver
        kind = 'port' if name == '$port' else ('comb' if new.instances[name][0] == '$buf'
                                               else cells[new.instances[name][0]]['kind'])
        # Only registers, ports and macro outputs are taken from the start by
        # signature. A gate is copied from the new netlist, because a start net
        # whose word matches may still differ in a case that no word holds.
        # With --map-gates a gate's net is taken from the start too, away from
        # every rectification cone, which keeps deep unchanged logic out of
        # the copy; the equivalence proof then has the last word.
        by_signature = kind in ('port', 'boundary') or args.map_gates and kind == 'comb'
        if word not in (0, MASK) and by_signature or kind == 'ff' and register_key(name) in start_registers:
            if word in by_word and nearest(by_word[word], anchor) is not None:
                found = nearest(by_word[word], anchor)
                if kind == 'comb' and not near(found, anchor):
                    found = None
                if found is not None:
                    mapped[net] = found
                    found_in_start.add(net)
                    return mapped[net]
        if kind == 'ff':
            key = register_key(name)
            if key in start_registers:
                raise ValueError('register %s has no net in the start' % key)
            target = register_nets.get(key)
            if target is None:
                build_register(name, anchor)
                target = register_nets[key]
            mapped[net] = target
            return target
        if kind == 'port':
            raise ValueError('port %s has no net in the start' % net)
        if kind == 'boundary':
            raise ValueError('boundary %s/%s has no net in the start' % driver)
        cell, pins = new.instances[name]
        target = fresh('net')
        new_nets.append(target)
        mapped[net] = target
        copy = {}
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                copy[other_pin] = target
            elif new.direction(cells, cell, other_pin) == 'input':
                copy[other_pin] = map_net(other_net, anchor)
        if cell == '$buf':
            cell = 'sg13g2_buf_1'
            copy = {'A': copy['A'], 'X': target}
        new_instances[fresh('cell')] = [cell, copy]
        return target

    def sibling_anchor(key):
        best = None
        for other in start_registers:
            common = 0
            for a, b in zip(other, key):
                if a != b:
                    break
                common += 1
            if best is None or common > best[0]:
                best = (common, other)
        return positions.get(start_registers[best[1]])

    clock_choice = {}

    def build_register(name, anchor):
        key = register_key(name)
        cell, pins = new.instances[name]
        anchor = sibling_anchor(key)
        register_nets[key] = key
        new_nets.append(key)
        copy = {}
        for pin, net in pins.items():
            if new.direction(cells, cell, pin) == 'output':
                copy[pin] = key
        new_instances[name] = [cell, copy]
        for pin, net in pins.items():
            if pin in copy:
                continue
            if pin == 'CLK':
                copy[pin] = clock_for(net, anchor)
            else:
                copy[pin] = map_net(net, anchor)

    start_clock_loads = defaultdict(int)
    for name, (cell, pins) in start.instances.items():
        if 'CLK' in pins and cell != '$buf':
            start_clock_loads[pins['CLK']] += 1

    def clock_for(new_clock, anchor):
        # The clock of a new register: the leaf net of the nearest register
        # on the same clock, with room under the fanout limit.
        siblings = []
        for other in new.loads.get(new_clock, []):
            other_name = other[0]
            if other_name == '$port' or other[1] != 'CLK':
                continue
            key = register_key(other_name)
            if key in start_registers:
                start_name = start_registers[key]
                siblings.append(start.instances[start_name][1]['CLK'])
        if not siblings:
            raise ValueError('no register of the start shares clock %s' % new_clock)
        candidates = sorted(set(siblings), key=lambda net: (
            math.inf if net_position(net) is None or anchor is None
            else abs(net_position(net)[0] - anchor[0]) + abs(net_position(net)[1] - anchor[1])))
        for net in candidates:
            if start_clock_loads[net] < args.max_fanout:
                start_clock_loads[net] += 1
                return net
        raise ValueError('every leaf of clock %s is at its fanout limit' % new_clock)

    # RECTIFICATION
    # Where one net of the start, given a new function, puts right a set of
    # changed endpoints and leaves every other endpoint as it is, only that
    # function is built and the net's loads move to it. The function is taken
    # from a net of the new netlist that agrees with it wherever the endpoints
    # care. Endpoints that no such net puts right get their whole cone.
    end_nets = defaultdict(list)
    for key, (name, pin, net) in start_ends.items():
        target = new_value[new_ends[key][2]] if key in new_ends else start_value[net]
        end_nets[net].append((key, target))

    def comb(netlist, name):
        return name != '$port' and (netlist.instances[name][0] == '$buf'
                                    or cells[netlist.instances[name][0]]['kind'] == 'comb')

    def fanout_cone(net, limit):
        found = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for name, _ in start.loads.get(current, []):
                if name in found or not comb(start, name):
                    continue
                found.add(name)
                if len(found) > limit:
                    return None
                for other_pin, other in start.instances[name][1].items():
                    if start.direction(cells, start.instances[name][0], other_pin) == 'output':
                        frontier.append(other)
        return sorted(found, key=lambda name: start.order[name])

    def fanin_nets(net, limit=20000):
        found = set()
        frontier = [net]
        while frontier and len(found) < limit:
            current = frontier.pop()
            if current in found:
                continue
            found.add(current)
            driver = start.drivers.get(current)
            if driver and comb(start, driver[0]):
                cell, pins = start.instances[driver[0]]
                frontier.extend(other for other_pin, other in pins.items()
                                if start.direction(cells, cell, other_pin) == 'input')
        return found

    def downstream(net, forced, cone):
        values = {net: forced}
        lookup = lambda other: values[other] if other in values else start_value.get(other, 0)
        for name in cone:
            values.update(evaluate(start, cells, name, lookup))
        return values

    new_words = defaultdict(list)
    for net, word in new_value.items():
        if not net.startswith('$const') and net in new.drivers:
            new_words[net] = word

    cost_memo = {}

    def cost(net, depth=0):
        if net in cost_memo:
            return cost_memo[net]
        word = new_value[net]
        driver = new.drivers.get(net)
        if word in by_word or (MASK ^ word) in by_word or driver is None or driver[0] == '$port' \
                or not comb(new, driver[0]) or depth > 60:
            cost_memo[net] = 0 if word in by_word else 1
            return cost_memo[net]
        cell, pins = new.instances[driver[0]]
        total = 1 + sum(cost(other, depth + 1) for pin, other in pins.items()
                        if new.direction(cells, cell, pin) == 'input' and not other.startswith('$const'))
        cost_memo[net] = total
        return total

    moved_loads = {}     # substitution index -> the loads of its point that move

    def load_key(name, pin):
        if name == '$port':
            return ('port', pin)
        if start.instances[name][0] != '$buf' and cells[start.instances[name][0]]['kind'] == 'ff':
            return ('reg', register_key(name), pin)
        return ('boundary', name, pin)

    def split_loads(q, fixed):
        moving = []
        for name, pin in start.loads.get(q, []):
            if name == '$port' or not comb(start, name):
                if load_key(name, pin) in fixed:
                    moving.append((name, pin))
                    end_nets[q] = [entry for entry in end_nets.get(q, []) if entry[0] != load_key(name, pin)]
                continue
            outputs = [net for other, net in start.instances[name][1].items()
                       if start.direction(cells, start.instances[name][0], other) == 'output']
            reached = set(outputs)
            whole = True
            for out in outputs:
                cone = fanout_cone(out, 4000)
                if cone is None:
                    whole = False
                    break
                for other_name in cone:
                    reached.update(net for other, net in start.instances[other_name][1].items()
                                   if start.direction(cells, start.instances[other_name][0], other) == 'output')
            if not whole or any(key in fixed for net in reached for key, _ in end_nets.get(net, [])):
                moving.extend((name, other) for other, net in start.instances[name][1].items() if net == q)
        return sorted(set(moving))

    def moved_cone(moving):
        names = set()
        for name, pin in moving:
            if name == '$port' or not comb(start, name):
                continue
            names.add(name)
            for other, net in start.instances[name][1].items():
                if start.direction(cells, start.instances[name][0], other) == 'output':
                    names.update(fanout_cone(net, 4000) or [])
        return sorted(names, key=lambda name: start.order[name])

    def split_downstream(q, word, moving):
        movers = {name for name, _ in moving}
        values = {}
        base = lambda other: values[other] if other in values else start_value.get(other, 0)
        for name in moved_cone(moving):
            if name in movers:
                values.update(evaluate(start, cells, name, lambda other: word if other == q else base(other)))
            else:
                values.update(evaluate(start, cells, name, base))
        return values

    substitutions = []
    remaining = set(changed)
    changed_nets = {start_ends[key][2] for key in changed}

    def judge(q, with_choice):
        driver = start.drivers.get(q)
        if not driver or not comb(start, driver[0]) or q in clock_nets:
            return None
        cone = fanout_cone(q, 4000)
        if cone is None:
            return None
        low = downstream(q, 0, cone)
        high = downstream(q, MASK, cone)
        must0 = must1 = 0
        fixed_keys = []
        reached = [q] + [net for name in cone for pin, net in start.instances[name][1].items()
                         if start.direction(cells, start.instances[name][0], pin) == 'output']
        for net in reached:
            for key, target in end_nets.get(net, []):
                zero = low.get(net, start_value[net]) ^ target
                one = high.get(net, start_value[net]) ^ target
                if zero & one:
                    if key in remaining:
                        continue
                    return None
                must1 |= zero & ~one & MASK
                must0 |= one & ~zero & MASK
                if key in remaining:
                    fixed_keys.append(key)
        if not fixed_keys or must0 & must1:
            return None
        care = must0 | must1
        if bin(care).count('1') < args.min_care:
            return None
        if not with_choice:
            return len(fixed_keys)
        choice = None
        blocked = forbidden | set(reached)
        for source, table in (('start', start_value), ('new', new_words)):
            for net, word in table.items():
                if net.startswith('$const') or net in clock_nets or source == 'start' and net in blocked:
                    continue
                if (word ^ must1) & care == 0:
                    price = 0 if source == 'start' else cost(net)
                    if choice is None or price < choice[0]:
                        choice = (price, source, net, False)
                elif ((MASK ^ word) ^ must1) & care == 0:
                    price = 1 if source == 'start' else cost(net) + 1
                    if choice is None or price < choice[0]:
                        choice = (price, source, net, True)
            if choice is not None and choice[0] == 0:
                break
        if choice is None:
            return None
        return fixed_keys, choice

    # Every candidate is judged in worker processes that share the state as
    # it stands, and the best one is chosen as a serial pass in net order
    # would: the most endpoints put right, then the cheapest function, then
    # the first net. Only the candidates of the largest count that has a
    # function are priced.
    def judge_all(items):
        global JUDGE
        JUDGE = judge
        if args.jobs > 1 and len(items) > 64:
            with multiprocessing.get_context('fork').Pool(args.jobs) as pool:
                return pool.map(judge_item, items, chunksize=max(1, len(items) // (args.jobs * 8)))
        return [judge(*item) for item in items]

    while remaining:
        candidates = set()
        for key in remaining:
            candidates |= fanin_nets(start_ends[key][2])
        order = sorted(candidates)
        counts = judge_all([(q, False) for q in order])
        best = None
        for count in sorted({count for count in counts if count}, reverse=True):
            group = [q for q, found in zip(order, counts) if found == count]
            for q, judged in zip(group, judge_all([(q, True) for q in group])):
                if judged is None:
                    continue
                fixed_keys, choice = judged
                if best is None or choice[0] < best[2][0]:
                    best = (fixed_keys, q, choice)
            if best is not None:
                break
        if best is None:
            break
        fixed_keys, q, choice = best
        substitutions.append((q, choice, sorted(fixed_keys)))
        remaining -= set(fixed_keys)
        word = (start_value if choice[1] == 'start' else new_value)[choice[2]]
        if choice[3]:
            word ^= MASK
        if args.split_loads:
            # Only the loads of q that lead to an endpoint put right here take
            # the new function, and the others keep q, so that paths which
            # this point does not change keep their start gates.
            moving = split_loads(q, set(fixed_keys))
            moved_loads[len(substitutions) - 1] = moving
            start_value.update(split_downstream(q, word, moving))
            if len(moving) == len(start.loads.get(q, [])):
                forbidden.add(q)
            for name in moved_cone(moving):
                forbidden.update(net for pin, net in start.instances[name][1].items()
                                 if start.direction(cells, start.instances[name][0], pin) == 'output')
        else:
            # The start now carries the new function on q.
            cone = fanout_cone(q, 4000)
            start_value.update(downstream(q, word, cone))
            forbidden.add(q)
            for name in cone:
                forbidden.update(net for pin, net in start.instances[name][1].items()
                                 if start.direction(cells, start.instances[name][0], pin) == 'output')
        for key in list(remaining):
            if start_value[start_ends[key][2]] == new_value[new_ends[key][2]]:
                remaining.discard(key)
    print('ECO RECTIFICATION: %d points put right %d of %d changed endpoints'
          % (len(substitutions), len(changed) - len(remaining), len(changed)))

    reconnects = []
    rectified_at = {}    # new cell of a rectification -> the point's driver place
    for key in sorted(remaining) + sorted(added):
        name, pin, net = new_ends[key]
        if key in start_ends:
            start_name, start_pin, start_net = start_ends[key]
            anchor = positions.get(start_name)
            target = map_net(net, anchor)
            reconnects.append((start_name, start_pin, start_net, target))
        elif key[0] == 'reg':
            if register_key(name) not in register_nets:
                build_register(name, None)
        else:
            raise ValueError('endpoint %s is new and not a register' % (key,))

    # Rectifications come last, so that a gate they share with a register's
    # cone is placed with that cone.
    for index, (q, (price, source, net, inverted), keys) in enumerate(substitutions):
        anchor = net_position(q)
        existing = set(new_instances)
        if source == 'start':
            target = net
        else:
            target = map_net(net, anchor)
        if inverted:
            inverted_net = fresh('net')
            new_nets.append(inverted_net)
            new_instances[fresh('inv')] = [inverter, {'A': target, 'Y': inverted_net}]
            target = inverted_net
        if anchor is not None:
            for name in set(new_instances) - existing:
                rectified_at[name] = anchor
        for name, pin in moved_loads.get(index, start.loads.get(q, [])):
            if name == '$port':
                raise ValueError('rectification point %s drives a port' % q)
            reconnects.append((name, pin, q, target))


    # DEAD GATES
    loads = {net: len(start.loads.get(net, [])) for net in start.drivers}
    for _, _, old_net, target in reconnects:
        loads[old_net] -= 1
        loads[target] = loads.get(target, 0) + 1
    for cell, pins in new_instances.values():
        for pin, net in pins.items():
            if net in loads and Netlist.direction(cells, cell, pin) == 'input':
                loads[net] += 1
    removed = []
    frontier = [old_net for _, _, old_net, _ in reconnects]
    while frontier:
        net = frontier.pop()
        if loads.get(net, 1) > 0:
            continue
        driver = start.drivers.get(net)
        if not driver or driver[0] == '$port' or driver[0] in removed:
            continue
        cell, pins = start.instances[driver[0]]
        if cell == '$buf' or cells[cell]['kind'] != 'comb':
            continue
        outputs = [other for other_pin, other in pins.items() if start.direction(cells, cell, other_pin) == 'output']
        if any(loads.get(other, 0) > 0 for other in outputs):
            continue
        removed.append(driver[0])
        for other_pin, other in pins.items():
            if start.direction(cells, cell, other_pin) == 'input':
                loads[other] -= 1
                frontier.append(other)

    # PLACES OF THE NEW CELLS
    # Each new cell goes to the mean of the cells it connects to, found by a
    # few rounds of relaxation from the start's placement.
    fixed = {}
    for net in set(mapped.values()) | {target for *_, target in reconnects}:
        where = net_position(net)
        if where:
            fixed[net] = [where]
    for start_name, _, _, target in reconnects:
        if start_name in positions:
            fixed.setdefault(target, []).append(positions[start_name])
    place = {name: None for name in new_instances}
    # New registers stay beside the start register they are named after, so
    # that their cones, not they, stretch towards the logic around them.
    anchored = set()
    for name in new_instances:
        key = register_key(name)
        if key in register_nets:
            place[name] = sibling_anchor(key)
            anchored.add(name)
    # The few gates of a rectification stay at the point they put right,
    # between its driver and its loads, and do not drift towards the far
    # copies of their other inputs.
    for name, where in rectified_at.items():
        if name not in anchored:
            place[name] = where
            anchored.add(name)
    net_cells = defaultdict(list)
    for name, (cell, pins) in new_instances.items():
        for net in pins.values():
            net_cells[net].append(name)
    for _ in range(30):
        for name, (cell, pins) in new_instances.items():
            if name in anchored:
                continue
            points = []
            for net in pins.values():
                points.extend(fixed.get(net, []))
                points.extend(place[other] for other in net_cells[net] if other != name and place[other])
            if points:
                place[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    unplaced = [name for name, where in place.items() if where is None]
    if unplaced:
        sys.exit('ECO FAIL: no place for %s' % unplaced[:5])

    # OUTPUT
    # The database keeps the brackets of a flattened name escaped, as in
    # u_ctx_gen\[4\].u_ctx.c3_poll, and writes the name so into the DEF.
    # New names must take the same form, or the DEF would read them as bus
    # bits. Lookups accept both forms.
    def quoted(text):
        return '{%s}' % re.sub(r'(?<!\\)([\[\]])', r'\\\1', text)

    touched = set()
    with open(args.tcl, 'w') as tcl:
        for net in new_nets:
            tcl.write('eco_net %s\n' % quoted(net))
        for name, (cell, pins) in new_instances.items():
            tcl.write('eco_cell %s %s %d %d\n' % (quoted(name), cell, place[name][0], place[name][1]))
            for pin, net in pins.items():
                tcl.write('eco_connect %s %s %s\n' % (quoted(name), pin, quoted(net)))
                touched.add(net)
        for start_name, start_pin, old_net, target in reconnects:
            if start_name == '$port':
                raise ValueError('output port %s changed' % start_pin)
            tcl.write('eco_reconnect %s %s %s\n' % (quoted(start_name), start_pin, quoted(target)))
            touched.update((old_net, target))
        for name in removed:
            touched.update(start.instances[name][1].values())
            tcl.write('eco_remove %s\n' % quoted(name))
        for net in sorted(touched):
            if not net.startswith('$const'):
                tcl.write('eco_touched %s\n' % quoted(net))

    cell_count = defaultdict(int)
    for cell, _ in new_instances.values():
        cell_count[cell] += 1
    report = {
        'rectification_points': [[q, list(choice), [list(key) for key in keys]] for q, choice, keys in substitutions],
        'endpoints_changed': [list(key) for key in sorted(changed)],
        'endpoints_added': [list(key) for key in sorted(added)],
        'start_registers_gone': [list(key) for key in sorted(removed_ends)],
        'cells_added': len(new_instances),
        'cells_added_by_master': dict(sorted(cell_count.items())),
        'registers_added': sorted(register_nets),
        'cells_removed': sorted(removed),
        'pins_reconnected': [[a, b, c, d] for a, b, c, d in reconnects],
        'nets_touched': len(touched),
        'signature_bits': WIDTH,
    }
    with open(args.report, 'w') as file:
        json.dump(report, file, indent=1)
    print('ECO PLAN: %d endpoints changed, %d added, %d cells added (%d registers), %d removed, %d nets touched'
          % (len(changed), len(added), len(new_instances), len(register_nets), len(removed), len(touched)))


if __name__ == '__main__':
    main()
