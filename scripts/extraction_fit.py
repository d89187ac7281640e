import argparse
import re
import sys

import numpy

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
CUTS = ['Via1', 'Via2', 'Via3', 'Via4']
PATCHED = ['Metal2', 'Metal3', 'Metal4']
LAYER_SHARE = 0.8              # of a net's routed length, for the fit on long wires


def fail(message):
    print(f'EXTRACTION FIT FAIL: {message}')
    sys.exit(1)


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    scale = None
    section = None
    totals = None
    with open(path) as text:
        for line in text:
            word = line.split()
            if not word:
                continue
            if word[0] == '*C_UNIT':
                scale = float(word[1]) * {'PF': 1e3, 'FF': 1.0}[word[2]]
            elif word[0] == '*NAME_MAP':
                section = 'names'
            elif word[0] == '*D_NET':
                if scale is None:
                    fail(f'{path} has no *C_UNIT line ahead of its nets')
                totals = nets[names.get(word[1], word[1]).replace('\\', '')] = [float(word[2]) * scale, 0.0]
                section = None
            elif word[0] == '*RES':
                section = 'resistors'
            elif word[0] in ('*CONN', '*CAP', '*END'):
                section = None
            elif section == 'names' and len(word) == 2:
                names[word[0]] = word[1]
            elif section == 'resistors' and len(word) == 4:
                totals[1] += float(word[3])
    if not nets:
        fail(f'no nets in {path}')
    return nets


def read_vias(path):
    """Cut layer and cut count of each via of the technology LEF."""
    vias = {}
    name = layer = None
    with open(path) as text:
        for line in text:
            word = line.split()
            if len(word) >= 2 and word[0].upper() == 'VIA':
                name = word[1]
                vias[name] = [None, 0]
            elif name and word[:1] == ['LAYER']:
                layer = word[1]
                if layer in CUTS:
                    vias[name][0] = layer
            elif name and word[:1] == ['RECT'] and layer in CUTS:
                vias[name][1] += 1
            elif name and word[:2] == ['END', name]:
                name = None
    return vias


def read_def(path, vias):
    """Wire length by layer, cuts by via layer and patches by layer of each routed net."""
    nets = {}
    section = None
    statement = []
    scale = 1000.0
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    scale = float(line.split()[3])
                elif line.startswith('VIAS '):
                    section = 'vias'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END VIAS') or line.startswith('END NETS'):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            body = ' '.join(statement)
            statement = []
            name = re.match(r'\s*-\s+(\S+)', body).group(1).replace('\\', '')
            if section == 'vias':
                layers = re.search(r'\+ LAYERS \S+ (\S+) \S+', body)
                rows = re.search(r'\+ ROWCOL (\d+) (\d+)', body)
                vias[name] = [layers.group(1) if layers else None,
                              int(rows.group(1)) * int(rows.group(2)) if rows else 1]
            else:
                nets[name] = route_shapes(body, vias, scale)
    if not nets:
        fail(f'no routed nets in {path}')
    return nets


