#!/usr/bin/env python3
"""Release 1.4 ECO plan around the functional ECO: the hold point before it, dead logic and a check after it."""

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


def load_cells(paths):
    return fe.read_liberty(paths)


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

    def read(function):
        word = 0
        for tenant in range(tenants):
            word |= chosen(tenant) & function(tenant)
        return word

    def any_bit(name, bits):
        word = 0
        for bit in bits:
            word |= register(name % bit)
        return word

    run = any_bit(STAGE + 'refill_run[%d]', range(3, 8)) if new else any_bit(STAGE + 'refill_run[%d]', range(2, 8))
    run = invert(run) if new else run
    empty = read(lambda t: invert(any_bit(STAGE + 'filled[%d][%%d]' % t, range(3))))
    # head_credit resets to its full count, so synthesis keeps bit 2 as its
    # complement.
    credit = read(lambda t: register(STAGE + 'head_credit[%d][0]' % t) | register(STAGE + 'head_credit[%d][1]' % t)
                  | invert(register(STAGE + 'head_credit[%d][2]' % t)) | register('u_arbiter.head_pop[%d]' % t))
    follow = read(lambda t: register('u_ctx_gen[%d].u_ctx.candidate_follow' % t))
    open_tenant = read(lambda t: invert(register(STAGE + 'refill_rejected[%d]' % t)))
    if new:
        earned = read(lambda t: any_bit(STAGE + 'refill_wait[%d][%%d]' % t, range(3)))
    else:
        earned = any_bit(STAGE + 'refill_wait[%d]', range(3))
    hold = register(STAGE + 'refill_allowed') & run & empty & credit & follow & open_tenant & earned
    care = invert(selects[0] & selects[1] & selects[2])
    return hold, care


def hold_nets(netlist, values, hold, care):
    same = [net for net, word in values.items() if not net.startswith('$const') and (word ^ hold) & care == 0]
    opposite = [net for net, word in values.items() if not net.startswith('$const') and (word ^ invert(hold)) & care == 0]
    return same, opposite


# HOLD POINT
# The refill hold changes with the new RTL. It must be put right ahead of the
# functional ECO's search, which would otherwise mend the endpoints behind it
# one by one: the contexts' endpoints that it also feeds change with the
# contract port's rule, so the search puts those right first and then finds
# the hold breaking them. Prints the one start net that carries the hold or
# its complement, from which every other copy is derived.
def hold(args):
    cells = load_cells(args.liberty)
    start = read(args.start, cells)
    source_word = word_source(args.seed)
    values, loops = fe.simulate(start, cells, source_word)
    if loops:
        sys.exit('ECO FAIL: the start has a loop at %s' % loops[:5])
    words, care = hold_words(lambda name: source_word(('reg', name)), args.tenants, new=False)
    same, opposite = hold_nets(start, values, words, care)
    found = set(same) | set(opposite)

    def root(net):
        driver = start.drivers.get(net)
        if not driver or driver[0] == '$port':
            return False
        cell, pins = start.instances[driver[0]]
        return not any(other in found for pin, other in pins.items() if start.direction(cells, cell, pin) == 'input')

    roots = sorted(net for net in found if root(net))
    if len(roots) != 1:
        sys.exit('ECO FAIL: %d start nets carry the refill hold from other logic, not 1: %s' % (len(roots), roots))
    sys.stderr.write('ECO HOLD: %d nets of the hold, %d of its complement, all from %s\n'
                     % (len(same), len(opposite), roots[0]))
    print(roots[0])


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
# The functional ECO's edits on the merged start, then every gate that
# drives nothing, and the old wait count's registers, which the new RTL has
# replaced, go. The corrected netlist must equal the new one at every
# endpoint on several signature sets.
def finish(args):
    cells = load_cells(args.liberty)
    netlist = read(args.start, cells)
    added, _ = apply_plan(netlist, args.eco_tcl)
    new_names = set(added)
    dead = [name for name in netlist.instances if re.fullmatch(re.escape(STAGE) + r'refill_wait\[\d\]\$\w+', name)]
    if len(dead) != 3:
        sys.exit('ECO FAIL: %d registers of the old wait count, not 3' % len(dead))
    for name in dead:
        del netlist.instances[name]
    reindex(netlist, cells)
    removed = list(dead)
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in list(netlist.instances.items()):
            if cell == '$buf' or cells[cell]['kind'] != 'comb':
                continue
            outputs = [net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'output']
            if not outputs or any(netlist.loads.get(net) for net in outputs):
                continue
            del netlist.instances[name]
            removed.append(name)
            changed = True
        if changed:
            reindex(netlist, cells)
    removed_start = [name for name in removed if name not in new_names]
    removed_new = [name for name in removed if name in new_names]
    print('ECO DEAD: %d start cells and %d planned cells drive nothing and go' % (len(removed_start), len(removed_new)))

    new = read(args.new, cells)
    for seed in range(args.seed, args.seed + args.sets):
        source_word = word_source(seed * 7919)
        values, loops = fe.simulate(netlist, cells, source_word)
        reference, _ = fe.simulate(new, cells, source_word)
        if loops:
            sys.exit('ECO FAIL: the corrected netlist has a loop at %s' % loops[:5])
        ends = fe.endpoints(netlist, cells, args.ignore_output)
        new_ends = fe.endpoints(new, cells, args.ignore_output)
        differ = sorted(key for key in new_ends if key not in ends or values[ends[key][2]] != reference[new_ends[key][2]])
        extra = sorted(key for key in ends if key not in new_ends and key[0] == 'reg')
        if differ or extra:
            sys.exit('ECO FAIL: %d endpoints differ from the new netlist and %d registers are extra (signature set %d): %s %s'
                     % (len(differ), len(extra), seed, differ[:8], extra[:4]))
    print('ECO CHECK: every endpoint equals the new netlist on %d signature sets' % args.sets)

    with open(args.tcl, 'w') as tcl:
        lines = open(args.eco_tcl).read().splitlines()
        removing = set(removed_new)
        for line in lines:
            match = re.match(r'eco_(cell|connect) \{([^}]*)\}', line)
            if match and match.group(2).replace('\\', '') in removing:
                continue
            tcl.write(line + '\n')
        for name in removed_start:
            tcl.write('eco_remove %s\n' % quoted(name))
    write(netlist, args.netlist, 'Corrected netlist of the release 1.4 ECO plan, written by eco/fix_plan.py.')


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    first = sub.add_parser('hold')
    first.add_argument('--start', required=True)
    first.add_argument('--liberty', action='append', required=True)
    first.add_argument('--tenants', type=int, default=7)
    first.add_argument('--seed', type=int, default=1)
    last = sub.add_parser('finish')
    last.add_argument('--start', required=True)
    last.add_argument('--new', required=True)
    last.add_argument('--liberty', action='append', required=True)
    last.add_argument('--eco-tcl', required=True)
    last.add_argument('--ignore-output', action='append', default=[])
    last.add_argument('--seed', type=int, default=11)
    last.add_argument('--sets', type=int, default=4)
    last.add_argument('--netlist', required=True)
    last.add_argument('--tcl', required=True)
    args = parser.parse_args()
    hold(args) if args.step == 'hold' else finish(args)


if __name__ == '__main__':
    main()
