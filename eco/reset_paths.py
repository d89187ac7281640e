#!/usr/bin/env python3
"""Reset paths into SRAM inputs, and into the clears of flops that feed a FIFO without reset: every one
must pass a data input of a flop on the SRAM's or the FIFO's clock."""

import argparse
import fnmatch
import itertools
import re
import sys
from collections import defaultdict

from functional_eco import MASK, Netlist, read_liberty

CLOCK_PINS = ('CLK', 'A_CLK', 'A_BIST_CLK')
DATA_PINS = ('D', 'SCD', 'SCE')
SCAN_PINS = ('SCD', 'SCE')
LATCH_CLEARS = ('RESET_B', 'SET_B')


def constants(netlist, cells, held):
    """Nets that are constant with the held ports, by trying every value of the other inputs."""
    value = dict(held)
    for name, (cell, pins) in netlist.instances.items():
        if cell != '$buf' and cells[cell]['kind'] == 'comb' and not any(
                netlist.direction(cells, cell, pin) == 'input' for pin in pins):
            for pin, net in pins.items():
                value[net] = 1 if cells[cell]['functions'][pin]({}) else 0
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in netlist.instances.items():
            if cell == '$buf':
                if pins['A'] in value and pins['X'] not in value:
                    value[pins['X']] = value[pins['A']]
                    changed = True
                continue
            if cells[cell]['kind'] != 'comb':
                continue
            inputs = {pin: net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'input'}
            known = {pin: value[net] for pin, net in inputs.items() if net in value}
            if not known:
                continue
            free = [pin for pin in inputs if pin not in known]
            if len(free) > 6:
                continue
            for pin, function in cells[cell]['functions'].items():
                net = pins.get(pin)
                if net is None or net in value:
                    continue
                seen = set()
                for choice in itertools.product((0, 1), repeat=len(free)):
                    words = {other: MASK if bit else 0 for other, bit in known.items()}
                    words.update({other: MASK if bit else 0 for other, bit in zip(free, choice)})
                    seen.add(1 if function(words) else 0)
                    if len(seen) > 1:
                        break
                if len(seen) == 1:
                    value[net] = seen.pop()
                    changed = True
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--reset', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held by case analysis')
    parser.add_argument('--sram', default='RM_IHPSG13_*')
    parser.add_argument('--entry', help='register that takes the domain into reset; with it held at 0 '
                        'every --enable pin of every SRAM must be constant 0')
    parser.add_argument('--enable', action='append', default=[])
    parser.add_argument('--fifo', action='append', default=[],
                        help='flops of a FIFO without reset; the flops that feed their data pins must not be '
                        'cleared from --fifo-reset other than through a flop on --fifo-clock')
    parser.add_argument('--fifo-reset')
    parser.add_argument('--fifo-clock')
    args = parser.parse_args()
    if args.fifo and not (args.fifo_reset and args.fifo_clock):
        sys.exit('RESET PATHS FAIL: --fifo needs --fifo-reset and --fifo-clock')

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    unknown = {cell for cell, _ in netlist.instances.values() if cell != '$buf' and cell not in cells}
    if unknown:
        sys.exit('RESET PATHS FAIL: cells without a view: ' + ' '.join(sorted(unknown)))
    netlist.connect_directions(cells)
    held = {}
    for item in args.hold:
        port, bit = item.split('=')
        if port not in netlist.inputs:
            sys.exit('RESET PATHS FAIL: no input port %s' % port)
        held[port] = int(bit)
    for port in args.reset + ([args.fifo_reset, args.fifo_clock] if args.fifo else []):
        if port not in netlist.inputs:
            sys.exit('RESET PATHS FAIL: no input port %s' % port)
    fixed = constants(netlist, cells, held)
    prefix = args.sram.rstrip('*')
    srams = [name for name, (cell, _) in netlist.instances.items() if cell.startswith(prefix)]
    if not srams:
        sys.exit('RESET PATHS FAIL: no SRAM matches %s' % args.sram)

    def live_inputs(cell, pins):
        inputs = [pin for pin in pins if netlist.direction(cells, cell, pin) == 'input']
        free = [pin for pin in inputs if pins[pin] not in fixed]
        live = []
        for function in cells[cell]['functions'].values():
            for pin in free:
                others = [other for other in free if other != pin]
                for choice in itertools.product((0, MASK), repeat=len(others)):
                    words = {other: MASK if fixed[pins[other]] else 0 for other in inputs if pins[other] in fixed}
                    words.update(zip(others, choice))
                    low = function({**words, pin: 0})
                    high = function({**words, pin: MASK})
                    if low != high:
                        live.append(pin)
                        break
        return live

    # CLOCK SOURCES
    # A clock pin's source port, back through buffers, gates and muxes whose
    # other inputs are constant.
    source_memo = {}

    def clock_source(net, depth=0):
        if depth == 0:
            if net not in source_memo:
                source_memo[net] = traced_clock(net)
            return source_memo[net]
        return traced_clock(net, depth)

    def traced_clock(net, depth=0):
        if net in netlist.inputs:
            return net
        driver = netlist.drivers.get(net)
        if driver is None or depth > 200:
            return None
        cell, pins = netlist.instances[driver[0]]
        if cell == '$buf':
            return clock_source(pins['A'], depth + 1)
        if cells[cell]['kind'] == 'comb':
            live = [pins[pin] for pin in live_inputs(cell, pins)]
        else:
            live = [other for pin, other in pins.items()
                    if netlist.direction(cells, cell, pin) == 'input' and other not in fixed
                    and pin not in ('GATE', 'SCE')]
        sources = {clock_source(other, depth + 1) for other in live}
        sources.discard(None)
        return sources.pop() if len(sources) == 1 else None

    # FORWARD SEARCH
    # Through combinational cells and a flop's asynchronous pins; a data pin
    # of a flop on the stop clock ends a path, one on another clock passes it
    # on. Every SRAM or storage pin that a path reaches is a hit.
    live_memo = {}

    def reach(reset, stop_clock, srams_end):
        seen = {reset}
        parent = {reset: None}
        via = {}
        hits = []
        ends = 0
        frontier = [reset]
        while frontier:
            net = frontier.pop()
            for name, pin in netlist.loads.get(net, []):
                if name == '$port':
                    continue
                cell, pins = netlist.instances[name]
                kind = 'comb' if cell == '$buf' else cells[cell]['kind']
                outputs = [other for other_pin, other in pins.items()
                           if netlist.direction(cells, cell, other_pin) == 'output']
                if name in srams:
                    if pin in CLOCK_PINS:
                        continue
                    hits.append((name, pin, net))
                    if srams_end:
                        continue
                elif kind == 'ff':
                    if pin in CLOCK_PINS:
                        continue
                    if pin not in DATA_PINS:
                        hits.append((name, pin, net))
                    elif stop_clock is not None and clock_source(pins.get('CLK')) == stop_clock:
                        ends += 1
                        continue
                elif kind == 'boundary':
                    if pin in CLOCK_PINS:
                        continue
                    hits.append((name, pin, net))
                elif cell != '$buf':
                    if name not in live_memo:
                        live_memo[name] = live_inputs(cell, pins)
                    if pin not in live_memo[name]:
                        continue
                for other in outputs:
                    if other not in seen and other not in fixed:
                        seen.add(other)
                        parent[other] = net
                        via[other] = (name, pin)
                        frontier.append(other)
        return ends, hits, parent, via

    sram_clock = {clock_source(netlist.instances[name][1]['A_CLK']) for name in srams}
    if len(sram_clock) != 1 or None in sram_clock:
        sys.exit('RESET PATHS FAIL: the SRAM clocks do not trace to one port: %s' % sram_clock)
    sram_clock = sram_clock.pop()
    failures = []
    ends = 0
    for reset in args.reset:
        reset_ends, hits, parent, _ = reach(reset, sram_clock, True)
        ends += reset_ends
        for name, pin, net in hits:
            if name not in srams:
                continue
            trail = [pin + ' of ' + name]
            step = net
            while step is not None:
                trail.append(step)
                step = parent[step]
            failures.append(" <- ".join(trail))
    print('Reset paths of %s: %d SRAMs on %s, held %s, %d paths end at a data input of a flop on %s'
          % (args.netlist, len(srams), sram_clock, ' '.join(args.hold) or 'nothing', ends, sram_clock))
    for failure in failures[:20]:
        print('  ' + failure)

    # FLOPS THAT FEED THE FIFO
    # Back from the data pins of the FIFO's flops through combinational
    # cells, with the held ports applied. The flops and latches where the
    # trace stops feed the FIFO, and so do the FIFO's own flops.
    def clear_pins(cell):
        flop = cells[cell].get('flop')
        if flop:
            return sorted({pin for key in ('clear', 'preset') if key in flop
                           for pin in re.findall(r'\w+', flop[key]) if pin in cells[cell]['pins']})
        return [pin for pin in LATCH_CLEARS if pin in cells[cell]['pins']]

    def data_pins(cell):
        flop = cells[cell].get('flop')
        if flop:
            return [pin for pin in re.findall(r'\w+', flop['next_state'])
                    if pin in cells[cell]['pins'] and pin not in SCAN_PINS]
        return [pin for pin in ('D',) if pin in cells[cell]['pins']]

    fifo_failures = []
    fifo_reached = []
    if args.fifo:
        fifo = []
        for pattern in args.fifo:
            matched = [name for name, (cell, _) in netlist.instances.items()
                       if cell != '$buf' and cells[cell]['kind'] == 'ff' and fnmatch.fnmatchcase(name, pattern)]
            if not matched:
                sys.exit('RESET PATHS FAIL: no flop matches --fifo %s' % pattern)
            fifo.extend(matched)
        fifo = sorted(set(fifo))
        foreign = [name for name in fifo
                   if clock_source(netlist.instances[name][1].get('CLK')) != args.fifo_clock]
        if foreign:
            sys.exit('RESET PATHS FAIL: %d FIFO flops are not clocked by %s, among them %s'
                     % (len(foreign), args.fifo_clock, foreign[0]))

        feeders = set(fifo)
        seen = set()
        frontier = []
        for name in fifo:
            cell, pins = netlist.instances[name]
            frontier.extend(pins[pin] for pin in data_pins(cell) if pin in pins)
        while frontier:
            net = frontier.pop()
            if net in seen or net in fixed or net.startswith('$const'):
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                sys.exit('RESET PATHS FAIL: net %s in the FIFO input cone has no driver' % net)
            name, _ = driver
            if name == '$port':
                continue
            cell, pins = netlist.instances[name]
            if cell == '$buf':
                frontier.append(pins['A'])
            elif cells[cell]['kind'] == 'comb':
                if name not in live_memo:
                    live_memo[name] = live_inputs(cell, pins)
                frontier.extend(pins[pin] for pin in live_memo[name])
            else:
                feeders.add(name)
        cleared = {}
        for name in feeders:
            cell, pins = netlist.instances[name]
            for pin in clear_pins(cell):
                if pins.get(pin) is not None and pins[pin] not in fixed and not pins[pin].startswith('$const'):
                    cleared[(name, pin)] = pins[pin]

        # CLEARS FROM THE FIFO RESET
        # Reached at all, and reached without passing a data input of a flop
        # on the FIFO clock.
        _, hits, _, _ = reach(args.fifo_reset, None, False)
        fifo_reached = sorted({(name, pin) for name, pin, _ in hits if (name, pin) in cleared})
        fifo_ends, hits, parent, via = reach(args.fifo_reset, args.fifo_clock, False)
        fifo_failures = sorted({(name, pin, net) for name, pin, net in hits if (name, pin) in cleared})
        print('FIFO feed of %s: %d FIFO flops on %s fed by %d other flops, %d clears not tied off, %d of them '
              'reached from %s, %d paths end at a data input of a flop on %s'
              % (' '.join(args.fifo), len(fifo), args.fifo_clock, len(feeders) - len(fifo),
                 len(cleared), len(fifo_reached), args.fifo_reset, fifo_ends, args.fifo_clock))
        if fifo_failures:
            name, pin, net = fifo_failures[0]
            print('  First path from %s to a clear without a flop on %s:' % (args.fifo_reset, args.fifo_clock))
            steps = []
            while net != args.fifo_reset:
                through, through_pin = via[net]
                steps.append('  %s of %s (%s) drives %s' % (through_pin, through, netlist.instances[through][0], net))
                net = parent[net]
            print('    ' + args.fifo_reset)
            for step in reversed(steps):
                print('  ' + step)
            print('    %s of %s (%s)' % (pin, name, netlist.instances[name][0]))
            for name, pin, _ in fifo_failures[:20]:
                print('  clear reached: %s of %s' % (pin, name))

    # ENABLES AT THE ENTRY
    # The other SRAM inputs may still be cleared asynchronously later in the
    # entry cycle, so the enables must be held low as data by the register
    # that takes the domain into reset.
    open_enables = []
    if args.entry:
        entry = [name for name, (cell, pins) in netlist.instances.items()
                 if name.startswith(args.entry) and cell != '$buf' and cells[cell]['kind'] == 'ff']
        if len(entry) != 1:
            sys.exit('RESET PATHS FAIL: %d registers match --entry %s' % (len(entry), args.entry))
        cell, pins = netlist.instances[entry[0]]
        outputs = [net for pin, net in pins.items() if netlist.direction(cells, cell, pin) == 'output']
        entered = constants(netlist, cells, {**held, **{net: 0 for net in outputs}})
        for name in srams:
            for pin in args.enable:
                net = netlist.instances[name][1].get(pin)
                if net is None:
                    sys.exit('RESET PATHS FAIL: SRAM %s has no pin %s' % (name, pin))
                if entered.get(net) != 0:
                    open_enables.append('%s of %s' % (pin, name))
        print('Enables with %s at 0: %d of %d SRAM enable pins held low'
              % (entry[0], len(srams) * len(args.enable) - len(open_enables), len(srams) * len(args.enable)))
        for pin in open_enables[:20]:
            print('  not held low: ' + pin)

    # A FIFO rule that reaches no clear at all would pass on a netlist whose
    # reset tree it cannot see, so that fails too.
    fifo_blind = bool(args.fifo) and not fifo_reached
    if failures or open_enables or fifo_failures or fifo_blind:
        if failures:
            print('RESET PATHS FAIL: %d SRAM input pins reached by %s without a flop on %s'
                  % (len(failures), ' or '.join(args.reset), sram_clock))
        if open_enables:
            print('RESET PATHS FAIL: %d SRAM enable pins not held low by %s' % (len(open_enables), args.entry))
        if fifo_failures:
            print('RESET PATHS FAIL: %d clears of flops that feed %s reached by %s without a flop on %s'
                  % (len(fifo_failures), ' '.join(args.fifo), args.fifo_reset, args.fifo_clock))
        if fifo_blind:
            print('RESET PATHS FAIL: %s reaches no clear of a flop that feeds %s'
                  % (args.fifo_reset, ' '.join(args.fifo)))
        sys.exit(1)
    print('RESET PATHS PASS: no path from %s reaches an SRAM input without passing a flop on %s%s'
          % (' or '.join(args.reset), sram_clock,
             ', and every enable is held low from the entry edge' if args.entry else ''))
    if args.fifo:
        print('RESET PATHS PASS: every path from %s to the clear of a flop that feeds %s passes a flop on %s'
              % (args.fifo_reset, ' '.join(args.fifo), args.fifo_clock))


if __name__ == '__main__':
    main()
