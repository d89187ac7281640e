#!/usr/bin/env python3
"""Release 1.4 ECO plan: the changed terms and endpoints of the release 1.3 netlist take their new functions.

Release 1.3's plans searched the start for nets to carry the change by their
signatures. Here such a search picked nets that agreed with the new functions
on its signature sets and differed on others, where the contract port's
conditions are rare, so this plan builds each new function from the RTL's
terms, as one gate behind start nets or as a whole cone of the new netlist:

- merge: the refill hold, and in each context the write-back request, the
  walk step and the retire condition, are found in the start by the RTL's
  terms. Every start net of an old term, other than a buffer or an inverter
  of another, moves its loads to the new term: the hold to a copy of the new
  netlist's cone, the three port terms to one gate each behind the start's
  own nets of the request and the retire condition and a new net of the walk
  step's other terms, built from the registers. The new wait count's
  registers join the start for the new hold to read, on clock leaves and
  reset nets with room under the fanout limit.
- finish: every endpoint that then still differs from the new netlist on
  any of the repair signature sets takes the new netlist's cone, with gates
  taken from the start only where a net there equals them on every set
  nearby. The old wait count leaves its scan chain, the gates left without
  loads go, and the corrected netlist is checked on further sets and
  written out for the proof before the layout.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import functional_eco as fe  # noqa: E402
import refill_plan  # noqa: E402

MASK = fe.MASK
STAGE = 'u_overhead.'


def invert(word):
    return MASK ^ word


def read(path, cells):
    netlist = fe.Netlist(path)
    unknown = {cell for cell, _ in netlist.instances.values() if cell != '$buf' and cell not in cells}
    if unknown:
        sys.exit('ECO FAIL: cells without a view: ' + ' '.join(sorted(unknown)))
    netlist.connect_directions(cells)
    return netlist


def reindex(netlist, cells):
    netlist.index()
    netlist.connect_directions(cells)


def write(netlist, path, title):
    refill_plan.write_netlist(netlist, path)
    lines = open(path).read().split('\n', 1)
    open(path, 'w').write('// %s\n%s' % (title, lines[1]))


def word_source(seed):
    rng = random.Random(seed)
    words = {}

    def source_word(key):
        if key not in words:
            words[key] = fe.random_word(rng)
        return words[key]
    return source_word


def quoted(text):
    return '{%s}' % re.sub(r'(?<!\\)([\[\]])', r'\\\1', text)


def nets_of(values, word, care):
    """Nets equal to a word, and nets equal to its complement, on the care bits."""
    same = [net for net, value in values.items() if not net.startswith('$const') and (value ^ word) & care == 0]
    opposite = [net for net, value in values.items()
                if not net.startswith('$const') and (value ^ invert(word)) & care == 0]
    return same, opposite


# CONE COPY
# A net of the new netlist rebuilt in the corrected one from its whole cone,
# with registers, ports and SRAM outputs taken by name, and gates only where
# the reuse hook names an equal net nearby.
class ConeCopier:
    def __init__(self, new, netlist, cells, prefix):
        self.new, self.netlist, self.cells, self.prefix = new, netlist, cells, prefix
        self.cells_made = {}     # name -> [master, pins, place]
        self.nets_made = []
        self.copied = {}
        self.reuse = None

    def registers(self):
        found = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell != '$buf' and self.cells[cell]['kind'] == 'ff':
                found[fe.register_key(name)] = name
        return found

    def fresh_net(self):
        net = '%s_net_%d' % (self.prefix, len(self.nets_made))
        self.nets_made.append(net)
        return net

    def copy(self, net, place, registers):
        new, cells = self.new, self.cells
        if net in self.copied:
            return self.copied[net]
        if net.startswith('$const'):
            target = self.fresh_net()
            master, pin = ('sg13g2_tiehi', 'L_HI') if net == '$const1' else ('sg13g2_tielo', 'L_LO')
            self.cells_made['%s_tie_%d' % (self.prefix, len(self.cells_made))] = [master, {pin: target}, place]
            self.copied[net] = target
            return target
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit('ECO FAIL: new net %s has no driver' % net)
        name, pin = driver
        if name == '$port':
            self.copied[net] = net
            return net
        cell, pins = new.instances[name]
        kind = 'comb' if cell == '$buf' else cells[cell]['kind']
        if kind == 'ff':
            key = fe.register_key(name)
            if key not in registers:
                sys.exit('ECO FAIL: register %s of the new netlist is not in the corrected one' % key)
            source = self.netlist.instances[registers[key]][1].get(pin)
            if source is None:
                sys.exit('ECO FAIL: register %s has no pin %s in the corrected netlist' % (key, pin))
            self.copied[net] = source
            return source
        if kind != 'comb':
            source = self.netlist.instances.get(name, [None, {}])[1].get(pin)
            if source is None:
                sys.exit('ECO FAIL: %s/%s of the new netlist is not in the corrected one' % (name, pin))
            self.copied[net] = source
            return source
        found = self.reuse(net, place) if self.reuse else None
        if found is not None:
            self.copied[net] = found
            return found
        target = self.fresh_net()
        self.copied[net] = target
        copy = {}
        for other_pin, other in pins.items():
            if other_pin == pin:
                copy[other_pin] = target
            elif new.direction(cells, cell, other_pin) == 'input':
                copy[other_pin] = self.copy(other, place, registers)
        if cell == '$buf':
            cell, copy = 'sg13g2_buf_1', {'A': copy['A'], 'X': target}
        self.cells_made['%s_cell_%d' % (self.prefix, len(self.cells_made))] = [cell, copy, place]
        return target

    def commit(self):
        for name, (cell, pins, place) in self.cells_made.items():
            self.netlist.instances[name] = [cell, pins]

    def write(self, tcl, keep=None):
        for net in self.nets_made:
            if keep is None or net in keep.drivers:
                tcl.write('eco_net %s\n' % quoted(net))
        for name, (cell, pins, place) in self.cells_made.items():
            if keep is None or name in keep.instances:
                tcl.write('eco_cell %s %s %d %d\n' % (quoted(name), cell, place[0], place[1]))
                for pin, net in pins.items():
                    tcl.write('eco_connect %s %s %s\n' % (quoted(name), pin, quoted(net)))
                    tcl.write('eco_touched %s\n' % quoted(net))


# HOLD TERM
# The refill hold of the overhead stage, as the RTL writes it, from register
# words. rotate_last = 7 reads past the arrays, where each synthesis takes a
# value of its own, so those bits are left out of the comparison.
def hold_words(register, tenants, new):
    selects = [register(STAGE + 'rotate_last[%d]' % bit) for bit in range(3)]

    def chosen(tenant):
        word = MASK
        for bit in range(3):
            word &= selects[bit] if (tenant >> bit) & 1 else invert(selects[bit])
        return word

    def read_array(function):
        word = 0
        for tenant in range(tenants):
            word |= chosen(tenant) & function(tenant)
        return word

    def any_bit(name, bits):
        word = 0
        for bit in bits:
            word |= register(name % bit)
        return word

    run = invert(any_bit(STAGE + 'refill_run[%d]', range(3, 8))) if new else any_bit(STAGE + 'refill_run[%d]', range(2, 8))
    empty = read_array(lambda t: invert(any_bit(STAGE + 'filled[%d][%%d]' % t, range(3))))
    # head_credit resets to its full count, so synthesis keeps bit 2 as its
    # complement.
    credit = read_array(lambda t: register(STAGE + 'head_credit[%d][0]' % t) | register(STAGE + 'head_credit[%d][1]' % t)
                        | invert(register(STAGE + 'head_credit[%d][2]' % t)) | register('u_arbiter.head_pop[%d]' % t))
    follow = read_array(lambda t: register('u_ctx_gen[%d].u_ctx.candidate_follow' % t))
    open_tenant = read_array(lambda t: invert(register(STAGE + 'refill_rejected[%d]' % t)))
    if new:
        earned = read_array(lambda t: any_bit(STAGE + 'refill_wait[%d][%%d]' % t, range(3)))
    else:
        earned = any_bit(STAGE + 'refill_wait[%d]', range(3))
    hold = register(STAGE + 'refill_allowed') & run & empty & credit & follow & open_tenant & earned
    care = invert(selects[0] & selects[1] & selects[2])
    return hold, care


# MERGE
def merge(args):
    cells = fe.read_liberty(args.liberty)
    start = read(args.start, cells)
    source_word = word_source(args.seed)
    values, loops = fe.simulate(start, cells, source_word)
    if loops:
        sys.exit('ECO FAIL: the start has a loop at %s' % loops[:5])
    register = lambda name: source_word(('reg', name))

    # A copy behind a buffer or an inverter follows its source. Every other
    # copy takes the new term itself, since it may also read old terms.
    def copied(net, found):
        driver = start.drivers.get(net)
        if not driver or driver[0] == '$port':
            return False
        cell, pins = start.instances[driver[0]]
        return (cell == '$buf' or re.match(r'sg13g2_(buf|inv)_', cell)) and pins.get('A') in found

    def roots_of(found):
        return sorted((net for net in found if not copied(net, found)), key=lambda net: (start.order.get(start.drivers[net][0], -1), net))

    old_hold, care = hold_words(register, args.tenants, new=False)
    same, opposite = nets_of(values, old_hold, care)
    hold_roots = roots_of(set(same) | set(opposite))
    if not hold_roots:
        sys.exit('ECO FAIL: no start net carries the refill hold')
    print('ECO HOLD: %d nets of the hold and %d of its complement, roots %s'
          % (len(same), len(opposite), ' '.join(hold_roots)))

    positions, units = fe.read_def_positions(args.start_def)
    new = read(args.new, cells)
    new_values, _ = fe.simulate(new, cells, source_word)
    new_nets = defaultdict(list)
    for net, word in new_values.items():
        if net in new.drivers and not net.startswith('$const'):
            new_nets[word].append(net)
    copier = ConeCopier(new, start, cells, 'fix_port')
    registers = copier.registers()
    substitutions = []   # (prefix, same roots, opposite roots, copied net, inverted, place)

    # NEW WAIT COUNT
    # The new registers join the start beside the old count, and their next
    # state is left to the finish, so that the new hold can be copied whole.
    # Each takes its clock from the nearest leaf, and its reset from the
    # nearest reset net, that the start's registers of the same new clock or
    # reset read and that has room under the fanout limit.
    wait_place = positions.get(registers[STAGE + 'refill_wait[0]'], (0, 0))
    fanout = {net: len(loads) for net, loads in start.loads.items()}

    def shared_net(new_net, pin):
        siblings = set()
        for other, other_pin in new.loads.get(new_net, []):
            if other_pin != pin or other == '$port':
                continue
            key = fe.register_key(other)
            if key in registers:
                siblings.add(start.instances[registers[key]][1][pin])
        siblings = [net for net in siblings if start.drivers.get(net, ('$port',))[0] in positions]

        def distance(net):
            where = positions[start.drivers[net][0]]
            return abs(where[0] - wait_place[0]) + abs(where[1] - wait_place[1])
        for net in sorted(siblings, key=lambda net: (distance(net), net)):
            if fanout.get(net, 0) < args.max_fanout:
                fanout[net] = fanout.get(net, 0) + 1
                return net
        sys.exit('ECO FAIL: no %s net of the start with room for a new wait register' % pin)

    wait_cells = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if cell != '$buf' and cells[cell]['kind'] == 'ff' \
                and re.fullmatch(re.escape(STAGE) + r'refill_wait\[\d\]\[\d\]', fe.register_key(name)):
            copy = {}
            for pin, net in pins.items():
                if pin in ('CLK', 'RESET_B'):
                    copy[pin] = shared_net(net, pin)
                elif new.direction(cells, cell, pin) == 'output':
                    copy[pin] = fe.register_key(name)
                else:
                    copy[pin] = 'fix_wait_open'
            start.instances[name] = [cell, copy]
            wait_cells.append(name)
    print('ECO WAIT: clocks %s; resets %s' % (
        ' '.join(sorted({start.instances[name][1]['CLK'] for name in wait_cells})),
        ' '.join(sorted({start.instances[name][1]['RESET_B'] for name in wait_cells}))))
    if len(wait_cells) != 3 * args.tenants:
        sys.exit('ECO FAIL: %d registers of the new wait count' % len(wait_cells))
    start.instances['fix_wait_open_tie'] = ['sg13g2_tielo', {'L_LO': 'fix_wait_open'}]
    reindex(start, cells)
    registers = copier.registers()

    # NEW HOLD
    # Every root takes the new netlist's hold, or its complement. At
    # rotate_last = 7 the reads of the arrays are each synthesis' own, so
    # the hold is compared on the other states.
    new_hold, _ = hold_words(register, args.tenants, new=True)
    candidates = [net for net, word in new_values.items() if net in new.drivers and (word ^ new_hold) & care == 0]
    if not candidates:
        sys.exit('ECO FAIL: no net of the new netlist carries the new hold')
    hold_place = positions.get(start.drivers[hold_roots[0]][0], (0, 0))
    hold_target = copier.copy(candidates[0], hold_place, registers)
    hold_same = [net for net in hold_roots if (values[net] ^ old_hold) & care == 0]
    substitutions.append(('hold', hold_same, [net for net in hold_roots if net not in hold_same], hold_target, False,
                          hold_place))
    print('ECO HOLD: %s take %s of the new netlist' % (' '.join(hold_roots), candidates[0]))

    # CONTRACT PORT
    # The new contract port rule equals the old one with each context's
    # write-back request replaced by the new write-back take: the walk steps
    # where it did unless the request is held back, and every other use of
    # the request lies behind a walk issue that is then set. Synthesis also
    # formed the walk step and the retire condition apart from the request,
    # so those take their new functions too.
    #
    # With base the walk step's other terms, the walk step was
    # base & !request and is now base & !(request & c1_valid), so with
    # late = base & !c1_valid:
    #   take   = request & !late
    #   step   = base & !(request & c1_valid)
    #   retire = old retire & !(request & late)
    # Each is one gate behind the start's own nets, so that the paths from
    # the request keep their start timing. Where the start has no net of
    # base, the new netlist's cone of the term is copied instead.
    # Of several start nets of a term, the one that the start's routed
    # timing gives the earliest arrival is read (release 1.1's ECO left
    # slower copies of some terms), else the one with the fewest gates
    # behind it.
    arrivals = {}
    for line in open(args.arrivals) if args.arrivals else []:
        net, arrival = line.rstrip('\n').split('\t')
        arrivals[net] = float(arrival)
    depths = {}

    def depth(net):
        visiting = set()
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in depths:
                continue
            driver = start.drivers.get(top)
            cell, pins = start.instances[driver[0]] if driver and driver[0] != '$port' else (None, {})
            if cell is None or (cell != '$buf' and cells[cell]['kind'] != 'comb'):
                depths[top] = 0
                continue
            inputs = [other for pin, other in pins.items() if start.direction(cells, cell, pin) == 'input']
            if expanded:
                depths[top] = 1 + max([depths.get(other, 0) for other in inputs] or [0])
                continue
            visiting.add(top)
            stack.append((top, True))
            stack.extend((other, False) for other in inputs if other not in depths and other not in visiting)
        return depths[net]

    def literal(word):
        """The shallowest start net of the word, or of its complement, as (net, inverted)."""
        same, opposite = nets_of(values, word, MASK)
        found = [(net, False) for net in roots_of(set(same))] + [(net, True) for net in roots_of(set(opposite))]
        if not found:
            return None
        return min(found, key=lambda item: (arrivals.get(item[0], depth(item[0]) + 1000.0), item[1]))

    def place_of(net):
        driver = start.drivers.get(net)
        if driver and driver[0] in positions:
            return positions[driver[0]]
        for name, (cell, pins, place) in copier.cells_made.items():
            if net in pins.values():
                return place
        return (0, 0)

    # AND of two literals, or its complement, as one cell
    masters = {(False, False, False): ('sg13g2_and2_1', 'A', 'B', 'X'),
               (True, True, False): ('sg13g2_nor2_1', 'A', 'B', 'Y'),
               (True, False, False): ('sg13g2_nor2b_1', 'A', 'B_N', 'Y'),
               (False, False, True): ('sg13g2_nand2_1', 'A', 'B', 'Y'),
               (True, True, True): ('sg13g2_or2_1', 'A', 'B', 'X'),
               (True, False, True): ('sg13g2_nand2b_1', 'A_N', 'B', 'Y')}
    gate_words = {}

    def word_of(item):
        net, inverted = item
        word = gate_words[net] if net in gate_words else values[net]
        return invert(word) if inverted else word

    def gate(first, second, complement=False):
        if first[1] is False and second[1] is True:
            first, second = second, first
        master, pin_a, pin_b, pin_y = masters[(first[1], second[1], complement)]
        target = copier.fresh_net()
        place_a, place_b = place_of(first[0]), place_of(second[0])
        place = ((place_a[0] + place_b[0]) // 2, (place_a[1] + place_b[1]) // 2)
        copier.cells_made['fix_port_gate_%d' % len(copier.cells_made)] = [
            master, {pin_a: first[0], pin_b: second[0], pin_y: target}, place]
        word = word_of(first) & word_of(second)
        gate_words[target] = invert(word) if complement else word
        return target

    def replace(prefix, old_word, target, new_word):
        if gate_words[target] != new_word:
            sys.exit('ECO FAIL: the gates of the new %s differ from its rule' % prefix)
        same, opposite = nets_of(values, old_word, MASK)
        roots = roots_of(set(same) | set(opposite))
        place = place_of(target)
        substitutions.append((prefix, [net for net in roots if net in same], [net for net in roots if net in opposite],
                              target, False, place))
        print('ECO PORT %s: %d start nets, roots %s, one gate %s'
              % (prefix, len(same) + len(opposite), ' '.join(roots), target))

    def substitute(prefix, old_word, new_word, required):
        same, opposite = nets_of(values, old_word, MASK)
        found = set(same) | set(opposite)
        roots = roots_of(found)
        if not roots:
            if required:
                sys.exit('ECO FAIL: no start net carries the old %s' % prefix)
            return
        if new_word in new_nets:
            source, inverted = new_nets[new_word][0], False
        elif invert(new_word) in new_nets:
            source, inverted = new_nets[invert(new_word)][0], True
        else:
            sys.exit('ECO FAIL: no net of the new netlist carries the new %s' % prefix)
        place = positions.get(start.drivers[roots[0]][0], (0, 0))
        target = copier.copy(source, place, registers)
        substitutions.append((prefix, [net for net in roots if net in same], [net for net in roots if net in opposite],
                              target, inverted, place))
        print('ECO PORT %s: %d start nets, roots %s, new %s%s'
              % (prefix, len(found), ' '.join(roots), '!' if inverted else '', source))

    # Base itself is built anew from the registers, two-input gates deep,
    # since the start's nets of it were formed off the critical path. The
    # flips are the register polarities under which the start carries base.
    flips_of = {}

    def register_literal(name, inverted=False):
        return start.instances[registers[name]][1]['Q'], inverted

    def all_of(literals):
        while len(literals) > 1:
            paired = [(gate(literals[index], literals[index + 1]), False) for index in range(0, len(literals) - 1, 2)]
            literals = paired + literals[len(literals) - len(literals) % 2:]
        return literals[0]

    def xnor(first, second):
        target = copier.fresh_net()
        place_a, place_b = place_of(first[0]), place_of(second[0])
        place = ((place_a[0] + place_b[0]) // 2, (place_a[1] + place_b[1]) // 2)
        copier.cells_made['fix_port_gate_%d' % len(copier.cells_made)] = [
            'sg13g2_xnor2_1', {'A': first[0], 'B': second[0], 'Y': target}, place]
        gate_words[target] = invert(word_of(first) ^ word_of(second))
        return target

    def build_base(context, flips):
        same = [(xnor(register_literal(context + 'alloc_pointer[%d]' % bit),
                      register_literal(context + 'retire_pointer[%d]' % bit)), False) for bit in range(4)]
        # not full: some low bit differs, or the top bits agree
        top_same = (xnor(register_literal(context + 'alloc_pointer[4]'), register_literal(context + 'retire_pointer[4]')),
                    False)
        low_same = all_of(same)
        not_full = (gate(low_same, (top_same[0], not top_same[1]), True), False)
        credits = [register_literal(context + 'credits[%d]' % bit, bool((flips >> (bit + 1)) & 1)) for bit in range(3)]
        no_credit = all_of([(net, not inverted) for net, inverted in credits])
        terms = [register_literal(context + 'walk_state[0]', True), register_literal(context + 'walk_state[1]'),
                 register_literal(context + 'walk_offset[8]', True),
                 register_literal(context + 'clearing', not (flips & 1)), (no_credit[0], not no_credit[1])]
        return all_of([all_of(terms), not_full])

    for tenant in range(args.tenants):
        context = 'u_ctx_gen[%d].u_ctx.' % tenant
        retire = [register(context + 'retire_pointer[%d]' % bit) for bit in range(5)]
        alloc = [register(context + 'alloc_pointer[%d]' % bit) for bit in range(5)]
        request = retiring = 0
        for slot in range(16):
            chosen = MASK
            for bit in range(4):
                chosen &= retire[bit] if (slot >> bit) & 1 else invert(retire[bit])
            ready = chosen & register(context + 'slot_busy[%d]' % slot) & register(context + 'slot_resolved[%d]' % slot)
            request |= ready & register(context + 'slot_write[%d]' % slot)
            retiring |= ready
        same_slot = MASK
        for bit in range(4):
            same_slot &= invert(alloc[bit] ^ retire[bit])
        full = same_slot & (alloc[4] ^ retire[4])
        state = [register(context + 'walk_state[%d]' % bit) for bit in range(2)]
        credits = [register(context + 'credits[%d]' % bit) for bit in range(3)]
        valid = register(context + 'c1_valid')
        held = invert(request) | invert(valid)
        # Registers that reset to 1 may hold their complement: the choice that
        # the new netlist carries is the right one, and a start net of base
        # is looked for under the same choice.
        choice = None
        for flips in range(16):
            def level(word, bit):
                return invert(word) if (flips >> bit) & 1 else word
            clearing = level(register(context + 'clearing'), 0)
            credit = level(credits[0], 1) | level(credits[1], 2) | level(credits[2], 3)
            base = invert(state[0]) & state[1] & invert(register(context + 'walk_offset[8]')) & credit & invert(full) \
                & invert(clearing)
            step = base & held
            take = request & invert(step)
            if take in new_nets or invert(take) in new_nets:
                if choice is None:
                    choice = (base, step, take)
                    flips_of[id(choice)] = flips
                if literal(base) is not None:
                    choice = (base, step, take)
                    flips_of[id(choice)] = flips
                    break
        if choice is None:
            sys.exit('ECO FAIL: no net of the new netlist is the write-back take of context %d' % tenant)
        base, step, take = choice
        base_net = build_base(context, flips_of[id(choice)]) if literal(base) is not None else None
        request_net = literal(request)
        valid_net = literal(valid)
        if base_net is None or request_net is None or valid_net is None:
            print('ECO PORT %d: no start net of base, the new cones are copied' % tenant)
            substitute('request_%d' % tenant, request, take, True)
            substitute('step_%d' % tenant, base & invert(request), step, False)
            substitute('retire_%d' % tenant, retiring, retiring & invert(request & invert(take)), False)
            continue
        late = gate(base_net, (valid_net[0], not valid_net[1]))
        replace('request_%d' % tenant, request, gate(request_net, (late, True)), take)
        if literal(base & invert(request)) is not None:
            replace('step_%d' % tenant, base & invert(request),
                    gate(base_net, (gate(request_net, valid_net, True), False)), step)
        retiring_net = literal(retiring)
        if retiring_net is not None:
            both = gate(request_net, (late, False), True)
            replace('retire_%d' % tenant, retiring, gate(retiring_net, (both, False)),
                    retiring & invert(request & invert(take)))
    copier.commit()

    tcl = open(args.tcl, 'w')
    tcl.write('eco_net %s\n' % quoted('fix_wait_open'))
    tcl.write('eco_cell %s sg13g2_tielo %d %d\n' % (quoted('fix_wait_open_tie'), *wait_place))
    tcl.write('eco_connect %s L_LO %s\n' % (quoted('fix_wait_open_tie'), quoted('fix_wait_open')))
    for name in wait_cells:
        cell, pins = start.instances[name]
        tcl.write('eco_net %s\n' % quoted(pins['Q']))
        tcl.write('eco_cell %s %s %d %d\n' % (quoted(name), cell, *wait_place))
        for pin, net in pins.items():
            tcl.write('eco_connect %s %s %s\n' % (quoted(name), pin, quoted(net)))
    copier.write(tcl)
    # The loads of the polarity that the copy carries read it directly, and
    # the others read one inverter of it. Gates that the new one-gate terms
    # read through keep the old functions: the request is formed from the
    # old retire condition, for one, and would otherwise close a loop.
    kept = set()
    frontier = [net for name, (cell, pins, place) in copier.cells_made.items() if name.startswith('fix_port_gate_')
                for pin, net in pins.items() if new.direction(cells, cell, pin) == 'input' and net in start.drivers]
    while frontier:
        driver = start.drivers.get(frontier.pop())
        if not driver or driver[0] == '$port' or driver[0] in kept:
            continue
        cell, pins = start.instances[driver[0]]
        if cell == '$buf' or cells[cell]['kind'] == 'comb':
            kept.add(driver[0])
            frontier.extend(net for pin, net in pins.items() if start.direction(cells, cell, pin) == 'input')
    print('ECO PORT: %d start gates ahead of the one-gate terms keep their inputs' % len(kept))
    # A buffer or inverter that such a gate reads through stays on the old
    # net too, and its other loads move as the root's do.
    for prefix, same, opposite, target, inverted, place in substitutions:
        inverse = 'fix_%s_inverse_net' % prefix
        moves = []    # (instance, pin, old net, reads the target itself)
        held_back = []

        def expand(net, polarity):
            for name, pin in start.loads.get(net, []):
                if name == '$port':
                    sys.exit('ECO FAIL: the old %s drives a port' % prefix)
                if name not in kept:
                    moves.append((name, pin, net, polarity != inverted))
                    continue
                cell, pins = start.instances[name]
                if cell == '$buf' or re.match(r'sg13g2_buf_', cell):
                    expand(pins['X'], polarity)
                elif re.match(r'sg13g2_inv_', cell):
                    expand(pins['Y'], not polarity)
                else:
                    held_back.append('%s/%s' % (name, pin))
        for net in same:
            expand(net, True)
        for net in opposite:
            expand(net, False)
        if held_back:
            print('ECO PORT %s: gates kept on the old term: %s' % (prefix, ' '.join(held_back)))
        for name, pin, net, direct in moves:
            start.instances[name][1][pin] = target if direct else inverse
        if any(not direct for _, _, _, direct in moves):
            start.instances['fix_%s_inverter' % prefix] = ['sg13g2_inv_1', {'A': target, 'Y': inverse}]
            tcl.write('eco_net %s\n' % quoted(inverse))
            tcl.write('eco_cell %s sg13g2_inv_1 %d %d\n' % (quoted('fix_%s_inverter' % prefix), place[0], place[1]))
            tcl.write('eco_connect %s A %s\n' % (quoted('fix_%s_inverter' % prefix), quoted(target)))
            tcl.write('eco_connect %s Y %s\n' % (quoted('fix_%s_inverter' % prefix), quoted(inverse)))
        for name, pin, net, direct in moves:
            tcl.write('eco_reconnect %s %s %s\n' % (quoted(name), pin, quoted(target if direct else inverse)))
            tcl.write('eco_touched %s\n' % quoted(net))
    tcl.close()
    reindex(start, cells)
    write(start, args.netlist, 'Release 1.4 start with the new hold and contract port rule, written by eco/fix_plan.py.')

    # Places of the start's cells and of the new ones, for the finish, which
    # takes a start net for a new gate only near where the gate goes.
    places = dict(positions)
    for name in wait_cells + ['fix_wait_open_tie']:
        places[name] = wait_place
    for name, (cell, pins, place) in copier.cells_made.items():
        places[name] = place
    for prefix, same, opposite, target, inverted, place in substitutions:
        if 'fix_%s_inverter' % prefix in start.instances:
            places['fix_%s_inverter' % prefix] = place
    with open(args.places, 'w') as layout:
        layout.write('UNITS DISTANCE MICRONS %d ;\nCOMPONENTS %d ;\n' % (units, len(places)))
        for name, (x, y) in sorted(places.items()):
            layout.write('- %s cell + PLACED ( %d %d ) N ;\n' % (re.sub(r'([\[\]])', r'\\\1', name), x, y))
        layout.write('END COMPONENTS\n')


# EDITS OF A PLAN
def apply_plan(netlist, path):
    """Applies the eco_* lines of a plan to a netlist; returns the names of new and removed cells."""
    added, removed = [], []
    for line in open(path):
        words = re.findall(r'\{(?:[^{}])*\}|\S+', line)
        if not words:
            continue
        words = [word[1:-1].replace('\\', '') if word.startswith('{') else word for word in words]
        command = words[0]
        if command == 'eco_cell':
            netlist.instances[words[1]] = [words[2], {}]
            added.append(words[1])
        elif command in ('eco_connect', 'eco_reconnect'):
            netlist.instances[words[1]][1][words[2]] = words[3]
        elif command == 'eco_remove':
            del netlist.instances[words[1]]
            removed.append(words[1])
        elif command in ('eco_net', 'eco_touched'):
            continue
        else:
            raise ValueError('unknown plan line: %s' % line.strip())
    return added, removed


# FINISH
def finish(args):
    cells = fe.read_liberty(args.liberty)
    netlist = read(args.start, cells)
    new_names = set()
    old = {name for name in netlist.instances if re.fullmatch(re.escape(STAGE) + r'refill_wait\[\d\]\$\w+', name)}
    if len(old) != 3:
        sys.exit('ECO FAIL: %d registers of the old wait count, not 3' % len(old))

    # SCAN CHAINS
    # The old registers leave their chains: the flop after each one takes
    # its scan input. Timing repair put buffers into some chain links, and
    # one old register may feed another.
    def chain_loads(net, depth=0):
        found = []
        for load, pin in netlist.loads.get(net, []):
            if pin == 'SCD':
                found.append(load)
            elif load != '$port' and depth < 8 and re.match(r'sg13g2_buf_', netlist.instances[load][0]):
                found.extend(chain_loads(netlist.instances[load][1]['X'], depth + 1))
        return found

    def chain_source(net, depth=0):
        driver = netlist.drivers.get(net)
        if driver and driver[0] in old and depth < 8:
            return chain_source(netlist.instances[driver[0]][1]['SCD'], depth + 1)
        return net

    stitches = []
    for name in sorted(old):
        for load in chain_loads(netlist.instances[name][1]['Q']):
            if load not in old:
                stitches.append((load, chain_source(netlist.instances[name][1]['SCD'])))
    for load, net in stitches:
        netlist.instances[load][1]['SCD'] = net
    reindex(netlist, cells)

    # Gates of the old hold that read the old registers where the new
    # functions no longer depend on them take a constant 0 there. The checks
    # below hold the result to the new netlist.
    tie_net = 'fix_old_wait_low'
    tied = []
    for name in sorted(old):
        for load, pin in list(netlist.loads.get(netlist.instances[name][1]['Q'], [])):
            if load != '$port' and load not in old:
                netlist.instances[load][1][pin] = tie_net
                tied.append((load, pin))
    if tied:
        netlist.instances['fix_old_wait_tie'] = ['sg13g2_tielo', {'L_LO': tie_net}]
        new_names.add('fix_old_wait_tie')
    positions, units = fe.read_def_positions(args.start_def)
    tie_place = positions.get(sorted(old)[0], (0, 0))
    reindex(netlist, cells)

    # CONES OF THE CHANGED ENDPOINTS
    # Each endpoint that differs from the new netlist on any of the repair
    # signature sets, or that --exact names, takes the new netlist's cone. A
    # gate of the cone is taken from the corrected netlist only where a net
    # there equals it on every repair set and its driver lies within the
    # reach of the endpoint.
    new = read(args.new, cells)
    new_ends = fe.endpoints(new, cells, args.ignore_output)
    repair_seeds = list(range(args.seed + 100, args.seed + 100 + args.repair_sets))
    sources = [word_source(seed * 7919) for seed in repair_seeds]
    copier = ConeCopier(new, netlist, cells, 'fix_cone')
    links = []     # (instance, pin, net)
    reach = args.reach * units

    def signatures(target):
        found = []
        for source in sources:
            values, loops = fe.simulate(target, cells, source)
            if loops:
                sys.exit('ECO FAIL: a loop at %s' % loops[:5])
            found.append(values)
        return found

    new_sets = signatures(new)
    wanted = set()
    for line in open(args.exact) if args.exact else []:
        if line.strip():
            wanted.add(tuple(line.rstrip('\n').split('\t')))
    for _ in range(4):
        start_sets = signatures(netlist)
        ends = fe.endpoints(netlist, cells, args.ignore_output)
        todo = sorted(wanted | {key for key in new_ends if key not in ends or any(
            values[ends[key][2]] != reference[new_ends[key][2]] for values, reference in zip(start_sets, new_sets))})
        wanted = set()
        if not todo:
            break
        by_signature = defaultdict(list)
        for net, (driver, _) in netlist.drivers.items():
            if driver != '$port' and not net.startswith('$const') and driver in positions:
                by_signature[hash(tuple(values[net] for values in start_sets))].append(net)

        def reuse(net, place):
            for other in by_signature.get(hash(tuple(values[net] for values in new_sets)), []):
                where = positions[netlist.drivers[other][0]]
                if abs(where[0] - place[0]) + abs(where[1] - place[1]) <= reach and all(
                        start[other] == reference[net] for start, reference in zip(start_sets, new_sets)):
                    return other
            return None

        copier.reuse = reuse
        registers = copier.registers()
        for key in todo:
            if key not in ends or key[0] == 'port':
                sys.exit('ECO FAIL: endpoint %s cannot take a cone; %d differ, such as %s'
                         % (key, len(todo), [other for other in todo if other[0] != 'port'][:12]))
            instance, pin, _ = ends[key]
            target = copier.copy(new_ends[key][2], positions.get(instance) or tie_place, registers)
            netlist.instances[instance][1][pin] = target
            links.append((instance, pin, target))
        copier.commit()
        reindex(netlist, cells)
        print('ECO CONES: %d endpoints take the new cones, %d cells so far' % (len(todo), len(copier.cells_made)))

    # The ring reset now reaches the synchronizer's first data pin, which
    # shift mode times for hold from the port with no input delay. A delay
    # cell ahead of the pin covers it.
    synchronizer = [name for name in netlist.instances if fe.register_key(name) == 'u_ring_reset_sync.release_stage[0]']
    if len(synchronizer) != 1:
        sys.exit('ECO FAIL: no single first stage of the ring reset synchronizer')
    source = netlist.instances[synchronizer[0]][1]['D']
    delayed = copier.fresh_net()
    copier.cells_made['fix_ring_reset_delay'] = ['sg13g2_dlygate4sd3_1', {'A': source, 'X': delayed},
                                                 positions.get(synchronizer[0], tie_place)]
    copier.commit()
    netlist.instances[synchronizer[0]][1]['D'] = delayed
    links.append((synchronizer[0], 'D', delayed))
    reindex(netlist, cells)
    new_names.update(copier.cells_made)

    # SCAN TAPS
    # A scan link that runs more than 300 um from a flop whose output
    # also feeds logic loads that flop's functional path with its wire. The
    # link takes a buffer beside the flop instead. Release 1.3's worst path
    # started at such a flop (context 4's read_data[18]).
    taps = {}
    for name, (cell, pins) in list(netlist.instances.items()):
        if cell == '$buf' or cells[cell]['kind'] != 'ff' or 'Q' not in pins or name not in positions:
            continue
        loads = netlist.loads.get(pins['Q'], [])
        if not any(pin != 'SCD' for _, pin in loads):
            continue
        for load, pin in loads:
            if pin != 'SCD' or load not in positions:
                continue
            where, there = positions[name], positions[load]
            if abs(where[0] - there[0]) + abs(where[1] - there[1]) > args.scan_reach * units:
                tap = 'fix_scan_tap_%d' % len(taps)
                net = copier.fresh_net()
                copier.cells_made[tap] = ['sg13g2_buf_1', {'A': pins['Q'], 'X': net}, where]
                taps[tap] = where
                netlist.instances[load][1]['SCD'] = net
                links.append((load, 'SCD', net))
    copier.commit()
    reindex(netlist, cells)
    new_names.update(copier.cells_made)
    print('ECO SCAN TAPS: %d scan links of flops with logic loads take a buffer beside the flop' % len(taps))

    # DEAD LOGIC
    # Every cell that no kept register, SRAM or output reaches goes. The old
    # wait count must be among them.
    live = set()
    frontier = list(netlist.outputs)
    for name, (cell, pins) in netlist.instances.items():
        if cell != '$buf' and cells[cell]['kind'] != 'comb' and name not in old:
            live.add(name)
            frontier.extend(net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input')
    while frontier:
        driver = netlist.drivers.get(frontier.pop())
        if not driver or driver[0] == '$port' or driver[0] in live:
            continue
        live.add(driver[0])
        cell, pins = netlist.instances[driver[0]]
        frontier.extend(net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input')
    if old & live:
        sys.exit('ECO FAIL: the old wait count still feeds the design through %s' % sorted(old & live))
    removed = [name for name, (cell, pins) in netlist.instances.items()
               if name not in live and (name in old or cell == '$buf' or cells[cell]['kind'] == 'comb')
               and any(netlist.direction(cells, cell, pin) == 'output' for pin in pins)]
    for name in removed:
        del netlist.instances[name]
    reindex(netlist, cells)
    undriven = sorted(net for net in netlist.loads if net not in netlist.drivers and not net.startswith('$const'))
    if undriven:
        sys.exit('ECO FAIL: %d nets have loads and no driver, such as %s' % (len(undriven), undriven[:5]))
    removed_start = [name for name in removed if name not in new_names]
    print('ECO DEAD: %d start cells and %d planned cells drive nothing and go, %d scan chain joins'
          % (len(removed_start), len(removed) - len(removed_start), len(stitches)))

    # CHECK
    for seed in range(args.seed, args.seed + args.sets):
        source_word = word_source(seed * 7919)
        values, loops = fe.simulate(netlist, cells, source_word)
        reference, _ = fe.simulate(new, cells, source_word)
        if loops:
            sys.exit('ECO FAIL: the corrected netlist has a loop at %s' % loops[:5])
        ends = fe.endpoints(netlist, cells, args.ignore_output)
        differ = sorted(key for key in new_ends if key not in ends or values[ends[key][2]] != reference[new_ends[key][2]])
        extra = sorted(key for key in ends if key not in new_ends and key[0] == 'reg')
        if differ or extra:
            sys.exit('ECO FAIL: %d endpoints differ from the new netlist and %d registers are extra (signature set %d): %s %s'
                     % (len(differ), len(extra), seed, differ[:8], extra[:4]))
    print('ECO CHECK: every endpoint equals the new netlist on %d signature sets' % args.sets)

    # PLACES
    # Each new cell goes to the mean place of the cells that it connects to,
    # found in a few rounds from the start's placement, so that a copied
    # cone spreads between its inputs and its loads.
    planned = {}
    for line in open(args.merge_tcl):
        match = re.match(r'eco_cell \{([^}]*)\} \S+ (-?\d+) (-?\d+)', line)
        if match:
            planned[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    for name, (cell, pins, where) in copier.cells_made.items():
        planned[name] = where
    moving = [name for name in planned if name in netlist.instances and name not in taps]
    cells_on = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for net in pins.values():
            cells_on[net].append(name)
    place = {name: planned[name] for name in moving}
    for _ in range(20):
        for name in moving:
            points = []
            for net in netlist.instances[name][1].values():
                if net.startswith('$const') or len(cells_on[net]) > 40:
                    continue
                points.extend(place.get(other) or positions[other] for other in cells_on[net]
                              if other != name and (other in place or other in positions))
            if points:
                place[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def placed(line):
        match = re.match(r'(eco_cell \{([^}]*)\} \S+) -?\d+ -?\d+$', line.rstrip('\n'))
        if match and match.group(2).replace('\\', '') in place:
            return '%s %d %d\n' % (match.group(1), *place[match.group(2).replace('\\', '')])
        return line

    for name in copier.cells_made:
        copier.cells_made[name][2] = place.get(name, copier.cells_made[name][2])
    with open(args.tcl, 'w') as tcl:
        for line in open(args.merge_tcl):
            tcl.write(placed(line))
        if 'fix_old_wait_tie' in netlist.instances:
            tcl.write('eco_net %s\n' % quoted(tie_net))
            tcl.write('eco_cell %s sg13g2_tielo %d %d\n' % (quoted('fix_old_wait_tie'), *tie_place))
            tcl.write('eco_connect %s L_LO %s\n' % (quoted('fix_old_wait_tie'), quoted(tie_net)))
            for load, pin in tied:
                if load in netlist.instances:
                    tcl.write('eco_reconnect %s %s %s\n' % (quoted(load), pin, quoted(tie_net)))
        copier.write(tcl, keep=netlist)
        for instance, pin, net in links:
            if instance in netlist.instances:
                tcl.write('eco_reconnect %s %s %s\n' % (quoted(instance), pin, quoted(net)))
        for name, net in stitches:
            tcl.write('eco_reconnect %s SCD %s\n' % (quoted(name), quoted(net)))
            tcl.write('eco_touched %s\n' % quoted(net))
        for name in removed_start:
            tcl.write('eco_remove %s\n' % quoted(name))
    write(netlist, args.netlist, 'Corrected netlist of the release 1.4 ECO plan, written by eco/fix_plan.py.')


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    first = sub.add_parser('merge')
    first.add_argument('--start', required=True)
    first.add_argument('--start-def', required=True)
    first.add_argument('--new', required=True)
    first.add_argument('--liberty', action='append', required=True)
    first.add_argument('--tenants', type=int, default=7)
    first.add_argument('--seed', type=int, default=1)
    first.add_argument('--max-fanout', type=int, default=8)
    first.add_argument('--arrivals', help='nets of the start with their arrival in ns, one a line (net, ns by a tab)')
    first.add_argument('--netlist', required=True, help='the start with the new terms')
    first.add_argument('--tcl', required=True, help='the same edits as plan lines')
    first.add_argument('--places', required=True, help='a DEF of the places of the start and the new cells')
    last = sub.add_parser('finish')
    last.add_argument('--start', required=True, help='the start with the new terms')
    last.add_argument('--start-def', required=True)
    last.add_argument('--merge-tcl', required=True)
    last.add_argument('--new', required=True)
    last.add_argument('--liberty', action='append', required=True)
    last.add_argument('--ignore-output', action='append', default=[])
    last.add_argument('--seed', type=int, default=11)
    last.add_argument('--sets', type=int, default=4)
    last.add_argument('--repair-sets', type=int, default=8)
    last.add_argument('--reach', type=float, default=60.0, help='um within which a cone gate is taken from the netlist')
    last.add_argument('--scan-reach', type=float, default=300.0, help='um beyond which a scan link from a flop with logic loads is buffered')
    last.add_argument('--exact', help='endpoints, one a line (kind, name, pin by tabs), that take whole cones')
    last.add_argument('--netlist', required=True)
    last.add_argument('--tcl', required=True)
    args = parser.parse_args()
    merge(args) if args.step == 'merge' else finish(args)


if __name__ == '__main__':
    main()
