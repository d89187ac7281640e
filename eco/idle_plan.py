#!/usr/bin/env python3
"""Release 1.5 ECO plan: each context's gap flag and the overhead stage's wait count take their new functions.

The change adds two registers to each context and changes the next state of
the wait count. The new registers join the release 1.4 netlist on clock
leaves and reset nets with room under the fanout limit, beside the
context's follow-on register. Every endpoint that then differs from the new
netlist on any of the repair signature sets takes the new netlist's cone,
with gates taken from the start where a net there equals them on every set
nearby. The gates left without loads go, and the corrected netlist is
checked on further sets and written out for the proof before the layout.
"""

import argparse
import random
import re
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import functional_eco as fe  # noqa: E402
import fix_plan as fp  # noqa: E402

NEW_REGISTER = re.compile(r'u_ctx_gen\[(\d)\]\.u_ctx\.(resolved_candidate|candidate_gap)')

# Where rotate_last reads past the arrays each synthesis takes a value of its
# own, so a start net can differ from the new netlist only where several
# terms of the hold meet that state. Words of one density for every signal
# seldom reach it, so further sets give each signal a density of its own.
DENSITIES = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)]


def mixed_source(seed):
    words = {}

    def source_word(key):
        if key not in words:
            rng = random.Random(zlib.crc32(repr((seed, key)).encode()))
            ands, invert = rng.choice(DENSITIES)
            word = fe.MASK
            for _ in range(ands):
                word &= rng.getrandbits(fe.WIDTH)
            words[key] = word ^ fe.MASK if invert else word
        return words[key]
    return source_word


