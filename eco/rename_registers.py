#!/usr/bin/env python3
"""Renames start registers whose bit moves in the new RTL, in a netlist, a DEF and the database."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pair', action='append', required=True,
                        help='OLD=NEW: register name ends, such as c4_limit_gap[16]=c4_limit_gap[17]')
    parser.add_argument('--netlist', nargs=2, required=True, metavar=('IN', 'OUT'))
    parser.add_argument('--def', dest='layout', nargs=2, required=True, metavar=('IN', 'OUT'))
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()
    pairs = [item.split('=', 1) for item in args.pair]

    # NETLIST
    # A register is named after its RTL bit, as u_ctx_gen[3].u_ctx.c4_limit_gap[16]$_DFF_PP0_,
    # and so is the net on its Q.
    text = open(args.netlist[0]).read()
    renamed = []
    for old, new in pairs:
        pattern = re.compile(r'\\([\w\[\].$]*\.)' + re.escape(old) + r'((\$\w+)?) ')
        found = sorted(set(match.group(0) for match in pattern.finditer(text)))
        if not found:
            sys.exit('RENAME FAIL: no register or net ends in %s' % old)
        for name in found:
            match = pattern.fullmatch(name)
            target = '\\' + match.group(1) + new + match.group(2) + ' '
            if target in text:
                sys.exit('RENAME FAIL: %s is already in the netlist' % target.strip())
            renamed.append((name[1:-1], target[1:-1]))
        text = pattern.sub(lambda match: '\\' + match.group(1) + new + match.group(2) + ' ', text)
    open(args.netlist[1], 'w').write(text)

    # DEF
    # Brackets of flattened names are escaped there.
    def escaped(name):
        return re.sub(r'([\[\]])', r'\\\1', name)

    layout = open(args.layout[0]).read()
    targets = {escaped(old): escaped(new) for old, new in renamed}
    pattern = re.compile(r'(?<=[\s(])(' + '|'.join(re.escape(name) for name in targets) + r')(?=\s)')
    layout = pattern.sub(lambda match: targets[match.group(1)], layout)
    open(args.layout[1], 'w').write(layout)

    # DATABASE
    instances = [(old, new) for old, new in renamed if '$' in old]
    nets = [(old, new) for old, new in renamed if '$' not in old]
    with open(args.tcl, 'w') as tcl:
        for old, new in instances:
            tcl.write('eco_rename_cell {%s} {%s}\n' % (escaped(old), escaped(new)))
        for old, new in nets:
            tcl.write('eco_rename_net {%s} {%s}\n' % (escaped(old), escaped(new)))
    print('RENAME: %d registers and %d nets' % (len(instances), len(nets)))


if __name__ == '__main__':
    main()