def route_shapes(body, vias, scale):
    length = dict.fromkeys(LAYERS, 0.0)
    cuts = dict.fromkeys(CUTS, 0)
    patches = dict.fromkeys(PATCHED, 0)
    routed = re.search(r'\+ ROUTED (.*)', body, re.S)
    if not routed:
        return length, cuts, patches
    for piece in re.split(r'\bNEW\b', routed.group(1)):
        word = piece.replace('(', ' ( ').replace(')', ' ) ').split()
        if not word:
            continue
        layer = word[0]
        points = []
        position = 1
        while position < len(word):
            if word[position] == '(':
                close = word.index(')', position)
                points.append(word[position + 1:close])
                position = close + 1
            elif word[position] == 'RECT':
                if layer in patches:
                    patches[layer] += 1
                break
            elif word[position] in vias:
                cut, count = vias[word[position]]
                if cut:
                    cuts[cut] += count
                position += 1
            else:
                position += 1
        x = y = None
        for point in points:
            next_x = x if point[0] == '*' else float(point[0])
            next_y = y if point[1] == '*' else float(point[1])
            if x is not None and layer in length:
                length[layer] += (abs(next_x - x) + abs(next_y - y)) / scale
            x, y = next_x, next_y
    return length, cuts, patches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True, help="sign-off's SPEF of a corner")
    parser.add_argument('--flow', required=True, help="the flow's SPEF of the same corner, with unit layer scales")
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF that both extracted')
    parser.add_argument('--lef', required=True, help='technology LEF')
    parser.add_argument('--length', type=float, default=0.0,
                        help='fit each layer on the nets with at least this much wire on it (um); 0 fits all nets')
    arguments = parser.parse_args()

    signoff = read_spef(arguments.signoff)
    flow = read_spef(arguments.flow)
    shapes = read_def(arguments.layout, read_vias(arguments.lef))
    names = sorted(name for name in signoff if name in flow and name in shapes)
    if len(names) < 0.95 * len(signoff):
        fail(f'only {len(names)} of the {len(signoff)} nets of sign-off are in the flow\'s SPEF and the DEF')

    # One row a net: length per layer (um), cuts per via layer, patches per layer, one.
    terms = LAYERS + CUTS + [f'{layer} patch' for layer in PATCHED] + ['net']
    matrix = numpy.array([[shapes[name][0][layer] for layer in LAYERS]
                          + [shapes[name][1][cut] for cut in CUTS]
                          + [shapes[name][2][layer] for layer in PATCHED] + [1.0] for name in names])

    print(f'Extraction fit of {arguments.flow} to {arguments.signoff} over {len(names)} nets')
    scales = {}
    for column, quantity, unit in ((1, 'resistance', 'ohm'), (0, 'capacitance', 'fF')):
        reference = numpy.array([signoff[name][column] for name in names])
        measured = numpy.array([flow[name][column] for name in names])
        reference_fit = numpy.linalg.lstsq(matrix, reference, rcond=None)[0]
        measured_fit = numpy.linalg.lstsq(matrix, measured, rcond=None)[0]
        print()
        print(f'{quantity} ({unit} per um, per cut, per patch or per net); total ratio of the flow to sign-off '
              f'{measured.sum() / reference.sum():.4f}')
        print('| term | sign-off | flow | sign-off over flow |')
        print('|---|---|---|---|')
        for term, wanted, got in zip(terms, reference_fit, measured_fit):
            ratio = wanted / got if abs(got) > 1e-9 else float('nan')
            print(f'| {term} | {wanted:.4f} | {got:.4f} | {ratio:.3f} |')
            if term in LAYERS:
                scales.setdefault(term, []).append(ratio)

    # LONG WIRES
    # Short nets outnumber long ones, and among long nets a least-squares fit
    # follows the few in dense surroundings, where sign-off counts the layers
    # above and below that the flow's extraction leaves out. Each layer is
    # taken instead from the nets that run mostly on it, as the median of
    # sign-off's net totals over the flow's.
    if arguments.length > 0:
        print()
        print(f'nets with at least {arguments.length:g} um on the layer and {LAYER_SHARE:.0%} of their wire there, '
              'sign-off over flow')
        print('| layer | nets | resistance | capacitance | capacitance, 10% | capacitance, 90% |')
        print('|---|---|---|---|---|---|')
        for index, layer in enumerate(LAYERS):
            rows = [row for row, name in enumerate(names) if matrix[row, index] >= arguments.length
                    and matrix[row, index] >= LAYER_SHARE * matrix[row, :len(LAYERS)].sum()
                    and flow[name][0] > 0 and flow[name][1] > 0]
            if len(rows) < 20:
                fail(f'only {len(rows)} nets run {arguments.length:g} um mostly on {layer}')
            resistance = [signoff[names[row]][1] / flow[names[row]][1] for row in rows]
            capacitance = [signoff[names[row]][0] / flow[names[row]][0] for row in rows]
            scales[layer] = [numpy.median(resistance), numpy.median(capacitance)]
            low, high = numpy.percentile(capacitance, [10, 90])
            print(f'| {layer} | {len(rows)} | {scales[layer][0]:.3f} | {scales[layer][1]:.3f} | {low:.3f} | {high:.3f} |')

    print()
    print("layer_scales (resistance, capacitance) that bring the flow's SPEF to sign-off's:")
    for layer in LAYERS:
        print(f'    {layer} {{{scales[layer][0]:.3f} {scales[layer][1]:.3f}}}')


if __name__ == '__main__':
    main()