def signatures(netlist, cells, sources):
    found = []
    for source in sources:
        values, loops = fe.simulate(netlist, cells, source)
        if loops:
            sys.exit('ECO FAIL: a loop at %s' % loops[:5])
        found.append(values)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--start', required=True, help='release 1.4 final netlist')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--new', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--tenants', type=int, default=7)
    parser.add_argument('--ignore-output', action='append', default=[])
    parser.add_argument('--seed', type=int, default=11)
    parser.add_argument('--sets', type=int, default=4)
    parser.add_argument('--repair-sets', type=int, default=24)
    parser.add_argument('--reach', type=float, default=60.0, help='um within which a cone gate is taken from the netlist')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    cells = fe.read_liberty(args.liberty)
    netlist = fp.read(args.start, cells)
    new = fp.read(args.new, cells)
    positions, units = fe.read_def_positions(args.start_def)
    lines = []

    # NEW REGISTERS
    # Each takes its clock from the nearest leaf, and its reset from the
    # nearest reset net, that the start's registers of the same new clock or
    # reset read and that has room under the fanout limit. Its data input
    # waits on a tie until its cone is copied below.
    copier = fp.ConeCopier(new, netlist, cells, 'idle_cone')
    registers = copier.registers()
    fanout = {net: len(loads) for net, loads in netlist.loads.items()}

    def shared_net(new_net, pin, place):
        siblings = set()
        for other, other_pin in new.loads.get(new_net, []):
            if other_pin != pin or other == '$port':
                continue
            key = fe.register_key(other)
            if key in registers:
                siblings.add(netlist.instances[registers[key]][1][pin])
        siblings = [net for net in siblings if netlist.drivers.get(net, ('$port',))[0] in positions]

        def distance(net):
            where = positions[netlist.drivers[net][0]]
            return abs(where[0] - place[0]) + abs(where[1] - place[1])
        for net in sorted(siblings, key=lambda net: (distance(net), net)):
            if fanout.get(net, 0) < args.max_fanout:
                fanout[net] = fanout.get(net, 0) + 1
                return net
        sys.exit('ECO FAIL: no %s net of the start with room for a new register' % pin)

    open_net = 'idle_register_open'
    added = {}
    for name, (cell, pins) in sorted(new.instances.items()):
        if cell == '$buf' or cells[cell]['kind'] != 'ff':
            continue
        key = fe.register_key(name)
        if key in registers:
            continue
        match = NEW_REGISTER.fullmatch(key)
        if not match:
            sys.exit('ECO FAIL: new register %s is not one that the change adds' % key)
        follow = registers.get('u_ctx_gen[%s].u_ctx.candidate_follow' % match.group(1))
        if follow not in positions:
            sys.exit('ECO FAIL: no placed follow-on register in context %s' % match.group(1))
        place = positions[follow]
        copy = {}
        for pin, net in pins.items():
            if pin in ('CLK', 'RESET_B'):
                copy[pin] = shared_net(net, pin, place)
            elif new.direction(cells, cell, pin) == 'output':
                copy[pin] = key
            else:
                copy[pin] = open_net
        netlist.instances[name] = [cell, copy]
        added[name] = place
    if len(added) != 2 * args.tenants:
        sys.exit('ECO FAIL: %d new registers, not %d' % (len(added), 2 * args.tenants))
    netlist.instances['idle_register_tie'] = ['sg13g2_tielo', {'L_LO': open_net}]
    fp.reindex(netlist, cells)
    registers = copier.registers()
    print('ECO REGISTERS: %d new; clocks %s; resets %s' % (
        len(added), ' '.join(sorted({netlist.instances[name][1]['CLK'] for name in added})),
        ' '.join(sorted({netlist.instances[name][1]['RESET_B'] for name in added}))))

    # CONES OF THE CHANGED ENDPOINTS
    # Each endpoint that differs from the new netlist on any of the repair
    # signature sets takes the new netlist's cone. A gate of the cone is
    # taken from the corrected netlist only where a net there equals it on
    # every repair set and its driver lies within the reach of the endpoint.
    places = dict(positions)
    places.update(added)
    new_ends = fe.endpoints(new, cells, args.ignore_output)
    sources = [fp.word_source(seed * 7919) for seed in range(args.seed + 100, args.seed + 100 + args.repair_sets)] \
        + [mixed_source(seed) for seed in range(args.seed + 200, args.seed + 200 + args.repair_sets)]
    new_sets = signatures(new, cells, sources)
    reach = args.reach * units
    links = []
    for _ in range(4):
        start_sets = signatures(netlist, cells, sources)
        ends = fe.endpoints(netlist, cells, args.ignore_output)
        todo = sorted(key for key in new_ends if key not in ends or any(
            values[ends[key][2]] != reference[new_ends[key][2]] for values, reference in zip(start_sets, new_sets)))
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
        for key in todo:
            if key not in ends or key[0] == 'port':
                sys.exit('ECO FAIL: endpoint %s cannot take a cone; %d differ' % (key, len(todo)))
            instance, pin, old = ends[key]
            before = len(copier.cells_made)
            target = copier.copy(new_ends[key][2], places[instance], registers)
            print('ECO CONE %s/%s: %d cells' % (key[1], key[2], len(copier.cells_made) - before))
            netlist.instances[instance][1][pin] = target
            links.append((instance, pin, target, old))
        copier.commit()
        fp.reindex(netlist, cells)
        print('ECO CONES: %d endpoints take the new cones, %d cells so far: %s'
              % (len(todo), len(copier.cells_made), ' '.join('%s/%s' % (key[1], key[2]) for key in todo)))

    # DEAD LOGIC
    live = set()
    frontier = list(netlist.outputs)
    for name, (cell, pins) in netlist.instances.items():
        if cell != '$buf' and cells[cell]['kind'] != 'comb':
            live.add(name)
            frontier.extend(net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input')
    while frontier:
        driver = netlist.drivers.get(frontier.pop())
        if not driver or driver[0] == '$port' or driver[0] in live:
            continue
        live.add(driver[0])
        cell, pins = netlist.instances[driver[0]]
        frontier.extend(net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input')
    removed = [name for name, (cell, pins) in netlist.instances.items()
               if name not in live and (cell == '$buf' or cells[cell]['kind'] == 'comb')
               and any(netlist.direction(cells, cell, pin) == 'output' for pin in pins)]
    for name in removed:
        del netlist.instances[name]
    fp.reindex(netlist, cells)
    undriven = sorted(net for net in netlist.loads if net not in netlist.drivers and not net.startswith('$const'))
    if undriven:
        sys.exit('ECO FAIL: %d nets have loads and no driver, such as %s' % (len(undriven), undriven[:5]))
    removed_start = [name for name in removed if name in positions]
    print('ECO DEAD: %d start cells and %d planned cells drive nothing and go'
          % (len(removed_start), len(removed) - len(removed_start)))

    # CHECK
    checks = [(seed, fp.word_source(seed * 7919)) for seed in range(args.seed, args.seed + args.sets)] \
        + [(seed, mixed_source(seed)) for seed in range(args.seed + 300, args.seed + 300 + args.sets)]
    for seed, source_word in checks:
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
    print('ECO CHECK: every endpoint equals the new netlist on %d signature sets' % len(checks))

    # PLACES
    # Each new gate goes to the mean place of the cells that it connects
    # to, found in a few rounds from the start's placement, so that a copied
    # cone spreads between its inputs and its loads. The new registers stay
    # beside their context's follow-on register.
    moving = [name for name in copier.cells_made if name in netlist.instances]
    cells_on = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for net in pins.values():
            cells_on[net].append(name)
    place = {name: copier.cells_made[name][2] for name in moving}
    for _ in range(20):
        for name in moving:
            points = []
            for net in netlist.instances[name][1].values():
                if net.startswith('$const') or len(cells_on[net]) > 40:
                    continue
                points.extend(place.get(other) or places[other] for other in cells_on[net]
                              if other != name and (other in place or other in places))
            if points:
                place[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for name in moving:
        copier.cells_made[name][2] = place[name]

    with open(args.tcl, 'w') as tcl:
        for name, where in sorted(added.items()):
            cell, pins = netlist.instances[name]
            tcl.write('eco_net %s\n' % fp.quoted(pins['Q']))
            tcl.write('eco_cell %s %s %d %d\n' % (fp.quoted(name), cell, *where))
        copier.write(tcl, keep=netlist)
        for name in sorted(added):
            cell, pins = netlist.instances[name]
            for pin, net in pins.items():
                tcl.write('eco_connect %s %s %s\n' % (fp.quoted(name), pin, fp.quoted(net)))
        for instance, pin, net, old in links:
            if instance in netlist.instances and instance not in added:
                tcl.write('eco_reconnect %s %s %s\n' % (fp.quoted(instance), pin, fp.quoted(net)))
                tcl.write('eco_touched %s\n' % fp.quoted(old))
        for name in removed_start:
            tcl.write('eco_remove %s\n' % fp.quoted(name))
    fp.write(netlist, args.netlist, 'Corrected netlist of the release 1.5 ECO plan, written by eco/idle_plan.py.')


main()
