#!/usr/bin/env python3
"""Reset paths into SRAM inputs: every one must pass a data input of a flop on the SRAM's clock."""

import argparse
import itertools
import sys
from collections import defaultdict

from functional_eco import MASK, Netlist, read_liberty

CLOCK_PINS = ('CLK', 'A_CLK', 'A_BIST_CLK')
DATA_PINS = ('D', 'SCD', 'SCE')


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
    args = parser.parse_args()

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
    for port in args.reset:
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
    def clock_source(net, depth=0):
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
    # of a flop on the SRAM clock ends a path, one on another clock passes it on.
    sram_clock = {clock_source(netlist.instances[name][1]['A_CLK']) for name in srams}
    if len(sram_clock) != 1 or None in sram_clock:
        sys.exit('RESET PATHS FAIL: the SRAM clocks do not trace to one port: %s' % sram_clock)
    sram_clock = sram_clock.pop()
    failures = []
    live_memo = {}
    ends = 0
    for reset in args.reset:
        seen = {reset}
        parent = {reset: None}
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
                    if pin not in CLOCK_PINS:
                        trail = [pin + ' of ' + name]
                        step = net
                        while step is not None:
                            trail.append(step)
                            step = parent[step]
                        failures.append(" <- ".join(trail))
                    continue
                if kind == 'ff':
                    if pin in CLOCK_PINS:
                        continue
                    if pin in DATA_PINS:
                        if clock_source(pins.get('CLK')) == sram_clock:
                            ends += 1
                            continue
                elif kind == 'boundary':
                    if pin in CLOCK_PINS:
                        continue
                elif cell != '$buf':
                    if name not in live_memo:
                        live_memo[name] = live_inputs(cell, pins)
                    if pin not in live_memo[name]:
                        continue
                for other in outputs:
                    if other not in seen and other not in fixed:
                        seen.add(other)
                        parent[other] = net
                        frontier.append(other)
    print('Reset paths of %s: %d SRAMs on %s, held %s, %d paths end at a data input of a flop on %s'
          % (args.netlist, len(srams), sram_clock, ' '.join(args.hold) or 'nothing', ends, sram_clock))
    for failure in failures[:20]:
        print('  ' + failure)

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

    if failures or open_enables:
        if failures:
            print('RESET PATHS FAIL: %d SRAM input pins reached by %s without a flop on %s'
                  % (len(failures), ' or '.join(args.reset), sram_clock))
        if open_enables:
            print('RESET PATHS FAIL: %d SRAM enable pins not held low by %s' % (len(open_enables), args.entry))
        sys.exit(1)
    print('RESET PATHS PASS: no path from %s reaches an SRAM input without passing a flop on %s%s'
          % (' or '.join(args.reset), sram_clock,
             ', and every enable is held low from the entry edge' if args.entry else ''))


if __name__ == '__main__':
    main()
